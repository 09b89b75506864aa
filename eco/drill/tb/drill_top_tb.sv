module drill_top_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import top_bench_pkg::*;

  localparam logic [6:0] ID = 7'h00;
  localparam logic [15:0] ID_DRILLED = 16'hE3A2;
  localparam int HOLD_EDGES = 12;
  localparam real RESET_NS = 1000.0;
  localparam real SYNC_DELAY_NS = 6.0;
  localparam real TRAFFIC_NS = 4000.0;
  localparam int CHECKED_MINIMUM = 20;

  // pads
  logic        sys_clk;
  logic        rst_n;
  logic        time_sync;
  logic        rf_ref;
  logic [7:0]  lnk_clk;
  logic [31:0] lnk_data;
  logic        out_clk;
  logic        out_clk_fwd;
  logic [31:0] out_data;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [3:0]  scan_in = 4'h0;
  logic [3:0]  scan_out;
  logic        checks_on;

  ewa_top dut (
    .lnk_clk     (lnk_clk),
    .lnk_data    (lnk_data),
    .out_clk     (out_clk),
    .out_clk_fwd (out_clk_fwd),
    .out_data    (out_data),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .sys_clk     (sys_clk),
    .rf_ref      (rf_ref),
    .rst_n       (rst_n),
    .time_sync   (time_sync),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // front ends, rf_ref, output clock, spi master
  for (genvar link = 0; link < 8; link++) begin : g_link
    top_link_model u_link (
      .index   (3'(link)),
      .lnk_clk (lnk_clk[link]),
      .lanes   (lnk_data[4*link +: 4])
    );
  end

  top_rf_source u_rf (.rf_ref(rf_ref));
  top_out_clock u_out_clock (.out_clk(out_clk));

  top_out_checker u_checker (
    .out_clk     (out_clk),
    .out_clk_fwd (out_clk_fwd),
    .out_data    (out_data),
    .checks_on   (checks_on)
  );

  top_spi_master u_spi (
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .checks_on (checks_on)
  );

  // sys_clk
  real period_ns = 8.5;

  initial begin
    sys_clk = 1'b0;
    sys_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      sys_clk = 1'b1;
      #(period_ns / 2.0);
      sys_clk = 1'b0;
    end
  end

  // time_sync high on a run of sys_clk edges; the epoch is the first of them
  task automatic hold_time_sync(input int edges, output real first_edge);
    @(posedge sys_clk);
    #(SYNC_DELAY_NS);
    time_sync = 1'b1;
    @(posedge sys_clk);
    first_edge = $realtime;
    repeat (edges - 1)
      @(posedge sys_clk);
    #(SYNC_DELAY_NS);
    time_sync = 1'b0;
  endtask

  task automatic start_chip();
    real first_edge;
    $assertoff;
    rst_n = 1'b0;
    time_sync = 1'b0;
    checks_on = 1'b0;
    #(RESET_NS);
    checks_on = 1'b1;
    $asserton;
    @(posedge sys_clk);
    #3.1;
    rst_n = 1'b1;
    repeat (24)
      @(posedge sys_clk);
    hold_time_sync(1, first_edge);
    epoch_ns = first_edge;
  endtask

  task automatic set_traffic(input bit on);
    for (int link = 0; link < LINKS; link++) begin
      link_generate[link] = on;
      link_generate_min[link] = 2;
      link_generate_max[link] = 5;
    end
  endtask

  task automatic drain(input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    #(2 * WORD_NS * 16);
    while ($realtime < deadline && missing_hits(0) > 0)
      #100;
    if (missing_hits(0) > 0)
      fail($sformatf("%0d hits sent were never received", missing_hits(0)));
  endtask

  task automatic finish_run();
    real sum[2];
    int count[2];
    foreach (hits[key])
      if (hits[key].checked) begin
        sum[hits[key].tag] += hits[key].deviation;
        count[hits[key].tag]++;
      end
    foreach (count[i]) begin
      string when;
      when = i == 0 ? "before" : "after";
      $display("drill_top: %0d hits checked %0s the held time_sync, mean deviation %0.3f bucket", count[i], when,
               count[i] == 0 ? 0.0 : sum[i] / count[i]);
    end
    if (count[1] < CHECKED_MINIMUM)
      fail($sformatf("only %0d hits checked after the held time_sync", count[1]));
    $display("drill_top: sent %0d hits, received %0d, worst deviation %0.3f bucket", sent_hits, received_hits,
             worst_deviation);
    #200;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

  initial begin
    logic [7:0] status;
    logic [15:0] id;
    real first_edge;

    fork
      begin
        #300000;
        fail("watchdog at 300 us");
        $display("BENCH FAIL (watchdog)");
        $finish(0);
      end
    join_none
    start_chip();

    // revision
    u_spi.transfer(1'b0, ID, 16'h0000, status, id);
    if (id !== ID_DRILLED)
      fail($sformatf("ID reads %04h, expected %04h", id, ID_DRILLED));

    // bucket offset from hits in the first epoch
    check_pos_from_ns = $realtime + 2000.0;
    hit_tag = 0;
    set_traffic(1'b1);
    for (int i = 0; i < 100 && !offset_valid; i++)
      #100;
    #(TRAFFIC_NS);
    set_traffic(1'b0);
    drain(5000.0);
    if (!offset_valid)
      fail("no hit came out to learn the bucket offset from");

    // the counter restarts at the first captured edge and runs on, so hits keep their buckets
    hold_time_sync(HOLD_EDGES, first_edge);
    epoch_ns = first_edge;
    #1000;
    hit_tag = 1;
    set_traffic(1'b1);
    #(TRAFFIC_NS);
    set_traffic(1'b0);
    drain(5000.0);
    finish_run();
  end

endmodule
