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

  // loop settings of the sys_clk grade
  localparam real RF_NOMINAL_MHZ = 40.0;
  localparam logic [23:0] RATE_NOMINAL_RESET = 24'h571328;
  localparam logic [23:0] PHASE_OFFSET_RESET = 24'hD9AFE4;
  real loop_setup_ns;

  // A board sets the loop for its sys_clk grade, named to 0.1 MHz as 8.5 ns is 117.6 MHz. The
  // reset values are 117.6 MHz's, so at 8.5 ns nothing is written and every run keeps its timing.
  function automatic real grade_mhz();
    return $floor(10000.0 / sys_period_ns + 0.5) / 10.0;
  endfunction

  function automatic logic [23:0] grade_rate_nominal();
    return 24'($rtoi($floor(16777216.0 * RF_NOMINAL_MHZ / grade_mhz() + 0.5)));
  endfunction

  function automatic logic [23:0] grade_phase_offset();
    return 24'((5 * longint'(grade_rate_nominal()) + 1) / 2);
  endfunction

  function automatic bit grade_is_reset();
    return grade_rate_nominal() == RATE_NOMINAL_RESET && grade_phase_offset() == PHASE_OFFSET_RESET;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // clock gates that the gate bench watches between spills
  bit idle_window;
  int gates_watched;
  int gate_opened_idle;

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

  // rate of a locked loop, from the two periods
  function automatic real locked_rate();
    return 16777216.0 * sys_period_ns / rf_period_ns;
  endfunction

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
    // bisection, bounded by the 32 halvings that any queue size needs
    for (int halving = 0; halving < 32 && high - low > 1; halving++) begin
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
    int phase;
    int tag;
    bit checked;
    real deviation;
    int spill;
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
  int hit_spill;
  real exclude_from[$];
  real exclude_to[$];
  int exclude_link[$];

  function automatic int coarse_of(real t);
    return int'($floor((t - epoch_ns) / sys_period_ns));
  endfunction

  function automatic int make_hit(int link, real t);
    hit_t h;
    real cycles;
    int coarse;
    int fine;
    int channel;
    int charge;
    int key;
    cycles = (t - epoch_ns) / sys_period_ns;
    coarse = coarse_of(t);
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
    h.spill = hit_spill;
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
  int link_bad_percent;
  bit link_worst_age;
  localparam int WORST_AGE_TAG = 20;
  localparam int BUNCH_TAG = 21;
  bit link_bunch;
  int link_frames_sent[LINKS];
  real link_pause_ns[LINKS];
  real worst_age_ns;

  function automatic real next_frame_start(int link);
    return link_frame_end[link] + WORD_NS * link_words[link].size();
  endfunction

  // full windows: both links of a filling partition put 8 hits into each of buckets x to x+3, a new
  // x every 102 buckets, and the partition's other hits are young
  localparam int FULL_TAG = 22;
  localparam int YOUNG_TAG = 23;
  localparam int OLD_TAG = 24;
  localparam int MOVED_TAG = 25;
  localparam int GROUP_BUCKETS = 102;
  localparam real YOUNG_AGE_NS = 81.0;
  localparam real OLD_AGE_NS = 1440.0;
  localparam real FULL_AGE_MIN_NS = 82.0;
  localparam real FULL_AGE_MAX_NS = 1438.0;
  localparam real FULL_MARGIN = 0.2;
  bit link_planned;
  bit plan_filling[4];
  int plan_old_percent;
  bit plan_bit_errors;
  int plan_frames;
  real plan_origin[LINKS];
  real plan_time[int];
  int plan_bucket[int];
  int planned_bucket[int];
  int group_bucket[$];

  function automatic real bucket_time(real position);
    return time_of_rf(position - offset_ref);
  endfunction

  // Slots of both links are taken in arrival order, each for the oldest of the four buckets that
  // is not yet full, which fills them whenever any order of slots can.
  function automatic bit fill_group(int partition, int bucket, bit commit);
    real arrivals[$];
    int slots[$];
    int order[$];
    int link;
    int first_frame;
    int filled;
    int next;
    int swap;
    real arrive;
    real low;
    real high;
    for (int side = 0; side < 2; side++) begin
      link = 2 * partition + side;
      first_frame = int'($floor((bucket_time(bucket) - plan_origin[link]) / 1280.0)) - 1;
      if (first_frame < 0)
        first_frame = 0;
      for (int frame = first_frame; frame < first_frame + 4 && frame < plan_frames; frame++) begin
        for (int k = 0; k < 14; k++) begin
          arrive = plan_origin[link] + frame * 1280.0 + (k + 2) * WORD_NS;
          if (arrive < bucket_time(bucket) + FULL_AGE_MIN_NS || arrive > bucket_time(bucket + 4) + FULL_AGE_MAX_NS)
            continue;
          arrivals.push_back(arrive);
          slots.push_back((link << 20) | (frame * 14 + k));
          order.push_back(order.size());
        end
      end
    end
    for (int i = 1; i < order.size(); i++)
      for (int j = i; j > 0 && arrivals[order[j]] < arrivals[order[j-1]]; j--) begin
        swap = order[j];
        order[j] = order[j-1];
        order[j-1] = swap;
      end

    filled = 0;
    next = 0;
    foreach (order[i]) begin
      if (next == 4)
        break;
      arrive = arrivals[order[i]];
      low = bucket_time(bucket + next + FULL_MARGIN);
      high = bucket_time(bucket + next + 1 - FULL_MARGIN);
      if (arrive - FULL_AGE_MIN_NS < low)
        continue;
      if (arrive - FULL_AGE_MAX_NS > low)
        low = arrive - FULL_AGE_MAX_NS;
      if (arrive - FULL_AGE_MIN_NS < high)
        high = arrive - FULL_AGE_MIN_NS;
      if (low > high)
        return 0;
      if (commit) begin
        plan_time[slots[order[i]]] = low + (high - low) * $urandom_range(1000) / 1000.0;
        plan_bucket[slots[order[i]]] = bucket + next;
      end
      filled++;
      if (filled == 8) begin
        next++;
        filled = 0;
      end
    end
    return next == 4;
  endfunction

  function automatic bit group_fits(int bucket);
    for (int p = 0; p < 4; p++)
      if (plan_filling[p] && !fill_group(p, bucket, 0))
        return 0;
    return 1;
  endfunction

  // The link grids drift 10 ns a group against the buckets, so the first group's bucket is chosen
  // among 102 in a row for the most groups that fill. Groups that cannot fill are left out.
  function automatic void plan_windows(real length_ns, output int groups, output int skipped);
    real start;
    int base;
    int count;
    int best_offset;
    int best_count;
    start = plan_origin[0];
    foreach (plan_origin[link])
      if (plan_origin[link] < start)
        start = plan_origin[link];
    plan_frames = int'($floor((length_ns - 2 * WORD_NS - 1.0) / 1280.0)) + 1;
    base = int'($ceil(pos_rf(start) + offset_ref));
    groups = 0;
    while (bucket_time(base + GROUP_BUCKETS * (groups + 1) + 4) + FULL_AGE_MAX_NS < start + plan_frames * 1280.0)
      groups++;
    plan_time.delete();
    plan_bucket.delete();
    group_bucket.delete();
    best_offset = 0;
    best_count = -1;
    for (int offset = 0; offset < GROUP_BUCKETS; offset++) begin
      count = 0;
      for (int g = 0; g < groups; g++)
        count += group_fits(base + offset + GROUP_BUCKETS * g);
      if (count > best_count) begin
        best_count = count;
        best_offset = offset;
      end
    end
    skipped = groups - best_count;
    for (int g = 0; g < groups; g++) begin
      if (!group_fits(base + best_offset + GROUP_BUCKETS * g))
        continue;
      for (int p = 0; p < 4; p++)
        if (plan_filling[p])
          void'(fill_group(p, base + best_offset + GROUP_BUCKETS * g, 1));
      group_bucket.push_back(base + best_offset + GROUP_BUCKETS * g);
    end
    groups = group_bucket.size();
  endfunction

  // bit errors: words that end 72 to 100 buckets after x carry hits 1400 to 1440 ns old, and once
  // an x a frame of links 0, 2, 4 and 6 carries a young hit in a word that ends 74 to 84 buckets
  // after x, with a coarse timestamp bit flipped on the wire
  localparam int WRONG_TAG = 26;
  localparam real OLD_AGE_MIN_NS = 1400.0;
  localparam real OLD_WORDS_FROM = 72.0;
  localparam real OLD_WORDS_TO = 100.0;
  localparam real WRONG_WORDS_FROM = 74.0;
  localparam real WRONG_WORDS_TO = 84.0;
  int error_frame[LINKS];
  int error_group[LINKS];
  real wrong_time[int];
  real error_frame_end[int];

  // the last group whose bucket x lies at or before time t, and t in buckets after x
  function automatic int group_before(real t, output real after);
    real position;
    int group;
    position = pos_rf(t) + offset_ref;
    group = -1;
    after = -1.0;
    foreach (group_bucket[g])
      if (position >= group_bucket[g]) begin
        group = g;
        after = position - group_bucket[g];
      end
    return group;
  endfunction

  // a young or worst-age hit that would share a bucket with a full window, or come within the
  // margin of one, is moved before it
  function automatic real clear_of_groups(int partition, real t);
    if (!plan_filling[partition])
      return t;
    foreach (group_bucket[g])
      if (t >= bucket_time(group_bucket[g] - FULL_MARGIN) && t < bucket_time(group_bucket[g] + 4 + FULL_MARGIN))
        return bucket_time(group_bucket[g] - FULL_MARGIN) - 1.0;
    return t;
  endfunction

  // the crc covers the true words, so that wrong_bits set in word wrong_index fail it on the wire
  function automatic void push_frame(int link, int keys[$], bit bad_crc, int wrong_index = -1,
                                     logic [31:0] wrong_bits = 32'd0);
    logic [31:0] crc;
    logic [31:0] header;
    real start;
    int count;
    bit failed;
    count = keys.size();
    start = next_frame_start(link);
    failed = bad_crc || (wrong_index >= 0 && wrong_bits != 32'd0);
    header = {8'hBC, 4'(count), 20'd0};
    crc = crc_word(32'hFFFF_FFFF, header);
    link_words[link].push_back(header);
    for (int k = 0; k < count; k++) begin
      crc = crc_word(crc, hits[keys[k]].word);
      link_words[link].push_back(hits[keys[k]].word ^ ((k == wrong_index) ? wrong_bits : 32'd0));
      hits[keys[k]].t_arrive = start + (k + 2) * WORD_NS;
      hits[keys[k]].bad_frame = hits[keys[k]].bad_frame || failed;
      if (hits[keys[k]].t_arrive - hits[keys[k]].t_hit > worst_age_ns && !failed)
        worst_age_ns = hits[keys[k]].t_arrive - hits[keys[k]].t_hit;
    end
    link_words[link].push_back(bad_crc ? crc ^ 32'h0000_0100 : crc);
  endfunction

  // a front end sends what it collected while the previous frame went out
  function automatic void generate_frame(int link, real start);
    int count;
    real window;
    int keys[$];
    bit bad;
    real bunch_bucket;
    real bunch_time;
    bit was_lossable;
    int frame;
    int slot;
    bit worst_first;
    real arrive;
    real hit_time;
    real hit_age;
    int group;
    real after;
    int chosen_group;
    int word_index;
    int coarse;
    int wrong_index;
    logic [31:0] wrong_bits;
    logic [31:0] bits;
    real wrong;
    wrong_index = -1;
    wrong_bits = 32'd0;
    count = $urandom_range(link_generate_max[link], link_generate_min[link]);
    window = count * FULL_HIT_NS;
    if (link_worst_age && link_bunch && count == 14) begin
      // the first hit as below, and the other 13 together in the sixth or seventh bucket before
      // the header's, 125 to 200 ns before it, each bin keeping 8 of them
      hit_tag = WORST_AGE_TAG;
      keys.push_back(make_hit(link, start - 1280.0));
      bunch_bucket = $floor(pos_rf(start) + offset_ref) - $urandom_range(7, 6);
      bunch_time = time_of_rf(bunch_bucket + 0.3 + $urandom_range(400) / 1000.0 - offset_ref);
      was_lossable = lossable_now;
      lossable_now = 1;
      hit_tag = BUNCH_TAG;
      for (int k = 1; k < count; k++)
        keys.push_back(make_hit(link, bunch_time));
      lossable_now = was_lossable;
      hit_tag = 0;
    end else if (link_planned && count == 14) begin
      // planned slots carry the full windows; the filling partitions' other hits are 81 ns old at
      // the pins, or 1440 ns for the first hit of some frames whose first slot is free, and the
      // other links' 240 to 1300 ns
      frame = int'($floor((start - plan_origin[link]) / 1280.0 + 0.5));
      if (frame < 0 || start - plan_origin[link] - frame * 1280.0 > 0.01 ||
          start - plan_origin[link] - frame * 1280.0 < -0.01)
        fail($sformatf("link %0d frame at %0.3f ns is off the plan's grid from %0.3f ns", link, start,
                       plan_origin[link]));
      worst_first = plan_old_percent > 0 && !plan_time.exists((link << 20) | (frame * 14)) &&
                    $urandom_range(99) < plan_old_percent;

      // The error goes into the last frame of an even link that has a word ending 74 to 84 buckets
      // after a new x, so that its words up to 100 buckets after x carry old hits, whose windows
      // close before its status word. That keeps the window records of the marks within the
      // output's rate. The latest such word whose coarse bit 6, or else bit 5, is 0 and whose wrong
      // time stays clear of the full windows, where it would overflow a bin, takes the flip. A link
      // never carries two frames with a bit error in a row.
      chosen_group = -1;
      if (plan_bit_errors && link % 2 == 0 && frame != error_frame[link] + 1) begin
        for (int i = 0; i < count && wrong_index < 0; i++) begin
          word_index = count - 1 - i;
          arrive = start + (word_index + 2) * WORD_NS;
          group = group_before(arrive, after);
          if (group <= error_group[link] || after < WRONG_WORDS_FROM || after >= WRONG_WORDS_TO ||
              plan_time.exists((link << 20) | (frame * 14 + word_index)))
            continue;
          if (group_before(start + 1280.0 + 2 * WORD_NS, after) == group && after < WRONG_WORDS_TO)
            break;
          hit_time = arrive - YOUNG_AGE_NS;
          coarse = coarse_of(hit_time);
          bits = !coarse[6] ? 32'h0100_0000 : !coarse[5] ? 32'h0080_0000 : 32'd0;
          wrong = hit_time + (bits[24] ? 64.0 : 32.0) * sys_period_ns;
          if (bits == 32'd0 || clear_of_groups(link / 2, hit_time) != hit_time ||
              clear_of_groups(link / 2, wrong) != wrong)
            continue;
          wrong_index = word_index;
          wrong_bits = bits;
          chosen_group = group;
        end
      end

      for (int k = 0; k < count; k++) begin
        slot = (link << 20) | (frame * 14 + k);
        arrive = start + (k + 2) * WORD_NS;
        if (plan_time.exists(slot)) begin
          hit_tag = FULL_TAG;
          keys.push_back(make_hit(link, plan_time[slot]));
          planned_bucket[keys[k]] = plan_bucket[slot];
        end else if (!plan_filling[link / 2]) begin
          hit_tag = 0;
          keys.push_back(make_hit(link, arrive - 240.0 - $urandom_range(1060000) / 1000.0));
        end else begin
          hit_age = (k == 0 && worst_first) ? OLD_AGE_NS : YOUNG_AGE_NS;
          if (plan_bit_errors && k != wrong_index && group_before(arrive, after) >= 0 &&
              after >= OLD_WORDS_FROM && after < OLD_WORDS_TO)
            hit_age = OLD_AGE_MIN_NS + $urandom_range(40000) / 1000.0;
          hit_tag = (hit_age > YOUNG_AGE_NS) ? OLD_TAG : YOUNG_TAG;
          hit_time = arrive - hit_age;
          if (hit_tag == OLD_TAG && clear_of_groups(link / 2, hit_time) != hit_time) begin
            hit_tag = YOUNG_TAG;
            hit_time = arrive - YOUNG_AGE_NS;
          end
          if (clear_of_groups(link / 2, hit_time) != hit_time) begin
            hit_tag = MOVED_TAG;
            hit_time = clear_of_groups(link / 2, hit_time);
          end
          keys.push_back(make_hit(link, hit_time));
        end
      end
      hit_tag = 0;

      if (wrong_index >= 0) begin
        if ((hits[keys[wrong_index]].word & wrong_bits) != 32'd0)
          fail($sformatf("link %0d frame at %0.3f ns: the bit picked for the error is already 1", link, start));
        hits[keys[wrong_index]].tag = WRONG_TAG;
        hits[keys[wrong_index]].lossable = 1;
        hits[keys[wrong_index]].check_pos = 0;
        wrong_time[keys[wrong_index]] = hits[keys[wrong_index]].t_stamp +
                                        (wrong_bits[24] ? 64.0 : 32.0) * sys_period_ns;
        foreach (keys[k])
          error_frame_end[keys[k]] = start + (count + 2) * WORD_NS;
        error_frame[link] = frame;
        error_group[link] = chosen_group;
      end
    end else if (link_worst_age && count == 14) begin
      // hits evenly over the frame before, the first as its first byte starts, 1440 ns before the
      // end of its own word
      for (int k = 0; k < count; k++) begin
        hit_tag = (k == 0) ? WORST_AGE_TAG : 0;
        keys.push_back(make_hit(link, start - 1280.0 + k * FULL_HIT_NS));
      end
      hit_tag = 0;
    end else begin
      for (int k = 0; k < count; k++)
        keys.push_back(make_hit(link, start - window + (k + ($urandom_range(999) / 1000.0)) * window / count));
    end
    if (link_bad_percent > 0)
      bad = $urandom_range(99) < link_bad_percent;
    else
      bad = link_generate_bad && ($urandom_range(7) == 0);
    push_frame(link, keys, bad, wrong_index, wrong_bits);
  endfunction

  // output side
  bit out_expect_idle;
  bit marker_valid;
  bit marker_restart;
  int marker_bucket;
  bit marker_pending;
  bit marker_required = 1;
  bit marker_after_restart;
  bit window_after_restart;
  bit window_partial;
  logic [31:0] restart_first_words[$];
  int restart_before_record;
  int restart_before_drop;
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
  int overflow_windows[$];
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

  // the hits of a window may be lost in the reset, so its record may come without them
  function automatic void restart_stream();
    marker_valid = 0;
    marker_restart = 1;
    marker_required = 1;
    marker_pending = 0;
    window_valid = 0;
    window_after_restart = 1;
  endfunction

  function automatic void on_marker(int bucket);
    if (marker_valid && !marker_restart && (bucket >> 4) == (marker_bucket >> 4))
      fail($sformatf("bucket marker %04h repeats the high bits of the previous marker", bucket));
    if (marker_pending)
      fail($sformatf("bucket marker %04h follows marker %04h with no hit between", bucket, marker_bucket));
    marker_bucket = bucket;
    marker_valid = 1;
    marker_after_restart = marker_restart;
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
    hits[key].phase = word[26:17];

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
      window_partial = window_after_restart;
      window_after_restart = 0;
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
      overflow_windows.push_back((partition << 16) | bucket);
      if (window_keys.size() != 8 && !window_partial)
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
        if (!found && !window_partial)
          fail($sformatf("CRC flag of link %0d on bucket %04h, which holds no hit of a bad frame",
                         2 * partition + local_link, bucket));
      end
    end
  endfunction

  // a record straight after the marker that follows a reset: the marker carries its bucket
  function automatic void restart_record(logic [31:0] word);
    if (!(marker_pending && marker_after_restart && (word[30:28] == 3'd2 || word[30:28] == 3'd3)))
      return;
    if (word[15:0] != marker_bucket)
      fail($sformatf("%s %08h straight after the marker %04h that follows a reset names another bucket",
                     word[30:28] == 3'd2 ? "window record" : "drop record", word, marker_bucket));
    marker_pending = 0;
    if (word[30:28] == 3'd3) begin
      restart_before_drop++;
      return;
    end
    restart_before_record++;
    window_valid = 1;
    windows_started++;
    window_recorded = 0;
    window_bucket = word[15:0];
    window_partition = word[27:26];
    window_partial = 1;
    window_after_restart = 0;
    window_keys.delete();
    foreach (window_last_seq[i])
      window_last_seq[i] = -1;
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
    if (marker_required && word != OUT_IDLE) begin
      restart_first_words.push_back(word);
      marker_required = 0;
      if (word[31:28] != 4'b1001)
        fail($sformatf("first word %08h after a reset is not a bucket marker", word));
    end
    if (!word[31]) begin
      on_hit(word, now);
      return;
    end
    restart_record(word);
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
