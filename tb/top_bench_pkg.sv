package top_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINKS = 8;
  localparam real WORD_NS = 80.0;
  localparam real FULL_HIT_NS = 1280.0 / 14.0;
  localparam logic [31:0] OUT_IDLE = 32'h8000_0000;

  // run bookkeeping
  int errors;
  real sys_period_ns = 8.5;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // crc-32, msb first, no reflection, no final xor
  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [31:0] word);
    logic feedback;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ word[bit_index];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  // rf_ref edges and time epoch
  real rf_edges[$];
  real rf_period_ns = 25.0;
  real epoch_ns;

  function automatic real pos_rf(real t);
    int low;
    int high;
    int middle;
    int count;
    count = rf_edges.size();
    if (count < 2)
      return (count == 0) ? t / rf_period_ns : (t - rf_edges[0]) / rf_period_ns;
    if (t >= rf_edges[count-1])
      return (count - 1) + (t - rf_edges[count-1]) / rf_period_ns;
    if (t < rf_edges[0])
      return (t - rf_edges[0]) / (rf_edges[1] - rf_edges[0]);
    low = 0;
    high = count - 1;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (rf_edges[middle] <= t)
        low = middle;
      else
        high = middle;
    end
    return low + (t - rf_edges[low]) / (rf_edges[low+1] - rf_edges[low]);
  endfunction

  function automatic real time_of_rf(real p);
    int index;
    int count;
    count = rf_edges.size();
    index = int'($floor(p));
    if (count < 2 || index < 0)
      return (count == 0 ? 0.0 : rf_edges[0]) + p * rf_period_ns;
    if (index >= count - 1)
      return rf_edges[count-1] + (p - (count - 1)) * rf_period_ns;
    return rf_edges[index] + (p - index) * (rf_edges[index+1] - rf_edges[index]);
  endfunction

  function automatic real wrap16(real x);
    return x - 65536.0 * $floor((x + 32768.0) / 65536.0);
  endfunction

  // hits
  typedef struct {
    int link;
    int seq;
    real t_hit;
    real t_stamp;
    real t_arrive;
    real t_out;
    logic [31:0] word;
    bit bad_frame;
    bit lossable;
    bit check_pos;
    bit received;
    bit flagged;
    int bucket;
    int tag;
    bit checked;
    real deviation;
  } hit_t;

  hit_t hits[int];
  int link_seq[LINKS];
  int sent_hits;
  int received_hits;

  function automatic int hit_key(int link, int channel, int charge);
    return (link << 14) | (channel << 6) | charge;
  endfunction

  bit position_checks = 1;
  real check_pos_from_ns = 1.0e9;
  bit lossable_now;
  int hit_tag;
  real exclude_from[$];
  real exclude_to[$];
  int exclude_link[$];

  function automatic int make_hit(int link, real t);
    hit_t h;
    real cycles;
    int coarse;
    int fine;
    int channel;
    int charge;
    int key;
    cycles = (t - epoch_ns) / sys_period_ns;
    coarse = int'($floor(cycles));
    fine = int'($floor((cycles - coarse) * 16.0));
    if (fine > 15)
      fine = 15;
    channel = link_seq[link] % 256;
    charge = 1 + (link_seq[link] / 256) % 63;
    h.link = link;
    h.seq = link_seq[link];
    link_seq[link] = (link_seq[link] + 1) % 16128;
    h.t_hit = t;
    h.t_stamp = epoch_ns + (coarse + (fine + 0.5) / 16.0) * sys_period_ns;
    h.word = {coarse[13:0], fine[3:0], channel[7:0], charge[5:0]};
    h.lossable = lossable_now;
    h.check_pos = position_checks && (t >= check_pos_from_ns);
    foreach (exclude_from[i]) begin
      if (t >= exclude_from[i] && t < exclude_to[i] && (exclude_link[i] < 0 || exclude_link[i] == link)) begin
        h.lossable = 1;
        h.check_pos = 0;
        h.bad_frame = (exclude_link[i] >= 0);
      end
    end
    h.tag = hit_tag;
    key = hit_key(link, channel, charge);
    if (hits.exists(key) && !hits[key].received && !hits[key].lossable)
      fail($sformatf("bench ran out of hit names on link %0d", link));
    hits[key] = h;
    sent_hits++;
    return key;
  endfunction

  // link frame queues
  logic [31:0] link_words[LINKS][$];
  real link_frame_end[LINKS];
  bit link_generate[LINKS];
  int link_generate_min[LINKS];
  int link_generate_max[LINKS];
  bit link_generate_bad;
  int link_frames_sent[LINKS];
  real worst_age_ns;

  function automatic real next_frame_start(int link);
    return link_frame_end[link] + WORD_NS * link_words[link].size();
  endfunction

  function automatic void push_frame(int link, int keys[$], bit bad_crc);
    logic [31:0] crc;
    logic [31:0] header;
    real start;
    int count;
    count = keys.size();
    start = next_frame_start(link);
    header = {8'hBC, 4'(count), 20'd0};
    crc = crc_word(32'hFFFF_FFFF, header);
    link_words[link].push_back(header);
    for (int k = 0; k < count; k++) begin
      crc = crc_word(crc, hits[keys[k]].word);
      link_words[link].push_back(hits[keys[k]].word);
      hits[keys[k]].t_arrive = start + (k + 2) * WORD_NS;
      hits[keys[k]].bad_frame = hits[keys[k]].bad_frame || bad_crc;
      if (hits[keys[k]].t_arrive - hits[keys[k]].t_hit > worst_age_ns && !bad_crc)
        worst_age_ns = hits[keys[k]].t_arrive - hits[keys[k]].t_hit;
    end
    link_words[link].push_back(bad_crc ? crc ^ 32'h0000_0100 : crc);
  endfunction

  // a front end sends what it collected while the previous frame went out
  function automatic void generate_frame(int link, real start);
    int count;
    real window;
    int keys[$];
    count = $urandom_range(link_generate_max[link], link_generate_min[link]);
    window = count * FULL_HIT_NS;
    for (int k = 0; k < count; k++)
      keys.push_back(make_hit(link, start - window + (k + ($urandom_range(999) / 1000.0)) * window / count));
    push_frame(link, keys, link_generate_bad && ($urandom_range(7) == 0));
  endfunction

  // output side
  bit out_expect_idle;
  bit marker_valid;
  bit marker_restart;
  int marker_bucket;
  bit marker_pending;
  bit marker_required = 1;
  bit window_valid;
  bit window_recorded;
  int window_bucket;
  int window_partition;
  int window_keys[$];
  int window_last_seq[LINKS];
  int dropped_in_records;
  int drop_records;
  int window_records;
  int crc_flag_records;
  int overflow_records;
  int out_words;
  int windows_started;
  int windows_before_drop = -1;
  int hits_before_drop = -1;
  real latency_limit_ns;
  real worst_latency_ns;

  // offset between the chip's bucket position and the bench's rf_ref count
  real offset_ref;
  bit offset_valid;
  bit offset_relearn_integer;
  real learn_values[$];
  real position_tolerance = 0.25;
  real segment_sum;
  int segment_count;
  real worst_deviation;

  function automatic void restart_stream();
    marker_valid = 0;
    marker_restart = 1;
    marker_required = 1;
    window_valid = 0;
  endfunction

  function automatic void on_marker(int bucket);
    if (marker_valid && !marker_restart && (bucket >> 4) == (marker_bucket >> 4))
      fail($sformatf("bucket marker %04h repeats the high bits of the previous marker", bucket));
    if (marker_pending)
      fail($sformatf("bucket marker %04h follows marker %04h with no hit between", bucket, marker_bucket));
    marker_bucket = bucket;
    marker_valid = 1;
    marker_restart = 0;
    marker_required = 0;
    marker_pending = 1;
  endfunction

  bit show_hits;

  function automatic void check_position(int key, real received);
    real deviation;
    real mean;
    deviation = wrap16(received - pos_rf(hits[key].t_stamp));
    if (show_hits)
      $display("hit %0d %0d %0.3f %0.3f %0.4f %0.4f %08h %0.1f %0.1f", hits[key].link, hits[key].seq, hits[key].t_hit,
               hits[key].t_stamp, received, pos_rf(hits[key].t_stamp), hits[key].word, hits[key].t_arrive, $realtime);
    if (!offset_valid) begin
      learn_values.push_back(deviation);
      if (learn_values.size() < 8)
        return;
      mean = 0.0;
      foreach (learn_values[i])
        mean += wrap16(learn_values[i] - learn_values[0]);
      offset_ref = wrap16(learn_values[0] + mean / learn_values.size());
      offset_valid = 1;
      learn_values.delete();
      $display("bench: bucket offset learned, %0.3f", offset_ref);
      return;
    end
    if (offset_relearn_integer) begin
      offset_ref = wrap16(offset_ref + $floor(wrap16(deviation - offset_ref) + 0.5));
      offset_relearn_integer = 0;
      $display("bench: bucket offset relearned, %0.3f", offset_ref);
    end
    deviation = wrap16(deviation - offset_ref);
    hits[key].checked = 1;
    hits[key].deviation = deviation;
    segment_sum += deviation;
    segment_count++;
    if ((deviation < 0 ? -deviation : deviation) > worst_deviation)
      worst_deviation = (deviation < 0 ? -deviation : deviation);
    if (deviation > position_tolerance || deviation < -position_tolerance)
      fail($sformatf("hit link %0d seq %0d at bucket %0.3f, expected %0.3f (off by %0.3f)",
                     hits[key].link, hits[key].seq, received,
                     wrap16(pos_rf(hits[key].t_stamp) + offset_ref), deviation));
  endfunction

  function automatic void on_hit(logic [31:0] word, real now);
    int bucket;
    int partition;
    int link;
    int key;
    int step;
    real received;
    link = word[16:14];
    partition = link / 2;
    key = hit_key(link, word[13:6], word[5:0]);
    if (!marker_valid) begin
      fail($sformatf("hit word %08h without a bucket marker before it", word));
      return;
    end
    bucket = ((marker_bucket & 16'hFFF0) | word[30:27]);
    if (marker_pending && word[30:27] != marker_bucket[3:0])
      fail($sformatf("first hit after marker %04h is in bucket %04h", marker_bucket, bucket));
    marker_pending = 0;
    if (!hits.exists(key)) begin
      fail($sformatf("hit word %08h names no hit that was sent", word));
      return;
    end
    if (hits[key].received) begin
      fail($sformatf("hit link %0d seq %0d received twice", link, hits[key].seq));
      return;
    end
    out_words++;
    received_hits++;
    hits[key].received = 1;
    hits[key].t_out = now;
    hits[key].bucket = bucket;

    // window and bucket order
    step = (bucket - window_bucket) & 16'hFFFF;
    if (window_valid && step == 0 && partition == window_partition && !window_recorded) begin
      if (hits[key].seq <= window_last_seq[link] && window_last_seq[link] >= 0 &&
          window_last_seq[link] - hits[key].seq < 8000)
        fail($sformatf("hit link %0d seq %0d after seq %0d in one window", link, hits[key].seq,
                       window_last_seq[link]));
    end else begin
      if (window_valid && !(step >= 1 && step < 32768) && !(step == 0 && partition > window_partition))
        fail($sformatf("window bucket %04h partition %0d after bucket %04h partition %0d",
                       bucket, partition, window_bucket, window_partition));
      window_valid = 1;
      windows_started++;
      window_recorded = 0;
      window_bucket = bucket;
      window_partition = partition;
      window_keys.delete();
      foreach (window_last_seq[i])
        window_last_seq[i] = -1;
    end
    window_keys.push_back(key);
    window_last_seq[link] = hits[key].seq;

    received = bucket + (word[26:17] + 0.5) / 1024.0;
    if (hits[key].check_pos)
      check_position(key, received);
    if (now - hits[key].t_hit > worst_latency_ns && !hits[key].lossable)
      worst_latency_ns = now - hits[key].t_hit;
    if (latency_limit_ns > 0 && now - hits[key].t_hit > latency_limit_ns && !hits[key].lossable)
      fail($sformatf("hit link %0d seq %0d took %0.0f ns to the output", link, hits[key].seq,
                     now - hits[key].t_hit));
  endfunction

  function automatic void on_window_record(logic [31:0] word);
    int partition;
    int bucket;
    bit found;
    partition = word[27:26];
    bucket = word[15:0];
    window_records++;
    if (word[25:23] == 3'b000)
      fail($sformatf("window record %08h carries no flag", word));
    if (word[22:16] != 0)
      fail($sformatf("window record %08h has bits 22:16 set", word));
    if (!window_valid || window_recorded || bucket != window_bucket || partition != window_partition) begin
      fail($sformatf("window record %08h does not follow the hits of its window (last bucket %04h partition %0d)",
                     word, window_bucket, partition));
      return;
    end
    window_recorded = 1;
    if (word[25]) begin
      overflow_records++;
      if (window_keys.size() != 8)
        fail($sformatf("overflow flag on bucket %04h partition %0d with %0d hits", bucket, partition,
                       window_keys.size()));
    end
    for (int local_link = 0; local_link < 2; local_link++) begin
      if (word[23 + local_link]) begin
        crc_flag_records++;
        found = 0;
        foreach (window_keys[i]) begin
          if (hits[window_keys[i]].link == 2 * partition + local_link) begin
            hits[window_keys[i]].flagged = 1;
            if (hits[window_keys[i]].bad_frame)
              found = 1;
          end
        end
        if (!found)
          fail($sformatf("CRC flag of link %0d on bucket %04h, which holds no hit of a bad frame",
                         2 * partition + local_link, bucket));
      end
    end
  endfunction

  real drop_record_time[$];
  int drop_record_bucket[$];

  function automatic void on_drop_record(logic [31:0] word);
    drop_record_time.push_back($realtime);
    drop_record_bucket.push_back(word[15:0]);
    if (drop_records == 0) begin
      windows_before_drop = windows_started;
      hits_before_drop = received_hits;
    end
    drop_records++;
    dropped_in_records += word[27:16];
    if (word[27:16] == 0)
      fail($sformatf("drop record %08h counts no hit", word));
  endfunction

  bit show_words;

  function automatic void on_word(logic [31:0] word, real now);
    if (show_words && word != OUT_IDLE)
      $display("word %0.1f %08h", now, word);
    if (out_expect_idle && word != OUT_IDLE) begin
      fail($sformatf("output word %08h while the output domain is held in reset", word));
      return;
    end
    if (marker_required && word != OUT_IDLE && word[31:28] != 4'b1001)
      fail($sformatf("first word %08h after a reset is not a bucket marker", word));
    if (!word[31]) begin
      on_hit(word, now);
      return;
    end
    if (marker_pending && word[30:28] != 3'd0 && word[30:28] != 3'd1)
      fail($sformatf("word %08h follows a marker before any hit", word));
    case (word[30:28])
      3'd0: if (word != OUT_IDLE) fail($sformatf("idle word %08h has payload bits", word));
      3'd1: begin
        if (word[27:16] != 0)
          fail($sformatf("marker %08h has bits 27:16 set", word));
        on_marker(word[15:0]);
      end
      3'd2: on_window_record(word);
      3'd3: on_drop_record(word);
      default: fail($sformatf("output word %08h has an unknown kind", word));
    endcase
  endfunction

  // end of run accounting
  function automatic int missing_hits(bit lossable_too);
    int count;
    count = 0;
    foreach (hits[key])
      if (!hits[key].received && (lossable_too || !hits[key].lossable))
        count++;
    return count;
  endfunction

  function automatic int missing_with_tag(int tag);
    int count;
    count = 0;
    foreach (hits[key])
      if (!hits[key].received && hits[key].tag == tag)
        count++;
    return count;
  endfunction

endpackage
