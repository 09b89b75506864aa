module ewa_top_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import top_bench_pkg::*;

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] LINK_ENABLE = 7'h02;
  localparam logic [6:0] SOFT_RESET = 7'h03;
  localparam logic [6:0] CLOSE_AGE = 7'h04;
  localparam logic [6:0] IDLE_HOLD = 7'h05;
  localparam logic [6:0] RATE_NOMINAL_HI = 7'h06;
  localparam logic [6:0] RATE_NOMINAL_LO = 7'h07;
  localparam logic [6:0] LOOP_GAIN = 7'h08;
  localparam logic [6:0] PHASE_OFFSET_HI = 7'h09;
  localparam logic [6:0] PHASE_OFFSET_LO = 7'h0A;
  localparam logic [6:0] LOOP_STATUS = 7'h0B;
  localparam logic [6:0] RATE_HI = 7'h0C;
  localparam logic [6:0] RATE_LO = 7'h0D;
  localparam logic [6:0] PHASE_ERROR = 7'h0E;
  localparam logic [6:0] BUCKET = 7'h0F;
  localparam logic [6:0] CRC_ERRORS = 7'h10;
  localparam logic [6:0] FRAMES = 7'h18;
  localparam logic [6:0] LATE = 7'h20;
  localparam logic [6:0] EARLY = 7'h24;
  localparam logic [6:0] OVERFLOW = 7'h28;
  localparam logic [6:0] FRAME_DROPS = 7'h2C;
  localparam logic [6:0] MERGE_HITS_LO = 7'h30;
  localparam logic [6:0] MERGE_HITS_HI = 7'h31;
  localparam logic [6:0] MERGE_BUSY_LO = 7'h32;
  localparam logic [6:0] MERGE_BUSY_HI = 7'h33;
  localparam logic [6:0] DROPPED_HITS = 7'h34;
  localparam int CLOSE_AGE_RESET = 63;
  localparam int LEAD = 1;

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
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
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
  real last_sys_rise;

  initial begin
    sys_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns))
      sys_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      sys_clk = 1'b1;
      last_sys_rise = $realtime;
      #(period_ns / 2.0);
      sys_clk = 1'b0;
    end
  end

  // scan ports stay functional
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 4'h0;
  end

  // registers over spi
  bit expect_reset_seen = 1;
  bit reset_active;

  task automatic spi_access(input bit write, input logic [6:0] address, input logic [15:0] value,
                            output logic [15:0] data);
    logic [7:0] status;
    bit overlapped;
    overlapped = reset_active;
    u_spi.transfer(write, address, value, status, data);
    overlapped = overlapped || reset_active;
    if (overlapped) begin
      expect_reset_seen = 1;
    end else begin
      if (status[7] !== expect_reset_seen)
        fail($sformatf("status byte %02h on access to %02h, reset_seen expected %0d", status, address,
                       expect_reset_seen));
      if (status[6:0] !== 7'd0)
        fail($sformatf("status byte %02h has bits 6:0 set", status));
      expect_reset_seen = 0;
    end
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
    spi_access(1'b0, address, 16'h0000, data);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    spi_access(1'b1, address, value, ignored);
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %02h reads %04h, expected %04h (mask %04h)", address, data, expected, mask));
  endtask

  task automatic read_sum(input logic [6:0] first, input int count, output int total);
    logic [15:0] data;
    total = 0;
    for (int i = 0; i < count; i++) begin
      reg_read(first + 7'(i), data);
      total += data;
    end
  endtask

  // reset, epoch and traffic helpers
  task automatic pulse_time_sync();
    @(posedge sys_clk);
    #2.0;
    time_sync = 1'b1;
    @(posedge sys_clk);
    epoch_ns = $realtime;
    #2.0;
    time_sync = 1'b0;
  endtask

  real release_edge;

  // the design's own assertions wait until the reset has reached every register, since a
  // netlist run starts from random register values
  task automatic start_chip();
    $assertoff;
    rst_n = 1'b0;
    time_sync = 1'b0;
    checks_on = 1'b0;
    #150;
    checks_on = 1'b1;
    $asserton;
    #100;
    @(posedge sys_clk);
    release_edge = $realtime;
    #3.1;
    rst_n = 1'b1;
    repeat (24) @(posedge sys_clk);
    pulse_time_sync();
  endtask

  task automatic set_traffic(input int first, input int last, input int minimum, input int maximum);
    for (int link = 0; link < LINKS; link++) begin
      link_generate[link] = (link >= first && link <= last);
      link_generate_min[link] = minimum;
      link_generate_max[link] = maximum;
    end
  endtask

  task automatic stop_traffic();
    for (int link = 0; link < LINKS; link++)
      link_generate[link] = 0;
  endtask

  task automatic drain(input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    #(2 * WORD_NS * 16);
    while ($realtime < deadline && missing_hits(0) > 0)
      #100;
  endtask

  function automatic real nco_at(real t);
    return pos_rf(t) + offset_ref;
  endfunction

  function automatic real time_of_nco(real position);
    return time_of_rf(position - offset_ref);
  endfunction

  // hit for a given chip bucket position, queued on a link in one frame
  task automatic frame_at(input int link, input real positions[$], input bit bad_crc, input int tag);
    int keys[$];
    hit_tag = tag;
    foreach (positions[i])
      keys.push_back(make_hit(link, time_of_nco(positions[i])));
    push_frame(link, keys, bad_crc);
    hit_tag = 0;
  endtask

  // arrival of hit k of the next frame on a link
  function automatic real arrival(int link, int k);
    return next_frame_start(link) + (k + 2) * WORD_NS;
  endfunction

  task automatic learn_offset(input int first, input int last);
    check_pos_from_ns = $realtime + 2000.0;
    set_traffic(first, last, 2, 5);
    for (int i = 0; i < 100 && !offset_valid; i++)
      #100;
    if (!offset_valid) begin
      fail("no hit came out to learn the bucket offset from");
      finish_run("learning");
    end
    stop_traffic();
    drain(4000);
  endtask

  task automatic check_no_missing(input string what);
    int missing;
    missing = missing_hits(0);
    if (missing != 0) begin
      fail($sformatf("%s: %0d hits sent were never received", what, missing));
      foreach (hits[key]) begin
        if (!hits[key].received && !hits[key].lossable && missing > 0) begin
          $display("  missing: link %0d seq %0d time %0.1f arrival %0.1f", hits[key].link, hits[key].seq,
                   hits[key].t_hit, hits[key].t_arrive);
          missing = (missing > 1 && missing_hits(0) - missing < 5) ? missing - 1 : 0;
        end
      end
    end
  endtask

  task automatic finish_run(input string name);
    $display("bench: %s sent %0d hits, received %0d, %0d windows records, %0d drop records, worst deviation %0.3f bucket",
             name, sent_hits, received_hits, window_records, drop_records, worst_deviation);
    if (sent_hits > 0 && received_hits == 0)
      fail("no hit reached the output");
    #200;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

  // run: workload
  task automatic run_workload();
    logic [15:0] low;
    logic [15:0] high;
    longint merged;
    longint busy;
    int total;
    logic [15:0] status;
    real spill_start;
    real spill_end;
    real idle_start;
    start_chip();
    latency_limit_ns = 2400.0;
    check_pos_from_ns = $realtime + 2000.0;
    reg_write(CONTROL, 16'h0005);
    spill_start = $realtime;
    set_traffic(0, 7, 14, 14);
    #(16000);
    stop_traffic();
    spill_end = $realtime;
    drain(6000);
    reg_write(CONTROL, 16'h0003);
    check_no_missing("workload");
    reg_read(MERGE_HITS_LO, low);
    reg_read(MERGE_HITS_HI, high);
    merged = {high, low};
    reg_read(MERGE_BUSY_LO, low);
    reg_read(MERGE_BUSY_HI, high);
    busy = {high, low};
    if (merged != received_hits)
      fail($sformatf("MERGE_HITS reads %0d, the output carried %0d hits", merged, received_hits));
    if (busy == 0)
      fail("MERGE_BUSY reads 0 after the spill");
    else begin
      $display("FIGURE merge_mhits %0.2f", merged * 1000.0 / (busy * period_ns));
      if (merged * 1000.0 / (busy * period_ns) < 0.95 * 1000.0 / period_ns)
        fail($sformatf("merge moved %0d hits in %0d busy cycles, below one hit a cycle", merged, busy));
    end
    read_sum(LATE, 4, total);
    if (total != 0)
      fail($sformatf("LATE counters add to %0d during the spill", total));
    read_sum(FRAME_DROPS, 4, total);
    if (total != 0)
      fail($sformatf("FRAME_DROPS counters add to %0d during the spill", total));
    reg_read(DROPPED_HITS, low);
    if (low != 0 || drop_records != 0)
      fail($sformatf("DROPPED_HITS %0d and %0d drop records during the spill", low, drop_records));
    $display("FIGURE worst_hit_age_ns %0.1f", worst_age_ns);
    $display("bench: spill from %0.0f to %0.0f ns, worst hit to output %0.0f ns", spill_start, spill_end,
             worst_latency_ns);

    // idle between spills
    reg_write(CONTROL, 16'h0001);
    reg_read(LOOP_STATUS, status);
    $display("bench: LOOP_STATUS %04h before the idle window", status);
    idle_start = $realtime;
    $display("FIGURE spill_start_ns %0.1f", spill_start);
    $display("FIGURE spill_end_ns %0.1f", spill_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    #(5000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    finish_run("workload");
  endtask

  // run: sys_clk datapath reset alone in mid-traffic, then the chip reset
  task automatic run_reset_sys();
    logic [15:0] data;
    logic [15:0] frames_before[LINKS];
    logic [7:0] status;
    real positions[$];
    real header_at;
    real write_at;
    real sync_time;
    real edge_zero;
    real read_at;
    int drops_before;
    start_chip();
    latency_limit_ns = 2400.0;
    check_pos_from_ns = $realtime + 2000.0;
    set_traffic(0, 7, 4, 13);
    #(6000);
    if (!offset_valid)
      fail("no bucket offset learned before the datapath reset");
    reg_expect(LOOP_STATUS, 16'hFF01, 16'hFFFF);
    for (int link = 0; link < LINKS; link++)
      reg_read(FRAMES + 7'(link), frames_before[link]);

    // datapath reset: hits in flight go without a record, the epoch stays
    drops_before = drop_records;
    link_generate[3] = 0;
    lossable_now = 1;
    foreach (hits[key])
      hits[key].lossable = 1;
    reg_write(SOFT_RESET, 16'h0200);
    out_expect_idle = 1;
    restart_stream();
    reg_expect(ID, 16'hE3A1, 16'hFFFF);
    reg_expect(LOOP_STATUS, 16'hFF01, 16'hFFFF);
    reg_expect(SOFT_RESET, 16'h0200, 16'hFFFF);
    reg_expect(CLOSE_AGE, 16'(CLOSE_AGE_RESET), 16'hFFFF);

    // release timed so that a link 3 header starts in the first cycle after the reset ends
    header_at = link_frame_end[3] + 160.0 * 20;
    write_at = header_at - (8 * period_ns + 4.0) - 63 * u_spi.half_ns;
    while (write_at < $realtime + 10.0) begin
      header_at += 160.0;
      write_at += 160.0;
    end
    fork
      begin
        #(header_at - 100.0 - $realtime);
        if (link_words[3].size() != 0 || link_frame_end[3] - header_at > 0.01 || header_at - link_frame_end[3] > 0.01)
          fail($sformatf("link 3 is not idle before the header at %0.1f ns", header_at));
        positions.delete();
        for (int k = 0; k < 14; k++)
          positions.push_back($floor(nco_at(arrival(3, k))) - 12.0 + 0.3 + 0.02 * k);
        lossable_now = 0;
        frame_at(3, positions, 0, 1);
        lossable_now = 1;
        #(100.0);
        lossable_now = 0;
        link_generate[3] = 1;
      end
    join_none
    #(write_at - $realtime);
    $display("bench: SOFT_RESET[9] release taken at %0.1f ns, link 3 header from %0.1f ns", write_at + 63 * u_spi.half_ns,
             header_at);
    reg_write(SOFT_RESET, 16'h0000);
    out_expect_idle = 0;
    reg_expect(ID, 16'hE3A1, 16'hFFFF);
    reg_expect(LOOP_STATUS, 16'hFF01, 16'hFFFF);
    for (int link = 0; link < LINKS; link++) begin
      reg_read(FRAMES + 7'(link), data);
      if (data < frames_before[link])
        fail($sformatf("FRAMES[%0d] went from %0d to %0d across the datapath reset", link, frames_before[link], data));
    end
    #(6000);
    stop_traffic();
    drain(5000);
    check_no_missing("after the datapath reset");
    if (missing_with_tag(1) != 0)
      fail($sformatf("%0d hits of the link 3 frame sent just after the datapath reset are missing",
                     missing_with_tag(1)));
    if (drop_records != drops_before)
      fail("a drop record reported hits lost in the datapath reset");
    reg_read(DROPPED_HITS, data);
    if (data != 0)
      fail($sformatf("DROPPED_HITS reads %0d after the datapath reset", data));

    // chip reset in mid-traffic, spi access during it
    set_traffic(0, 7, 4, 13);
    #(3000);
    lossable_now = 1;
    foreach (hits[key])
      hits[key].lossable = 1;
    position_checks = 0;
    rst_n = 1'b0;
    reset_active = 1;
    #50;
    out_expect_idle = 1;
    restart_stream();
    reg_write(CLOSE_AGE, 16'd48);
    reg_read(ID, data);
    if (data !== 16'h0000)
      fail($sformatf("ID reads %04h during the reset, expected 0", data));
    out_expect_idle = 0;

    // read request in the first cycle after the sys_clk resets leave reset, three edges after release
    edge_zero = last_sys_rise + $ceil((15 * u_spi.half_ns + 100.0) / period_ns) * period_ns;
    read_at = edge_zero + 3 * period_ns + 4.0 - 15 * u_spi.half_ns;
    fork
      begin
        #(edge_zero + 3.1 - $realtime);
        rst_n = 1'b1;
      end
    join_none
    #(read_at - $realtime);
    $display("bench: rst_n rises at %0.1f ns, read request at %0.1f ns", edge_zero + 3.1, read_at + 15 * u_spi.half_ns);
    u_spi.transfer(1'b0, CLOSE_AGE, 16'h0000, status, data);
    reset_active = 0;
    expect_reset_seen = 0;
    if (data !== 16'(CLOSE_AGE_RESET))
      fail($sformatf("CLOSE_AGE reads %0d in the first access after the reset, expected %0d (the write during reset must be lost)",
                     data, CLOSE_AGE_RESET));
    reg_write(LINK_ENABLE, 16'h00FF);
    reg_expect(ID, 16'hE3A1, 16'hFFFF);

    // front ends and chip agree on the epoch again
    #500;
    pulse_time_sync();
    sync_time = $realtime;
    offset_relearn_integer = 1;
    position_checks = 1;
    check_pos_from_ns = sync_time + 2000.0;
    #(2 * 1280.0);
    lossable_now = 0;
    #(6000);
    stop_traffic();
    drain(5000);
    check_no_missing("after the chip reset");
    finish_run("reset_sys");
  endtask

  // run: one lnk_clk domain and the out_clk domain reset alone
  task automatic run_reset_link_out();
    logic [15:0] data;
    real reset_start;
    real reset_end;
    int flags_before;
    int lost;
    int recovered;
    int dropped_before;
    real cut_at;
    int keys[$];
    start_chip();
    latency_limit_ns = 2400.0;
    check_pos_from_ns = $realtime + 2000.0;
    set_traffic(0, 7, 10, 13);
    #(3000);

    // link 2 alone, timed into the middle of a frame of 14 hits
    latency_limit_ns = 0.0;
    flags_before = crc_flag_records;
    link_generate[2] = 0;
    link_generate_min[2] = 14;
    link_generate_max[2] = 14;
    wait (link_words[2].size() == 0);
    for (int frame = 0; frame < 6; frame++) begin
      keys.delete();
      for (int k = 0; k < 14; k++)
        keys.push_back(make_hit(2, next_frame_start(2) + (k + 2) * WORD_NS - 300.0));
      push_frame(2, keys, 0);
    end
    foreach (hits[key]) begin
      if (hits[key].link == 2 && hits[key].t_arrive > $realtime - 1500.0) begin
        hits[key].lossable = 1;
        hits[key].bad_frame = 1;
      end
    end
    // the reset request takes a whole transfer, so the cut falls in the fourth frame
    cut_at = link_frame_end[2] + 3 * 1280.0 + 600.0;
    #(cut_at - $realtime - 32 * 2 * u_spi.half_ns);
    link_generate[2] = 1;
    exclude_from.push_back($realtime - 2000.0);
    exclude_to.push_back($realtime + 20000.0);
    exclude_link.push_back(2);
    reg_write(SOFT_RESET, 16'h0004);
    reset_start = $realtime;
    #(1000);
    reg_write(SOFT_RESET, 16'h0000);
    reset_end = $realtime;
    exclude_to[0] = reset_end + 3 * 1280.0;
    reg_expect(SOFT_RESET, 16'h0000, 16'hFFFF);
    #(5000);

    // link 2 recovered, a cut frame was completed and flagged
    if (crc_flag_records == flags_before)
      fail("no window carried a CRC flag for the frame cut by the link 2 reset");
    recovered = 0;
    foreach (hits[key]) begin
      if (hits[key].link == 2 && hits[key].t_hit > exclude_to[0] && hits[key].t_hit < $realtime - 2500.0) begin
        if (hits[key].received)
          recovered++;
        else
          fail($sformatf("link 2 hit seq %0d after its reset never arrived", hits[key].seq));
      end
    end
    if (recovered == 0)
      fail("no link 2 hit arrived after its reset");
    foreach (hits[key])
      if (!hits[key].received && !hits[key].lossable && hits[key].t_hit < $realtime - 2500.0)
        fail($sformatf("link %0d hit seq %0d from %0.0f ns missing after the link 2 reset", hits[key].link,
                       hits[key].seq, hits[key].t_hit));

    // output domain alone
    dropped_before = dropped_in_records;
    foreach (hits[key])
      if (!hits[key].received)
        hits[key].tag = 7;
    reg_write(SOFT_RESET, 16'h0100);
    #300;
    out_expect_idle = 1;
    #(1000);
    out_expect_idle = 0;
    restart_stream();
    reg_write(SOFT_RESET, 16'h0000);
    reg_expect(SOFT_RESET, 16'h0000, 16'hFFFF);
    #(4000);
    stop_traffic();
    drain(6000);
    lost = missing_hits(0) - (dropped_in_records - dropped_before);
    $display("bench: %0d hits lost in the output reset beyond %0d in drop records", lost,
             dropped_in_records - dropped_before);
    if (lost > 20)
      fail($sformatf("%0d hits lost around the output reset without a drop record, at most the 16 words of the output FIFO may go",
                     lost));
    finish_run("reset_link_out");
  endtask

  // run: a bad CRC behind a backlog in the link buffer
  task automatic run_crc_backlog();
    real positions[$];
    real first;
    int total;
    int counts[LINKS];
    logic [15:0] data;
    start_chip();
    learn_offset(2, 7);
    reg_write(CLOSE_AGE, 16'd63);
    #(300);

    // every hit waits for the window 64 buckets older to be merged, so the link buffer fills
    first = $floor(nco_at(arrival(0, 0))) - 8.0;
    for (int frame = 0; frame < 17; frame++) begin
      positions.delete();
      for (int k = 0; k < 14; k++)
        positions.push_back(first + 4.0 * (14 * frame + k) + 0.5);
      frame_at(0, positions, frame == 14, frame == 14 ? 2 : 1);
    end
    #(17 * 1280.0);
    drain(8000);
    check_no_missing("backlog");
    foreach (hits[key]) begin
      if (hits[key].tag == 2 && hits[key].received && !hits[key].flagged)
        fail($sformatf("hit seq %0d of the bad frame is in a window without its CRC flag", hits[key].seq));
      if (hits[key].tag == 1 && hits[key].flagged)
        fail($sformatf("hit seq %0d of a good frame is in a window with a CRC flag", hits[key].seq));
    end
    reg_read(EARLY, data);
    if (data != 0)
      fail($sformatf("EARLY[0] reads %0d: hits reached the sorter before the backlog formed", data));
    reg_read(CRC_ERRORS, data);
    if (data != 1)
      fail($sformatf("CRC_ERRORS[0] reads %0d, one bad frame was sent", data));

    // a different number of bad frames on every link, then a clear while frozen
    counts = '{1, 1, 2, 3, 4, 1, 2, 3};
    bad_frames(counts);
    counts[0] = 2;
    expect_crc_errors(counts, "bad frames");
    clear_counters("crc_backlog", {CRC_ERRORS, CRC_ERRORS + 7'd1, CRC_ERRORS + 7'd2, CRC_ERRORS + 7'd3,
                                   CRC_ERRORS + 7'd4, CRC_ERRORS + 7'd5, CRC_ERRORS + 7'd6, CRC_ERRORS + 7'd7,
                                   FRAMES, FRAMES + 7'd5, MERGE_HITS_LO, MERGE_BUSY_LO}, 1);

    // counting resumes after the clear
    counts = '{1, 1, 1, 1, 1, 1, 1, 1};
    bad_frames(counts);
    expect_crc_errors(counts, "bad frames after the clear");
    finish_run("crc_backlog");
  endtask

  // hits at age 12 at the pins, in frames with a bad CRC
  task automatic bad_frames(input int counts[LINKS]);
    real positions[$];
    for (int link = 0; link < LINKS; link++) begin
      for (int frame = 0; frame < counts[link]; frame++) begin
        positions.delete();
        for (int k = 0; k < 3; k++)
          positions.push_back($floor(nco_at(arrival(link, k))) - 12.0 + 0.3 + 0.2 * k);
        frame_at(link, positions, 1, 3);
      end
    end
    drain(6000);
    check_no_missing("bad frames");
  endtask

  task automatic expect_crc_errors(input int expected[LINKS], input string name);
    logic [15:0] data;
    for (int link = 0; link < LINKS; link++) begin
      reg_read(CRC_ERRORS + 7'(link), data);
      if (data != expected[link])
        fail($sformatf("%s: CRC_ERRORS[%0d] reads %0d, expected %0d", name, link, data, expected[link]));
    end
  endtask

  // CONTROL[2] zeroes every counter, frozen or not, and reads back as 0
  task automatic clear_counters(input string name, input logic [6:0] raised[$], input bit frozen);
    logic [15:0] data;
    foreach (raised[i]) begin
      reg_read(raised[i], data);
      if (data == 0)
        fail($sformatf("%s: register %02h reads 0 before the counter clear", name, raised[i]));
    end
    if (frozen)
      reg_write(CONTROL, 16'h0003);
    reg_write(CONTROL, frozen ? 16'h0007 : 16'h0005);
    reg_expect(CONTROL, frozen ? 16'h0003 : 16'h0001, 16'hFFFF);
    for (int address = CRC_ERRORS; address <= DROPPED_HITS; address++) begin
      reg_read(7'(address), data);
      if (data != 0)
        fail($sformatf("%s: register %02h reads %04h after the counter clear", name, address, data));
    end
    reg_write(CONTROL, 16'h0001);
  endtask

  // ages around the close age and the lead, and a bin overflow
  task automatic sweep(input int link, input int oldest, input int tag);
    real positions[$];
    for (int k = 0; k < 14; k++)
      positions.push_back($floor(nco_at(arrival(link, k))) - (oldest - k) + 0.5);
    frame_at(link, positions, 0, tag);
  endtask

  task automatic sweep_result(input int tag, output int youngest_missing, output int oldest_missing,
                             output int youngest_received, output int oldest_received, output int count);
    youngest_missing = 100000;
    oldest_missing = -100000;
    youngest_received = 100000;
    oldest_received = -100000;
    count = 0;
    foreach (hits[key]) begin
      if (hits[key].tag == tag) begin
        if (!hits[key].received) begin
          count++;
          if (hits[key].seq < youngest_missing) youngest_missing = hits[key].seq;
          if (hits[key].seq > oldest_missing) oldest_missing = hits[key].seq;
        end else begin
          if (hits[key].seq < youngest_received) youngest_received = hits[key].seq;
          if (hits[key].seq > oldest_received) oldest_received = hits[key].seq;
        end
      end
    end
  endtask

  task automatic run_lateness();
    int late_before;
    int late_after;
    int early_count;
    int overflow_count;
    int youngest_missing;
    int oldest_missing;
    int youngest_received;
    int oldest_received;
    int missing;
    int seq_first[6];
    int threshold_default;
    int threshold_40;
    int threshold_early;
    real positions[$];
    real base;
    logic [15:0] data;
    start_chip();
    learn_offset(0, 7);

    // late sweep at the default close age, ages 64 down to 51 at the pins
    seq_first[1] = link_seq[2];
    sweep(2, 64, 1);
    // early sweep, ages at the pins from 1 to -12
    seq_first[2] = link_seq[4];
    sweep(4, 1, 2);
    // far from the current bucket both ways
    positions.delete();
    positions.push_back($floor(nco_at(arrival(5, 0))) + 3000.5);
    positions.push_back($floor(nco_at(arrival(5, 1))) - 20000.5);
    frame_at(5, positions, 0, 3);
    // eleven hits in one bucket of partition 3
    positions.delete();
    base = $floor(nco_at(arrival(6, 0))) - 12.0;
    for (int k = 0; k < 11; k++)
      positions.push_back(base + 0.05 + 0.08 * k);
    seq_first[4] = link_seq[6];
    frame_at(6, positions, 0, 4);
    drain(4000);

    reg_read(LATE + 7'd1, data);
    late_before = data;
    reg_read(EARLY + 7'd2, data);
    early_count = data;
    reg_read(LATE + 7'd2, data);
    early_count += data;
    reg_read(OVERFLOW + 7'd3, data);
    overflow_count = data;

    // late sweep again with CLOSE_AGE 40
    reg_write(CLOSE_AGE, 16'd40);
    #(200);
    seq_first[5] = link_seq[2];
    sweep(2, 43, 5);
    drain(4000);
    reg_read(LATE + 7'd1, data);
    late_after = data;
    reg_write(CLOSE_AGE, 16'(CLOSE_AGE_RESET));

    // sweep hits are named by age through their sequence number
    foreach (hits[key]) begin
      if (hits[key].tag == 1) hits[key].seq = 64 - (hits[key].seq - seq_first[1]);
      if (hits[key].tag == 2) hits[key].seq = 1 - (hits[key].seq - seq_first[2]);
      if (hits[key].tag == 5) hits[key].seq = 43 - (hits[key].seq - seq_first[5]);
      if (hits[key].tag == 4) hits[key].seq = hits[key].seq - seq_first[4];
    end

    sweep_result(1, youngest_missing, oldest_missing, youngest_received, oldest_received, missing);
    threshold_default = 64 - missing + 1;
    $display("bench: close age %0d: ages at the pins %0d and older late, %0d and younger kept, LATE[1] %0d",
             CLOSE_AGE_RESET, youngest_missing, oldest_received, late_before);
    if (missing != late_before)
      fail($sformatf("close age %0d: %0d sweep hits missing, LATE[1] counted %0d", CLOSE_AGE_RESET, missing,
                     late_before));
    if (missing == 0 || missing == 14)
      fail($sformatf("close age %0d: %0d of 14 sweep hits late, the threshold is outside the sweep", CLOSE_AGE_RESET,
                     missing));
    else if (oldest_received > youngest_missing + 1)
      fail($sformatf("close age %0d: a hit of age %0d arrived while one of age %0d was late", CLOSE_AGE_RESET,
                     oldest_received, youngest_missing));

    sweep_result(5, youngest_missing, oldest_missing, youngest_received, oldest_received, missing);
    threshold_40 = 43 - missing + 1;
    $display("bench: close age 40: ages at the pins %0d and older late, %0d and younger kept",
             youngest_missing, oldest_received);
    if (missing != late_after - late_before)
      fail($sformatf("close age 40: %0d sweep hits missing, LATE[1] counted %0d", missing, late_after - late_before));
    if (missing == 0 || missing == 14)
      fail($sformatf("close age 40: %0d of 14 sweep hits late, the threshold is outside the sweep", missing));
    else if (oldest_received > youngest_missing + 1)
      fail($sformatf("close age 40: a hit of age %0d arrived while one of age %0d was late", oldest_received,
                     youngest_missing));
    else if (threshold_default - threshold_40 < CLOSE_AGE_RESET - 41 ||
             threshold_default - threshold_40 > CLOSE_AGE_RESET - 39)
      fail($sformatf("late threshold moved by %0d buckets when CLOSE_AGE went from %0d to 40",
                     threshold_default - threshold_40, CLOSE_AGE_RESET));

    sweep_result(2, youngest_missing, oldest_missing, youngest_received, oldest_received, missing);
    threshold_early = -12 + missing - 1;
    $display("bench: lead: ages at the pins %0d and younger early, %0d and older kept", oldest_missing,
             youngest_received);
    if (missing == 0 || missing == 14)
      fail($sformatf("lead: %0d of 14 sweep hits early, the threshold is outside the sweep", missing));
    else if (youngest_received < oldest_missing - 1)
      fail($sformatf("lead: a hit of age %0d arrived while one of age %0d was early", youngest_received,
                     oldest_missing));
    else if (threshold_default - threshold_early < CLOSE_AGE_RESET + LEAD ||
             threshold_default - threshold_early > CLOSE_AGE_RESET + LEAD + 2)
      fail($sformatf("accepted range spans %0d ages, expected %0d (lead %0d, close age %0d)",
                     threshold_default - threshold_early - 1, CLOSE_AGE_RESET + LEAD, LEAD, CLOSE_AGE_RESET));
    missing += missing_with_tag(3);
    if (missing != early_count)
      fail($sformatf("%0d early or distant hits missing, EARLY[2] and LATE[2] counted %0d", missing, early_count));
    if (missing_with_tag(3) != 2)
      fail("a hit thousands of buckets away from the current bucket was accepted");

    if (overflow_count != 3)
      fail($sformatf("OVERFLOW[3] reads %0d, three hits went past a full bin", overflow_count));
    if (overflow_records != 1)
      fail($sformatf("%0d window records with the overflow flag, expected 1", overflow_records));
    foreach (hits[key])
      if (hits[key].tag == 4 && (hits[key].received != (hits[key].seq < 8)))
        fail($sformatf("overflow bucket: hit %0d of 11 %s", hits[key].seq,
                       hits[key].received ? "arrived" : "is missing"));
    clear_counters("lateness", {LATE + 7'd1, EARLY + 7'd2, OVERFLOW + 7'd3, FRAMES + 7'd2, MERGE_HITS_LO,
                                MERGE_BUSY_LO}, 0);
    finish_run("lateness");
  endtask

  // run: two partitions idle, two at full rate
  task automatic run_partial_load();
    int total;
    start_chip();
    // no hang-over, so every gate follows its activity alone
    reg_write(IDLE_HOLD, 16'h0000);
    latency_limit_ns = 2400.0;
    check_pos_from_ns = $realtime + 2000.0;
    set_traffic(4, 7, 13, 13);
    #(12000);
    stop_traffic();
    drain(5000);
    check_no_missing("partial load");
    read_sum(LATE, 4, total);
    if (total != 0)
      fail($sformatf("LATE counters add to %0d with two partitions idle", total));
    read_sum(FRAME_DROPS + 7'd2, 2, total);
    if (total != 0)
      fail($sformatf("FRAME_DROPS of the loaded partitions add to %0d", total));
    $display("bench: worst hit to output %0.0f ns", worst_latency_ns);
    finish_run("partial_load");
  endtask

  // run: out_clk stopped and restarted
  task automatic run_out_stall();
    int total;
    int missing;
    int windows_at_restart;
    int hits_at_restart;
    logic [15:0] data;
    start_chip();
    check_pos_from_ns = $realtime + 2000.0;
    set_traffic(0, 7, 13, 13);
    #(2000);
    u_out_clock.stopped = 1;
    #(28000);
    if (drop_records != 0)
      fail("a drop record came out while out_clk was stopped");
    windows_at_restart = windows_started;
    hits_at_restart = received_hits;
    u_out_clock.stopped = 0;
    #(2000);
    stop_traffic();
    drain(8000);
    missing = missing_hits(0);
    reg_read(DROPPED_HITS, data);
    $display("bench: %0d hits dropped in %0d drop records, DROPPED_HITS %0d", dropped_in_records, drop_records, data);
    if (drop_records == 0)
      fail("no drop record after the output stopped for 28 us at full rate");

    // the 64 boundary entries fill before any window is dropped
    $display("bench: %0d windows of %0d hits came out after the restart ahead of the first drop record",
             windows_before_drop - windows_at_restart, hits_before_drop - hits_at_restart);
    $display("FIGURE stall_kept_hits %0d", hits_before_drop - hits_at_restart);
    if (drop_records != 0 && windows_before_drop - windows_at_restart < 63)
      fail($sformatf("only %0d windows came out after the restart before the first drop record, the boundary FIFO holds 64",
                     windows_before_drop - windows_at_restart));
    if (data != dropped_in_records)
      fail($sformatf("DROPPED_HITS reads %0d, drop records count %0d", data, dropped_in_records));
    if (missing != dropped_in_records)
      fail($sformatf("%0d hits missing, drop records count %0d", missing, dropped_in_records));
    read_sum(LATE, 4, total);
    if (total != 0)
      fail($sformatf("LATE counters add to %0d while the output stood", total));
    read_sum(FRAME_DROPS, 4, total);
    if (total != 0)
      fail($sformatf("FRAME_DROPS counters add to %0d while the output stood", total));
    clear_counters("out_stall", {DROPPED_HITS, FRAMES + 7'd7, MERGE_HITS_LO, MERGE_BUSY_LO}, 0);
    finish_run("out_stall");
  endtask

  // run: pull-in, drift, phase step, lock flag, rate hold
  task automatic run_loop();
    logic [15:0] status;
    logic [15:0] high;
    logic [15:0] low;
    logic [15:0] error;
    real locked_at;
    real expected_rate;
    real rate_sum;
    int held;
    rf_period_ns = 25.0 * (1.0 + 400e-6);
    u_rf.start_ns = 13.9;
    start_chip();
    check_pos_from_ns = $realtime + 3000.0;
    set_traffic(0, 3, 1, 4);
    locked_at = -1.0;
    for (int i = 0; i < 10 && locked_at < 0; i++) begin
      reg_read(LOOP_STATUS, status);
      if (status[0])
        locked_at = $realtime;
    end
    if (locked_at < 0)
      fail("LOOP_STATUS never showed the loop locked after pull-in");
    else
      $display("bench: loop locked by %0.0f ns", locked_at);

    // slow drift across 800 ppm
    u_rf.drift_ns_per_period = -25.0 * 800e-6 / 400.0;
    #(10000);
    u_rf.drift_ns_per_period = 0.0;
    #(2000);
    reg_read(LOOP_STATUS, status);
    if (!status[0])
      fail("lock lost during a slow drift");
    rate_sum = 0.0;
    for (int i = 0; i < 4; i++) begin
      reg_read(RATE_HI, high);
      reg_read(RATE_LO, low);
      rate_sum += {high[7:0], low};
    end
    expected_rate = 16777216.0 * period_ns / rf_period_ns;
    $display("bench: mean rate %0.0f, rf_ref ratio %0.0f", rate_sum / 4.0, expected_rate);
    if (rate_sum / 4.0 < 0.98 * expected_rate || rate_sum / 4.0 > 1.02 * expected_rate)
      fail($sformatf("mean RATE %0.0f against %0.0f from the rf_ref period", rate_sum / 4.0, expected_rate));
    reg_read(PHASE_ERROR, error);
    if ($signed(error) > 16'sd16384 || $signed(error) < -16'sd16384)
      fail($sformatf("PHASE_ERROR %04h is over a quarter bucket in lock", error));

    // phase step of a quarter period
    exclude_from.push_back($realtime - 1500.0);
    exclude_link.push_back(-1);
    exclude_to.push_back($realtime + 3000.0);
    u_rf.step_ns = 0.28 * rf_period_ns;
    #(6000);

    // rf_ref lost, the rate and phase error hold and the lock clears
    stop_traffic();
    drain(4000);
    u_rf.stopped = 1;
    #(500);
    reg_read(RATE_LO, low);
    held = low;
    reg_read(PHASE_ERROR, error);
    #(1000);
    reg_read(RATE_LO, low);
    if (low != held)
      fail($sformatf("RATE_LO moved from %04h to %04h with no rf_ref", held, low));
    reg_read(PHASE_ERROR, high);
    if (high != error)
      fail($sformatf("PHASE_ERROR moved from %04h to %04h with no rf_ref", error, high));
    reg_read(LOOP_STATUS, status);
    if (status[0])
      fail("LOOP_STATUS still shows the loop locked with no rf_ref for over 1 us");

    // rf_ref back in phase, locked again after 16 good stamps
    u_rf.stopped = 0;
    locked_at = -1.0;
    for (int i = 0; i < 4 && locked_at < 0; i++) begin
      reg_read(LOOP_STATUS, status);
      if (status[0])
        locked_at = $realtime;
    end
    if (locked_at < 0)
      fail("LOOP_STATUS did not show the loop locked again after rf_ref returned");
    check_no_missing("loop");
    frequency_floor();
    finish_run("loop");
  endtask

  // rf_ref 2% slow leaves a positive integrator, which rf_ref then stops and holds. With
  // RATE_NOMINAL at 0 both the rate and the frequency term saturate at 0, so the nco stands and
  // every hit maps to cur whatever its timestamp.
  task automatic frequency_floor();
    logic [15:0] high;
    logic [15:0] low;
    int keys[$];
    int total;
    rf_period_ns = 25.5;
    #(12000);
    u_rf.stopped = 1;
    #(500);
    reg_read(RATE_HI, high);
    reg_read(RATE_LO, low);
    $display("bench: rate %06h with rf_ref 2%% slow", {high[7:0], low});
    if ({high[7:0], low} >= 24'h571328)
      fail($sformatf("RATE reads %06h with rf_ref 2%% slow, expected below the nominal 571328", {high[7:0], low}));
    reg_write(LINK_ENABLE, 16'h0000);
    reg_write(RATE_NOMINAL_HI, 16'h0000);
    reg_write(RATE_NOMINAL_LO, 16'h0000);
    reg_write(LINK_ENABLE, 16'h00FF);
    reg_expect(RATE_HI, 16'h0000, 16'hFFFF);
    reg_expect(RATE_LO, 16'h0000, 16'hFFFF);

    // hits 1.5 to 4 us old at the pins, all in the standing bucket
    lossable_now = 1;
    position_checks = 0;
    for (int link = 0; link < LINKS; link++) begin
      keys.delete();
      for (int k = 0; k < 6; k++)
        keys.push_back(make_hit(link, next_frame_start(link) + (k + 2) * WORD_NS - 1500.0 - 500.0 * k));
      push_frame(link, keys, 0);
    end
    #(3000);
    read_sum(LATE, 4, total);
    if (total != 0)
      fail($sformatf("LATE counters add to %0d with the nco standing, every hit maps to cur", total));
    read_sum(EARLY, 4, total);
    if (total != 0)
      fail($sformatf("EARLY counters add to %0d with the nco standing, every hit maps to cur", total));
  endtask

  // run: every register, reset_seen, an access right after reset
  task automatic run_registers();
    logic [15:0] data;
    logic [7:0] status;
    start_chip();

    // reset values
    reg_expect(ID, 16'hE3A1, 16'hFFFF);
    reg_expect(CONTROL, 16'h0001, 16'hFFFF);
    reg_expect(LINK_ENABLE, 16'h00FF, 16'hFFFF);
    reg_expect(SOFT_RESET, 16'h0000, 16'hFFFF);
    reg_expect(CLOSE_AGE, 16'(CLOSE_AGE_RESET), 16'hFFFF);
    reg_expect(IDLE_HOLD, 16'd64, 16'hFFFF);
    reg_expect(RATE_NOMINAL_HI, 16'h0057, 16'hFFFF);
    reg_expect(RATE_NOMINAL_LO, 16'h1328, 16'hFFFF);
    reg_expect(LOOP_GAIN, 16'h0A04, 16'hFFFF);
    reg_expect(PHASE_OFFSET_HI, 16'h00D9, 16'hFFFF);
    reg_expect(PHASE_OFFSET_LO, 16'hAFE4, 16'hFFFF);
    for (int i = 0; i < 8; i++) begin
      reg_expect(CRC_ERRORS + 7'(i), 16'h0000, 16'hFFFF);
      reg_expect(FRAMES + 7'(i), 16'h0000, 16'hFFFF);
    end
    for (int i = 0; i < 16; i++)
      reg_expect(LATE + 7'(i), 16'h0000, 16'hFFFF);
    for (int i = 0; i < 5; i++)
      reg_expect(MERGE_HITS_LO + 7'(i), 16'h0000, 16'hFFFF);
    reg_read(BUCKET, data);
    reg_read(RATE_HI, data);
    if (data[15:8] != 0 || data[7:0] < 8'h50 || data[7:0] > 8'h5E)
      fail($sformatf("RATE_HI reads %04h, far from the nominal 0057", data));
    reg_read(RATE_LO, data);
    reg_read(PHASE_ERROR, data);
    reg_read(LOOP_STATUS, data);
    if (data[7:1] != 0)
      fail($sformatf("LOOP_STATUS reads %04h, bits 7:1 are unused", data));

    // writable fields, unused bits read 0
    reg_write(CONTROL, 16'hFFFE);
    reg_expect(CONTROL, 16'h0002, 16'hFFFF);
    reg_write(CONTROL, 16'h0001);
    reg_write(LINK_ENABLE, 16'hFF5A);
    reg_expect(LINK_ENABLE, 16'h005A, 16'hFFFF);
    reg_write(LINK_ENABLE, 16'h00FF);
    reg_write(SOFT_RESET, 16'hFF55);
    reg_expect(SOFT_RESET, 16'h0355, 16'hFFFF);
    reg_write(SOFT_RESET, 16'h0000);
    reg_write(CLOSE_AGE, 16'hFFA5);
    reg_expect(CLOSE_AGE, 16'h0025, 16'hFFFF);
    reg_write(IDLE_HOLD, 16'hFFA5);
    reg_expect(IDLE_HOLD, 16'h00A5, 16'hFFFF);
    reg_write(RATE_NOMINAL_HI, 16'hFF56);
    reg_expect(RATE_NOMINAL_HI, 16'h0056, 16'hFFFF);
    reg_write(RATE_NOMINAL_LO, 16'hA5C3);
    reg_expect(RATE_NOMINAL_LO, 16'hA5C3, 16'hFFFF);
    reg_write(LOOP_GAIN, 16'hF9F3);
    reg_expect(LOOP_GAIN, 16'h0903, 16'hFFFF);
    reg_write(PHASE_OFFSET_HI, 16'hFFC3);
    reg_expect(PHASE_OFFSET_HI, 16'h00C3, 16'hFFFF);
    reg_write(PHASE_OFFSET_LO, 16'h5A5A);
    reg_expect(PHASE_OFFSET_LO, 16'h5A5A, 16'hFFFF);

    // read-only and unknown addresses
    reg_write(ID, 16'h1234);
    reg_expect(ID, 16'hE3A1, 16'hFFFF);
    reg_write(LATE, 16'h1234);
    reg_expect(LATE, 16'h0000, 16'hFFFF);
    reg_write(7'h35, 16'hFFFF);
    reg_expect(7'h35, 16'h0000, 16'hFFFF);
    reg_expect(7'h7F, 16'h0000, 16'hFFFF);
    reg_expect(CLOSE_AGE, 16'd37, 16'hFFFF);

    // a transfer cut short does nothing
    spi_cs_n_cut(CLOSE_AGE, 16'd50);
    reg_expect(CLOSE_AGE, 16'd37, 16'hFFFF);

    // reset: the last write is not replayed, the first access after it lands
    reg_write(LINK_ENABLE, 16'h00F0);
    @(posedge sys_clk);
    #2.2;
    rst_n = 1'b0;
    reset_active = 1;
    #(400);
    @(posedge sys_clk);
    #3.1;
    rst_n = 1'b1;
    reset_active = 0;
    expect_reset_seen = 1;
    reg_write(CLOSE_AGE, 16'd50);
    reg_expect(CLOSE_AGE, 16'd50, 16'hFFFF);
    reg_expect(LINK_ENABLE, 16'h00FF, 16'hFFFF);
    reg_expect(RATE_NOMINAL_LO, 16'h1328, 16'hFFFF);
    reg_expect(CONTROL, 16'h0001, 16'hFFFF);
    finish_run("registers");
  endtask

  task automatic spi_cs_n_cut(input logic [6:0] address, input logic [15:0] value);
    logic [31:0] request;
    request = {1'b1, address, 8'h00, value};
    wait (!u_spi.busy);
    u_spi.busy = 1;
    spi_cs_n = 1'b0;
    for (int bit_index = 31; bit_index >= 8; bit_index--) begin
      spi_mosi = request[bit_index];
      #(u_spi.half_ns);
      spi_sck = 1'b1;
      #(u_spi.half_ns);
      spi_sck = 1'b0;
    end
    #(u_spi.half_ns);
    spi_cs_n = 1'b1;
    #(4 * u_spi.half_ns);
    u_spi.busy = 0;
  endtask

  // run: time_sync pulses, the epoch follows them
  task automatic run_time_sync();
    real pulses[3];
    real segment_sum_of[4];
    int segment_count_of[4];
    int segment;
    int total;
    logic [15:0] data;
    start_chip();
    check_pos_from_ns = $realtime + 2000.0;
    for (int i = 0; i < 3; i++) begin
      pulses[i] = $realtime + 4000.0 * (i + 1);
      exclude_from.push_back(pulses[i] - 1600.0);
      exclude_link.push_back(-1);
      exclude_to.push_back(pulses[i] + 300.0);
    end
    set_traffic(0, 7, 2, 8);
    for (int i = 0; i < 3; i++) begin
      #(pulses[i] - $realtime - 10.0);
      pulse_time_sync();
    end
    #(3000);
    stop_traffic();
    drain(5000);
    check_no_missing("time_sync");
    foreach (hits[key]) begin
      if (hits[key].checked) begin
        segment = 0;
        for (int i = 0; i < 3; i++)
          if (hits[key].t_hit >= pulses[i])
            segment = i + 1;
        segment_sum_of[segment] += hits[key].deviation;
        segment_count_of[segment]++;
      end
    end
    for (int i = 1; i < 4; i++) begin
      if (segment_count_of[i] < 10 || segment_count_of[0] < 10)
        fail($sformatf("too few hits checked around time_sync pulse %0d", i));
      else if (segment_sum_of[i] / segment_count_of[i] - segment_sum_of[0] / segment_count_of[0] > 0.1 ||
               segment_sum_of[i] / segment_count_of[i] - segment_sum_of[0] / segment_count_of[0] < -0.1)
        fail($sformatf("after time_sync pulse %0d hits moved by %0.3f bucket", i,
                       segment_sum_of[i] / segment_count_of[i] - segment_sum_of[0] / segment_count_of[0]));
    end
    total = missing_hits(1);
    read_sum(LATE, 4, segment);
    total -= segment;
    read_sum(EARLY, 4, segment);
    total -= segment;
    if (total != 0)
      fail($sformatf("%0d hits around the time_sync pulses missing beyond the LATE and EARLY counts", total));
    finish_run("time_sync");
  endtask

  // run: directed cases of the merge models
  // the first strobe cycle begins 7 edges after the edge before the reset release: three edges to
  // leave reset, then the 5th cycle
  localparam int STROBE_FIRST = 7;

  int model_bucket[int];

  function automatic real strobe_edge(int index);
    return release_edge + (STROBE_FIRST + 4 * index) * period_ns;
  endfunction

  function automatic int strobe_after(real t);
    return int'($ceil(((t - release_edge) / period_ns - STROBE_FIRST) / 4.0));
  endfunction

  // cur as the partitions and the arbiter use it after a strobe: the nco of the cycle before
  function automatic real cur_position(int index);
    return nco_at(strobe_edge(index) - period_ns);
  endfunction

  function automatic real edge_distance(real position);
    real fraction;
    fraction = position - $floor(position);
    return fraction < 0.5 ? fraction : 1.0 - fraction;
  endfunction

  function automatic real inside_bucket(real position);
    real fraction;
    fraction = position - $floor(position);
    if (fraction < 0.25)
      return $floor(position) + 0.25;
    if (fraction > 0.75)
      return $floor(position) + 0.75;
    return position;
  endfunction

  task automatic model_frame(input int link, input real positions[$], input int tag, output int keys[$]);
    keys.delete();
    hit_tag = tag;
    foreach (positions[i]) begin
      keys.push_back(make_hit(link, time_of_nco(positions[i])));
      model_bucket[keys[i]] = int'($floor(positions[i])) & 16'hFFFF;
    end
    hit_tag = 0;
    push_frame(link, keys, 0);
  endtask

  function automatic bit all_received(int keys[$]);
    foreach (keys[i])
      if (!hits[keys[i]].received)
        return 0;
    return 1;
  endfunction

  task automatic wait_received(input int keys[$], input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while ($realtime < deadline && !all_received(keys))
      #50;
  endtask

  function automatic real pin_age(int key);
    return nco_at(hits[key].t_arrive) - pos_rf(hits[key].t_stamp) - offset_ref;
  endfunction

  // every received hit of the tags in its own bucket, and each window in arrival order
  task automatic check_model_hits(input int first_tag, input int last_tag, input string name);
    int keys[$];
    foreach (hits[key])
      if (hits[key].tag >= first_tag && hits[key].tag <= last_tag && hits[key].received && model_bucket.exists(key))
        keys.push_back(key);
    foreach (keys[i]) begin
      if ((hits[keys[i]].bucket & 16'hFFFF) != model_bucket[keys[i]])
        fail($sformatf("%s: hit link %0d seq %0d of bucket %04h left in bucket %04h", name, hits[keys[i]].link,
                       hits[keys[i]].seq, model_bucket[keys[i]], hits[keys[i]].bucket & 16'hFFFF));
      foreach (keys[j]) begin
        if (hits[keys[i]].link / 2 == hits[keys[j]].link / 2 && model_bucket[keys[i]] == model_bucket[keys[j]] &&
            hits[keys[i]].t_arrive < hits[keys[j]].t_arrive && hits[keys[i]].t_out > hits[keys[j]].t_out)
          fail($sformatf("%s: in bucket %04h hit link %0d seq %0d left after link %0d seq %0d, which arrived later",
                         name, model_bucket[keys[i]], hits[keys[i]].link, hits[keys[i]].seq, hits[keys[j]].link,
                         hits[keys[j]].seq));
      end
    end
  endtask

  task automatic expect_counters(input logic [6:0] first, input string counter, input int expected[4], input string name);
    logic [15:0] data;
    for (int p = 0; p < 4; p++) begin
      reg_read(first + 7'(p), data);
      if (data != expected[p])
        fail($sformatf("%s: %s[%0d] reads %0d, expected %0d", name, counter, p, data, expected[p]));
    end
  endtask

  // a hit of partition 0 in bucket b and one of partition 1 in b + 1 or b, with the close of b
  // stepped over four strobes; a strobe that moves cur by 2 closes b and b + 1 together
  task automatic model_announcement();
    int keys0[$];
    int keys1[$];
    real positions[$];
    int strobe;
    int cur;
    int previous;
    int bucket;
    int two_steps;
    real margin;
    real age0;
    real age1;
    logic [15:0] low;
    logic [15:0] merged_before;
    reg_read(MERGE_HITS_LO, merged_before);
    for (int variant = 0; variant < 2; variant++) begin
      two_steps = 0;
      for (int step = 0; step < 4; step++) begin
        // the strobe before a clear move by 2, that one, and the two after it
        strobe = strobe_after($realtime + 1400.0);
        while (int'($floor(cur_position(strobe))) - int'($floor(cur_position(strobe - 1))) != 2 ||
               edge_distance(cur_position(strobe)) < 0.15 || edge_distance(cur_position(strobe - 1)) < 0.15)
          strobe++;
        strobe = strobe - 1 + step;
        cur = int'($floor(cur_position(strobe)));
        previous = int'($floor(cur_position(strobe - 1)));
        margin = edge_distance(cur_position(strobe));
        if (edge_distance(cur_position(strobe - 1)) < margin)
          margin = edge_distance(cur_position(strobe - 1));
        bucket = cur - CLOSE_AGE_RESET - ((cur - previous == 2) ? 1 : 0);
        if (cur - previous == 2 && margin > 0.1)
          two_steps++;
        while (nco_at(arrival(0, 0)) - bucket < 14.0 || nco_at(arrival(2, 0)) - bucket < 14.0)
          #(WORD_NS);
        positions = {bucket + 0.5};
        model_frame(0, positions, 20 + 4 * variant + step, keys0);
        positions = {bucket + ((variant == 0) ? 1.5 : 0.5)};
        model_frame(2, positions, 20 + 4 * variant + step, keys1);
        age0 = pin_age(keys0[0]);
        age1 = pin_age(keys1[0]);
        $display("bench: announcement %s, bucket %04h closes in a strobe of +%0d (margin %0.2f), pin ages %0.1f and %0.1f",
                 (variant == 0) ? "b and b+1" : "b and b", bucket & 16'hFFFF, cur - previous, margin, age0, age1);
        if (age0 < 2.0 || age0 > 50.0 || age1 < 2.0 || age1 > 50.0)
          fail($sformatf("announcement: pin ages %0.1f and %0.1f outside 2 to 50", age0, age1));
        wait_received({keys0[0], keys1[0]}, 4000.0);
        if (!hits[keys0[0]].received || !hits[keys1[0]].received)
          fail($sformatf("announcement: bucket %04h, partition 0 hit %s, partition 1 hit %s", bucket & 16'hFFFF,
                         hits[keys0[0]].received ? "left" : "missing", hits[keys1[0]].received ? "left" : "missing"));
        else if (hits[keys1[0]].t_out < hits[keys0[0]].t_out)
          fail($sformatf("announcement: bucket %04h, the partition 1 hit left before the partition 0 hit",
                         bucket & 16'hFFFF));
        reg_read(MERGE_HITS_LO, low);
        if (16'(low - merged_before) != 16'd2)
          fail($sformatf("announcement: MERGE_HITS went up by %0d for two hits", 16'(low - merged_before)));
        merged_before = low;
        if (drop_records != 0)
          fail("announcement: a drop record came out");
      end
      if (two_steps == 0)
        fail("announcement: no step closed its bucket in a strobe that moves cur by 2");
    end
    check_model_hits(20, 27, "announcement");
  endtask

  // 8 hits a partition in buckets b-3 to b, then 8 hits of b+64 on link 0 while b waits and merges
  task automatic model_entry_reuse();
    real starts[LINKS];
    real latest;
    real first_position;
    real positions[$];
    int fill[LINKS];
    int keys[$];
    int reuse_keys[$];
    int case_keys[$];
    int bucket;
    int zero[4];
    real last_old;
    real first_reuse;
    real age;
    reg_write(CONTROL, 16'h0005);
    foreach (starts[link]) begin
      if (link_words[link].size() != 0)
        fail($sformatf("entry reuse: link %0d still has frames queued", link));
      starts[link] = next_frame_start(link);
    end
    latest = starts[0];
    foreach (starts[link])
      if (starts[link] - 2.311 * link > latest)
        latest = starts[link] - 2.311 * link;

    // leading hits in bucket b-9 line the frames up word for word
    first_position = nco_at(latest + 2 * WORD_NS);
    bucket = int'($floor(first_position + 1.5));
    for (int link = 0; link < LINKS; link++) begin
      fill[link] = int'($floor((latest + 2.311 * link - starts[link]) / WORD_NS + 0.5));
      if (fill[link] > 3)
        fail($sformatf("entry reuse: link %0d needs %0d leading hits", link, fill[link]));
      positions.delete();
      for (int k = 0; k < fill[link]; k++)
        positions.push_back(bucket - 9 + 0.3 + 0.1 * k);
      for (int k = 0; k < 8; k++)
        positions.push_back(bucket - 3 + k / 4 + 0.25 + 0.15 * (k % 4) + 0.01 * link);
      model_frame(link, positions, 30, keys);
      foreach (keys[i])
        case_keys.push_back(keys[i]);
      positions.delete();
      for (int k = 0; k < 8; k++)
        positions.push_back(bucket - 1 + k / 4 + 0.25 + 0.15 * (k % 4) + 0.01 * link);
      model_frame(link, positions, 30, keys);
      foreach (keys[i])
        case_keys.push_back(keys[i]);
    end
    for (int frame = 0; frame < 4; frame++) begin
      positions = {bucket + 64 + 0.3 + 0.1 * frame, bucket + 64 + 0.4 + 0.1 * frame};
      model_frame(0, positions, 31, keys);
      foreach (keys[i]) begin
        reuse_keys.push_back(keys[i]);
        case_keys.push_back(keys[i]);
      end
    end
    foreach (case_keys[i]) begin
      age = pin_age(case_keys[i]);
      if (age < -2.6 || age > 56.0)
        fail($sformatf("entry reuse: link %0d hit reaches the pins at age %0.1f", hits[case_keys[i]].link, age));
    end
    $display("bench: entry reuse, buckets %04h to %04h, b+64 hits at pin ages %0.1f to %0.1f", (bucket - 3) & 16'hFFFF,
             bucket & 16'hFFFF, pin_age(reuse_keys[0]), pin_age(reuse_keys[7]));

    wait_received(case_keys, 12000.0);
    if (!all_received(case_keys))
      foreach (case_keys[i])
        if (!hits[case_keys[i]].received)
          fail($sformatf("entry reuse: hit link %0d seq %0d of bucket %04h never left", hits[case_keys[i]].link,
                         hits[case_keys[i]].seq, model_bucket[case_keys[i]]));
    check_model_hits(30, 31, "entry reuse");

    // the window of b is complete before any hit of b+64 leaves
    last_old = 0.0;
    first_reuse = 1.0e12;
    foreach (case_keys[i]) begin
      if (!hits[case_keys[i]].received)
        continue;
      if (model_bucket[case_keys[i]] == (bucket & 16'hFFFF) && hits[case_keys[i]].link < 2 &&
          hits[case_keys[i]].t_out > last_old)
        last_old = hits[case_keys[i]].t_out;
      if (hits[case_keys[i]].tag == 31 && hits[case_keys[i]].t_out < first_reuse)
        first_reuse = hits[case_keys[i]].t_out;
    end
    if (first_reuse < last_old)
      fail("entry reuse: a hit of b+64 left before the window of b was complete");
    $display("bench: entry reuse, b of partition 0 done at %0.0f ns, first b+64 hit out at %0.0f ns", last_old,
             first_reuse);
    zero = '{0, 0, 0, 0};
    expect_counters(LATE, "LATE", zero, "entry reuse");
    expect_counters(EARLY, "EARLY", zero, "entry reuse");
    expect_counters(FRAME_DROPS, "FRAME_DROPS", zero, "entry reuse");
    expect_counters(OVERFLOW, "OVERFLOW", zero, "entry reuse");
  endtask

  // a hit in bucket b on link 0, then one in b+64 on link 1 at age -1 or near it while b is still open;
  // twelve such pairs step the young hit across the lead limit, youngest first, because the first
  // hit kept stalls on the open entry and holds back the ones behind it
  task automatic model_walker_behind();
    real start0;
    real start1;
    real positions0[$];
    real positions1[$];
    real target;
    int keys0[$];
    int keys1[$];
    int young;
    int accepted;
    int lost;
    int late_expected[4];
    int early_expected[4];
    reg_write(CONTROL, 16'h0005);
    wait (link_words[0].size() == 0 && link_words[1].size() == 0);
    start0 = next_frame_start(0);
    start1 = link_frame_end[1];
    while (start1 < start0 + 1100.0)
      start1 += 2 * WORD_NS;
    for (int j = 0; j < 12; j++) begin
      target = nco_at(start1 + (j + 2) * WORD_NS) + 6.4 - 0.25 * j;
      young = int'($floor(target));
      positions1.push_back(young + 0.5);
      positions0.push_back(young - 64 + 0.3);
    end
    model_frame(0, positions0, 40, keys0);
    foreach (keys0[i])
      if (pin_age(keys0[i]) < 2.0 || pin_age(keys0[i]) > 50.0)
        fail($sformatf("walker behind: bucket b hit %0d reaches the pins at age %0.1f", i, pin_age(keys0[i])));

    // link 1 idles until its frame goes out at start1
    #(start1 - WORD_NS - $realtime);
    model_frame(1, positions1, 41, keys1);
    if (hits[keys1[0]].t_arrive != start1 + 2 * WORD_NS)
      fail($sformatf("walker behind: link 1 frame starts at %0.1f ns, not at %0.1f ns", hits[keys1[0]].t_arrive - 2 * WORD_NS,
                     start1));
    foreach (keys1[i])
      hits[keys1[i]].lossable = 1;
    $display("bench: walker behind, b+64 hits at pin ages %0.2f to %0.2f", pin_age(keys1[0]), pin_age(keys1[11]));
    wait_received(keys0, 6000.0);
    #(4000);

    accepted = 0;
    lost = 0;
    foreach (keys0[i]) begin
      if (!hits[keys0[i]].received) begin
        fail($sformatf("walker behind: the hit of bucket %04h never left", model_bucket[keys0[i]]));
        continue;
      end
      if (hits[keys1[i]].received)
        accepted++;
      else
        lost++;
    end
    check_model_hits(40, 41, "walker behind");
    $display("bench: walker behind, %0d of 12 b+64 hits accepted, %0d early", accepted, lost);
    if (accepted == 0 || lost == 0)
      fail($sformatf("walker behind: %0d of 12 b+64 hits accepted, the sweep missed the lead limit", accepted));
    late_expected = '{0, 0, 0, 0};
    early_expected = '{lost, 0, 0, 0};
    expect_counters(LATE, "LATE", late_expected, "walker behind");
    expect_counters(EARLY, "EARLY", early_expected, "walker behind");
  endtask

  // pairs that reach partition 0 together: a young hit on link 0 and a hit gap buckets older on
  // link 1, which the sorter takes in the same cycle or one later; both hits of a pair 63 apart
  // are kept only when ages -1 and 62 are both accepted
  task automatic pair_sweep(input int gap, input int tag, output int both, output int young_lost, output int old_lost);
    real start0;
    real start1;
    real young;
    real positions0[$];
    real positions1[$];
    int shift;
    int pair0[$];
    int pair1[$];
    int keys0[$];
    int keys1[$];
    int key0;
    int key1;
    wait (link_words[0].size() == 0 && link_words[1].size() == 0);
    start0 = next_frame_start(0);
    start1 = next_frame_start(1);
    shift = int'($floor((start1 - start0) / WORD_NS + 0.5));
    if (start1 - start0 - shift * WORD_NS < 1.0 || start1 - start0 - shift * WORD_NS > 5.0 || shift > 3 || shift < -3)
      fail($sformatf("pair sweep: link 1 frame starts %0.1f ns after that of link 0", start1 - start0));
    for (int k = 0; k < 14; k++) begin
      positions0.push_back($floor(nco_at(start0 + (k + 2) * WORD_NS)) - 19.5);
      positions1.push_back($floor(nco_at(start1 + (k + 2) * WORD_NS)) - 19.5);
    end
    for (int k = 0; k < 14; k++) begin
      if (k - shift < 0 || k - shift > 13)
        continue;
      young = inside_bucket(nco_at(start0 + (k + 2) * WORD_NS) + 5.6 - 0.2 * pair0.size());
      positions0[k] = young;
      positions1[k - shift] = young - gap;
      pair0.push_back(k);
      pair1.push_back(k - shift);
    end
    model_frame(0, positions0, tag, keys0);
    model_frame(1, positions1, tag, keys1);
    foreach (pair0[i]) begin
      hits[keys0[pair0[i]]].lossable = 1;
      hits[keys1[pair1[i]]].lossable = 1;
    end
    wait_received(keys0, 100.0);
    #(hits[keys1[13]].t_arrive + 1575.0 + 2500.0 - $realtime);

    both = 0;
    young_lost = 0;
    old_lost = 0;
    foreach (pair0[i]) begin
      key0 = keys0[pair0[i]];
      key1 = keys1[pair1[i]];
      if (!hits[key0].received)
        young_lost++;
      if (!hits[key1].received)
        old_lost++;
      if (hits[key0].received && hits[key1].received)
        both++;
    end
    check_model_hits(tag, tag, "pair sweep");
    $display("bench: pair sweep, gap %0d, %0d pairs from pin age %0.2f to %0.2f: %0d kept whole, %0d young hits early, %0d old hits late",
             gap, pair0.size(), pin_age(keys0[pair0[0]]), pin_age(keys0[pair0[pair0.size() - 1]]), both, young_lost,
             old_lost);
  endtask

  task automatic model_close_age();
    int both;
    int young_lost;
    int old_lost;
    int early_total;
    int late_total;
    int late_expected[4];
    int early_expected[4];
    reg_write(CONTROL, 16'h0005);
    reg_expect(CLOSE_AGE, 16'd63, 16'hFFFF);
    early_total = 0;
    late_total = 0;

    for (int sweep_index = 0; sweep_index < 2; sweep_index++) begin
      if (sweep_index == 1) begin
        reg_write(CLOSE_AGE, 16'd64);
        reg_expect(CLOSE_AGE, 16'd63, 16'hFFFF);
      end
      pair_sweep(63, 50 + sweep_index, both, young_lost, old_lost);
      early_total += young_lost;
      late_total += old_lost;
      if (both == 0)
        fail($sformatf("close age %s: no pair of hits 63 buckets apart was kept whole, ages -1 and 62 are not both accepted",
                       (sweep_index == 0) ? "63" : "written 64"));
      if (young_lost == 0 || old_lost == 0)
        fail("close age: the sweep does not reach both the lead and the close age");
    end

    late_expected = '{late_total, 0, 0, 0};
    early_expected = '{early_total, 0, 0, 0};
    expect_counters(LATE, "LATE", late_expected, "close age");
    expect_counters(EARLY, "EARLY", early_expected, "close age");
  endtask

  // out_clk stopped while all eight links run for 2000 cycles, then restarted
  task automatic model_output_stopped();
    int windows_at_restart;
    int missing;
    int keys[$];
    int after_keys[$];
    int first_missing;
    int zero[4];
    real position;
    real earliest;
    real positions[$];
    logic [15:0] data;
    reg_write(CONTROL, 16'h0005);
    if (drop_records != 0)
      fail("output stopped: a drop record came out before the case");
    u_out_clock.stopped = 1;
    lossable_now = 1;
    hit_tag = 60;
    set_traffic(0, 7, 6, 6);
    #(2000 * period_ns);
    stop_traffic();
    hit_tag = 0;
    lossable_now = 0;

    // every window closed and granted or dropped before the restart
    #(3000);
    windows_at_restart = windows_started;
    // windows that close while the boundary FIFO still drains, behind the drop record
    u_out_clock.stopped = 0;
    for (int link = 0; link < LINKS; link += 2) begin
      positions = {$floor(nco_at(arrival(link, 0))) - 49.5, $floor(nco_at(arrival(link, 1))) - 48.5};
      model_frame(link, positions, 61, keys);
      foreach (keys[i])
        after_keys.push_back(keys[i]);
    end
    wait_received(after_keys, 12000.0);
    #(1000);

    zero = '{0, 0, 0, 0};
    expect_counters(FRAME_DROPS, "FRAME_DROPS", zero, "output stopped");
    expect_counters(LATE, "LATE", zero, "output stopped");
    expect_counters(EARLY, "EARLY", zero, "output stopped");
    reg_read(DROPPED_HITS, data);
    missing = missing_with_tag(60);
    $display("bench: output stopped, %0d windows after the restart before the drop record, %0d drop records, DROPPED_HITS %0d, %0d hits missing",
             windows_before_drop - windows_at_restart, drop_records, data, missing);
    if (drop_records != 1)
      fail($sformatf("output stopped: %0d drop records, expected one", drop_records));
    if (drop_records == 0)
      return;
    if (windows_before_drop - windows_at_restart < 64)
      fail($sformatf("output stopped: %0d windows before the drop record, the boundary FIFO holds 64",
                     windows_before_drop - windows_at_restart));
    if (data != dropped_in_records || data != missing || data == 0)
      fail($sformatf("output stopped: DROPPED_HITS %0d, drop record count %0d, %0d hits missing", data,
                     dropped_in_records, missing));

    // the record names the oldest dropped window, and the stream resumes after it in bucket order
    earliest = 1.0e9;
    first_missing = -1;
    foreach (hits[key]) begin
      position = wrap16(pos_rf(hits[key].t_stamp) + offset_ref);
      if (hits[key].tag == 60 && !hits[key].received && position < earliest) begin
        earliest = position;
        first_missing = key;
      end
    end
    if (first_missing >= 0 && (wrap16(earliest - drop_record_bucket[0]) < -0.1 || wrap16(earliest - drop_record_bucket[0]) > 1.1))
      fail($sformatf("output stopped: the drop record starts at bucket %04h, the oldest hit missing is at %0.2f",
                     drop_record_bucket[0], earliest));
    foreach (after_keys[i])
      if (hits[after_keys[i]].received && hits[after_keys[i]].t_out < drop_record_time[0])
        fail("output stopped: a hit sent after the restart left ahead of the drop record");
    check_model_hits(61, 61, "output stopped");
  endtask

  task automatic run_model_cases();
    start_chip();
    learn_offset(0, 7);
    model_announcement();
    model_entry_reuse();
    model_walker_behind();
    model_close_age();
    model_output_stopped();
    check_no_missing("model cases");
    finish_run("model_cases");
  endtask

  // run: a bucket of 16 hits, then small buckets, into an empty buffer
  task automatic run_burst();
    real positions[$];
    real base;
    int total;
    logic [15:0] data;
    start_chip();
    learn_offset(0, 7);
    latency_limit_ns = 2400.0;
    base = $floor(nco_at(arrival(0, 0))) - 10.0;
    for (int link = 0; link < 4; link++) begin
      positions.delete();
      for (int k = 0; k < 4; k++)
        positions.push_back(base + 0.1 + 0.2 * k + 0.01 * link);
      for (int k = 0; k < 6; k++)
        positions.push_back(base + 1 + 2 * k + link / 2 + 0.5);
      frame_at(link, positions, 0, 1);
    end
    for (int link = 4; link < 8; link++) begin
      positions.delete();
      for (int k = 0; k < 8; k++)
        positions.push_back(base + 1 + k + 0.3 + 0.05 * link);
      frame_at(link, positions, 0, 1);
    end
    drain(5000);
    check_no_missing("burst");
    if (drop_records != 0)
      fail($sformatf("%0d drop records with a nearly empty buffer", drop_records));
    reg_read(DROPPED_HITS, data);
    if (data != 0)
      fail($sformatf("DROPPED_HITS reads %0d with a nearly empty buffer", data));
    read_sum(OVERFLOW, 4, total);
    if (total != 0)
      fail($sformatf("OVERFLOW counters add to %0d, no bin held more than 8 hits", total));
    credit_burst();
    finish_run("burst");
  endtask

  // fourteen one-hit windows of partition 0 fall due behind 77 hits of older buckets, so its walker
  // runs out of credit. Once the arbiter takes its eight queued windows a cycle each, the walker has
  // to step over empty buckets to its next windows, and only partition 0's closed bucket keeps
  // partition 1's windows of the same buckets waiting.
  task automatic credit_burst();
    real first_bucket[LINKS];
    real lowest;
    real positions[$];
    real age;
    int base;
    int total;
    int bucket;
    logic [15:0] data;
    #(500);
    for (int link = 0; link < LINKS; link++) begin
      if (link_words[link].size() != 0)
        fail($sformatf("link %0d still has frames queued before the credit burst", link));
      first_bucket[link] = nco_at(arrival(link, 0));
    end
    lowest = first_bucket[0];
    foreach (first_bucket[link])
      if (first_bucket[link] < lowest)
        lowest = first_bucket[link];
    base = int'($floor(lowest)) + 3;
    if (int'($floor(first_bucket[0])) + 1 < base)
      base = int'($floor(first_bucket[0])) + 1;

    for (int link = 0; link < LINKS; link++) begin
      if (link == 1)
        continue;
      positions.delete();
      for (int k = 0; k < 14; k++) begin
        case (link)
          0: bucket = k < 9 ? base + 1 + k : base + 12 + 3 * (k - 9);
          3: bucket = k < 7 ? base - 1 : base + 12 + (k - 7) + (k - 7) / 2;
          default: bucket = base - 3 + 2 * (link % 2) + k / 7;
        endcase
        positions.push_back(bucket + 0.1 + 0.05 * k + 0.02 * link);
        age = nco_at(arrival(link, k)) - positions[k];
        if (age < -2.0 || age > 50.0)
          fail($sformatf("credit burst: link %0d hit %0d would reach the pins %0.1f buckets old", link, k, age));
      end
      frame_at(link, positions, 0, 5);
    end

    // the backlog is built on purpose, so its hits wait about 30 buckets more than usual
    latency_limit_ns = 4000.0;
    drain(6000);
    check_no_missing("credit burst");
    read_sum(LATE, 4, total);
    if (total != 0)
      fail($sformatf("LATE counters add to %0d after the credit burst", total));
    read_sum(EARLY, 4, total);
    if (total != 0)
      fail($sformatf("EARLY counters add to %0d after the credit burst", total));
    reg_read(DROPPED_HITS, data);
    if (data != 0 || drop_records != 0)
      fail($sformatf("DROPPED_HITS %0d and %0d drop records after the credit burst", data, drop_records));
    $display("bench: credit burst of %0d hits from bucket %04h, worst hit to output %0.0f ns",
             14 * (LINKS - 1), base & 16'hFFFF, worst_latency_ns);
  endtask

  // watchdog and run selection
  string test;
  real watchdog_ns;

  initial begin
    rst_n = 1'b0;
    time_sync = 1'b0;
    checks_on = 1'b0;
    show_hits = $test$plusargs("show_hits");
    show_words = $test$plusargs("show_words");
    void'($value$plusargs("position_tolerance=%f", position_tolerance));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    watchdog_ns = 1000000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test, watchdog_ns));
        $display("BENCH FAIL (watchdog)");
        $finish(0);
      end
    join_none
    case (test)
      "workload": run_workload();
      "reset_sys": run_reset_sys();
      "reset_link_out": run_reset_link_out();
      "crc_backlog": run_crc_backlog();
      "lateness": run_lateness();
      "partial_load": run_partial_load();
      "out_stall": run_out_stall();
      "loop": run_loop();
      "registers": run_registers();
      "time_sync": run_time_sync();
      "model_cases": run_model_cases();
      "burst": run_burst();
      default: begin
        fail($sformatf("unknown run %s", test));
        finish_run(test);
      end
    endcase
  end

endmodule
