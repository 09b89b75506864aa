module window_sorter
  import ewa_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_free,
  input  logic                   rst_n,

  input  logic                   link0_valid,
  input  logic [31:0]            link0_data,
  input  logic                   link0_waited,
  output logic                   link0_pop,
  input  logic                   link0_busy,
  input  logic                   link1_valid,
  input  logic [31:0]            link1_data,
  input  logic                   link1_waited,
  output logic                   link1_pop,
  input  logic                   link1_busy,

  input  logic                   map_valid,
  input  logic [BUCKET_BITS-1:0] cur,
  input  logic [9:0]             cur_phase,
  input  logic [6:0]             close_age,
  input  logic [BUCKET_BITS-1:0] next_close,
  output logic [BUCKET_BITS-1:0] held_cur,

  output logic                   remap_valid,
  output logic [STAMP_BITS-1:0]  remap_timestamp,
  output logic [15:0]            remap_side,
  input  logic                   mapped_valid,
  input  logic [BUCKET_BITS-1:0] mapped_bucket,
  input  logic [9:0]             mapped_phase,
  input  logic [15:0]            mapped_side,

  output logic [DIR_BITS-1:0]    lookup_index,
  input  logic [1:0]             lookup_state,
  input  logic [TAG_BITS-1:0]    lookup_tag,
  input  logic [3:0]             lookup_count,
  output logic                   write_valid,
  output logic                   write_allocate,
  output logic [TAG_BITS-1:0]    write_tag,
  output logic [3:0]             write_count,
  output logic                   write_link,
  output logic                   overflow_valid,
  output logic                   status_valid,
  output logic                   status_link,
  output logic                   status_crc_ok,

  input  logic                   read_valid,
  input  logic [8:0]             read_address,
  output logic                   bin_select,
  output logic                   bin_write,
  output logic                   bin_read,
  output logic [8:0]             bin_address,
  output logic [31:0]            bin_write_data,

  output logic                   late,
  output logic                   early,
  output logic                   busy
);

  localparam int FIFO_DEPTH = 4;

  // Judging times are in 1/16 bucket, modulo 128 buckets, with a valid flag on top. The words of
  // a frame arrive one word time (80 ns, 3.2 buckets at the nominal rf_ref) apart.
  localparam logic [10:0] WORD_TIME = 11'd51;

  logic [1:0] in_frame;
  logic [3:0] remaining [2];
  logic [1:0] link_valid;
  logic [1:0] can_take;
  logic       take0;
  logic       take1;
  logic [11:0] arrival [2];
  logic [11:0] head_arrival [2];
  logic [10:0] head_order;
  logic        older1;
  logic [1:0]  head_waited;
  logic [12:0] token [FIFO_DEPTH];
  logic [1:0]  token_head;
  logic [1:0]  token_tail;
  logic [12:0] w_slot;
  logic       credit;
  logic       admit;
  logic [31:0] word;
  logic       word_link;
  logic       word_status;
  logic [3:0] reserved;

  logic [41:0] fifo [FIFO_DEPTH];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic [41:0] fifo_in;
  logic [41:0] load_entry;

  logic                   w_valid;
  logic [BUCKET_BITS-1:0] w_bucket;
  logic [9:0]             w_phase;
  logic [15:0]            w_side;
  logic                   w_status;
  logic                   w_link;
  logic                   w_null;
  logic [10:0]            judge_lag;
  logic [10:0]            wait_lag;
  logic [10:0]            bucket_lag;
  logic                   ahead_judging;
  logic [10:0]            now_low;
  logic [10:0]            elapsed;
  logic [10:0]            excess;
  logic [10:0]            walk_low;
  logic [10:0]            walk_lag;
  logic [10:0]            lag;
  logic [BUCKET_BITS+3:0] walk_time;
  logic                   idle;
  logic                   map_seen;
  logic [17:0]            exact_age;
  logic                   far;
  logic [BUCKET_BITS-1:0] bucket_age;
  logic [BUCKET_BITS-1:0] ahead;
  logic                   is_early;
  logic                   is_late;
  logic                   candidate;
  logic                   entry_free;
  logic                   entry_match;
  logic                   entry_full;
  logic                   need_write;
  logic                   blocked;
  logic                   w_done;
  logic                   w_take;
  logic                   w_load;

  // frame parse and link choice: a word that waited in its link buffer before one that did not,
  // of two that waited the one that arrived first, link 0 otherwise
  assign link_valid = {link1_valid, link0_valid};
  assign credit = reserved < 4'(FIFO_DEPTH);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      can_take[k] = map_valid && link_valid[k] && (!in_frame[k] || credit);
      head_waited[k] = (k == 0) ? link0_waited : link1_waited;
      head_arrival[k] = in_frame[k] ? arrival[k] : (k == 0 ? link0_data[11:0] : link1_data[11:0]);
    end
  end

  assign head_order = head_arrival[0][10:0] - head_arrival[1][10:0];
  assign older1 = (head_waited == 2'b10) || ((&head_waited) && head_arrival[0][11] && head_arrival[1][11] &&
                  !head_order[10] && (head_order != '0));
  assign take0 = can_take[0] && !(can_take[1] && older1);
  assign take1 = can_take[1] && !take0;
  assign link0_pop = take0;
  assign link1_pop = take1;
  assign word = take1 ? link1_data : link0_data;
  assign word_link = take1;
  assign word_status = (remaining[word_link] == 4'd0);
  assign admit = (take0 && in_frame[0]) || (take1 && in_frame[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= '0;
      remaining[0] <= '0;
      remaining[1] <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if ((k == 0) ? take0 : take1) begin
          if (!in_frame[k]) begin
            in_frame[k] <= 1'b1;
            remaining[k] <= word[23:20];
          end else if (remaining[k] == 4'd0) begin
            in_frame[k] <= 1'b0;
          end else begin
            remaining[k] <= remaining[k] - 4'd1;
          end
        end
      end
    end
  end

  // arrival of each link's next word
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if ((k == 0) ? take0 : take1) begin
        arrival[k] <= {head_arrival[k][11], head_arrival[k][10:0] + WORD_TIME};
      end
    end
  end

  // remap input register
  always_ff @(posedge clk) begin
    if (admit) begin
      remap_timestamp <= word[31:14];
      remap_side <= {word_status, word_link, word[13:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remap_valid <= 1'b0;
    end else begin
      remap_valid <= admit;
    end
  end

  // tokens between admission and the write stage, each with its judging time and a flag for a
  // word that waited in its link buffer or in the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      token_head <= '0;
      token_tail <= '0;
    end else begin
      reserved <= reserved + {3'd0, admit} - {3'd0, w_load};
      if (admit) begin
        token_tail <= token_tail + 2'd1;
      end
      if (w_load) begin
        token_head <= token_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      token[token_tail] <= {head_waited[word_link], head_arrival[word_link]};
    end
    if (fifo_push) begin
      token[2'(token_head + fifo_count)][12] <= 1'b1;
    end
  end

  // queue in front of the write stage
  assign fifo_in = {mapped_bucket, mapped_phase, mapped_side};
  assign w_take = !w_valid || w_done;
  assign fifo_pop = w_take && (fifo_count != 3'd0);
  assign fifo_push = mapped_valid && !(w_take && (fifo_count == 3'd0));
  assign w_load = w_take && ((fifo_count != 3'd0) || mapped_valid);
  assign load_entry = (fifo_count != 3'd0) ? fifo[fifo_head] : fifo_in;

  // every mapped token is stored, so the write enable does not wait for the
  // write stage decision; a bypassed token leaves the tail where it was
  always_ff @(posedge clk) begin
    if (mapped_valid) begin
      fifo[fifo_tail] <= fifo_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (w_load) begin
      w_bucket <= load_entry[41:26];
      w_phase <= load_entry[25:16];
      w_side <= load_entry[15:0];
      w_slot <= token[token_head];
    end else if (w_valid && !w_done) begin
      w_slot[12] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (w_take) begin
      w_valid <= w_load;
    end
  end

  assign w_status = w_side[15];
  assign w_link = w_side[14];
  assign w_null = w_side[5:0] == 6'd0;

  // A hit that waited anywhere in the partition, at its link buffer's output, in the queue or in
  // the write stage, is judged against the current bucket and phase 2 buckets after its word
  // arrived in its link buffer, so that no wait counts towards its age, or the live value if that
  // is earlier. Every other hit is judged against the live value. No hit is judged against a
  // value older than the walker's, which follows the write stage's word and never goes back. A
  // waited hit whose bucket starts after its own judging time lies ahead of its arrival, which no
  // real hit does; it is dropped as early, and the walker takes its judging time, not its bucket.
  // Every accepted hit is therefore judged against a value at least as late as its own bucket, so
  // that its entry's previous window is due. A wait of 64 buckets or more counts in full.
  assign now_low = {cur[6:0], cur_phase[9:6]};
  assign elapsed = now_low - w_slot[10:0];
  assign excess = (w_slot[12] && w_slot[11] && !elapsed[10]) ? elapsed : '0;
  assign wait_lag = (excess < walk_lag) ? excess : walk_lag;
  assign bucket_lag = (!w_status && !w_null && (bucket_age[BUCKET_BITS-1:7] == '0)) ?
                      {bucket_age[6:0], cur_phase[9:6]} : '1;
  assign ahead_judging = bucket_lag < excess;
  assign judge_lag = wait_lag;

  assign walk_lag = now_low - walk_low;
  assign lag = idle ? '0 : w_valid ? judge_lag : walk_lag;
  assign walk_time = {cur, cur_phase[9:6]} - {{(BUCKET_BITS-7){1'b0}}, walk_lag};
  assign idle = !map_seen || (!w_valid && (reserved == 4'd0) && !link0_busy && !link1_busy);
  assign held_cur = idle ? cur : walk_time[BUCKET_BITS+3:4];

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      map_seen <= 1'b0;
    end else begin
      map_seen <= map_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    walk_low <= now_low - lag;
  end

  // A hit is late once its age, with both phases, reaches the close age, or once the walker has
  // passed its bucket. The phases keep the cut the same for every place in the bucket, so a
  // bucket can take hits at a whole age equal to the close age.
  // Against the live value a hit 128 buckets old or more is late whatever it waited, so the age
  // against the judging time is formed only for the nearer ones.
  assign bucket_age = cur - w_bucket;
  assign far = !bucket_age[BUCKET_BITS-1] && (bucket_age[BUCKET_BITS-2:7] != '0);
  assign exact_age = {1'b0, bucket_age[6:0], cur_phase} - {8'd0, w_phase} - {1'b0, judge_lag, 6'd0};
  assign ahead = w_bucket - next_close;
  assign is_early = (bucket_age[15] && (bucket_age <= BUCKET_BITS'(65535 - LEAD))) || ahead_judging;
  assign is_late = !is_early && (far || (!exact_age[17] && (exact_age[16:10] >= close_age)) || ahead[15]);

  assign lookup_index = w_bucket[DIR_BITS-1:0];
  assign entry_free = lookup_state == ENTRY_FREE;
  assign entry_match = (lookup_state == ENTRY_OPEN) && (lookup_tag == w_bucket[BUCKET_BITS-1:DIR_BITS]);
  assign entry_full = lookup_count[3];

  assign candidate = w_valid && !w_status && !w_null && !is_early && !is_late;
  assign need_write = candidate && (entry_free || (entry_match && !entry_full));
  assign blocked = candidate && !entry_free && !entry_match;

  // the merge read owns the bin memory, so a write waits a cycle
  assign w_done = w_valid && !blocked && !(need_write && read_valid);

  assign write_valid = need_write && !read_valid;
  assign write_allocate = entry_free;
  assign write_tag = w_bucket[BUCKET_BITS-1:DIR_BITS];
  assign write_count = entry_free ? 4'd1 : lookup_count + 4'd1;
  assign write_link = w_link;
  assign overflow_valid = candidate && entry_match && entry_full;
  assign status_valid = w_valid && w_status;
  assign status_link = w_link;
  assign status_crc_ok = w_side[0];

  assign late = w_valid && !w_status && !w_null && is_late;
  assign early = w_valid && !w_status && !w_null && is_early;

  // bin memory port
  assign bin_read = read_valid;
  assign bin_write = write_valid;
  assign bin_select = read_valid || write_valid;
  assign bin_address = read_valid ? read_address : {lookup_index, entry_free ? 3'd0 : lookup_count[2:0]};
  assign bin_write_data = {7'd0, w_phase, w_link, w_side[13:0]};

  assign busy = (reserved != 4'd0) || w_valid;

endmodule
