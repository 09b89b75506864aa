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
  localparam int LEAD = 0;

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
    void'($value$plusargs("period_ns=%f", period_ns));
    // half periods are whole picoseconds, and the bench's time base must be the clock's own
    period_ns = 2.0 * $floor(period_ns * 500.0 + 0.5) / 1000.0;
    sys_period_ns = period_ns;
    // a period of zero would spin the clock at one time step, where the watchdog never fires
    if (!(period_ns >= 7.5 - 1.0e-9 && period_ns <= 8.5 + 1.0e-9))
      give_up($sformatf("sys_clk period %0.4f ns is outside the 7.5 to 8.5 ns that this bench is written for",
                        period_ns));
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

  // searches that advance no simulation time end here, since the watchdog cannot
  task automatic give_up(input string reason);
    fail(reason);
    $display("BENCH FAIL (%s)", reason);
    $finish(0);
    // the simulator may stop only where this process next waits, so it waits here
    forever
      #(1000.0);
  endtask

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
  bit defer_loop_settings;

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
    if (!defer_loop_settings)
      set_loop_for_grade();
  endtask

  // the grade's loop settings after a chip reset take a fixed time, so that schedules can follow them
  localparam real LOOP_SETTLE_NS = 4000.0;
  localparam real TRANSFER_NS = 3350.0;

  function automatic real grade_setup_ns();
    return grade_is_reset() ? 0.0 : 7 * TRANSFER_NS + LOOP_SETTLE_NS;
  endfunction

  task automatic set_loop_for_grade();
    logic [23:0] rate;
    logic [23:0] offset;
    logic [15:0] status;
    logic [15:0] enabled;
    real start;
    if (grade_is_reset())
      return;
    start = $realtime;
    rate = grade_rate_nominal();
    offset = grade_phase_offset();
    $display("bench: loop set for %0.1f MHz at %0.0f ns, RATE_NOMINAL %06h, PHASE_OFFSET %06h", grade_mhz(),
             start, rate, offset);
    spi_access(1'b1, LINK_ENABLE, 16'h0000, enabled);
    reg_write(RATE_NOMINAL_HI, 16'(rate[23:16]));
    reg_write(RATE_NOMINAL_LO, rate[15:0]);
    reg_write(PHASE_OFFSET_HI, 16'(offset[23:16]));
    reg_write(PHASE_OFFSET_LO, offset[15:0]);
    reg_write(LINK_ENABLE, enabled);
    #(start + 6 * TRANSFER_NS + LOOP_SETTLE_NS - $realtime);
    reg_read(LOOP_STATUS, status);
    if (!status[0])
      fail($sformatf("LOOP_STATUS reads %04h %0.0f ns after the loop settings for %0.1f MHz, the loop is not locked",
                     status, $realtime - start, grade_mhz()));
    #(start + grade_setup_ns() - $realtime);
    loop_setup_ns += grade_setup_ns();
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

  // Worst-age first hits of full links. The links' word grids lie 2.311 ns apart, so the frame
  // starts of one link lie at bucket fractions 0.2 apart and the eight links cover the bucket within
  // 0.07. A late cut in whole buckets falls first on the hits late in their bucket.
  real worst_margin = 0.2;

  // every worst-age first hit of the spill in its own bucket
  task automatic worst_age_checks(input logic [15:0] control);
    int count;
    int late_in_bucket;
    real position;
    count = 0;
    late_in_bucket = 0;
    foreach (hits[key]) begin
      if (hits[key].tag != WORST_AGE_TAG)
        continue;
      count++;
      position = nco_at(hits[key].t_stamp);
      if (position - $floor(position) >= 0.9)
        late_in_bucket++;
      if (!hits[key].received)
        fail($sformatf("worst ages, CONTROL %04h: hit link %0d seq %0d, 1440 ns old at the pins at %0.3f of bucket %04h, is missing",
                       control, hits[key].link, hits[key].seq, position - $floor(position),
                       int'($floor(position)) & 16'hFFFF));
      // nearer a bucket edge than the mapping's own spread, the position check alone applies
      if (hits[key].received && edge_distance(position) > worst_margin &&
          (hits[key].bucket & 16'hFFFF) != (int'($floor(position)) & 16'hFFFF))
        fail($sformatf("worst ages, CONTROL %04h: hit link %0d seq %0d at %0.3f of bucket %04h left in bucket %04h",
                       control, hits[key].link, hits[key].seq, position - $floor(position),
                       int'($floor(position)) & 16'hFFFF, hits[key].bucket & 16'hFFFF));
    end
    $display("bench: worst ages, CONTROL %04h: %0d first hits 1440 ns old at the pins, %0d of them at 0.9 of their bucket or later",
             control, count, late_in_bucket);
    if (late_in_bucket == 0)
      fail("worst ages: no first hit was placed at 0.9 of its bucket or later");
    foreach (hits[key])
      if (hits[key].tag == WORST_AGE_TAG)
        hits[key].tag = 0;
  endtask

  task automatic worst_age_spill(input logic [15:0] control, input real length_ns);
    int total_before;
    int total;
    read_sum(LATE, 4, total_before);
    reg_write(CONTROL, control);
    link_worst_age = 1;
    set_traffic(0, 7, 14, 14);
    #(length_ns);
    stop_traffic();
    link_worst_age = 0;
    drain(6000);
    check_no_missing($sformatf("worst ages, CONTROL %04h", control));
    read_sum(LATE, 4, total);
    $display("bench: LATE counters rose by %0d in the spill with CONTROL %04h", total - total_before, control);
    if (total != total_before)
      fail($sformatf("worst ages, CONTROL %04h: LATE counters rose by %0d, no hit was older than 1440 ns at the pins",
                     control, total - total_before));
    worst_age_checks(control);
  endtask

  // partition and bucket of a hit, the output's bucket where it arrived
  function automatic int spill_bin(int key);
    int bucket;
    bucket = hits[key].received ? hits[key].bucket : int'($floor(nco_at(hits[key].t_stamp)));
    return ((hits[key].link / 2) << 16) | (bucket & 16'hFFFF);
  endfunction

  // full frames whose first hit is 1440 ns old at the pins and whose other 13 hits share one bucket,
  // 125 to 200 ns before the header, so that full bins are merged while the next first hits reach
  // the sorters
  task automatic bunch_spill(input real length_ns);
    int sent[int];
    int kept[int];
    int recorded[int];
    int late[4];
    int overflow[4];
    int expected[4];
    int lost[4];
    int late_total;
    int frame_drops;
    int full_bins;
    int first_overflowed;
    int first_lost;
    int first_record;
    real spill_start;
    real first_lost_ns;
    real latency_before;
    logic [15:0] data;
    first_record = overflow_windows.size();

    // the full bins of all eight links fall due within two buckets, so up to 64 hits can wait
    // ahead of a first hit at the output
    latency_before = latency_limit_ns;
    latency_limit_ns = 3000.0;
    reg_write(CONTROL, 16'h0005);
    spill_start = $realtime;
    link_worst_age = 1;
    link_bunch = 1;
    set_traffic(0, 7, 14, 14);
    #(length_ns);
    stop_traffic();
    link_worst_age = 0;
    link_bunch = 0;

    // counters once the last frames have passed the sorters, which also drains the output
    #(2 * 1280.0);
    late_total = 0;
    for (int p = 0; p < 4; p++) begin
      reg_read(LATE + 7'(p), data);
      late[p] = data;
      late_total += data;
      reg_read(OVERFLOW + 7'(p), data);
      overflow[p] = data;
      expected[p] = 0;
      lost[p] = 0;
    end
    read_sum(FRAME_DROPS, 4, frame_drops);

    // hits of the spill by partition and bucket
    foreach (hits[key]) begin
      if (hits[key].tag != WORST_AGE_TAG && hits[key].tag != BUNCH_TAG)
        continue;
      if (!sent.exists(spill_bin(key))) begin
        sent[spill_bin(key)] = 0;
        kept[spill_bin(key)] = 0;
      end
      sent[spill_bin(key)]++;
      if (hits[key].received)
        kept[spill_bin(key)]++;
      else
        lost[hits[key].link / 2]++;
    end
    for (int i = first_record; i < overflow_windows.size(); i++)
      recorded[overflow_windows[i]] = 1;

    // a full bin keeps exactly 8 hits and carries the overflow flag
    full_bins = 0;
    first_lost = 0;
    foreach (sent[slot]) begin
      if (sent[slot] <= 8) begin
        first_lost += sent[slot] - kept[slot];
        continue;
      end
      full_bins++;
      expected[slot >> 16] += sent[slot] - 8;
      if (kept[slot] != 8)
        fail($sformatf("bunch spill: partition %0d bucket %04h kept %0d of %0d hits, a bin keeps 8",
                       slot >> 16, slot & 16'hFFFF, kept[slot], sent[slot]));
      if (!recorded.exists(slot))
        fail($sformatf("bunch spill: partition %0d bucket %04h was sent %0d hits and has no overflow record",
                       slot >> 16, slot & 16'hFFFF, sent[slot]));
    end
    foreach (recorded[slot])
      if (!sent.exists(slot) || sent[slot] <= 8)
        fail($sformatf("bunch spill: overflow record for partition %0d bucket %04h, which was sent at most 8 hits",
                       slot >> 16, slot & 16'hFFFF));

    // first hits that went past a full bin are expected losses too
    first_overflowed = 0;
    first_lost_ns = -1.0;
    foreach (hits[key]) begin
      if (hits[key].tag != WORST_AGE_TAG || hits[key].received)
        continue;
      if (sent[spill_bin(key)] > 8) begin
        hits[key].tag = 0;
        hits[key].lossable = 1;
        first_overflowed++;
      end else if (first_lost_ns < 0.0 || hits[key].t_hit - spill_start < first_lost_ns) begin
        first_lost_ns = hits[key].t_hit - spill_start;
      end
    end

    $display("bench: bunch spill of %0.0f ns: %0d full bins, %0d first hits past a full bin, %0d first hits missing otherwise",
             length_ns, full_bins, first_overflowed, first_lost);
    if (first_lost > 0)
      $display("bench: bunch spill: the first missing first hit occurred %0.0f ns into the spill", first_lost_ns);
    $display("bench: bunch spill: LATE %0d %0d %0d %0d, OVERFLOW %0d %0d %0d %0d, expected overflow %0d %0d %0d %0d, FRAME_DROPS %0d",
             late[0], late[1], late[2], late[3], overflow[0], overflow[1], overflow[2], overflow[3],
             expected[0], expected[1], expected[2], expected[3], frame_drops);
    if (late_total != 0)
      fail($sformatf("bunch spill: LATE counters of partitions 0 to 3 rose by %0d %0d %0d %0d, hits whose words ended at the pins within 1440 ns of them were lost as late",
                     late[0], late[1], late[2], late[3]));
    if (frame_drops != 0)
      fail($sformatf("bunch spill: FRAME_DROPS counters add to %0d", frame_drops));
    for (int p = 0; p < 4; p++) begin
      if (overflow[p] != expected[p])
        fail($sformatf("bunch spill: OVERFLOW[%0d] reads %0d, %0d hits went past a full bin", p, overflow[p],
                       expected[p]));
      if (lost[p] != late[p] + overflow[p])
        fail($sformatf("bunch spill: partition %0d lost %0d hits, LATE and OVERFLOW count %0d", p, lost[p],
                       late[p] + overflow[p]));
    end
    worst_age_checks(16'h0005);
    foreach (hits[key])
      if (hits[key].tag == BUNCH_TAG)
        hits[key].tag = 0;
    latency_limit_ns = latency_before;
  endtask

  // Full windows of buckets x to x+3 in the filling partitions, a new x every 102 buckets, beside
  // young hits. With one partition filling, its merge reads four full windows back to back while
  // its young hits queue behind the reads. With every partition filling, the merge of x to x+3
  // takes 128 cycles while bucket x+64 on wants the entries, and old_percent of the frames whose
  // first slot is free start with a hit 1440 ns old at the pins. With bit_errors, the words that
  // end 72 to 100 buckets after x carry hits 1400 to 1440 ns old instead, and once an x a young
  // hit of each even link has a coarse timestamp bit flipped on the wire, which puts it ahead of
  // its own arrival while old hits wait behind it for the entries.
  task automatic full_window_spill(input string name, input bit [3:0] filling, input int old_percent,
                                   input bit bit_errors, input real length_ns);
    int late[4];
    int early[4];
    int overflow[4];
    int drops[4];
    int seen[4];
    int expected[4];
    int wrong_missing[4];
    int crc_errors[LINKS];
    int error_frames[LINKS];
    int sent[int];
    int received[int];
    int kind_sent[6];
    int kind_missing[6];
    int kind;
    int dropped;
    int drops_before;
    int records_before;
    int failed_sent;
    int failed_received;
    int failed_flagged;
    int unflagged[$];
    real ahead;
    real ahead_min;
    real ahead_max;
    real old_age_min;
    string old_label;
    int groups;
    int skipped;
    int slot;
    int missing[$];
    int crowded;
    real age;
    real worst_latency;
    real latency_before;
    logic [15:0] data;

    drain(6000);

    // A merge of 128 hits and the waits for its entries hold hits far beyond the other spills'
    // bound, so no latency is checked here; the worst is printed.
    latency_before = latency_limit_ns;
    latency_limit_ns = 0.0;
    reg_write(CONTROL, 16'h0005);
    hit_spill++;
    for (int p = 0; p < 4; p++)
      plan_filling[p] = filling[p];
    plan_old_percent = old_percent;
    plan_bit_errors = bit_errors;
    foreach (error_frame[link]) begin
      error_frame[link] = -2;
      error_group[link] = -1;
    end
    wrong_time.delete();
    error_frame_end.delete();
    foreach (plan_origin[link])
      plan_origin[link] = next_frame_start(link);
    plan_windows(length_ns, groups, skipped);
    drops_before = drop_records;
    records_before = window_records;
    link_planned = 1;
    set_traffic(0, 7, 14, 14);
    #(length_ns);
    stop_traffic();
    link_planned = 0;
    plan_bit_errors = 0;
    drain(6000);

    // counters of every partition
    for (int p = 0; p < 4; p++) begin
      reg_read(LATE + 7'(p), data);
      late[p] = data;
      reg_read(EARLY + 7'(p), data);
      early[p] = data;
      reg_read(OVERFLOW + 7'(p), data);
      overflow[p] = data;
      reg_read(FRAME_DROPS + 7'(p), data);
      drops[p] = data;
      wrong_missing[p] = 0;
    end
    reg_read(DROPPED_HITS, data);
    dropped = data;
    for (int link = 0; link < LINKS; link++) begin
      reg_read(CRC_ERRORS + 7'(link), data);
      crc_errors[link] = data;
      error_frames[link] = 0;
    end

    // hits of the spill by kind, bucket and output bucket
    foreach (kind_sent[i]) begin
      kind_sent[i] = 0;
      kind_missing[i] = 0;
    end
    worst_latency = 0.0;
    old_age_min = bit_errors ? OLD_AGE_MIN_NS : OLD_AGE_NS;
    foreach (hits[key]) begin
      if (hits[key].spill != hit_spill)
        continue;
      kind = (hits[key].tag >= FULL_TAG && hits[key].tag <= WRONG_TAG) ? hits[key].tag - FULL_TAG + 1 : 0;
      kind_sent[kind]++;
      age = hits[key].t_arrive - hits[key].t_hit;
      slot = ((hits[key].link / 2) << 16) | (int'($floor(nco_at(hits[key].t_stamp))) & 16'hFFFF);
      if (hits[key].tag == WRONG_TAG)
        slot = ((hits[key].link / 2) << 16) | (int'($floor(nco_at(wrong_time[key]))) & 16'hFFFF);
      sent[slot] = sent.exists(slot) ? sent[slot] + 1 : 1;
      if (hits[key].tag == FULL_TAG && (age < FULL_AGE_MIN_NS || age > FULL_AGE_MAX_NS))
        fail($sformatf("%s: hit link %0d seq %0d of a full window is %0.1f ns old at the pins", name,
                       hits[key].link, hits[key].seq, age));
      if (((hits[key].tag == YOUNG_TAG || hits[key].tag == WRONG_TAG) &&
           (age < YOUNG_AGE_NS - 0.001 || age > YOUNG_AGE_NS + 0.001)) ||
          (hits[key].tag == OLD_TAG && (age < old_age_min - 0.001 || age > OLD_AGE_NS + 0.001)))
        fail($sformatf("%s: hit link %0d seq %0d is %0.3f ns old at the pins", name, hits[key].link,
                       hits[key].seq, age));
      if (hits[key].tag == WRONG_TAG) begin
        error_frames[hits[key].link]++;
        if (!hits[key].received)
          wrong_missing[hits[key].link / 2]++;
      end
      if (hits[key].received) begin
        slot = spill_bin(key);
        received[slot] = received.exists(slot) ? received[slot] + 1 : 1;
        if (hits[key].tag != WRONG_TAG && hits[key].t_out - hits[key].t_hit > worst_latency)
          worst_latency = hits[key].t_out - hits[key].t_hit;
        if (hits[key].tag == FULL_TAG && (hits[key].bucket & 16'hFFFF) != (planned_bucket[key] & 16'hFFFF))
          fail($sformatf("%s: hit link %0d seq %0d of bucket %04h left in bucket %04h", name, hits[key].link,
                         hits[key].seq, planned_bucket[key] & 16'hFFFF, hits[key].bucket & 16'hFFFF));
      end else if (!hits[key].lossable) begin
        missing.push_back(key);
        kind_missing[kind]++;
      end
    end
    crowded = 0;
    foreach (sent[bin])
      if (sent[bin] > 8)
        crowded++;

    // Hits of the frames with a bit error. The status word is judged within about 7 buckets after
    // the crc word ends at the pins, so a window less than 50 buckets older than that end is still
    // open and must carry the mark.
    failed_sent = 0;
    failed_received = 0;
    failed_flagged = 0;
    ahead_min = 1.0e6;
    ahead_max = 0.0;
    foreach (error_frame_end[key]) begin
      if (!hits.exists(key) || hits[key].spill != hit_spill)
        continue;
      if (hits[key].tag == WRONG_TAG) begin
        ahead = wrong_time[key] - hits[key].t_arrive;
        if (ahead < ahead_min)
          ahead_min = ahead;
        if (ahead > ahead_max)
          ahead_max = ahead;
        age = nco_at(error_frame_end[key]) - nco_at(wrong_time[key]);
      end else begin
        failed_sent++;
        failed_received += hits[key].received;
        failed_flagged += hits[key].flagged;
        age = nco_at(error_frame_end[key]) - nco_at(hits[key].t_stamp);
      end
      if (hits[key].received && !hits[key].flagged && age < 50.0)
        unflagged.push_back(key);
    end

    // full windows at the output
    for (int p = 0; p < 4; p++) begin
      seen[p] = 0;
      expected[p] = filling[p] ? 4 * groups : 0;
      foreach (group_bucket[g])
        for (int j = 0; j < 4; j++) begin
          slot = (p << 16) | ((group_bucket[g] + j) & 16'hFFFF);
          if (received.exists(slot) && received[slot] == 8)
            seen[p]++;
        end
    end

    $display("bench: %s of %0.0f ns: %0d groups of buckets x to x+3, %0d left out, full windows seen %0d %0d %0d %0d of %0d %0d %0d %0d",
             name, length_ns, groups, skipped, seen[0], seen[1], seen[2], seen[3], expected[0], expected[1],
             expected[2], expected[3]);
    old_label = bit_errors ? "1400 to 1440 ns old" : "1440 ns old";
    $display("bench: %s: sent %0d hits of full windows, %0d 81 ns old, %0d %s, %0d moved clear of a full window, %0d others; missing %0d %0d %0d %0d %0d",
             name, kind_sent[1], kind_sent[2], kind_sent[3], old_label, kind_sent[4], kind_sent[0], kind_missing[1],
             kind_missing[2], kind_missing[3], kind_missing[4], kind_missing[0]);
    $display("bench: %s: LATE %0d %0d %0d %0d, EARLY %0d %0d %0d %0d, OVERFLOW %0d %0d %0d %0d, FRAME_DROPS %0d %0d %0d %0d, DROPPED_HITS %0d, worst hit to output %0.0f ns",
             name, late[0], late[1], late[2], late[3], early[0], early[1], early[2], early[3], overflow[0],
             overflow[1], overflow[2], overflow[3], drops[0], drops[1], drops[2], drops[3], dropped, worst_latency);
    if (bit_errors) begin
      $display("bench: %s: frames with a bit error on links 0 2 4 6: %0d %0d %0d %0d, CRC_ERRORS %0d %0d %0d %0d %0d %0d %0d %0d, %0d window records",
               name, error_frames[0], error_frames[2], error_frames[4], error_frames[6], crc_errors[0], crc_errors[1],
               crc_errors[2], crc_errors[3], crc_errors[4], crc_errors[5], crc_errors[6], crc_errors[7],
               window_records - records_before);
      $display("bench: %s: %0d wrong hits %0.0f to %0.0f ns after the end of their word, %0d %0d %0d %0d not delivered; %0d other hits of those frames, %0d delivered, %0d in marked windows",
               name, kind_sent[5], ahead_min, ahead_max, wrong_missing[0], wrong_missing[1], wrong_missing[2],
               wrong_missing[3], failed_sent, failed_received, failed_flagged);
    end

    // the input first, so that a bad plan cannot pass
    if (groups == 0 || skipped != 0)
      fail($sformatf("%s: %0d groups planned, %0d could not be filled", name, groups, skipped));
    if (kind_sent[1] != 32 * groups * $countones(filling))
      fail($sformatf("%s: %0d hits of full windows sent, the plan holds %0d", name, kind_sent[1],
                     32 * groups * $countones(filling)));
    if (kind_sent[2] == 0)
      fail($sformatf("%s: no hit 81 ns old at the pins was sent", name));
    if ((old_percent > 0 || bit_errors) != (kind_sent[3] > 0))
      fail($sformatf("%s: %0d hits %s at the pins were sent, at %0d%% of frames", name, kind_sent[3], old_label,
                     old_percent));
    if (bit_errors)
      for (int link = 0; link < LINKS; link += 2)
        if (error_frames[link] == 0)
          fail($sformatf("%s: no frame with a bit error was sent on link %0d", name, link));
    if (crowded != 0)
      fail($sformatf("%s: %0d buckets were sent more than 8 hits of one partition", name, crowded));
    for (int p = 0; p < 4; p++)
      if (seen[p] != expected[p])
        fail($sformatf("%s: partition %0d gave %0d full windows of buckets x to x+3, %0d were sent", name, p,
                       seen[p], expected[p]));

    if (missing.size() != 0) begin
      fail($sformatf("%s: %0d hits sent were never received", name, missing.size()));
      for (int i = 0; i < missing.size() && i < 5; i++)
        $display("  missing: link %0d seq %0d, %0.1f ns old at the pins, time %0.1f arrival %0.1f",
                 hits[missing[i]].link, hits[missing[i]].seq, hits[missing[i]].t_arrive - hits[missing[i]].t_hit,
                 hits[missing[i]].t_hit, hits[missing[i]].t_arrive);
    end
    // lost hits are counted in their own spill alone, so that later drains do not wait for them
    foreach (missing[i])
      hits[missing[i]].lossable = 1;
    // a wrong hit is either delivered or dropped as early
    for (int p = 0; p < 4; p++)
      if (late[p] != 0 || early[p] != wrong_missing[p] || overflow[p] != 0 || drops[p] != 0)
        fail($sformatf("%s: partition %0d reads LATE %0d, EARLY %0d, OVERFLOW %0d, FRAME_DROPS %0d%s", name, p,
                       late[p], early[p], overflow[p], drops[p],
                       bit_errors ? $sformatf(", and %0d of its wrong hits were not delivered",
                                              wrong_missing[p]) : ""));
    if (dropped != 0 || drop_records != drops_before)
      fail($sformatf("%s: DROPPED_HITS reads %0d, %0d drop records, the merge found no room for windows", name,
                     dropped, drop_records - drops_before));
    for (int link = 0; link < LINKS; link++)
      if (crc_errors[link] != error_frames[link])
        fail($sformatf("%s: CRC_ERRORS[%0d] reads %0d, %0d frames with a bit error were sent", name, link,
                       crc_errors[link], error_frames[link]));
    if (unflagged.size() != 0) begin
      fail($sformatf("%s: %0d hits of frames with a bit error left without the CRC mark in windows that were still open",
                     name, unflagged.size()));
      for (int i = 0; i < unflagged.size() && i < 5; i++)
        $display("  unmarked: link %0d seq %0d in bucket %04h, crc word ended at %0.1f", hits[unflagged[i]].link,
                 hits[unflagged[i]].seq, hits[unflagged[i]].bucket & 16'hFFFF, error_frame_end[unflagged[i]]);
    end
    latency_limit_ns = latency_before;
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
    int received_before;
    real spill_ns;
    real second_spill_ns;
    real bunch_spill_ns;
    real young_spill_ns;
    real entry_spill_ns;
    real bit_error_spill_ns;
    int young_partition;
    spill_ns = 16000.0;
    second_spill_ns = 100000.0;
    void'($value$plusargs("worst_spill_ns=%f", second_spill_ns));
    bunch_spill_ns = 10000.0;
    void'($value$plusargs("bunch_spill_ns=%f", bunch_spill_ns));
    young_spill_ns = 120000.0;
    void'($value$plusargs("young_spill_ns=%f", young_spill_ns));
    entry_spill_ns = 120000.0;
    void'($value$plusargs("entry_spill_ns=%f", entry_spill_ns));
    bit_error_spill_ns = 120000.0;
    void'($value$plusargs("bit_error_spill_ns=%f", bit_error_spill_ns));
    young_partition = 0;
    void'($value$plusargs("young_partition=%d", young_partition));
    if (young_partition < 0 || young_partition > 3)
      give_up($sformatf("+young_partition=%0d names no partition", young_partition));
    start_chip();
    learn_offset(0, 7);
    latency_limit_ns = 2400.0;
    reg_write(CONTROL, 16'h0005);
    received_before = received_hits;
    spill_start = $realtime;
    link_worst_age = 1;
    set_traffic(0, 7, 14, 14);
    #(spill_ns);
    stop_traffic();
    link_worst_age = 0;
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
    if (merged != received_hits - received_before)
      fail($sformatf("MERGE_HITS reads %0d, the output carried %0d hits", merged, received_hits - received_before));
    if (busy == 0)
      fail("MERGE_BUSY reads 0 after the spill");
    else begin
      $display("FIGURE merge_mhits %0.2f", merged * 1000.0 / (busy * period_ns));
      if (merged * 1000.0 / (busy * period_ns) < 0.95 * 1000.0 / period_ns)
        fail($sformatf("merge moved %0d hits in %0d busy cycles, below one hit a cycle", merged, busy));
    end
    read_sum(LATE, 4, total);
    $display("bench: LATE counters add to %0d after the spill", total);
    if (total != 0)
      fail($sformatf("LATE counters add to %0d during the spill", total));
    read_sum(FRAME_DROPS, 4, total);
    if (total != 0)
      fail($sformatf("FRAME_DROPS counters add to %0d during the spill", total));
    reg_read(DROPPED_HITS, low);
    if (low != 0 || drop_records != 0)
      fail($sformatf("DROPPED_HITS %0d and %0d drop records during the spill", low, drop_records));
    $display("FIGURE worst_hit_age_ns %0.1f", worst_age_ns);
    worst_age_checks(16'h0005);
    $display("bench: spill from %0.0f to %0.0f ns, worst hit to output %0.0f ns", spill_start, spill_end,
             worst_latency_ns);

    // idle between spills; +idle_gates_open leaves CONTROL[0] low, which opens every datapath gate,
    // as a bad input for the gate bench
    reg_write(CONTROL, $test$plusargs("idle_gates_open") ? 16'h0000 : 16'h0001);
    reg_read(LOOP_STATUS, status);
    $display("bench: LOOP_STATUS %04h before the idle window", status);
    idle_start = $realtime;
    $display("FIGURE spill_start_ns %0.1f", spill_start);
    $display("FIGURE spill_end_ns %0.1f", spill_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    idle_window = 1;
    #(5000);
    idle_window = 0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (gates_watched != 0)
      $display("bench: %0d clock gates watched, %0d clock edges through them in the idle window", gates_watched,
               gate_opened_idle);

    // the worst ages again with every datapath gate open
    worst_age_spill(16'h0000, second_spill_ns);

    // full bins merged beside worst-age first hits
    bunch_spill(bunch_spill_ns);

    // full windows read back to back, beside young hits of one partition, beside worst-age first
    // hits of every partition, and beside old hits that wait behind a hit with a wrong timestamp
    full_window_spill("young spill", 4'(1 << young_partition), 0, 0, young_spill_ns);
    full_window_spill("entry spill", 4'hF, 30, 0, entry_spill_ns);
    full_window_spill("bit-error spill", 4'hF, 0, 1, bit_error_spill_ns);
    reg_write(CONTROL, 16'h0001);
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
    for (int tries = 0; write_at < $realtime + 10.0; tries++) begin
      if (tries == 100)
        give_up("reset_sys: no link 3 header within 100 idle frames after the datapath reset request");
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
    set_loop_for_grade();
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
  localparam int FULL_WINDOW_TAG = 10;

  // latest link buffer write after a word ends at the pins, from the lateness budget
  localparam real BUFFER_WRITE_NS = 73.5;

  // room for a real hit of a bucket, 82 to 1438 ns before its word ends at the pins and clear of
  // the bucket's edges, and the middle of that room
  function automatic real hit_room(real arrive, int bucket, output real middle);
    real low;
    real high;
    low = time_of_nco(bucket + FULL_MARGIN);
    if (arrive - FULL_AGE_MAX_NS > low)
      low = arrive - FULL_AGE_MAX_NS;
    high = time_of_nco(bucket + 1.0 - FULL_MARGIN);
    if (arrive - FULL_AGE_MIN_NS < high)
      high = arrive - FULL_AGE_MIN_NS;
    middle = (low + high) / 2.0;
    return high - low;
  endfunction

  // a hit 100 ns before its word ends at the pins, moved back inside its bucket
  function automatic real young_position(real arrive);
    real position;
    position = nco_at(arrive - 100.0);
    if (position - $floor(position) < FULL_MARGIN)
      position = $floor(position) - FULL_MARGIN;
    else if (position - $floor(position) > 1.0 - FULL_MARGIN)
      position = $floor(position) + 1.0 - FULL_MARGIN;
    return position;
  endfunction

  // A link's share of its partition's full windows is 4 hits of each of buckets x to x+3, in two
  // frames of 8 after the spacer hits that line the link up with the buckets.
  function automatic real full_slot_arrival(real start, int spacers, int slot);
    return start + (spacers + slot + ((slot >= 8) ? 4 : 2)) * WORD_NS;
  endfunction

  function automatic real full_link_room(real start, int spacers, int first);
    real room;
    real slot_room;
    real middle;
    room = 1.0e9;
    for (int slot = 0; slot < 16; slot++) begin
      slot_room = hit_room(full_slot_arrival(start, spacers, slot), first + slot / 4, middle);
      if (slot_room < room)
        room = slot_room;
    end
    return room;
  endfunction

  task automatic run_crc_backlog();
    real positions[$];
    real starts[LINKS];
    real latest;
    real room;
    real link_room;
    real best_room;
    real middle;
    real target;
    real start;
    real position;
    real bad_status;
    real last_read;
    real free_from;
    real waited_ns;
    int spacers[LINKS];
    int trial[LINKS];
    int first;
    int x;
    int keys[$];
    int blocker;
    int full[16];
    int window;
    int ahead;
    int zero[4];
    int filling;
    int counts[LINKS];
    logic [15:0] data;
    start_chip();
    learn_offset(2, 7);
    reg_write(CLOSE_AGE, 16'd63);
    #(300);

    // Every partition's full windows in buckets x to x+3 make the merge of their 128 hits hold
    // partition 0's entry of x+3 until about x+102. A real hit of x+67 on link 0 stalls the sorter
    // on that entry, and the bad frame reaches link 0's buffer behind it. +backlog_filling=1 (a mask
    // of partitions) fills partition 0 alone, as a bad input for the backlog check.
    filling = 'hF;
    void'($value$plusargs("backlog_filling=%h", filling));
    latest = 0.0;
    foreach (starts[link]) begin
      starts[link] = next_frame_start(link);
      if (starts[link] > latest)
        latest = starts[link];
    end
    first = int'($ceil(nco_at(latest)));
    best_room = -1.0e9;
    x = first;
    for (int candidate = first; candidate < first + 16; candidate++) begin
      room = 1.0e9;
      for (int link = 0; link < LINKS; link++) begin
        link_room = -1.0e9;
        for (int count = 0; count <= 6; count++) begin
          if (full_link_room(starts[link], count, candidate) > link_room) begin
            link_room = full_link_room(starts[link], count, candidate);
            trial[link] = count;
          end
        end
        if (link_room < room)
          room = link_room;
      end
      if (room > best_room) begin
        best_room = room;
        x = candidate;
        spacers = trial;
      end
    end
    if (best_room < 5.0)
      fail($sformatf("backlog: full-window hits of bucket %04h fit their links with %0.1f ns of room", x & 16'hFFFF,
                     best_room));

    for (int link = 0; link < LINKS; link++) begin
      if (!filling[link / 2])
        continue;
      keys.delete();
      hit_tag = 1;
      for (int k = 0; k < spacers[link]; k++) begin
        position = young_position(starts[link] + (k + 2) * WORD_NS);
        if (position > x - 8 + 1.0 - FULL_MARGIN)
          position = x - 8 + 1.0 - FULL_MARGIN;
        keys.push_back(make_hit(link, time_of_nco(position)));
      end
      hit_tag = FULL_WINDOW_TAG;
      for (int slot = 0; slot < 16; slot++) begin
        void'(hit_room(full_slot_arrival(starts[link], spacers[link], slot), x + slot / 4, middle));
        keys.push_back(make_hit(link, middle));
        if (slot % 8 == 7) begin
          push_frame(link, keys, 0);
          keys.delete();
        end
      end
      hit_tag = 0;
    end

    // young hits below x+64 fill link 0's frame up to the hit of x+67, whose word ends 82 to 162 ns
    // after its bucket's first fifth
    target = time_of_nco(x + 67 + FULL_MARGIN) + FULL_AGE_MIN_NS;
    while (next_frame_start(0) + 15 * WORD_NS < target)
      idle_frame(0, -1);
    start = next_frame_start(0);
    keys.delete();
    hit_tag = 1;
    for (int k = 0; start + (k + 2) * WORD_NS < target; k++) begin
      position = young_position(start + (k + 2) * WORD_NS);
      if (position > x + 64 - FULL_MARGIN)
        position = x + 64 - FULL_MARGIN;
      keys.push_back(make_hit(0, time_of_nco(position)));
    end
    position = nco_at(start + (keys.size() + 2) * WORD_NS - FULL_AGE_MIN_NS);
    if (position > x + 68 - FULL_MARGIN)
      position = x + 68 - FULL_MARGIN;
    blocker = make_hit(0, time_of_nco(position));
    keys.push_back(blocker);
    push_frame(0, keys, 0);
    hit_tag = 0;

    // the bad frame and two good ones behind it, young hits of three each
    bad_status = next_frame_start(0) + 5 * WORD_NS;
    for (int frame = 0; frame < 3; frame++) begin
      positions.delete();
      for (int k = 0; k < 3; k++)
        positions.push_back(young_position(arrival(0, k)));
      frame_at(0, positions, frame == 0, frame == 0 ? 2 : 1);
    end
    #(next_frame_start(0) - $realtime);
    drain(8000);
    check_no_missing("backlog");
    foreach (hits[key]) begin
      if (hits[key].tag == 2 && hits[key].received && !hits[key].flagged)
        fail($sformatf("hit seq %0d of the bad frame is in a window without its CRC flag", hits[key].seq));
      if ((hits[key].tag == 1 || hits[key].tag == FULL_WINDOW_TAG) && hits[key].flagged)
        fail($sformatf("hit link %0d seq %0d of a good frame is in a window with a CRC flag", hits[key].link,
                       hits[key].seq));
    end
    zero = '{0, 0, 0, 0};
    expect_counters(EARLY, "EARLY", zero, "backlog");
    expect_counters(LATE, "LATE", zero, "backlog");
    expect_counters(OVERFLOW, "OVERFLOW", zero, "backlog");
    expect_counters(FRAME_DROPS, "FRAME_DROPS", zero, "backlog");
    reg_read(CRC_ERRORS, data);
    if (data != 1)
      fail($sformatf("CRC_ERRORS[0] reads %0d, one bad frame was sent", data));

    // full windows at the output, and the hits merged up to partition 0's window of x+3
    foreach (full[i])
      full[i] = 0;
    last_read = 0.0;
    foreach (hits[key]) begin
      if (hits[key].tag != FULL_WINDOW_TAG || !hits[key].received)
        continue;
      window = (hits[key].bucket - x) & 16'hFFFF;
      if (window < 4)
        full[4 * (hits[key].link / 2) + window]++;
      if (hits[key].link < 2 && window == 3 && hits[key].t_out > last_read)
        last_read = hits[key].t_out;
    end
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++)
        if (full[4 * p + j] != (filling[p] ? 8 : 0))
          fail($sformatf("backlog: partition %0d gave %0d hits in its window of bucket %04h", p, full[4 * p + j],
                         (x + j) & 16'hFFFF));
    ahead = 0;
    foreach (hits[key])
      if (hits[key].tag == FULL_WINDOW_TAG && hits[key].received && hits[key].t_out <= last_read)
        ahead++;

    // The merge takes bucket x once cur reaches x+67 and reads one hit a cycle, so the entry of x+3
    // is free no earlier than free_from. Every word of link 0 behind the hit of x+67 that reached the
    // buffer before then has waited.
    free_from = time_of_nco(x + 67 - position_tolerance) + (ahead - 1) * period_ns;
    waited_ns = free_from - hits[blocker].t_arrive - BUFFER_WRITE_NS;
    $display("bench: backlog, %0d full-window hits merged up to partition 0's window of bucket %04h, the hit of bucket %04h waited at least %0.0f ns and at least %0d words of link 0 reached the buffer behind it",
             ahead, (x + 3) & 16'hFFFF, (x + 67) & 16'hFFFF, waited_ns, int'($floor(waited_ns / WORD_NS)));
    $display("bench: backlog, the bad frame's status word was in the link buffer at least %0.0f ns before the hit ahead of it could be written",
             free_from - bad_status - BUFFER_WRITE_NS);
    if (last_read == 0.0 || bad_status + BUFFER_WRITE_NS > free_from)
      fail($sformatf("backlog: the bad frame's status word reached link 0's buffer %0.0f ns after the entry of bucket %04h could be free, the backlog did not form",
                     bad_status + BUFFER_WRITE_NS - free_from, (x + 3) & 16'hFFFF));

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

    idle_errors();
    illegal_headers();
    finish_run("crc_backlog");
  endtask

  // idle frames with a bad CRC word, between data frames
  localparam logic [31:0] IDLE_HEADER = 32'hBC00_0000;
  localparam logic [31:0] IDLE_CRC = 32'hF900_5F3B;
  localparam int GOOD = 4;
  localparam int BAD = 5;
  localparam int HELD = 6;

  int crc_errors_seen[LINKS];
  int frames_seen[LINKS];

  task automatic idle_errors();
    int links[$];
    int disabled[$];
    logic [15:0] data;
    logic [15:0] hunting;
    real fourth_end;
    links = '{1, 2, 6};
    disabled = '{2, 5};
    reg_read(LOOP_STATUS, data);
    if (data[15:8] != 8'hFF)
      fail($sformatf("LOOP_STATUS reads %04h before the bad idle frames, every link should be locked", data));
    note_link_counters(links);

    // one bad byte in each frame, a data frame after each
    foreach (links[i]) begin
      hit_frame(links[i], 0, GOOD, 1);
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        idle_frame(links[i], byte_index);
        hit_frame(links[i], 0, GOOD, 1);
      end
    end
    wait_sent(links);
    drain(6000);
    check_no_missing("bad idle frames");
    expect_link_steps(links, 4, 5, "one bad idle frame for each CRC byte");
    reg_expect(LOOP_STATUS, 16'hFF00, 16'hFF00);

    // idle frames after bad data frames, good idle frames after bad ones
    foreach (links[i]) begin
      hit_frame(links[i], 1, BAD, 1);
      idle_frame(links[i], 3);
      idle_frame(links[i], -1);
      hit_frame(links[i], 1, BAD, 1);
      idle_frame(links[i], -1);
      idle_frame(links[i], 0);
      idle_frame(links[i], -1);
      idle_frame(links[i], 1);
      idle_frame(links[i], -1);
      hit_frame(links[i], 0, GOOD, 1);
    end
    wait_sent(links);
    drain(6000);
    check_no_missing("idle frames after bad frames");
    expect_link_steps(links, 5, 3, "idle frames after bad frames");
    reg_expect(LOOP_STATUS, 16'hFF00, 16'hFF00);

    // three in a row keep the lock
    foreach (links[i]) begin
      idle_frame(links[i], 0);
      idle_frame(links[i], 1);
      idle_frame(links[i], 2);
      idle_frame(links[i], -1);
      hit_frame(links[i], 0, GOOD, 1);
    end
    wait_sent(links);
    drain(6000);
    check_no_missing("three bad idle frames in a row");
    expect_link_steps(links, 3, 1, "three bad idle frames in a row");
    reg_expect(LOOP_STATUS, 16'hFF00, 16'hFF00);

    // four in a row return to hunting, which counts and forwards nothing
    fourth_end = 0.0;
    hunting = 16'hFF00;
    foreach (links[i]) begin
      for (int byte_index = 0; byte_index < 4; byte_index++)
        idle_frame(links[i], byte_index);
      if (next_frame_start(links[i]) > fourth_end)
        fourth_end = next_frame_start(links[i]);
      for (int frame = 0; frame < 30; frame++)
        idle_frame(links[i], frame % 4);
      hit_frame(links[i], 0, HELD, 0);
      hunting[8 + links[i]] = 1'b0;
    end
    #(fourth_end - $realtime + 400.0);
    reg_read(LOOP_STATUS, data);
    if (data[15:8] != hunting[15:8])
      fail($sformatf("LOOP_STATUS reads %04h after four bad idle frames in a row, expected %04h in bits 15:8",
                     data, hunting));
    wait_sent(links);
    drain(6000);
    reg_read(LOOP_STATUS, data);
    if (data[15:8] != 8'hFF)
      fail($sformatf("LOOP_STATUS reads %04h, a good frame while hunting should lock every link again", data));
    expect_link_steps(links, 4, 0, "four bad idle frames in a row");

    // locked again
    foreach (links[i])
      hit_frame(links[i], 0, GOOD, 1);
    wait_sent(links);
    drain(6000);
    check_no_missing("data frames after hunting");
    expect_link_steps(links, 0, 1, "data frames after hunting");

    // disabled links count CRC errors and forward nothing
    note_link_counters(disabled);
    reg_write(LINK_ENABLE, 16'h00DB);
    #(1000);
    foreach (disabled[i]) begin
      hit_frame(disabled[i], 0, HELD, 0);
      idle_frame(disabled[i], 0);
      idle_frame(disabled[i], -1);
      idle_frame(disabled[i], 1);
      hit_frame(disabled[i], 1, HELD, 0);
      idle_frame(disabled[i], -1);
      idle_frame(disabled[i], 2);
      idle_frame(disabled[i], 3);
      idle_frame(disabled[i], -1);
      hit_frame(disabled[i], 0, HELD, 0);
    end
    wait_sent(disabled);
    drain(6000);
    expect_link_steps(disabled, 5, 0, "bad frames on disabled links");
    reg_write(LINK_ENABLE, 16'h00FF);
    reg_expect(LINK_ENABLE, 16'h00FF, 16'hFFFF);
    #(1000);
    foreach (disabled[i])
      hit_frame(disabled[i], 0, GOOD, 1);
    wait_sent(disabled);
    drain(6000);
    check_no_missing("data frames after the links are enabled again");
    expect_link_steps(disabled, 0, 1, "data frames after the links are enabled again");

    // flags and positions of every hit sent here
    foreach (hits[key]) begin
      if ((hits[key].tag == GOOD || hits[key].tag == BAD) && hits[key].received && !hits[key].checked)
        fail($sformatf("hit link %0d seq %0d was received without a position check", hits[key].link,
                       hits[key].seq));
      if (hits[key].tag == GOOD && hits[key].flagged)
        fail($sformatf("hit link %0d seq %0d of a good frame near bad idle frames is in a window with a CRC flag",
                       hits[key].link, hits[key].seq));
      if (hits[key].tag == BAD && hits[key].received && !hits[key].flagged)
        fail($sformatf("hit link %0d seq %0d of a bad frame is in a window without its CRC flag", hits[key].link,
                       hits[key].seq));
      if (hits[key].tag == HELD && hits[key].received)
        fail($sformatf("hit link %0d seq %0d was forwarded from a frame taken while hunting or disabled",
                       hits[key].link, hits[key].seq));
    end
  endtask

  // illegal headers on locked links
  localparam int ILLEGAL = 7;
  localparam int LOCKING = 8;
  localparam int FORWARDED = 9;

  // N hits after the header and a CRC word that is right for the words sent
  task automatic illegal_frame(input int link, input logic [31:0] header);
    int keys[$];
    logic [31:0] crc;
    real start;
    start = next_frame_start(link);
    hit_tag = ILLEGAL;
    lossable_now = 1;
    for (int k = 0; k < header[23:20]; k++)
      keys.push_back(make_hit(link, time_of_nco($floor(nco_at(arrival(link, k))) - 12.0 + 0.3 + 0.04 * k)));
    lossable_now = 0;
    hit_tag = 0;
    crc = crc_word(32'hFFFF_FFFF, header);
    link_words[link].push_back(header);
    foreach (keys[k]) begin
      crc = crc_word(crc, hits[keys[k]].word);
      link_words[link].push_back(hits[keys[k]].word);
      hits[keys[k]].t_arrive = start + (k + 2) * WORD_NS;
    end
    link_words[link].push_back(crc);
  endtask

  task automatic expect_illegal_steps(input int links[$], input int ahead, input string name);
    foreach (links[i])
      expect_link_steps('{links[i]}, 1, i == ahead ? 3 : 2, name);
  endtask

  task automatic illegal_headers();
    int links[$];
    int neighbours[$];
    logic [31:0] with_hits[2];
    logic [31:0] alone[2];
    logic [15:0] data;
    real header_end;
    links = '{3, 4};
    neighbours = '{2, 5};
    with_hits = '{32'hBD30_0000, 32'hBCF0_0000};
    alone = '{32'hBCF0_0000, 32'h3C00_0000};
    reg_expect(LOOP_STATUS, 16'hFF00, 16'hFF00);
    note_link_counters(links);
    note_link_counters(neighbours);

    // illegal headers with their hits
    header_end = 0.0;
    foreach (links[i]) begin
      if (i == 0)
        hit_frame(links[i], 0, FORWARDED, 1);
      if (next_frame_start(links[i]) + WORD_NS > header_end)
        header_end = next_frame_start(links[i]) + WORD_NS;
      illegal_frame(links[i], with_hits[i]);
      // bad idle frames hold the receiver hunting past the status read
      for (int frame = 0; frame < 40; frame++)
        idle_frame(links[i], frame % 4);
      hit_frame(links[i], 0, LOCKING, 0);
      hit_frame(links[i], 0, FORWARDED, 1);
      hit_frame(links[i], 0, FORWARDED, 1);
    end
    foreach (neighbours[i])
      repeat (3)
        hit_frame(neighbours[i], 0, FORWARDED, 1);
    #(header_end - $realtime + 400.0);
    reg_read(LOOP_STATUS, data);
    if (data[15:8] != 8'hE7)
      fail($sformatf("LOOP_STATUS reads %04h after illegal headers on links 3 and 4, expected E7 in bits 15:8",
                     data));
    wait_sent(links);
    drain(6000);
    check_no_missing("illegal headers with hits");
    reg_expect(LOOP_STATUS, 16'hFF00, 16'hFF00);
    expect_illegal_steps(links, 0, "illegal headers with hits");
    expect_link_steps(neighbours, 0, 3, "links beside illegal headers with hits");

    // bare illegal headers with the next frame straight after them
    foreach (links[i]) begin
      if (i == 1)
        hit_frame(links[i], 0, FORWARDED, 1);
      if (alone[i][23:20] == 4'hF) begin
        // the link model sends N + 2 words as one frame, so whole frames fill the 16 words after N = 15
        link_words[links[i]].push_back(alone[i]);
        hit_frame(links[i], 0, LOCKING, 0);
        hit_frame(links[i], 0, FORWARDED, 1);
        for (int frame = 0; frame < 3; frame++)
          idle_frame(links[i], -1);
      end else begin
        illegal_frame(links[i], alone[i]);
        hit_frame(links[i], 0, LOCKING, 0);
        hit_frame(links[i], 0, FORWARDED, 1);
      end
      hit_frame(links[i], 0, FORWARDED, 1);
    end
    foreach (neighbours[i])
      repeat (3)
        hit_frame(neighbours[i], 0, FORWARDED, 1);
    wait_sent(links);
    drain(6000);
    check_no_missing("bare illegal headers");
    reg_expect(LOOP_STATUS, 16'hFF00, 16'hFF00);
    expect_illegal_steps(links, 1, "bare illegal headers");
    expect_link_steps(neighbours, 0, 3, "links beside bare illegal headers");

    // disabled links still count an illegal header and hunt
    reg_write(LINK_ENABLE, 16'h00E7);
    #(1000);
    header_end = 0.0;
    foreach (links[i]) begin
      if (next_frame_start(links[i]) + WORD_NS > header_end)
        header_end = next_frame_start(links[i]) + WORD_NS;
      illegal_frame(links[i], with_hits[1 - i]);
      for (int frame = 0; frame < 40; frame++)
        idle_frame(links[i], frame % 4);
      hit_frame(links[i], 0, LOCKING, 0);
    end
    foreach (neighbours[i])
      repeat (3)
        hit_frame(neighbours[i], 0, FORWARDED, 1);
    #(header_end - $realtime + 400.0);
    reg_read(LOOP_STATUS, data);
    if (data[15:8] != 8'hE7)
      fail($sformatf("LOOP_STATUS reads %04h after illegal headers on disabled links 3 and 4, expected E7 in bits 15:8",
                     data));
    wait_sent(links);
    drain(6000);
    check_no_missing("illegal headers on disabled links");
    reg_expect(LOOP_STATUS, 16'hFF00, 16'hFF00);
    expect_link_steps(links, 1, 0, "illegal headers on disabled links");
    expect_link_steps(neighbours, 0, 3, "links beside disabled links with illegal headers");
    reg_write(LINK_ENABLE, 16'h00FF);
    #(1000);
    foreach (links[i])
      hit_frame(links[i], 0, FORWARDED, 1);
    wait_sent(links);
    drain(6000);
    check_no_missing("data frames after illegal headers on disabled links");
    expect_link_steps(links, 0, 1, "data frames after illegal headers on disabled links");

    foreach (hits[key]) begin
      if (hits[key].tag == FORWARDED && hits[key].received && !hits[key].checked)
        fail($sformatf("hit link %0d seq %0d was received without a position check", hits[key].link,
                       hits[key].seq));
      if (hits[key].tag == FORWARDED && hits[key].flagged)
        fail($sformatf("hit link %0d seq %0d of a good frame near illegal headers is in a window with a CRC flag",
                       hits[key].link, hits[key].seq));
      if (hits[key].tag == ILLEGAL && hits[key].received)
        fail($sformatf("hit link %0d seq %0d was forwarded from behind an illegal header", hits[key].link,
                       hits[key].seq));
      if (hits[key].tag == LOCKING && hits[key].received)
        fail($sformatf("hit link %0d seq %0d was forwarded from the frame that locked the receiver again",
                       hits[key].link, hits[key].seq));
    end
  endtask

  // one bit of the CRC word wrong, in byte bad_byte (bits 8 * bad_byte + 7 to 8 * bad_byte), or none for -1
  task automatic idle_frame(input int link, input int bad_byte);
    link_words[link].push_back(IDLE_HEADER);
    if (bad_byte < 0)
      link_words[link].push_back(IDLE_CRC);
    else
      link_words[link].push_back(IDLE_CRC ^ (32'h0000_0001 << (9 * bad_byte)));
  endtask

  // three hits at age 12 at the pins; hits of a frame that is not forwarded may be lost
  task automatic hit_frame(input int link, input bit bad_crc, input int tag, input bit forwarded);
    real positions[$];
    for (int k = 0; k < 3; k++)
      positions.push_back($floor(nco_at(arrival(link, k))) - 12.0 + 0.3 + 0.2 * k);
    lossable_now = !forwarded;
    frame_at(link, positions, bad_crc, tag);
    lossable_now = 0;
  endtask

  task automatic wait_sent(input int links[$]);
    real last_end;
    last_end = $realtime;
    foreach (links[i])
      if (next_frame_start(links[i]) > last_end)
        last_end = next_frame_start(links[i]);
    #(last_end - $realtime + 1000.0);
  endtask

  task automatic note_link_counters(input int links[$]);
    logic [15:0] data;
    foreach (links[i]) begin
      reg_read(CRC_ERRORS + 7'(links[i]), data);
      crc_errors_seen[links[i]] = data;
      reg_read(FRAMES + 7'(links[i]), data);
      frames_seen[links[i]] = data;
    end
  endtask

  // CRC_ERRORS saturates and FRAMES wraps
  task automatic expect_link_steps(input int links[$], input int crc_step, input int frames_step, input string name);
    logic [15:0] data;
    int step;
    foreach (links[i]) begin
      reg_read(CRC_ERRORS + 7'(links[i]), data);
      step = int'(data) - crc_errors_seen[links[i]];
      if (step != crc_step)
        fail($sformatf("%s: CRC_ERRORS[%0d] went from %0d to %0d, expected a step of %0d", name, links[i],
                       crc_errors_seen[links[i]], data, crc_step));
      crc_errors_seen[links[i]] = data;
      reg_read(FRAMES + 7'(links[i]), data);
      step = (int'(data) - frames_seen[links[i]]) & 16'hFFFF;
      if (step != frames_step)
        fail($sformatf("%s: FRAMES[%0d] went from %0d to %0d, expected a step of %0d", name, links[i],
                       frames_seen[links[i]], data, frames_step));
      frames_seen[links[i]] = data;
    end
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
  task automatic sweep(input int link, input int oldest, input real fraction, input int tag);
    real positions[$];
    for (int k = 0; k < 14; k++)
      positions.push_back($floor(nco_at(arrival(link, k))) - (oldest - k) + fraction);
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

    // Late sweeps put their hits at the start of the bucket, where the exact age reaches the close
    // age with the whole age, so that both ends of the accepted range fall on bucket edges.
    seq_first[1] = link_seq[2];
    sweep(2, 64, 0.0, 1);
    // early sweep, ages at the pins from 1 to -12
    seq_first[2] = link_seq[4];
    sweep(4, 1, 0.5, 2);
    // far from the current bucket both ways
    positions.delete();
    positions.push_back($floor(nco_at(arrival(5, 0))) + 3000.5);
    positions.push_back($floor(nco_at(arrival(5, 1))) - 20000.5);
    frame_at(5, positions, 0, 3);
    // Eleven hits in one bucket of partition 3, kept a quarter bucket from its edges because the
    // remap may place a single hit up to 0.19 bucket off (7.5 ns).
    positions.delete();
    base = $floor(nco_at(arrival(6, 0))) - 12.0;
    for (int k = 0; k < 11; k++)
      positions.push_back(base + 0.25 + 0.05 * k);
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
    sweep(2, 43, 0.0, 5);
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
    reset_off_nominal();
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
    if ({high[7:0], low} >= grade_rate_nominal())
      fail($sformatf("RATE reads %06h with rf_ref 2%% slow, expected below the nominal %06h", {high[7:0], low},
                     grade_rate_nominal()));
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

  // chip resets with the loop locked 2% fast and then 2% slow. Both releases lie on sys_clk rises,
  // the second a whole number of 8160 ns after the first schedule has begun (four at 8.5 ns), where
  // rf_ref at 25.5 ns and the links' idle frames line up again for 7.5, 8.0 and 8.5 ns; for other
  // periods the second reset moves rf_ref and the link frames to the phase that they had at the
  // first. The loop and the hits must then read back exactly the same after each.
  localparam real GRID_NS = 8160.0;
  localparam int SLOTS = 9;
  localparam real SLOT_NS = 3350.0;
  localparam real IDLE_FRAME_NS = 2 * WORD_NS;

  real link_phase[LINKS];

  function automatic real phase_in(real t, real period);
    return t - period * $floor(t / period);
  endfunction

  // A rate read carries the proportional term of the last stamp, which spreads with the places of
  // the rf_ref edges in a cycle, and HI and LO come from two reads. Where rf_ref is a whole number
  // of cycles, as 25.5 ns is of 8.5 ns, every edge has one place and a read is exact.
  function automatic real rate_read_spread(real rf_period);
    real place;
    real low;
    real high;
    low = 1.0;
    high = 0.0;
    for (int edge_index = 0; edge_index < 1000; edge_index++) begin
      place = edge_index * rf_period / period_ns;
      place = place - $floor(place + 1.0e-9);
      if (place < 0.0)
        place = 0.0;
      if (place < low)
        low = place;
      if (place > high)
        high = place;
    end
    if (high - low < 1.0e-6)
      return 0.0;
    return (high - low) * 16777216.0 * period_ns / rf_period / 16.0 + 65536.0;
  endfunction

  function automatic bit whole_periods(real t, real period);
    return (t / period - $floor(t / period + 0.5)) * (t / period - $floor(t / period + 0.5)) < 1.0e-12;
  endfunction

  task automatic chip_reset_at(input real release_at, input bit move_rf, input bit first);
    real phase;
    real pause;
    if (release_at - 1000.0 < $realtime)
      give_up($sformatf("loop: the chip reset for %0.0f ns is due before %0.0f ns", release_at, $realtime));
    lossable_now = 1;
    position_checks = 0;
    foreach (hits[key])
      hits[key].lossable = 1;
    #(release_at - 1000.0 - $realtime);
    rst_n = 1'b0;
    expect_reset_seen = 1;
    #50;
    out_expect_idle = 1;
    restart_stream();

    // rf_ref onto the 25.5 ns grid, rising 4 ns after a sys_clk rise
    if (move_rf) begin
      u_rf.stopped = 1;
      rf_period_ns = 25.5;
      u_rf.resume_ns = release_at + 4.0 - 20 * 25.5;
    end

    // link frames on the grid that they had from the first release
    foreach (link_phase[link]) begin
      phase = phase_in(link_frame_end[link] - release_at, IDLE_FRAME_NS);
      if (first) begin
        link_phase[link] = phase;
      end else begin
        pause = phase_in(link_phase[link] - phase, IDLE_FRAME_NS);
        if (pause > 0.001 && pause < IDLE_FRAME_NS - 0.001)
          link_pause_ns[link] = pause;
      end
    end
    #(release_at - 100.0 - $realtime);
    out_expect_idle = 0;
    #(release_at + 3.1 - $realtime);
    release_edge = release_at;
    rst_n = 1'b1;
  endtask

  // fixed schedule from the release edge: spi slots, time_sync, a frame on four links before and
  // after the soft reset slots
  task automatic off_nominal_schedule(input real release_at, input logic [15:0] soft_bits,
                                      output logic [15:0] reads[SLOTS], output int keys[$]);
    int links[4] = '{0, 3, 5, 6};
    int frame_keys[$];
    real start;
    real setup;
    keys.delete();
    setup = grade_setup_ns();
    fork
      begin
        if (setup > 0.0) begin
          #(release_at + 100.0 - $realtime);
          set_loop_for_grade();
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
          #(release_at + 100.0 + setup + slot * SLOT_NS - $realtime);
          case (slot)
            0, 6: reg_read(RATE_HI, reads[slot]);
            1, 7: reg_read(RATE_LO, reads[slot]);
            2: reg_read(PHASE_ERROR, reads[slot]);
            3, 8: reg_read(LOOP_STATUS, reads[slot]);
            4: begin
              if (offset_relearn_integer)
                fail("no hit was placed after the chip reset before SOFT_RESET was written");
              if (soft_bits != 0) begin
                lossable_now = 1;
                foreach (hits[key])
                  hits[key].lossable = 1;
              end
              spi_access(1'b1, SOFT_RESET, soft_bits, reads[slot]);
              if (soft_bits != 0) begin
                out_expect_idle = 1;
                restart_stream();
              end
            end
            5: begin
              spi_access(1'b1, SOFT_RESET, 16'h0000, reads[slot]);
              out_expect_idle = 0;
              lossable_now = 0;
            end
          endcase
        end
      end
      begin
        #(release_at + 500.0 - $realtime);
        pulse_time_sync();
        offset_relearn_integer = 1;
        position_checks = 1;
        check_pos_from_ns = release_at + setup + 5000.0;
        lossable_now = 0;
        for (int round = 0; round < 2; round++) begin
          #(release_at + setup + (round == 0 ? 7000.0 : 21500.0) - $realtime);
          foreach (links[i]) begin
            frame_keys.delete();
            start = next_frame_start(links[i]);
            for (int k = 0; k < 2; k++)
              frame_keys.push_back(make_hit(links[i], start - 420.0 + 150.0 * k + 3.7 * i));
            push_frame(links[i], frame_keys, 0);
            keys = {keys, frame_keys};
          end
        end
      end
    join
  endtask

  task automatic reset_off_nominal();
    logic [15:0] high;
    logic [15:0] low;
    logic [15:0] error;
    logic [15:0] status;
    logic [15:0] reads_fast[SLOTS];
    logic [15:0] reads_slow[SLOTS];
    int keys_fast[$];
    int keys_slow[$];
    real frequency;
    real release_fast;
    real release_slow;
    logic [23:0] nominal;
    logic [23:0] rate;

    // nominal rate back with the links off, then rf_ref 2% fast
    nominal = grade_rate_nominal();
    reg_write(LINK_ENABLE, 16'h0000);
    reg_write(RATE_NOMINAL_HI, 16'(nominal[23:16]));
    reg_write(RATE_NOMINAL_LO, nominal[15:0]);
    rf_period_ns = 24.5;
    u_rf.stopped = 0;
    #(6000);

    // frequency term from the held rate and phase error, rf_ref paused
    u_rf.stopped = 1;
    #(200);
    reg_read(RATE_HI, high);
    reg_read(RATE_LO, low);
    reg_read(PHASE_ERROR, error);
    frequency = {high[7:0], low} + 16.0 * $signed(error);
    $display("bench: rate %06h, phase error %04h, frequency term %0.0f with rf_ref 2%% fast", {high[7:0], low},
             error, frequency);
    if (frequency < 1.01 * nominal)
      fail($sformatf("frequency term %0.0f with rf_ref 2%% fast, expected over 1%% above the nominal %0d",
                     frequency, nominal));
    u_rf.stopped = 0;
    #(1000);
    reg_read(LOOP_STATUS, status);
    if (!status[0])
      fail("LOOP_STATUS does not show the loop locked with rf_ref 2% fast");

    // reset with the integrator below zero
    release_fast = last_sys_rise + $ceil(1100.0 / period_ns) * period_ns;
    chip_reset_at(release_fast, 1, 1);
    off_nominal_schedule(release_fast, 16'h0000, reads_fast, keys_fast);
    rate = {reads_fast[6][7:0], reads_fast[7]};
    $display("bench: after the reset from 2%% fast, rate %06h then %06h", {reads_fast[0][7:0], reads_fast[1]}, rate);
    if (!reads_fast[8][0])
      fail("LOOP_STATUS does not show the loop locked with rf_ref 2% slow");
    if (rate > 0.99 * nominal + rate_read_spread(25.5))
      fail($sformatf("RATE reads %06h with rf_ref 2%% slow, expected over 1%% below the nominal %06h", rate,
                     nominal));

    // the same reset with the integrator above zero, and the soft resets
    release_slow = release_fast + GRID_NS * $ceil((1100.0 + grade_setup_ns() + SLOTS * SLOT_NS) / GRID_NS);
    release_slow = release_fast + $ceil((release_slow - release_fast) / period_ns - 1.0e-6) * period_ns;
    chip_reset_at(release_slow, !whole_periods(release_slow - release_fast, 25.5), 0);
    off_nominal_schedule(release_slow, 16'h03FF, reads_slow, keys_slow);
    $display("bench: after the reset from 2%% slow, rate %06h then %06h", {reads_slow[0][7:0], reads_slow[1]},
             {reads_slow[6][7:0], reads_slow[7]});
    for (int slot = 0; slot < SLOTS; slot++) begin
      case (slot)
        3, 8: begin
          if (reads_slow[slot][0] !== reads_fast[slot][0])
            fail($sformatf("LOOP_STATUS in slot %0d reads %04h after the reset from 2%% slow, %04h from 2%% fast",
                           slot, reads_slow[slot], reads_fast[slot]));
          if (!reads_slow[slot][0] || !reads_fast[slot][0])
            fail($sformatf("LOOP_STATUS in slot %0d does not show the loop locked after the reset", slot));
          if (slot == 8 && (reads_slow[slot] !== 16'hFF01 || reads_fast[slot] !== 16'hFF01))
            fail($sformatf("LOOP_STATUS reads %04h and %04h at the end of the schedules, expected FF01",
                           reads_fast[slot], reads_slow[slot]));
        end
        4, 5: begin
          if (reads_fast[slot] !== 16'h0000 || reads_slow[slot] !== (slot == 5 ? 16'h03FF : 16'h0000))
            fail($sformatf("SOFT_RESET write in slot %0d returned %04h and %04h", slot, reads_fast[slot],
                           reads_slow[slot]));
        end
        default: begin
          if (reads_slow[slot] !== reads_fast[slot])
            fail($sformatf("slot %0d reads %04h after the reset from 2%% slow, %04h from 2%% fast", slot,
                           reads_slow[slot], reads_fast[slot]));
        end
      endcase
    end

    // frequency term of the slow loop, from the rate and phase error held with rf_ref paused
    u_rf.stopped = 1;
    #(200);
    reg_read(RATE_HI, high);
    reg_read(RATE_LO, low);
    reg_read(PHASE_ERROR, error);
    frequency = {high[7:0], low} + 16.0 * $signed(error);
    $display("bench: rate %06h, phase error %04h, frequency term %0.0f with rf_ref 2%% slow", {high[7:0], low},
             error, frequency);
    if (frequency > 0.99 * nominal)
      fail($sformatf("frequency term %0.0f with rf_ref 2%% slow, expected over 1%% below the nominal %0d",
                     frequency, nominal));
    u_rf.stopped = 0;

    // hits of both schedules in the same bucket and phase
    if (keys_fast.size() != keys_slow.size())
      fail("the two schedules sent different numbers of hits");
    foreach (keys_fast[i]) begin
      if (i >= keys_slow.size())
        break;
      if (!hits[keys_fast[i]].received || !hits[keys_slow[i]].received)
        fail($sformatf("hit %0d of link %0d in the reset schedules was not received", i, hits[keys_fast[i]].link));
      else if (hits[keys_fast[i]].bucket != hits[keys_slow[i]].bucket ||
               hits[keys_fast[i]].phase != hits[keys_slow[i]].phase)
        fail($sformatf("hit %0d of link %0d at bucket %04h phase %0d after the reset from 2%% slow, %04h phase %0d from 2%% fast",
                       i, hits[keys_fast[i]].link, hits[keys_slow[i]].bucket, hits[keys_slow[i]].phase,
                       hits[keys_fast[i]].bucket, hits[keys_fast[i]].phase));
      if (!hits[keys_fast[i]].checked || !hits[keys_slow[i]].checked)
        fail($sformatf("hit %0d of link %0d in the reset schedules was not placed by the position model", i,
                       hits[keys_fast[i]].link));
    end
    check_no_missing("after the soft resets");
  endtask

  // run: every register, reset_seen, an access right after reset
  task automatic run_registers();
    logic [15:0] data;
    logic [7:0] status;
    int rate_high;
    logic [15:0] bucket_first;
    logic [15:0] bucket_step;
    real bucket_read_at;
    real bucket_expected;
    defer_loop_settings = 1;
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
    set_loop_for_grade();
    bucket_read_at = $realtime;
    reg_read(BUCKET, bucket_first);
    reg_read(RATE_HI, data);
    rate_high = int'($floor(locked_rate() / 65536.0));
    if (data[15:8] != 0 || data[7:0] < rate_high - 7 || data[7:0] > rate_high + 7)
      fail($sformatf("RATE_HI reads %04h, far from the %04h of a locked loop", data, rate_high));
    reg_read(RATE_LO, data);
    reg_read(PHASE_ERROR, data);
    reg_read(LOOP_STATUS, data);
    if (data[7:1] != 0)
      fail($sformatf("LOOP_STATUS reads %04h, bits 7:1 are unused", data));

    // BUCKET follows the current bucket, one bucket an rf_ref period
    bucket_expected = ($realtime - bucket_read_at) / rf_period_ns;
    reg_read(BUCKET, data);
    bucket_step = data - bucket_first;
    if (real'(bucket_step) < bucket_expected - 3.0 || real'(bucket_step) > bucket_expected + 3.0)
      fail($sformatf("BUCKET went from %04h to %04h, expected a step of about %0.1f buckets", bucket_first, data,
                     bucket_expected));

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

  localparam int STROBE_SEARCH = 1000;

  // cur moves 4 * period / rf_period buckets a strobe, so a move by 2 can lie at most half the
  // excess over 1 from a bucket edge at both ends: 0.18 at 8.5 ns, 0.10 at 7.5 ns
  function automatic real two_step_room();
    return (4.0 * period_ns / rf_period_ns - 1.0) / 2.0;
  endfunction

  function automatic real search_margin();
    return (two_step_room() - 0.02 < 0.15) ? two_step_room() - 0.02 : 0.15;
  endfunction

  function automatic real count_margin();
    return (two_step_room() - 0.07 < 0.10) ? two_step_room() - 0.07 : 0.10;
  endfunction

  function automatic real two_step_margin(int strobe);
    real margin;
    margin = edge_distance(cur_position(strobe));
    if (edge_distance(cur_position(strobe - 1)) < margin)
      margin = edge_distance(cur_position(strobe - 1));
    return margin;
  endfunction

  function automatic bit two_step(int strobe);
    return int'($floor(cur_position(strobe))) - int'($floor(cur_position(strobe - 1))) == 2;
  endfunction

  // first strobe from first that moves cur by 2 with the margin, or -1 within the search bound
  function automatic int two_step_strobe(int first, real margin);
    for (int strobe = first; strobe < first + STROBE_SEARCH; strobe++)
      if (two_step(strobe) && two_step_margin(strobe) >= margin)
        return strobe;
    return -1;
  endfunction

  // Where sys_clk and rf_ref are commensurate (7.5 ns against 25 ns repeats every 5 strobes), the
  // moves by 2 keep one margin for ever. An rf_ref phase step then puts the best of them in the
  // middle of its room, and the loop settles before any hit is placed.
  task automatic centre_two_steps(input int first);
    real best;
    real fraction;
    real shift;
    best = -1.0;
    fraction = 0.0;
    for (int strobe = first; strobe < first + STROBE_SEARCH; strobe++) begin
      if (two_step(strobe) && two_step_margin(strobe) > best) begin
        best = two_step_margin(strobe);
        fraction = cur_position(strobe - 1) - $floor(cur_position(strobe - 1));
      end
    end
    if (best < 0.0)
      give_up($sformatf("announcement: none of the %0d strobes from %0.0f ns moves cur by 2", STROBE_SEARCH,
                        strobe_edge(first)));
    shift = (1.0 - two_step_room()) - fraction;
    $display("bench: announcement, best move by 2 %0.3f bucket from an edge, rf_ref phase step of %0.2f ns", best,
             -shift * rf_period_ns);
    u_rf.step_ns = -shift * rf_period_ns;
    #(4000);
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
    int first_strobe;
    bit centred;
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
        first_strobe = strobe_after($realtime + 1400.0);
        strobe = two_step_strobe(first_strobe, search_margin());
        if (strobe < 0 && !centred) begin
          centre_two_steps(first_strobe);
          centred = 1;
          first_strobe = strobe_after($realtime + 1400.0);
          strobe = two_step_strobe(first_strobe, search_margin());
        end
        if (strobe < 0)
          give_up($sformatf("announcement: none of the %0d strobes from %0.0f ns moves cur by 2 with both positions at least %0.2f bucket from an edge",
                            STROBE_SEARCH, strobe_edge(first_strobe), search_margin()));
        strobe = strobe - 1 + step;
        cur = int'($floor(cur_position(strobe)));
        previous = int'($floor(cur_position(strobe - 1)));
        margin = two_step_margin(strobe);
        bucket = cur - CLOSE_AGE_RESET - 1 - ((cur - previous == 2) ? 1 : 0);
        if (cur - previous == 2 && margin > count_margin())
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

  // A hit in bucket b on link 0, then one in b+64 on link 1 while b is still open. Twelve such pairs
  // step the young hit's bucket start from about 5 buckets after the end of its word at the pins to
  // about half a bucket before it, youngest first. A young hit that finds b's entry held stalls on
  // it and holds back the ones behind it. A hit that waited is early once its bucket starts after
  // its own judging time, which lies about 2 to 4 buckets after the end of its word, and not only
  // once it is ahead of the live bucket.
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
    real lead;
    real accepted_lead;
    real early_lead;
    reg_write(CONTROL, 16'h0005);
    wait (link_words[0].size() == 0 && link_words[1].size() == 0);
    start0 = next_frame_start(0);
    start1 = link_frame_end[1];
    for (int tries = 0; start1 < start0 + 1100.0; tries++) begin
      if (tries == 100)
        give_up("walker behind: link 1 finds no idle word pair within 100 after link 0's frame");
      start1 += 2 * WORD_NS;
    end
    for (int j = 0; j < 12; j++) begin
      target = nco_at(start1 + (j + 2) * WORD_NS) + 5.4 + LEAD - 0.5 * j;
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
    accepted_lead = -100.0;
    early_lead = 100.0;
    foreach (keys0[i]) begin
      if (!hits[keys0[i]].received) begin
        fail($sformatf("walker behind: the hit of bucket %04h never left", model_bucket[keys0[i]]));
        continue;
      end
      lead = $floor(positions1[i]) - nco_at(hits[keys1[i]].t_arrive);
      if (hits[keys1[i]].received) begin
        accepted++;
        if (lead > accepted_lead)
          accepted_lead = lead;
      end else begin
        lost++;
        if (lead < early_lead)
          early_lead = lead;
      end
    end
    check_model_hits(40, 41, "walker behind");
    $display("bench: walker behind, %0d of 12 b+64 hits accepted, %0d early; bucket start after the end of the word at the pins at most %0.2f accepted, at least %0.2f early",
             accepted, lost, accepted_lead, early_lead);
    if (accepted == 0 || lost == 0)
      fail($sformatf("walker behind: %0d of 12 b+64 hits accepted, the sweep missed the lead limit", accepted));
    late_expected = '{0, 0, 0, 0};
    early_expected = '{lost, 0, 0, 0};
    expect_counters(LATE, "LATE", late_expected, "walker behind");
    expect_counters(EARLY, "EARLY", early_expected, "walker behind");
  endtask

  // Pairs that reach partition 0 together: a young hit on link 0 and a hit gap buckets older on
  // link 1, which the sorter takes in the same cycle or one later. Both hits of a pair 63 apart
  // are kept only when whole ages 0 and 63 are both accepted, and age 63 only while cur's phase
  // lies below the hit's, so the old hit sits at 0.75 of its bucket.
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
      young = inside_bucket(nco_at(start0 + (k + 2) * WORD_NS) + 4.5 + LEAD - 0.2 * pair0.size());
      positions0[k] = young;
      positions1[k - shift] = $floor(young) - gap + 0.75;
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
        fail($sformatf("close age %s: no pair of hits 63 buckets apart was kept whole, ages 0 and 63 are not both accepted",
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

  // run: bad frames whose CRC word holds a sync byte, taken while hunting and as the fourth bad
  // frame in a row while locked; the last word holds none
  localparam logic [31:0] RESUME_WORDS[4] = '{32'h1BBC_004F, 32'hBDBC_0012, 32'h6A00_BC36, 32'h1234_5678};

  // N hits at age 12 at the pins with the given word in place of their CRC
  task automatic crc_field_frame(input int link, input int count, input logic [31:0] field, input int tag,
                                 input bit forwarded);
    int keys[$];
    logic [31:0] header;
    logic [31:0] crc;
    real start;
    start = next_frame_start(link);
    hit_tag = tag;
    lossable_now = !forwarded;
    for (int k = 0; k < count; k++)
      keys.push_back(make_hit(link, time_of_nco($floor(nco_at(arrival(link, k))) - 12.0 + 0.3 + 0.04 * k)));
    lossable_now = 0;
    hit_tag = 0;
    header = {8'hBC, 4'(count), 20'd0};
    crc = crc_word(32'hFFFF_FFFF, header);
    link_words[link].push_back(header);
    foreach (keys[k]) begin
      crc = crc_word(crc, hits[keys[k]].word);
      link_words[link].push_back(hits[keys[k]].word);
      hits[keys[k]].t_arrive = start + (k + 2) * WORD_NS;
      hits[keys[k]].bad_frame = 1;
    end
    if (crc == field)
      give_up($sformatf("crc_resume: %08h is the right CRC of the frame on link %0d", field, link));
    link_words[link].push_back(field);
  endtask

  task automatic resume_round(input int round, input int counts[LINKS]);
    int hunting[$];
    int locked[$];
    int all[$];
    real zeros_end;
    logic [15:0] mask;
    logic [15:0] data;
    string name;
    mask = 16'h0000;
    for (int i = 0; i < 4; i++) begin
      hunting.push_back(round == 0 ? i : i + 4);
      locked.push_back(round == 0 ? i + 4 : i);
      mask[hunting[i]] = 1'b1;
    end
    for (int link = 0; link < LINKS; link++)
      all.push_back(link);
    reg_expect(LOOP_STATUS, 16'hFF00, 16'hFF00);
    note_link_counters(all);

    // hunting links: held in reset, then zero bytes well past the release
    reg_write(SOFT_RESET, mask);
    zeros_end = 0.0;
    foreach (hunting[i]) begin
      repeat (40) begin
        link_words[hunting[i]].push_back(32'h0000_0000);
        link_words[hunting[i]].push_back(32'h0000_0000);
      end
      if (next_frame_start(hunting[i]) < zeros_end || i == 0)
        zeros_end = next_frame_start(hunting[i]);
      crc_field_frame(hunting[i], counts[hunting[i]], RESUME_WORDS[i], HELD, 0);
      hit_frame(hunting[i], 0, LOCKING, 0);
      hit_frame(hunting[i], 0, FORWARDED, 1);
      hit_frame(hunting[i], 0, FORWARDED, 1);
    end

    // locked links: a good frame, four bad ones in a row, then three good ones
    foreach (locked[i]) begin
      hit_frame(locked[i], 0, FORWARDED, 1);
      repeat (3)
        hit_frame(locked[i], 1, BAD, 1);
      crc_field_frame(locked[i], counts[locked[i]], RESUME_WORDS[i], BAD, 1);
      hit_frame(locked[i], 0, LOCKING, 0);
      hit_frame(locked[i], 0, FORWARDED, 1);
      hit_frame(locked[i], 0, FORWARDED, 1);
    end
    reg_write(SOFT_RESET, 16'h0000);
    if (zeros_end - $realtime < 1500.0)
      give_up($sformatf("crc_resume: the zero bytes end %0.0f ns after the release write", zeros_end - $realtime));
    reg_read(LOOP_STATUS, data);
    if ((data[15:8] & mask[7:0]) != 8'h00)
      fail($sformatf("crc_resume: LOOP_STATUS reads %04h after the release, links %02h should hunt", data, mask[7:0]));

    wait_sent(all);
    drain(6000);
    reg_expect(LOOP_STATUS, 16'hFF00, 16'hFF00);
    foreach (hunting[i]) begin
      name = $sformatf("hunting link %0d, a bad frame of %0d hits with CRC word %08h, then three good frames",
                       hunting[i], counts[hunting[i]], RESUME_WORDS[i]);
      expect_link_steps('{hunting[i]}, 0, 2, name);
    end
    foreach (locked[i]) begin
      name = $sformatf("locked link %0d, four bad frames, the last of %0d hits with CRC word %08h, then three good frames",
                       locked[i], counts[locked[i]], RESUME_WORDS[i]);
      expect_link_steps('{locked[i]}, 4, 7, name);
    end
  endtask

  task automatic run_crc_resume();
    start_chip();
    learn_offset(0, 7);
    resume_round(0, '{1, 6, 11, 14, 14, 9, 4, 1});
    resume_round(1, '{3, 14, 1, 8, 12, 2, 14, 7});
    check_no_missing("crc_resume");
    foreach (hits[key]) begin
      if ((hits[key].tag == FORWARDED || hits[key].tag == BAD) && hits[key].received && !hits[key].checked)
        fail($sformatf("hit link %0d seq %0d was received without a position check", hits[key].link,
                       hits[key].seq));
      if (hits[key].tag == FORWARDED && hits[key].flagged)
        fail($sformatf("hit link %0d seq %0d of a good frame is in a window with a CRC flag", hits[key].link,
                       hits[key].seq));
      if (hits[key].tag == BAD && hits[key].received && !hits[key].flagged)
        fail($sformatf("hit link %0d seq %0d of a bad frame is in a window without its CRC flag", hits[key].link,
                       hits[key].seq));
      if (hits[key].tag == HELD && hits[key].received)
        fail($sformatf("hit link %0d seq %0d was forwarded from a bad frame taken while hunting", hits[key].link,
                       hits[key].seq));
      if (hits[key].tag == LOCKING && hits[key].received)
        fail($sformatf("hit link %0d seq %0d was forwarded from the frame that locked the receiver", hits[key].link,
                       hits[key].seq));
    end
    finish_run("crc_resume");
  endtask

  // run: the output domain reset twenty times under traffic with many flagged windows
  task automatic run_out_reset_marker();
    int first_words;
    int releases;
    int checked_before;
    int checked_after;
    int lost;
    real release_write;
    logic [15:0] dropped;
    start_chip();
    check_pos_from_ns = $realtime + 2000.0;
    link_bad_percent = 60;
    set_traffic(0, 7, 1, 3);
    #(4000);
    for (int i = 0; i < 100 && !offset_valid; i++)
      #100;
    if (!offset_valid)
      fail("out_reset_marker: no bucket offset learned before the resets");

    // words in the output FIFO and windows dropped meanwhile are lost
    lossable_now = 1;
    foreach (hits[key])
      hits[key].lossable = 1;
    checked_before = 0;
    foreach (hits[key])
      checked_before += hits[key].checked;
    releases = 0;
    for (int i = 0; i < 20; i++) begin
      // a write takes a whole transfer, so the reset is held at least that long
      reg_write(SOFT_RESET, 16'h0100);
      if (i > 0) begin
        if (restart_first_words.size() == first_words)
          fail($sformatf("release %0d of SOFT_RESET[8]: no word other than idle before the next reset", i));
        else if (restart_first_words[first_words][31:28] != 4'b1001)
          fail($sformatf("release %0d of SOFT_RESET[8]: first word other than idle is %08h, not a bucket marker",
                         i, restart_first_words[first_words]));
      end
      restart_stream();
      first_words = restart_first_words.size();
      out_expect_idle = 1;
      #($urandom_range(1200));
      release_write = $realtime;
      fork
        begin
          #(release_write + 63 * u_spi.half_ns - 10.0 - $realtime);
          out_expect_idle = 0;
        end
      join_none
      reg_write(SOFT_RESET, 16'h0000);
      releases++;
      #($urandom_range(1150));
    end
    #(3000);
    if (restart_first_words.size() == first_words)
      fail($sformatf("release %0d of SOFT_RESET[8]: no word other than idle within 3 us", releases));
    else if (restart_first_words[first_words][31:28] != 4'b1001)
      fail($sformatf("release %0d of SOFT_RESET[8]: first word other than idle is %08h, not a bucket marker",
                     releases, restart_first_words[first_words]));
    stop_traffic();
    drain(6000);

    checked_after = 0;
    foreach (hits[key])
      checked_after += hits[key].checked;
    // a drop record held in the output FIFO is lost with its count, so DROPPED_HITS is the reference
    reg_read(DROPPED_HITS, dropped);
    lost = missing_hits(1) - dropped;
    $display("bench: %0d releases, markers straight before %0d window records and %0d drop records, %0d hits checked after the first reset, %0d lost beyond %0d in DROPPED_HITS (%0d in drop records)",
             releases, restart_before_record, restart_before_drop, checked_after - checked_before, lost,
             dropped, dropped_in_records);
    if (checked_after - checked_before < 100)
      fail($sformatf("only %0d hits were checked against their marker after the first reset",
                     checked_after - checked_before));
    finish_run("out_reset_marker");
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
      "crc_resume": run_crc_resume();
      "out_reset_marker": run_out_reset_marker();
      default: begin
        fail($sformatf("unknown run %s", test));
        finish_run(test);
      end
    endcase
  end

endmodule
