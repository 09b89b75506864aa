module loop_study_tb;
  timeunit 1ns;
  timeprecision 1fs;
  import ewa_pkg::*;

  localparam real FULL_SCALE = 16777216.0;
  localparam int AGES = 4;

  real period_ns = 8.5;
  string test = "placement";

  logic sys_clk = 1'b0;
  logic rf_ref = 1'b0;
  logic rst_n = 1'b0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      sys_clk = ~sys_clk;
    end
  end

  real rf_period_ns = 25.0;
  real rf_start_ns = 3.77;
  real rf_first_ns;
  bit  rf_run;
  bit  rf_active;

  // Edges are placed from the first one by count, so that the period holds to 1 fs over a run
  // and the ideal phase below is exact.
  initial begin
    longint count;
    real next;
    forever begin
      wait (rf_run);
      rf_first_ns = $realtime + rf_start_ns;
      rf_active = 1'b1;
      count = 0;
      while (rf_run) begin
        next = rf_first_ns + count * rf_period_ns;
        #(next - $realtime);
        rf_ref = 1'b1;
        #(next + rf_period_ns / 2.0 - $realtime);
        rf_ref = 1'b0;
        count++;
      end
      rf_active = 1'b0;
    end
  end

  // loop under study, wired as in ewa_top
  logic        sys_rst_n;
  logic        rf_rst_n;
  logic [23:0] cfg_rate_nominal;
  logic [23:0] cfg_phase_offset;
  logic [3:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;

  logic [TIME_BITS-1:0]  time_now;
  logic [PHASE_BITS-1:0] nco_phase;
  logic [RATE_BITS-1:0]  rate;
  logic [RATE_BITS-1:0]  frequency;
  logic                  error_valid;
  logic [23:0]           phase_error;
  logic                  loop_locked;
  logic                  map_strobe;
  logic [PHASE_BITS-1:0] map_phase;
  logic [TIME_BITS-1:0]  map_time;
  logic [RATE_BITS-1:0]  map_rate;

  reset_ctrl u_reset_ctrl (
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .sys_clk(sys_clk),
    .lnk_clk(8'd0),
    .out_clk(1'b0),
    .rf_clk(rf_ref),
    .soft_reset(10'd0),
    .sys_rst_n(sys_rst_n),
    .data_rst_n(),
    .part_rst_n(),
    .lnk_rst_n(),
    .out_rst_n(),
    .rf_rst_n(rf_rst_n)
  );

  time_counter u_time_counter (
    .sys_clk(sys_clk),
    .rst_n(sys_rst_n),
    .time_sync(1'b0),
    .time_now(time_now)
  );

  phase_detector u_phase_detector (
    .rf_clk(rf_ref),
    .rf_rst_n(rf_rst_n),
    .sys_clk(sys_clk),
    .rst_n(sys_rst_n),
    .test_enable(1'b0),
    .nco_fraction(nco_phase[FRACTION_BITS-1:0]),
    .cfg_phase_offset(cfg_phase_offset),
    .error_valid(error_valid),
    .phase_error(phase_error)
  );

  loop_filter u_loop_filter (
    .sys_clk(sys_clk),
    .rst_n(sys_rst_n),
    .test_enable(1'b0),
    .error_valid(error_valid),
    .phase_error(phase_error),
    .cfg_rate_nominal(cfg_rate_nominal),
    .cfg_kp_shift(cfg_kp_shift),
    .cfg_ki_shift(cfg_ki_shift),
    .rate(rate),
    .frequency(frequency),
    .locked(loop_locked)
  );

  nco u_nco (
    .sys_clk(sys_clk),
    .rst_n(sys_rst_n),
    .rate(rate),
    .phase(nco_phase)
  );

  map_broadcast u_map_broadcast (
    .sys_clk(sys_clk),
    .rst_n(sys_rst_n),
    .test_enable(1'b0),
    .nco_phase(nco_phase),
    .time_now(time_now),
    .rate(frequency),
    .map_strobe(map_strobe),
    .map_phase(map_phase),
    .map_time(map_time),
    .map_rate(map_rate)
  );

  // one remap for each hit age, all fed from one held copy of the mapping words
  logic [PHASE_BITS-1:0]  held_phase;
  logic [TIME_BITS-1:0]   held_time;
  logic [RATE_BITS-1:0]   held_rate;
  logic [AGES-1:0]        hit_valid;
  logic [STAMP_BITS-1:0]  hit_timestamp [AGES];
  logic [AGES-1:0]        mapped_valid;
  logic [BUCKET_BITS-1:0] mapped_bucket [AGES];
  logic [9:0]             mapped_phase [AGES];

  for (genvar age = 0; age < AGES; age++) begin : g_remap
    remap #(
      .SIDE_BITS(16)
    ) u_remap (
      .clk(sys_clk),
      .rst_n(sys_rst_n),
      .operand_enable(1'b1),
      .in_valid(hit_valid[age]),
      .in_timestamp(hit_timestamp[age]),
      .in_side(16'd0),
      .map_time(held_time),
      .map_rate(held_rate),
      .map_phase(held_phase),
      .out_valid(mapped_valid[age]),
      .out_bucket(mapped_bucket[age]),
      .out_phase(mapped_phase[age]),
      .out_side()
    );
  end

  // settings, with sys_clk at the frequency that the interface's table names for the period
  function automatic real sys_mhz();
    if (period_ns == 8.5)
      return 117.6;
    else if (period_ns == 7.5)
      return 133.3;
    return 1000.0 / period_ns;
  endfunction

  function automatic logic [23:0] rate_for(real rf_mhz);
    return 24'(longint'($floor(FULL_SCALE * rf_mhz / sys_mhz() + 0.5)));
  endfunction

  function automatic logic [23:0] offset_for(logic [23:0] nominal);
    return 24'(longint'($floor(2.5 * nominal + 0.5)));
  endfunction

  // the interface's values at 40 MHz
  function automatic bit table_holds();
    case (period_ns)
      8.5: return rate_for(40.0) == 24'h571328 && offset_for(rate_for(40.0)) == 24'hD9AFE4;
      8.0: return rate_for(40.0) == 24'h51EB85 && offset_for(rate_for(40.0)) == 24'hCCCCCD;
      7.5: return rate_for(40.0) == 24'h4CD1B7 && offset_for(rate_for(40.0)) == 24'hC00C4A;
      default: return 1'b1;
    endcase
  endfunction

  // ideal rf_ref phase in buckets, and a phase difference folded into half a bucket each side
  function automatic real rf_phase(real time_ns);
    return (time_ns - rf_first_ns) / rf_period_ns;
  endfunction

  function automatic real fold(real value);
    return value - $floor(value + 0.5);
  endfunction

  function automatic real ideal_rate();
    return FULL_SCALE * period_ns / rf_period_ns;
  endfunction

  // per-cycle record
  real    edge_ns;
  real    previous_edge_ns;
  logic [PHASE_BITS-1:0] previous_phase;
  logic [TIME_BITS-1:0]  previous_time;
  real    nco_error;
  real    unwrapped_error;
  bit     unwrap_started;
  longint stamps;
  longint cycles;
  bit     ever_locked;
  real    first_lock_ns;
  int     lock_losses;
  real    release_ns;
  bit     hits_on;
  bit     previous_locked;
  int     trace_stamps;
  real    trace_from_us;

  // window sums
  longint window_cycles;
  longint window_stamps;
  real    sum_frequency;
  real    sum_frequency_square;
  real    sum_rate;
  real    sum_proportional;
  real    sum_nco_error;
  real    sum_nco_error_square;
  real    window_start_error;
  real    window_start_ns;
  longint snapshots;
  real    sum_snapshot_error;
  real    sum_snapshot_deviation;
  real    sum_stamp_error;
  int     worst_stamp_error;
  int     block_cycles;
  real    block_sum;
  real    block_lowest;
  real    block_highest;

  task automatic clear_window();
    window_cycles = 0;
    window_stamps = 0;
    sum_frequency = 0.0;
    sum_frequency_square = 0.0;
    sum_rate = 0.0;
    sum_proportional = 0.0;
    sum_nco_error = 0.0;
    sum_nco_error_square = 0.0;
    window_start_error = unwrapped_error;
    window_start_ns = $realtime;
    snapshots = 0;
    sum_snapshot_error = 0.0;
    sum_snapshot_deviation = 0.0;
    sum_stamp_error = 0.0;
    worst_stamp_error = 0;
    block_cycles = 0;
    block_sum = 0.0;
    block_lowest = 1.0e9;
    block_highest = -1.0e9;
  endtask

  always @(posedge sys_clk) begin
    edge_ns = $realtime;
  end

  // hits: per age the sums of offset, its square and the worst, and a queue of expectations
  int     age_cycles [AGES];
  real    age_buckets [AGES];
  longint hit_count [AGES];
  real    sum_offset [AGES];
  real    sum_offset_square [AGES];
  real    worst_offset [AGES];
  real    expected_ideal [AGES][$];
  logic [39:0] expected_mapped [AGES][$];
  longint mismatches;

  task automatic clear_hits();
    for (int age = 0; age < AGES; age++) begin
      hit_count[age] = 0;
      sum_offset[age] = 0.0;
      sum_offset_square[age] = 0.0;
      worst_offset[age] = 0.0;
    end
  endtask

  always @(negedge sys_clk) begin
    real phase_now;
    real step;
    logic signed [STAMP_BITS-1:0] difference;
    logic signed [41:0] product;
    int fine;

    hit_valid = '0;
    if (sys_rst_n && rf_active && edge_ns >= rf_first_ns) begin
      cycles++;
      phase_now = real'(nco_phase[23:0]) / FULL_SCALE;
      nco_error = fold(phase_now - rf_phase(edge_ns));
      if (!unwrap_started) begin
        unwrapped_error = nco_error;
        unwrap_started = 1'b1;
      end else begin
        step = fold(nco_error - fold(unwrapped_error));
        unwrapped_error += step;
      end

      if (error_valid && trace_stamps > 0 && $realtime - release_ns >= trace_from_us * 1000.0) begin
        trace_stamps--;
        $display("study: stamp at %.4f us: error %.4f bucket, rate %06h, frequency %06h, locked %0d, nco less rf_ref %.4f",
                 ($realtime - release_ns) / 1000.0, real'($signed(phase_error)) / FULL_SCALE, rate, frequency,
                 loop_locked, nco_error);
      end
      if (error_valid) begin
        stamps++;
        window_stamps++;
        sum_stamp_error += real'($signed(phase_error)) / FULL_SCALE;
        if ($signed(phase_error) > worst_stamp_error)
          worst_stamp_error = $signed(phase_error);
        if (-$signed(phase_error) > worst_stamp_error)
          worst_stamp_error = -$signed(phase_error);
      end

      if (loop_locked && !ever_locked) begin
        ever_locked = 1'b1;
        first_lock_ns = $realtime - release_ns;
      end
      if (!loop_locked && ever_locked && previous_locked)
        lock_losses++;

      window_cycles++;
      sum_frequency += (real'(frequency) - ideal_rate()) / ideal_rate();
      sum_frequency_square += ((real'(frequency) - ideal_rate()) / ideal_rate()) ** 2;
      sum_rate += (real'(rate) - ideal_rate()) / ideal_rate();
      sum_proportional += (real'(frequency) - real'(rate)) / ideal_rate();
      sum_nco_error += nco_error;
      sum_nco_error_square += nco_error * nco_error;

      // slow wander and slips: the unfolded phase error averaged over 1 us blocks
      block_sum += unwrapped_error;
      block_cycles++;
      if (block_cycles * period_ns >= 1000.0) begin
        if (block_sum / block_cycles < block_lowest)
          block_lowest = block_sum / block_cycles;
        if (block_sum / block_cycles > block_highest)
          block_highest = block_sum / block_cycles;
        block_cycles = 0;
        block_sum = 0.0;
      end

      // The words were loaded at the edge that began this cycle, from the cycle before it.
      if (map_strobe) begin
        if (map_phase != previous_phase || map_time != previous_time)
          $fatal(1, "study: mapping words %h %h do not match the previous cycle's %h %h", map_phase, map_time,
                 previous_phase, previous_time);
        snapshots++;
        sum_snapshot_error += fold(real'(map_phase[23:0]) / FULL_SCALE - rf_phase(previous_edge_ns));
        sum_snapshot_deviation += (real'(map_rate) - ideal_rate()) / ideal_rate();
        held_phase = map_phase;
        held_time = map_time;
        held_rate = map_rate;

        // a hit exactly on a fine step, so that the timestamp itself adds no error
        if (hits_on) begin
          for (int age = 0; age < AGES; age++) begin
            fine = $urandom_range(15);
            hit_timestamp[age] = {map_time - TIME_BITS'(age_cycles[age]), 4'd0} + STAMP_BITS'(fine);
            hit_valid[age] = 1'b1;
            difference = hit_timestamp[age] - {map_time, 4'd0};
            product = 42'(difference) * $signed({18'd0, map_rate});
            expected_mapped[age].push_back(map_phase + {{2{product[41]}}, product[41:4]});
            expected_ideal[age].push_back(rf_phase(previous_edge_ns + (real'(fine) / 16.0 - age_cycles[age]) * period_ns));
          end
        end
      end
    end else begin
      unwrap_started = 1'b0;
    end

    // remap results
    for (int age = 0; age < AGES; age++) begin
      if (mapped_valid[age]) begin
        logic [39:0] mapped;
        real ideal;
        real offset;
        if (expected_mapped[age].size() == 0)
          $fatal(1, "study: remap result with no hit");
        mapped = expected_mapped[age].pop_front();
        ideal = expected_ideal[age].pop_front();
        if ({mapped_bucket[age], mapped_phase[age]} != mapped[39:14])
          mismatches++;
        offset = fold((real'(mapped_phase[age]) + 0.5) / 1024.0 - ideal);
        hit_count[age]++;
        sum_offset[age] += offset;
        sum_offset_square[age] += offset * offset;
        if (offset > worst_offset[age] || -offset > worst_offset[age])
          worst_offset[age] = offset < 0.0 ? -offset : offset;
      end
    end

    previous_locked = sys_rst_n && loop_locked;
    previous_edge_ns = edge_ns;
    previous_phase = nco_phase;
    previous_time = time_now;
  end

  // a run from rst_n low: rf_ref restarts at its new period during the reset
  task automatic start_run(real rf_mhz, logic [23:0] nominal);
    rst_n = 1'b0;
    rf_run = 1'b0;
    wait (!rf_active);
    rf_period_ns = 1000.0 / rf_mhz;
    cfg_rate_nominal = nominal;
    cfg_phase_offset = offset_for(nominal);
    cfg_kp_shift = 4'd4;
    cfg_ki_shift = 4'd10;
    rf_run = 1'b1;
    #200;
    @(posedge sys_clk);
    #(period_ns * 0.36);
    rst_n = 1'b1;
    release_ns = $realtime;
    stamps = 0;
    cycles = 0;
    ever_locked = 1'b0;
    first_lock_ns = -1.0;
    lock_losses = 0;
    unwrap_started = 1'b0;
    clear_window();
  endtask

  function automatic real window_mean(real sum);
    return window_cycles == 0 ? 0.0 : sum / window_cycles;
  endfunction

  function automatic real slip_per_stamp();
    return window_stamps == 0 ? 0.0 : (unwrapped_error - window_start_error) / window_stamps;
  endfunction

  // judged after run_us: locked once and never lost since, frequency term within 1% of the
  // ideal rate and under 0.5 bucket of slip over the last 10 us
  real run_us = 100.0;
  real final_us = 10.0;

  function automatic bit run_follows(output string reason);
    real deviation;
    deviation = window_mean(sum_frequency);
    if (stamps == 0)
      reason = "no stamps";
    else if (!ever_locked)
      reason = "never locked";
    else if (lock_losses > 0)
      reason = $sformatf("lock lost %0d times", lock_losses);
    else if (!loop_locked)
      reason = "not locked at the end";
    else if (deviation > 0.01 || deviation < -0.01)
      reason = $sformatf("frequency term %.3f%% off", 100.0 * deviation);
    else if (unwrapped_error - window_start_error > 0.5 || unwrapped_error - window_start_error < -0.5)
      reason = $sformatf("slipped %.2f bucket", unwrapped_error - window_start_error);
    else
      reason = "follows";
    return reason == "follows";
  endfunction

  // each point from several rf_ref phases at release, since the pull-in depends on it
  int starts = 6;
  int last_followed;

  task automatic try_point(real rf_mhz, logic [23:0] nominal, output bit follows);
    string reason;
    int followed;
    followed = 0;
    for (int start = 0; start < starts; start++) begin
      rf_start_ns = 0.9 + 4.37 * start;
      start_run(rf_mhz, nominal);
      #((run_us - final_us) * 1000.0);
      clear_window();
      #(final_us * 1000.0);
      if (run_follows(reason))
        followed++;
      $display("study: range period %.1f ns rf_ref %.3f MHz start %.2f ns: %s, lock at %.2f us, frequency term %.4f%%, rate %.4f%%, slip %.3f bucket, stamps %0d",
               period_ns, rf_mhz, rf_start_ns, reason, first_lock_ns / 1000.0, 100.0 * window_mean(sum_frequency),
               100.0 * window_mean(sum_rate), unwrapped_error - window_start_error, stamps);
    end
    follows = followed == starts;
    last_followed = followed;
    $display("study: point period %.1f ns rf_ref %.3f MHz: %0d of %0d starts follow", period_ns, rf_mhz, followed, starts);
  endtask

  // grid from every start, then the edges of the run of followed points around 40 MHz halved
  // down to the resolution
  task automatic try_count(real rf_mhz, logic [23:0] nominal, output int followed);
    bit follows;
    try_point(rf_mhz, nominal, follows);
    followed = last_followed;
  endtask

  task automatic halve(real followed_mhz, real failed_mhz, logic [23:0] nominal, real resolution_mhz, output real edge_mhz);
    while ((followed_mhz > failed_mhz ? followed_mhz - failed_mhz : failed_mhz - followed_mhz) > resolution_mhz + 1e-9) begin
      real middle = (followed_mhz + failed_mhz) / 2.0;
      bit follows;
      try_point(middle, nominal, follows);
      if (follows)
        followed_mhz = middle;
      else
        failed_mhz = middle;
    end
    edge_mhz = followed_mhz;
  endtask

  task automatic run_range();
    real low_mhz = 30.0;
    real high_mhz = 50.0;
    real step_mhz = 0.1;
    real resolution_mhz = 0.025;
    logic [23:0] nominal;
    int points;
    int centre;
    int lowest;
    int highest;
    int counts [$];
    real grid [$];
    real lowest_mhz;
    real highest_mhz;
    bit nominal_follows;
    string islands;
    void'($value$plusargs("low_mhz=%f", low_mhz));
    void'($value$plusargs("high_mhz=%f", high_mhz));
    void'($value$plusargs("step_mhz=%f", step_mhz));
    void'($value$plusargs("starts=%d", starts));
    nominal = rate_for(40.0);
    $display("study: range period %.1f ns, RATE_NOMINAL %06h, PHASE_OFFSET %06h, %0d starts a point", period_ns, nominal,
             offset_for(nominal), starts);

    try_point(40.0, nominal, nominal_follows);
    if (!nominal_follows)
      $fatal(1, "study: the loop does not follow rf_ref at 40 MHz, so the range cannot be measured");

    points = int'($floor((high_mhz - low_mhz) / step_mhz + 0.5)) + 1;
    centre = int'($floor((40.0 - low_mhz) / step_mhz + 0.5));
    for (int point = 0; point < points; point++) begin
      int followed;
      grid.push_back(low_mhz + point * step_mhz);
      try_count(grid[point], nominal, followed);
      counts.push_back(followed);
    end

    lowest = centre;
    while (lowest > 0 && counts[lowest - 1] == starts)
      lowest--;
    highest = centre;
    while (highest < points - 1 && counts[highest + 1] == starts)
      highest++;
    if (lowest == 0 || highest == points - 1)
      $fatal(1, "study: the followed range reaches the grid end at %.2f or %.2f MHz", grid[0], grid[points - 1]);
    halve(grid[lowest], grid[lowest - 1], nominal, resolution_mhz, lowest_mhz);
    halve(grid[highest], grid[highest + 1], nominal, resolution_mhz, highest_mhz);

    islands = "";
    for (int point = 0; point < points; point++)
      if ((point < lowest || point > highest) && counts[point] > 0)
        islands = {islands, $sformatf(" %.1f(%0d)", grid[point], counts[point])};
    $display("RESULT range period %.1f ns: every start follows from %.3f to %.3f MHz (grid %.1f to %.1f, edges halved to %.3f MHz)",
             period_ns, lowest_mhz, highest_mhz, grid[lowest], grid[highest], resolution_mhz);
    $display("RESULT range period %.1f ns: outside it, points where some of %0d starts follow:%s", period_ns, starts,
             islands == "" ? " none" : islands);
  endtask

  // lock at f with the 40 MHz values, then the registers for f written while locked
  task automatic run_rewrite();
    real rf_mhz = 43.75;
    real write_us = 20.0;
    real spacing_us = 0.0;
    real report_us = 5.0;
    string last_report;
    real settings_mhz;
    logic [23:0] nominal;
    logic [23:0] written;
    string reason;
    void'($value$plusargs("rf_mhz=%f", rf_mhz));
    void'($value$plusargs("write_us=%f", write_us));
    void'($value$plusargs("spacing_us=%f", spacing_us));
    settings_mhz = rf_mhz;
    void'($value$plusargs("settings_mhz=%f", settings_mhz));
    nominal = $test$plusargs("reset_values") ? RATE_NOMINAL : rate_for(40.0);
    written = rate_for(settings_mhz);
    rf_start_ns = 3.77;
    void'($value$plusargs("rf_start_ns=%f", rf_start_ns));
    start_run(rf_mhz, nominal);
    $display("study: rewrite period %.1f ns rf_ref %.3f MHz, RATE_NOMINAL %06h then %06h, PHASE_OFFSET %06h then %06h at %.2f us, %.2f us apart",
             period_ns, rf_mhz, nominal, written, offset_for(nominal), offset_for(written), write_us, spacing_us);
    fork
      begin
        #(write_us * 1000.0 - ($realtime - release_ns));
        cfg_rate_nominal[23:16] = written[23:16];
        #(spacing_us * 1000.0);
        cfg_rate_nominal[15:0] = written[15:0];
        #(spacing_us * 1000.0);
        cfg_phase_offset[23:16] = offset_for(written) >> 16;
        #(spacing_us * 1000.0);
        cfg_phase_offset[15:0] = 16'(offset_for(written));
        $display("study: rewrite settings complete at %.2f us", ($realtime - release_ns) / 1000.0);
      end
    join_none
    for (real at_us = report_us; at_us <= run_us + 1e-9; at_us += report_us) begin
      #(report_us * 1000.0);
      last_report = $sformatf("frequency term %.3f%%, slip %.4f bucket a stamp, mean stamp error %.3f, worst %.3f bucket",
                              100.0 * window_mean(sum_frequency), slip_per_stamp(),
                              window_stamps == 0 ? 0.0 : sum_stamp_error / window_stamps, real'(worst_stamp_error) / FULL_SCALE);
      $display("study: rewrite %6.1f us: locked %0d, lock losses %0d, %s", at_us, loop_locked, lock_losses, last_report);
      clear_window();
    end
    $display("RESULT rewrite period %.1f ns rf_ref %.3f MHz settings for %.3f MHz from %.2f us: first lock %.2f us, lock losses %0d, locked at %.0f us %0d",
             period_ns, rf_mhz, settings_mhz, write_us, first_lock_ns / 1000.0, lock_losses, run_us, loop_locked);
    $display("RESULT   last %.0f us: %s", report_us, last_report);
    if (stamps == 0)
      $fatal(1, "study: no stamps in the rewrite run");
  endtask

  // placement: lock, settle, then a measuring window with hits at four ages
  task automatic run_placement();
    real rf_mhz = 40.0;
    real settle_us = 20.0;
    real window_us = 200.0;
    real lock_deadline_us = 40.0;
    real predicted;
    real mean;
    real deviation;
    logic [23:0] nominal;
    void'($value$plusargs("rf_mhz=%f", rf_mhz));
    void'($value$plusargs("settle_us=%f", settle_us));
    void'($value$plusargs("window_us=%f", window_us));
    void'($value$plusargs("rf_start_ns=%f", rf_start_ns));
    nominal = rate_for(40.0);
    age_cycles[0] = 0;
    age_cycles[1] = 150;
    age_cycles[2] = int'($floor(1000.0 / period_ns + 0.5));
    age_cycles[3] = int'($floor(1500.0 / period_ns + 0.5));
    start_run(rf_mhz, nominal);
    for (int age = 0; age < AGES; age++)
      age_buckets[age] = age_cycles[age] * period_ns / rf_period_ns;

    while (!ever_locked && $realtime - release_ns < lock_deadline_us * 1000.0)
      #100;
    if (!ever_locked)
      $fatal(1, "study: no lock within %.0f us at rf_ref %.4f MHz, period %.1f ns", lock_deadline_us, rf_mhz, period_ns);
    #(settle_us * 1000.0);

    clear_window();
    clear_hits();
    mismatches = 0;
    hits_on = 1'b1;
    #(window_us * 1000.0);
    hits_on = 1'b0;
    #(10 * period_ns);

    if (window_stamps == 0 || hit_count[0] == 0)
      $fatal(1, "study: no stamps or no hits in the measuring window");
    if (lock_losses > 0 || !loop_locked)
      $fatal(1, "study: lock lost in the placement run");
    if (mismatches > 0)
      $fatal(1, "study: %0d remap results differ from the mapping words' arithmetic", mismatches);

    deviation = window_mean(sum_frequency);
    if (deviation > 0.01 || deviation < -0.01 || block_highest - block_lowest > 0.25)
      $fatal(1, "study: LOOP_STATUS shows lock, but the frequency term is %.3f%% off and the 1 us phase means span %.3f bucket",
             100.0 * deviation, block_highest - block_lowest);
    $display("RESULT placement period %.1f ns rf_ref %.4f MHz start %.2f ns: lock at %.2f us, window %.0f us, %0d stamps, %0d snapshots",
             period_ns, rf_mhz, rf_start_ns, first_lock_ns / 1000.0, window_us, window_stamps, snapshots);
    $display("RESULT   frequency term %.4f%% (sd %.4f%%), at snapshots %.4f%%; rate %.5f%%; proportional term %.4f%%",
             100.0 * deviation, 100.0 * $sqrt(window_mean(sum_frequency_square) - deviation ** 2),
             100.0 * sum_snapshot_deviation / snapshots, 100.0 * window_mean(sum_rate), 100.0 * window_mean(sum_proportional));
    $display("RESULT   nco phase less rf_ref phase: mean %.4f bucket, sd %.4f, 1 us means span %.4f; at snapshots mean %.4f; stamp error mean %.4f, worst %.4f bucket",
             window_mean(sum_nco_error), $sqrt(window_mean(sum_nco_error_square) - window_mean(sum_nco_error) ** 2),
             block_highest - block_lowest, sum_snapshot_error / snapshots, sum_stamp_error / window_stamps,
             real'(worst_stamp_error) / FULL_SCALE);
    for (int age = 0; age < AGES; age++) begin
      mean = sum_offset[age] / hit_count[age];
      predicted = sum_snapshot_error / snapshots - age_buckets[age] * sum_snapshot_deviation / snapshots;
      $display("RESULT   age %4d cycles (%.3f us, %.2f buckets): %0d hits, offset mean %.4f bucket, sd %.4f, worst %.4f; from the frequency term %.4f, with the snapshot phase %.4f",
               age_cycles[age], age_cycles[age] * period_ns / 1000.0, age_buckets[age], hit_count[age], mean,
               $sqrt(sum_offset_square[age] / hit_count[age] - mean ** 2), worst_offset[age],
               -age_buckets[age] * sum_snapshot_deviation / snapshots, predicted);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("run_us=%f", run_us));
    void'($value$plusargs("trace_stamps=%d", trace_stamps));
    void'($value$plusargs("trace_from_us=%f", trace_from_us));
    cfg_rate_nominal = RATE_NOMINAL;
    cfg_phase_offset = PHASE_OFFSET_DEFAULT;
    cfg_kp_shift = 4'd4;
    cfg_ki_shift = 4'd10;
    hits_on = 1'b0;
    if (!table_holds())
      $fatal(1, "study: the settings at %.1f ns differ from the interface's table", period_ns);
    if (test == "range")
      run_range();
    else if (test == "rewrite")
      run_rewrite();
    else if (test == "placement")
      run_placement();
    else
      $fatal(1, "study: unknown test %s", test);
    $display("study: %s done", test);
    $finish;
  end

endmodule
