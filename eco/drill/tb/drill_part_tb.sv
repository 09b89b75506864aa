`timescale 1ns / 1ps

module drill_part_tb;

  localparam int RESET_CYCLES = 40;
  localparam int HOLD_START = 44;
  localparam int HOLD_CYCLES = 120;
  localparam int HOLD_END = HOLD_START + HOLD_CYCLES;
  // the partition registers the words at the end of the cycle after the strobe, so the first
  // words stay for two cycles
  localparam int FIRST_WORDS_CYCLES = 2;
  localparam int FILLER_START = 38;
  localparam int FILLER_WORDS = 14;
  localparam int FRAME0_START = 70;
  localparam int FRAME1_START = 90;
  localparam int CLOSE_AGE = 8;
  localparam int LAST_CYCLE = 700;
  localparam logic [23:0] RATE_NOMINAL = 24'h571328;

  typedef struct packed {
    logic [39:0] phase;
    logic [13:0] time_count;
    logic [23:0] rate;
  } words_t;

  typedef struct {
    bit link;
    logic [13:0] coarse;
    logic [3:0] fine;
    logic [7:0] channel;
    logic [5:0] charge;
  } hit_t;

  // mapping words: before the held strobe, in its first cycles, in its later cycles
  localparam words_t BEFORE_WORDS = '{40'h0100_000000, 14'd1990, RATE_NOMINAL};
  localparam words_t FIRST_WORDS = '{40'h0100_400000, 14'd2000, RATE_NOMINAL};
  localparam words_t LATER_WORDS = '{40'h0100_C00000, 14'd2003, 24'h5A0000};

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
  logic [39:0] map_phase = BEFORE_WORDS.phase;
  logic [13:0] map_time = BEFORE_WORDS.time_count;
  logic [23:0] map_rate = BEFORE_WORDS.rate;
  logic mrg_ann_valid;
  logic [15:0] mrg_ann_bucket;
  logic [3:0] mrg_ann_count;
  logic [2:0] mrg_ann_flags;
  logic [15:0] mrg_closed_bucket;
  logic mrg_grant = 1'b0;
  logic mrg_grant_drop = 1'b0;
  logic mrg_hit_valid;
  logic [24:0] mrg_hit_data;
  logic [6:0] cfg_close_age = 7'(CLOSE_AGE);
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
    .mrg_closed_bucket(mrg_closed_bucket),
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

  // hits of the two frames, sent while the strobe is held
  hit_t hits[$] = '{
    '{1'b0, 14'd1986, 4'd3, 8'h11, 6'd21},
    '{1'b0, 14'd1989, 4'd9, 8'h12, 6'd22},
    '{1'b0, 14'd1991, 4'd0, 8'h13, 6'd23},
    '{1'b0, 14'd1994, 4'd12, 8'h14, 6'd24},
    '{1'b0, 14'd1997, 4'd5, 8'h15, 6'd25},
    '{1'b1, 14'd1988, 4'd7, 8'h21, 6'd31},
    '{1'b1, 14'd1993, 4'd1, 8'h22, 6'd32},
    '{1'b1, 14'd1996, 4'd14, 8'h23, 6'd33}
  };

  int cycle = -RESET_CYCLES;
  int errors = 0;
  bit idle_start;
  logic [31:0] frame_words[2][$];
  int frame_start[2] = '{FRAME0_START, FRAME1_START};
  int filler_end;
  logic [39:0] after_phase;
  int after_strobes = 0;

  // expected and seen streams: bucket and hit word of every hit read out
  logic [15:0] expected_bucket[$];
  logic [24:0] expected_data[$];
  logic [15:0] later_bucket[$];
  logic [24:0] later_data[$];
  logic [15:0] seen_bucket[$];
  logic [24:0] seen_data[$];

  // grants
  logic [15:0] ann_bucket[$];
  logic [3:0] ann_count[$];
  int ann_seen_cycle[$];
  bit window_open = 1'b0;
  logic [15:0] window_bucket;
  int window_left = 0;
  int window_grant_cycle = 0;
  int dropped = 0;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // phase + ((dt * rate) >>> 4), dt signed 18 bits against {time, 4'b0000}
  function automatic logic [39:0] mapped(words_t words, hit_t hit);
    logic signed [17:0] difference;
    longint product;
    difference = {hit.coarse, hit.fine} - {words.time_count, 4'b0000};
    product = longint'(difference) * longint'({1'b0, words.rate});
    return words.phase + 40'(product >>> 4);
  endfunction

  // windows in bucket order, hits in arrival order within a window
  task automatic expect_stream(input words_t words, ref logic [15:0] buckets[$], ref logic [24:0] data[$]);
    logic [39:0] position[$];
    logic [15:0] order[$];
    foreach (hits[i])
      position.push_back(mapped(words, hits[i]));
    foreach (position[i]) begin
      bit known;
      known = 1'b0;
      foreach (order[b])
        known |= order[b] == position[i][39:24];
      if (!known)
        order.push_back(position[i][39:24]);
    end
    order.sort();
    foreach (order[b])
      foreach (hits[i])
        if (position[i][39:24] == order[b]) begin
          buckets.push_back(order[b]);
          data.push_back({position[i][23:14], hits[i].link, hits[i].channel, hits[i].charge});
        end
  endtask

  function automatic bit same_stream(logic [15:0] buckets[$], logic [24:0] data[$]);
    if (buckets.size() != seen_bucket.size())
      return 1'b0;
    foreach (buckets[i])
      if (buckets[i] !== seen_bucket[i] || data[i] !== seen_data[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic finish();
    int count;
    count = expected_data.size() > seen_data.size() ? expected_data.size() : seen_data.size();
    for (int i = 0; i < count; i++) begin
      if (i >= seen_data.size())
        fail($sformatf("hit %0d missing, expected bucket %04h word %07h", i, expected_bucket[i], expected_data[i]));
      else if (i >= expected_data.size())
        fail($sformatf("hit %0d unexpected, bucket %04h word %07h", i, seen_bucket[i], seen_data[i]));
      else if (seen_bucket[i] !== expected_bucket[i] || seen_data[i] !== expected_data[i])
        fail($sformatf("hit %0d in bucket %04h word %07h, expected bucket %04h word %07h", i, seen_bucket[i],
                       seen_data[i], expected_bucket[i], expected_data[i]));
    end
    if (errors != 0 && same_stream(later_bucket, later_data))
      $display("drill_part: the hits follow the words of the held strobe's later cycles");
    $display("drill_part: %0d hits expected, %0d read, %0d dropped as late, early or on overflow",
             expected_data.size(), seen_data.size(), dropped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // frames: a header, the hit words and a good status
  function automatic void build_frames();
    for (int link = 0; link < 2; link++) begin
      logic [31:0] words[$];
      foreach (hits[i])
        if (hits[i].link == link)
          words.push_back({hits[i].coarse, hits[i].fine, hits[i].channel, hits[i].charge});
      frame_words[link].push_back({8'hBC, 4'(words.size()), 20'd0});
      foreach (words[i])
        frame_words[link].push_back(words[i]);
    end
  endfunction

  initial begin
    idle_start = $test$plusargs("idle_start");
    filler_end = idle_start ? FILLER_START : FILLER_START + FILLER_WORDS + 2;
    build_frames();
    expect_stream(FIRST_WORDS, expected_bucket, expected_data);
    expect_stream(LATER_WORDS, later_bucket, later_data);
    forever
      #4.25 sys_clk = ~sys_clk;
  end

  always @(posedge sys_clk) begin

    // outputs of the cycle that just ended
    if (cycle > 0) begin
      dropped += int'(sts_late === 1'b1) + int'(sts_early === 1'b1) + int'(sts_overflow === 1'b1);
      if (sts_late === 1'b1 || sts_early === 1'b1 || sts_overflow === 1'b1 || sts_frame_drop === 1'b1)
        fail($sformatf("hit or frame dropped (late %b early %b overflow %b frame %b)", sts_late, sts_early,
                       sts_overflow, sts_frame_drop));
      if (mrg_ann_valid === 1'b1) begin
        if (mrg_ann_flags !== 3'b000)
          fail($sformatf("window %04h announced with flags %03b", mrg_ann_bucket, mrg_ann_flags));
        ann_bucket.push_back(mrg_ann_bucket);
        ann_count.push_back(mrg_ann_count);
        ann_seen_cycle.push_back(cycle);
      end
      if (mrg_hit_valid === 1'b1) begin
        if (!window_open || window_left == 0)
          fail($sformatf("hit %07h without a grant", mrg_hit_data));
        else begin
          seen_bucket.push_back(window_bucket);
          seen_data.push_back(mrg_hit_data);
          window_left--;
        end
      end
      if (window_open && window_left == 0)
        window_open = 1'b0;
      else if (window_open && cycle > window_grant_cycle + 20) begin
        fail($sformatf("window %04h sent %0d hits fewer than announced", window_bucket, window_left));
        window_open = 1'b0;
      end
    end

    // inputs of the next cycle
    cycle++;
    rst_n <= cycle >= 0;
    mrg_grant <= 1'b0;
    rx0_valid <= 1'b0;
    rx0_eof <= 1'b0;
    rx0_crc_ok <= 1'b0;
    rx1_valid <= 1'b0;
    rx1_eof <= 1'b0;
    rx1_crc_ok <= 1'b0;

    // mapping words
    if (cycle >= HOLD_START && cycle < HOLD_END) begin
      map_strobe <= 1'b1;
      if (cycle < HOLD_START + FIRST_WORDS_CYCLES)
        {map_phase, map_time, map_rate} <= FIRST_WORDS;
      else
        {map_phase, map_time, map_rate} <= LATER_WORDS;
    end else if (cycle >= HOLD_END) begin
      map_strobe <= (cycle - HOLD_END) % 4 == 3;
      if ((cycle - HOLD_END) % 4 == 3) begin
        after_strobes++;
        after_phase = FIRST_WORDS.phase + {16'(2 * after_strobes), 24'h000000};
        map_phase <= after_phase;
        map_time <= FIRST_WORDS.time_count + 14'(4 * after_strobes);
        map_rate <= RATE_NOMINAL;
      end
    end else begin
      map_strobe <= cycle > 0 && cycle % 4 == 0;
    end

    // Null words keep a word on its way to the remap across the first cycles of the held strobe,
    // because the partition loads time and rate only then. +idle_start leaves them out.
    if (cycle >= FILLER_START && cycle < filler_end) begin
      rx0_valid <= 1'b1;
      if (cycle == FILLER_START)
        rx0_data <= {8'hBC, 4'(FILLER_WORDS), 20'd0};
      else if (cycle == filler_end - 1) begin
        rx0_eof <= 1'b1;
        rx0_crc_ok <= 1'b1;
      end else
        rx0_data <= 32'h0000_0000;
    end

    // the two frames, then their status cycles
    for (int link = 0; link < 2; link++) begin
      int index;
      index = cycle - frame_start[link];
      if (index >= 0 && index <= frame_words[link].size()) begin
        if (link == 0) begin
          rx0_valid <= 1'b1;
          rx0_eof <= index == frame_words[link].size();
          rx0_crc_ok <= index == frame_words[link].size();
          if (index < frame_words[link].size())
            rx0_data <= frame_words[link][index];
        end else begin
          rx1_valid <= 1'b1;
          rx1_eof <= index == frame_words[link].size();
          rx1_crc_ok <= index == frame_words[link].size();
          if (index < frame_words[link].size())
            rx1_data <= frame_words[link][index];
        end
      end
    end

    // one window granted at a time, from the cycle after its announcement
    if (!window_open && ann_bucket.size() != 0 && cycle > ann_seen_cycle[0]) begin
      mrg_grant <= 1'b1;
      window_open = 1'b1;
      window_bucket = ann_bucket.pop_front();
      window_left = int'(ann_count.pop_front());
      void'(ann_seen_cycle.pop_front());
      window_grant_cycle = cycle;
    end

    if (cycle >= LAST_CYCLE || (cycle > HOLD_END && seen_data.size() >= expected_data.size() && !window_open
                                && ann_bucket.size() == 0 && cycle > HOLD_END + 200))
      finish();
  end

endmodule
