`timescale 1ns / 1ps

module ewa_part_tb;
  import ewa_pkg::*;

  localparam int PROGRAM_WORDS = 32768;
  localparam int MAPPING_WORDS = 4096;
  localparam int SEARCH_STEPS = 20;
  localparam int GRANT_DELAY = 2;
  localparam int HIT_LATENCY = 3;
  localparam int DRAIN_CYCLES = 3000;
  localparam int ERROR_LIMIT = 8;

  localparam logic [7:0] OP_RX = 8'h01;
  localparam logic [7:0] OP_MAP = 8'h02;
  localparam logic [7:0] OP_CFG = 8'h03;
  localparam logic [7:0] OP_RESET = 8'h04;
  localparam logic [7:0] OP_HOLD = 8'h05;
  localparam logic [7:0] OP_CHECK = 8'h06;
  localparam logic [7:0] OP_END = 8'h07;
  localparam logic [7:0] OP_IDLE = 8'h08;
  localparam logic [7:0] OP_NCO = 8'h09;
  localparam logic [7:0] OP_NCO_END = 8'h0A;
  localparam logic [7:0] OP_MAPDEF = 8'h0C;
  localparam logic [7:0] OP_ANN = 8'h10;
  localparam logic [7:0] OP_HIT = 8'h11;

  // sys_clk range in 0.1 MHz steps, rf_ref nominal
  localparam int CLOCK_STEP_MIN = 1176;
  localparam int CLOCK_STEP_MAX = 1333;
  localparam real RF_MHZ = 40.0;
  localparam logic [1:0] CHAIN_LATEST = 2'd1;
  localparam logic [1:0] CHAIN_FOLLOW = 2'd2;

  // partition ports
  logic sys_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx0_valid = 1'b0;
  logic rx0_eof = 1'b0;
  logic rx0_crc_ok = 1'b0;
  logic [31:0] rx0_data = '0;
  logic rx1_valid = 1'b0;
  logic rx1_eof = 1'b0;
  logic rx1_crc_ok = 1'b0;
  logic [31:0] rx1_data = '0;
  logic map_strobe = 1'b0;
  logic [39:0] map_phase = '0;
  logic [13:0] map_time = '0;
  logic [23:0] map_rate = RATE_NOMINAL;
  logic mrg_ann_valid;
  logic [15:0] mrg_ann_bucket;
  logic [3:0] mrg_ann_count;
  logic [2:0] mrg_ann_flags;
  logic mrg_grant = 1'b0;
  logic mrg_grant_drop = 1'b0;
  logic mrg_hit_valid;
  logic [24:0] mrg_hit_data;
  logic [6:0] cfg_close_age = 7'(CLOSE_AGE_DEFAULT);
  logic cfg_gate_enable = 1'b1;
  logic [7:0] cfg_idle_hold = 8'd64;
  logic sts_ready;
  logic sts_late;
  logic sts_early;
  logic sts_overflow;
  logic sts_frame_drop;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;

  ewa_part dut (
    .sys_clk(sys_clk),
    .rst_n(rst_n),
    .rx0_valid(rx0_valid),
    .rx0_eof(rx0_eof),
    .rx0_crc_ok(rx0_crc_ok),
    .rx0_data(rx0_data),
    .rx1_valid(rx1_valid),
    .rx1_eof(rx1_eof),
    .rx1_crc_ok(rx1_crc_ok),
    .rx1_data(rx1_data),
    .map_strobe(map_strobe),
    .map_phase(map_phase),
    .map_time(map_time),
    .map_rate(map_rate),
    .mrg_ann_valid(mrg_ann_valid),
    .mrg_ann_bucket(mrg_ann_bucket),
    .mrg_ann_count(mrg_ann_count),
    .mrg_ann_flags(mrg_ann_flags),
    .mrg_grant(mrg_grant),
    .mrg_grant_drop(mrg_grant_drop),
    .mrg_hit_valid(mrg_hit_valid),
    .mrg_hit_data(mrg_hit_data),
    .cfg_close_age(cfg_close_age),
    .cfg_gate_enable(cfg_gate_enable),
    .cfg_idle_hold(cfg_idle_hold),
    .sts_ready(sts_ready),
    .sts_late(sts_late),
    .sts_early(sts_early),
    .sts_overflow(sts_overflow),
    .sts_frame_drop(sts_frame_drop),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case file
  string test_name;
  string case_file;
  real period_ns = 8.5;
  real clock_step = 0.0;
  logic [23:0] rate_nominal = '0;
  logic [191:0] program_words [PROGRAM_WORDS];
  int load_errors = 0;
  int timeline_count = 0;
  int timeline_index [PROGRAM_WORDS];
  longint timeline_keys [$];
  int record_cycle [PROGRAM_WORDS];
  logic [31:0] rx_data [PROGRAM_WORDS];
  logic [39:0] rx_phase [PROGRAM_WORDS];
  logic rx_phase_known [PROGRAM_WORDS];
  logic map_known [MAPPING_WORDS];
  logic [39:0] map_known_phase [MAPPING_WORDS];
  logic [13:0] map_known_time [MAPPING_WORDS];
  logic [23:0] map_known_rate [MAPPING_WORDS];
  int ann_total = 0;
  logic [15:0] ann_bucket [PROGRAM_WORDS];
  logic [3:0] ann_count [PROGRAM_WORDS];
  logic [2:0] ann_flags [PROGRAM_WORDS];
  logic ann_drop [PROGRAM_WORDS];
  logic ann_flex [PROGRAM_WORDS];
  int ann_listed [PROGRAM_WORDS];
  int ann_first_hit [PROGRAM_WORDS];
  int hit_total = 0;
  logic [24:0] hit_data [PROGRAM_WORDS];

  // bench state
  int cycle = -1;
  int program_counter = 0;
  int errors = 0;
  int reset_end = 0;
  logic reset_seen = 1'b0;
  logic rst_n_before = 1'b0;
  logic rst_n_last = 1'b0;
  logic hold = 1'b0;
  int next_grant = 0;
  int ann_pointer = 0;
  int grant_queue [$];
  int grant_ready [$];
  int grant_count [$];
  int hit_cycle [$];
  logic [24:0] hit_expected [$];
  int late_seen = 0;
  int early_seen = 0;
  int overflow_seen = 0;
  int frame_drop_seen = 0;
  int late_adjust = 0;
  int windows_read = 0;
  int hits_read = 0;
  logic running = 1'b1;
  logic ending = 1'b0;
  int end_cycle = 0;
  logic [95:0] end_payload = '0;
  logic [22:0] ann_last = '0;
  logic hit_last_known = 1'b0;
  logic [24:0] hit_last = '0;
  logic idle_window = 1'b0;
  logic nco_running = 1'b0;
  int nco_start = 0;
  int nco_end = 0;
  logic [39:0] nco_phase = '0;
  logic [13:0] nco_time = '0;
  logic [23:0] nco_rate = '0;

  function automatic logic [7:0] opcode(int index);
    return program_words[index][191:184];
  endfunction

  function automatic logic [111:0] payload_of(int index);
    return program_words[index][111:0];
  endfunction

  task automatic load_error(input string message);
    $display("ERROR: %s", message);
    load_errors++;
  endtask

  // fixed rate, or nominal rate plus offset
  function automatic logic [23:0] rate_of(logic [23:0] field, logic nominal);
    return nominal ? rate_nominal + field : field;
  endfunction

  function automatic logic [39:0] remap_phase(logic [17:0] stamp, logic [39:0] phase, logic [13:0] local_time,
                                             logic [23:0] rate);
    logic signed [17:0] difference;
    longint product;
    difference = stamp - {local_time, 4'b0000};
    product = longint'(difference) * longint'({40'd0, rate});
    return phase + 40'(product >>> 4);
  endfunction

  // cycles to cover a distance at the nominal rate
  function automatic longint rate_cycles(logic [39:0] distance, logic align);
    longint cycles;
    cycles = (longint'({24'd0, distance}) + longint'({40'd0, rate_nominal}) - 1) / longint'({40'd0, rate_nominal});
    if (align)
      cycles += (MAP_STROBE_PERIOD - cycles % MAP_STROBE_PERIOD) % MAP_STROBE_PERIOD;
    return cycles;
  endfunction

  // first timestamp that a mapping puts at or after a phase, or the last of the phase's bucket where that
  // one falls in the next bucket
  task automatic stamp_search(input int index, input int mapping, input logic [39:0] target, output logic [17:0] stamp);
    longint low;
    longint high;
    longint middle;
    logic [17:0] trial;
    logic [39:0] phase;
    logic [15:0] age;
    low = -(longint'(1) <<< 17);
    high = (longint'(1) <<< 17) - 1;
    for (int step = 0; step < SEARCH_STEPS && low < high; step++) begin
      middle = (low + high) >>> 1;
      trial = 18'(longint'({map_known_time[mapping], 4'b0000}) + middle);
      phase = remap_phase(trial, map_known_phase[mapping], map_known_time[mapping], map_known_rate[mapping]);
      age = phase[39:24] - target[39:24];
      if ((longint'($signed(age)) <<< 24) + longint'({40'd0, phase[23:0]}) < longint'({40'd0, target[23:0]}))
        low = middle + 1;
      else
        high = middle;
    end
    stamp = 18'(longint'({map_known_time[mapping], 4'b0000}) + low);
    if (low < high) begin
      load_error($sformatf("record %0d: timestamp search for phase %010h not done in %0d steps", index, target,
                           SEARCH_STEPS));
      return;
    end
    phase = remap_phase(stamp, map_known_phase[mapping], map_known_time[mapping], map_known_rate[mapping]);
    if (phase[39:24] == target[39:24] + 16'd1)
      stamp = stamp - 18'd1;
    phase = remap_phase(stamp, map_known_phase[mapping], map_known_time[mapping], map_known_rate[mapping]);
    if (phase[39:24] != target[39:24])
      load_error($sformatf("record %0d: no timestamp in bucket %04h at rate %06h", index, target[39:24],
                           map_known_rate[mapping]));
  endtask

  // cycles, timestamps and phases at this period
  task automatic work_out_records();
    logic [191:0] word;
    logic [111:0] payload;
    longint cycle_value;
    int last_cycle [2];
    int link;
    int mapping;
    logic [17:0] stamp;
    last_cycle = '{-1, -1};
    for (int index = 0; index < PROGRAM_WORDS; index++)
      if (opcode(index) == OP_MAPDEF) begin
        payload = payload_of(index);
        mapping = int'(payload[91:80]);
        map_known[mapping] = 1'b1;
        map_known_phase[mapping] = payload[39:0];
        map_known_time[mapping] = payload[53:40];
        map_known_rate[mapping] = rate_of(payload[77:54], payload[78]);
      end
    for (int index = 0; index < PROGRAM_WORDS; index++) begin
      word = program_words[index];
      payload = payload_of(index);
      if (opcode(index) == 8'h00 || opcode(index) == OP_MAPDEF || opcode(index) == OP_ANN || opcode(index) == OP_HIT)
        continue;
      cycle_value = longint'({40'd0, word[135:112]}) + rate_cycles(word[175:136], word[176]);
      if (opcode(index) == OP_RX) begin
        link = int'(payload[32]);
        if (word[178:177] == CHAIN_LATEST && cycle_value <= last_cycle[link])
          cycle_value = last_cycle[link] + 1;
        else if (word[178:177] == CHAIN_FOLLOW)
          cycle_value = last_cycle[link] + longint'({40'd0, word[135:112]});
        rx_data[index] = payload[31:0];
        if (payload[36]) begin
          mapping = int'(payload[59:48]);
          if (!map_known[mapping]) begin
            load_error($sformatf("record %0d: mapping %0d is not defined", index, mapping));
            continue;
          end
          if (payload[35]) begin
            stamp_search(index, mapping, payload[99:60], stamp);
            rx_data[index][31:14] = stamp + 18'($signed(payload[47:40]));
          end
          rx_phase[index] = remap_phase(rx_data[index][31:14], map_known_phase[mapping], map_known_time[mapping],
                                        map_known_rate[mapping]);
          rx_phase_known[index] = 1'b1;
        end
      end
      if (cycle_value < 0 || cycle_value >= longint'(1) <<< 30) begin
        load_error($sformatf("record %0d: cycle %0d out of range", index, cycle_value));
        continue;
      end
      record_cycle[index] = int'(cycle_value);
      if (opcode(index) == OP_RX)
        last_cycle[int'(payload[32])] = int'(cycle_value);
      timeline_keys.push_back((cycle_value <<< 16) | longint'(index));
    end
    timeline_keys.sort();
    foreach (timeline_keys[key]) begin
      timeline_index[timeline_count] = int'(timeline_keys[key] & 64'hFFFF);
      timeline_count++;
    end
  endtask

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= ERROR_LIMIT)
      finish();
  endtask

  // the run ends when the clock stops, so that BENCH PASS or BENCH FAIL stays the last line printed
  task automatic finish();
    $display("%s: announcements %0d of %0d, windows read %0d, hits read %0d, late %0d early %0d overflow %0d frame drops %0d",
             test_name, ann_pointer, ann_total, windows_read, hits_read, late_seen, early_seen, overflow_seen,
             frame_drop_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    running = 1'b0;
  endtask

  task automatic check_counts(input logic [95:0] payload, input string where);
    int late;
    late = int'(payload[15:0]) + late_adjust;
    if (late_seen != late || early_seen != int'(payload[31:16]) || overflow_seen != int'(payload[47:32])
        || frame_drop_seen != int'(payload[63:48]))
      fail($sformatf("%s: late %0d early %0d overflow %0d frame drops %0d, expected %0d %0d %0d %0d", where,
                     late_seen, early_seen, overflow_seen, frame_drop_seen, late, payload[31:16], payload[47:32],
                     payload[63:48]));
    if (!payload[95] && ann_pointer != int'(payload[79:64]))
      fail($sformatf("%s: %0d announcements seen, expected %0d", where, ann_pointer, payload[79:64]));
  endtask

  // work out the case at this period and split it into the timeline and the expected windows
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sort";
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns > 0.0)
      clock_step = $floor(10000.0 / period_ns + 0.5);
    if (clock_step < real'(CLOCK_STEP_MIN) || clock_step > real'(CLOCK_STEP_MAX))
      load_error($sformatf("period %0.3f ns lies outside the 8.5 to 7.5 ns (117.6 to 133.3 MHz) that the cases hold for",
                           period_ns));
    else begin
      // A clock is given to 0.1 MHz and its period rounded (117.6 MHz as 8.5 ns), so the rate is taken at the
      // frequency step, which keeps RATE_NOMINAL's reset value at 8.5 ns.
      rate_nominal = 24'(longint'($floor(16777216.0 * RF_MHZ / (clock_step / 10.0) + 0.5)));
      map_rate = rate_nominal;
      $display("period %0.3f ns, sys_clk %0.1f MHz, nominal rate %06h", period_ns, clock_step / 10.0, rate_nominal);
    end
    case_file = {"tests/cases/part_", test_name, ".hex"};
    for (int index = 0; index < PROGRAM_WORDS; index++) begin
      program_words[index] = '0;
      rx_phase_known[index] = 1'b0;
    end
    for (int index = 0; index < MAPPING_WORDS; index++)
      map_known[index] = 1'b0;
    $readmemh(case_file, program_words);
    if (load_errors == 0)
      work_out_records();
    for (int index = 0; index < PROGRAM_WORDS && load_errors == 0; index++) begin
      logic [111:0] payload;
      int first;
      payload = payload_of(index);
      first = int'(payload[47:32]);
      if (opcode(index) == OP_ANN && (first >= PROGRAM_WORDS || !rx_phase_known[first]))
        load_error($sformatf("record %0d: window without a hit whose bucket is known", index));
      else if (opcode(index) == OP_ANN) begin
        ann_bucket[ann_total] = rx_phase[first][39:24] + payload[15:0];
        ann_count[ann_total] = payload[19:16];
        ann_flags[ann_total] = payload[22:20];
        ann_drop[ann_total] = payload[23];
        ann_flex[ann_total] = payload[24];
        ann_listed[ann_total] = int'(payload[31:28]);
        ann_first_hit[ann_total] = hit_total;
        ann_total++;
      end else if (opcode(index) == OP_HIT && !rx_phase_known[int'(payload[14:0])])
        load_error($sformatf("record %0d: hit without a known phase", index));
      else if (opcode(index) == OP_HIT) begin
        first = int'(payload[14:0]);
        hit_data[hit_total] = {rx_phase[first][23:14], program_words[first][32], rx_data[first][13:0]};
        hit_total++;
      end
    end
    if (load_errors != 0)
      $display("BENCH FAIL");
    else if (timeline_count == 0 || opcode(timeline_index[timeline_count - 1]) != OP_END) begin
      $display("ERROR: case file %s is missing or has no end record", case_file);
      $display("BENCH FAIL");
    end else begin
      $display("%s: %0d timeline records, %0d windows, %0d hits", test_name, timeline_count, ann_total, hit_total);
      while (running)
        #(period_ns / 2.0) sys_clk = ~sys_clk;
    end
  end

  always @(posedge sys_clk) if (running) begin
    logic [95:0] payload;
    int record;

    // outputs of the cycle that just ended
    if (reset_seen && rst_n_last && !rst_n_before && sts_ready !== 1'b0)
      fail("sts_ready high in the cycle in which rst_n is released");
    if (reset_seen && !rst_n_before && rst_n_last === 1'b0 && sts_ready !== 1'b0)
      fail("sts_ready high in reset");
    if (reset_seen && rst_n_last && rst_n_before && sts_ready !== 1'b1)
      fail("sts_ready low after reset");
    if (reset_seen && !rst_n_before && (mrg_ann_valid !== 1'b0 || mrg_hit_valid !== 1'b0))
      fail("merge outputs valid in reset");
    if (reset_seen && rst_n_before && $isunknown({mrg_ann_valid, mrg_hit_valid, sts_ready, sts_late, sts_early,
                                                  sts_overflow, sts_frame_drop}))
      fail("control output unknown after reset");

    if (reset_seen && rst_n_before) begin
      late_seen += int'(sts_late === 1'b1);
      early_seen += int'(sts_early === 1'b1);
      overflow_seen += int'(sts_overflow === 1'b1);
      frame_drop_seen += int'(sts_frame_drop === 1'b1);
    end

    // announcement and hit words hold between their valid cycles
    if (reset_seen && rst_n_before && mrg_ann_valid === 1'b0
        && {mrg_ann_bucket, mrg_ann_count, mrg_ann_flags} !== ann_last)
      fail($sformatf("announcement words changed to %04h %0d %03b without mrg_ann_valid", mrg_ann_bucket,
                     mrg_ann_count, mrg_ann_flags));
    if (hit_last_known && mrg_hit_valid === 1'b0 && mrg_hit_data !== hit_last)
      fail($sformatf("mrg_hit_data changed to %07h without mrg_hit_valid", mrg_hit_data));
    ann_last = {mrg_ann_bucket, mrg_ann_count, mrg_ann_flags};
    if (reset_seen && rst_n_before && mrg_hit_valid === 1'b1)
      hit_last_known = 1'b1;
    hit_last = mrg_hit_data;

    if (reset_seen && rst_n_before && mrg_ann_valid === 1'b1) begin
      while (ann_pointer < ann_total && ann_flex[ann_pointer] && ann_bucket[ann_pointer] != mrg_ann_bucket) begin
        late_adjust += ann_listed[ann_pointer];
        ann_pointer++;
      end
      if (ann_pointer >= ann_total)
        fail($sformatf("unexpected announcement bucket %04h count %0d flags %03b", mrg_ann_bucket, mrg_ann_count,
                       mrg_ann_flags));
      else if (ann_flex[ann_pointer]) begin
        if (mrg_ann_bucket != ann_bucket[ann_pointer] || mrg_ann_count == 0
            || int'(mrg_ann_count) > ann_listed[ann_pointer] || mrg_ann_flags != 3'b000)
          fail($sformatf("announcement bucket %04h count %0d flags %03b, expected bucket %04h with 1 to %0d hits",
                         mrg_ann_bucket, mrg_ann_count, mrg_ann_flags, ann_bucket[ann_pointer],
                         ann_listed[ann_pointer]));
        late_adjust += ann_listed[ann_pointer] - int'(mrg_ann_count);
        grant_queue.push_back(ann_pointer);
        grant_ready.push_back(cycle + GRANT_DELAY + 1);
        grant_count.push_back(int'(mrg_ann_count));
        ann_pointer++;
      end else begin
        if (mrg_ann_bucket != ann_bucket[ann_pointer] || mrg_ann_count != ann_count[ann_pointer]
            || mrg_ann_flags != ann_flags[ann_pointer])
          fail($sformatf("announcement bucket %04h count %0d flags %03b, expected %04h %0d %03b", mrg_ann_bucket,
                         mrg_ann_count, mrg_ann_flags, ann_bucket[ann_pointer], ann_count[ann_pointer],
                         ann_flags[ann_pointer]));
        grant_queue.push_back(ann_pointer);
        grant_ready.push_back(cycle + GRANT_DELAY + 1);
        grant_count.push_back(int'(mrg_ann_count));
        ann_pointer++;
      end
    end

    if (hit_cycle.size() != 0 && hit_cycle[0] < cycle) begin
      fail($sformatf("hit %07h missing in cycle %0d", hit_expected[0], hit_cycle[0]));
      void'(hit_cycle.pop_front());
      void'(hit_expected.pop_front());
    end
    if (reset_seen && rst_n_before && mrg_hit_valid === 1'b1) begin
      if (hit_cycle.size() == 0 || hit_cycle[0] != cycle)
        fail($sformatf("unexpected hit %07h", mrg_hit_data));
      else begin
        if (mrg_hit_data !== hit_expected[0])
          fail($sformatf("hit %07h, expected %07h", mrg_hit_data, hit_expected[0]));
        void'(hit_cycle.pop_front());
        void'(hit_expected.pop_front());
        hits_read++;
      end
    end else if (hit_cycle.size() != 0 && hit_cycle[0] == cycle) begin
      fail($sformatf("hit %07h missing", hit_expected[0]));
      void'(hit_cycle.pop_front());
      void'(hit_expected.pop_front());
    end

    rst_n_before = rst_n_last;

    // inputs of the next cycle
    cycle++;
    rx0_valid <= 1'b0;
    rx0_eof <= 1'b0;
    rx0_crc_ok <= 1'b0;
    rx1_valid <= 1'b0;
    rx1_eof <= 1'b0;
    rx1_crc_ok <= 1'b0;
    mrg_grant <= 1'b0;
    mrg_grant_drop <= 1'b0;
    map_strobe <= (cycle % MAP_STROBE_PERIOD) == 0;

    while (program_counter < timeline_count && record_cycle[timeline_index[program_counter]] <= cycle) begin
      record = timeline_index[program_counter];
      payload = program_words[record][95:0];
      program_counter++;
      case (opcode(record))
        OP_RX: begin
          if (rst_n_last !== 1'b1 || sts_ready !== 1'b1)
            fail("rx word due before sts_ready");
          if (payload[32]) begin
            rx1_valid <= 1'b1;
            rx1_data <= rx_data[record];
            rx1_eof <= payload[33];
            rx1_crc_ok <= payload[34];
          end else begin
            rx0_valid <= 1'b1;
            rx0_data <= rx_data[record];
            rx0_eof <= payload[33];
            rx0_crc_ok <= payload[34];
          end
        end
        OP_MAP: begin
          int advance;
          logic [23:0] rate;
          if (cycle % MAP_STROBE_PERIOD != 0)
            fail("mapping words outside a strobe cycle");
          // words carried on from where the last NCO run stopped
          advance = payload[79] ? nco_end - nco_start : 0;
          rate = rate_of(payload[77:54], payload[78]);
          map_phase <= payload[39:0] + 40'(longint'(advance) * longint'({40'd0, rate}));
          map_time <= payload[53:40] + 14'(advance);
          map_rate <= rate;
        end
        OP_NCO: begin
          if (cycle % MAP_STROBE_PERIOD != 0)
            fail("NCO run outside a strobe cycle");
          nco_running = 1'b1;
          nco_start = cycle;
          nco_phase = payload[39:0];
          nco_time = payload[53:40];
          nco_rate = rate_of(payload[77:54], payload[78]);
        end
        OP_NCO_END: begin
          nco_running = 1'b0;
          nco_end = cycle;
        end
        OP_CFG: begin
          cfg_close_age <= payload[6:0];
          cfg_gate_enable <= payload[7];
          cfg_idle_hold <= payload[15:8];
        end
        OP_RESET: begin
          if (grant_queue.size() != 0 || hit_cycle.size() != 0)
            fail("reset with windows not yet read");
          reset_end = cycle + int'(payload[15:0]);
          reset_seen = 1'b1;
          next_grant = reset_end;
        end
        OP_HOLD: hold = payload[0];
        OP_CHECK: check_counts(payload, $sformatf("check at cycle %0d", cycle));
        OP_IDLE: begin
          idle_window = payload[0];
          // bad input for the gate bench: gates held open through their test enable
          if ($test$plusargs("idle_gates_open"))
            cfg_gate_enable <= !payload[0];
        end
        OP_END: begin
          ending = 1'b1;
          end_cycle = cycle;
          end_payload = payload;
        end
        default: fail($sformatf("bad record %032h", program_words[record]));
      endcase
    end

    if (nco_running && cycle % MAP_STROBE_PERIOD == 0) begin
      map_phase <= nco_phase + 40'(longint'(cycle - nco_start) * longint'({40'd0, nco_rate}));
      map_time <= nco_time + 14'(cycle - nco_start);
      map_rate <= nco_rate;
    end

    rst_n <= cycle >= reset_end;
    rst_n_last = cycle >= reset_end;

    // grants in announcement order, at most one window in flight
    if (rst_n_last && !hold && grant_queue.size() != 0 && cycle >= next_grant && cycle >= grant_ready[0]) begin
      int window;
      int count;
      window = grant_queue.pop_front();
      count = grant_count.pop_front();
      void'(grant_ready.pop_front());
      mrg_grant <= 1'b1;
      mrg_grant_drop <= ann_drop[window];
      if (ann_drop[window])
        next_grant = cycle + 1;
      else begin
        for (int index = 0; index < count; index++) begin
          hit_cycle.push_back(cycle + HIT_LATENCY + index);
          hit_expected.push_back(hit_data[ann_first_hit[window] + index]);
        end
        next_grant = cycle + count;
        windows_read++;
      end
    end

    // drain and finish
    if (ending) begin
      while (ann_pointer < ann_total && ann_flex[ann_pointer] && cycle > end_cycle + 200) begin
        late_adjust += ann_listed[ann_pointer];
        ann_pointer++;
      end
      if (ann_pointer == ann_total && grant_queue.size() == 0 && hit_cycle.size() == 0) begin
        check_counts(end_payload, "end");
        finish();
      end else if (cycle > end_cycle + DRAIN_CYCLES) begin
        fail($sformatf("watchdog: %0d announcements and %0d hits outstanding", ann_total - ann_pointer,
                       hit_cycle.size()));
        finish();
      end
    end
  end

endmodule
