module window_sorter
  import ewa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   link0_valid,
  input  logic [31:0]            link0_data,
  output logic                   link0_pop,
  input  logic                   link1_valid,
  input  logic [31:0]            link1_data,
  output logic                   link1_pop,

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

  localparam int FIFO_DEPTH = 6;

  logic [1:0] in_frame;
  logic [3:0] remaining [2];
  logic [1:0] link_valid;
  logic [1:0] can_take;
  logic       take0;
  logic       take1;
  logic       credit;
  logic       admit;
  logic [31:0] word;
  logic       word_link;
  logic       word_status;
  logic [3:0] reserved;

  logic [41:0] fifo [FIFO_DEPTH];
  logic [2:0]  fifo_head;
  logic [2:0]  fifo_tail;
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
  logic                   waiting;
  logic                   held;
  logic [BUCKET_BITS+9:0] held_time;
  logic [BUCKET_BITS+9:0] time_now;
  logic [BUCKET_BITS+9:0] exact_age;
  logic [BUCKET_BITS-1:0] age;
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

  // frame parse and link choice, link 0 first
  assign link_valid = {link1_valid, link0_valid};
  assign credit = reserved < 4'(FIFO_DEPTH);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      can_take[k] = map_valid && link_valid[k] && (!in_frame[k] || credit);
    end
  end

  assign take0 = can_take[0];
  assign take1 = can_take[1] && !can_take[0];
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
        if (can_take[k] && (k == 0 || !can_take[0])) begin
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

  // tokens between admission and the write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {3'd0, admit} - {3'd0, w_load};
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
        fifo_head <= (fifo_head == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_head + 3'd1;
      end
      if (fifo_push) begin
        fifo_tail <= (fifo_tail == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_tail + 3'd1;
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

  // While hits queue or the write stage waits for a merge read, the sorter and the walker keep the
  // current bucket and phase of the cycle before, so that time spent behind merge reads does not
  // count towards a hit's age. A write stage that waits for its entry takes up the live value
  // again, as it does once nothing waits, so that a long merge ages hits and the held value never
  // trails far enough to take a real hit for early.
  assign waiting = ((fifo_count != 3'd0) && !blocked) || (need_write && read_valid);
  assign time_now = held ? held_time : {cur, cur_phase};
  assign held_cur = time_now[BUCKET_BITS+9:10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= waiting;
    end
  end

  always_ff @(posedge clk) begin
    held_time <= time_now;
  end

  // A hit is late once its age, with both phases, reaches the close age, or once the walker has
  // passed its bucket. The phases keep the cut the same for every place in the bucket, so a
  // bucket can take hits at a whole age equal to the close age.
  assign exact_age = time_now - {w_bucket, w_phase};
  assign age = exact_age[BUCKET_BITS+9:10];
  assign bucket_age = held_cur - w_bucket;
  assign ahead = w_bucket - next_close;
  assign is_early = bucket_age[15] && (bucket_age <= BUCKET_BITS'(65535 - LEAD));
  assign is_late = !is_early && ((!age[15] && (age[14:0] >= {8'd0, close_age})) || ahead[15]);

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
