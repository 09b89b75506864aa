module window_directory
  import ewa_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_free,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic [BUCKET_BITS-1:0] cur,
  input  logic [6:0]             close_age,
  input  logic                   map_valid,

  input  logic [DIR_BITS-1:0]    lookup_index,
  output logic [1:0]             lookup_state,
  output logic [TAG_BITS-1:0]    lookup_tag,
  output logic [3:0]             lookup_count,

  input  logic                   write_valid,
  input  logic                   write_allocate,
  input  logic [DIR_BITS-1:0]    write_index,
  input  logic [TAG_BITS-1:0]    write_tag,
  input  logic [3:0]             write_count,
  input  logic                   write_link,
  input  logic                   overflow_valid,
  input  logic                   status_valid,
  input  logic                   status_link,
  input  logic                   status_crc_ok,

  input  logic                   free_valid,
  input  logic [DIR_BITS-1:0]    free_index,

  input  logic                   close_ready,
  output logic                   close_valid,
  output logic [DIR_BITS-1:0]    close_index,
  output logic [3:0]             close_count,
  output logic [BUCKET_BITS-1:0] next_close,
  output logic [BUCKET_BITS-1:0] closed_bucket,

  output logic                   ann_valid,
  output logic [BUCKET_BITS-1:0] ann_bucket,
  output logic [3:0]             ann_count,
  output logic [2:0]             ann_flags,

  output logic                   busy
);

  logic [1:0]          state [DIR_DEPTH];
  logic [TAG_BITS-1:0] tag [DIR_DEPTH];
  logic [3:0]          count [DIR_DEPTH];
  logic [2:0]          flags [DIR_DEPTH];
  logic [DIR_DEPTH-1:0] mask0;
  logic [DIR_DEPTH-1:0] mask1;
  logic [DIR_DEPTH-1:0] occupied;

  logic                   started;
  logic                   walk_clock;
  logic                   look_clock;
  logic                   announce_clock;
  logic [BUCKET_BITS-1:0] stay_age;
  logic [BUCKET_BITS-1:0] step_age;
  logic                   stay_due;
  logic                   step_due;
  logic                   walk_due;
  logic [DIR_BITS-1:0]    walk_index;
  logic                   walk_match;
  logic [3:0]             walk_count;
  logic [2:0]             walk_held_flags;
  logic                   walk_mask0;
  logic                   walk_mask1;
  logic                   walk_advance;
  logic                   status_bad0;
  logic                   status_bad1;
  logic [2:0]             walk_flags;

  logic [BUCKET_BITS-1:0] look_bucket;
  logic [DIR_BITS-1:0]    look_index;
  logic                   look_open;
  logic                   look_match;
  logic [3:0]             look_count;
  logic [2:0]             look_flags;
  logic                   look_mask0;
  logic                   look_mask1;

  // sorter lookup
  assign lookup_state = state[lookup_index];
  assign lookup_tag = tag[lookup_index];
  assign lookup_count = count[lookup_index];

  assign status_bad0 = status_valid && !status_crc_ok && !status_link;
  assign status_bad1 = status_valid && !status_crc_ok && status_link;

  // closing walker, one bucket a cycle
  assign walk_index = next_close[DIR_BITS-1:0];
  assign close_valid = walk_due && walk_match && close_ready;
  assign walk_advance = walk_due && (!walk_match || close_ready);
  assign close_index = walk_index;
  assign close_count = walk_count;

  // a crc verdict in the closing cycle still reaches the announcement
  assign walk_flags = walk_held_flags | {1'b0, status_bad1 && walk_mask1, status_bad0 && walk_mask0};

  // A bucket is due one past the close age, where the sorter turns the last of its hits late.
  // The due flag is registered against the cur of the previous cycle, which can only close a
  // bucket later than that.
  assign stay_age = cur - next_close;
  assign step_age = cur + ~next_close;
  assign stay_due = !stay_age[15] && (stay_age[14:0] > {8'd0, close_age});
  assign step_due = !step_age[15] && (step_age[14:0] > {8'd0, close_age});

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      walk_due <= 1'b0;
    end else if (started) begin
      walk_due <= walk_advance ? step_due : stay_due;
    end
  end

  // The walker position is clocked only at the first mapping and on a step,
  // so these registers load in every cycle in which their gate is open. The
  // next bucket is always the closed one plus one.
  clock_gate u_gate_walk (
    .clk         (clk_free),
    .enable      (!rst_n || (!started && map_valid) || walk_advance),
    .test_enable (test_enable),
    .gated_clk   (walk_clock)
  );

  assign next_close = closed_bucket + 16'd1;

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      started <= 1'b0;
      closed_bucket <= '1;
    end else begin
      started <= 1'b1;
      closed_bucket <= started ? next_close : cur + ~{9'd0, close_age};
    end
  end

  // entry of the next step, read a cycle ahead; a sorter write in that cycle
  // went to a bucket that was not yet due on the same cur, so only a crc
  // verdict needs to be bypassed
  assign look_bucket = walk_advance ? next_close + 16'd1 : next_close;

  // an empty directory has no open entry, so the index is held at zero to
  // keep the entry multiplexers still
  assign look_index = look_bucket[DIR_BITS-1:0] & {DIR_BITS{busy}};
  assign look_open = state[look_index] == ENTRY_OPEN;
  assign look_match = look_open && (tag[look_index] == look_bucket[BUCKET_BITS-1:DIR_BITS]);
  assign look_count = count[look_index];
  assign look_flags = flags[look_index] | {1'b0, status_bad1 && mask1[look_index] && look_open, status_bad0 && mask0[look_index] && look_open};
  assign look_mask0 = mask0[look_index] && !(status_valid && !status_link);
  assign look_mask1 = mask1[look_index] && !(status_valid && status_link);

  // the entry words matter only with a match, which needs an occupied entry
  clock_gate u_gate_look (
    .clk         (clk_free),
    .enable      (!rst_n || busy || walk_match),
    .test_enable (test_enable),
    .gated_clk   (look_clock)
  );

  always_ff @(posedge look_clock) begin
    walk_match <= look_match;
    walk_count <= look_count;
    walk_held_flags <= look_flags;
    walk_mask0 <= look_mask0;
    walk_mask1 <= look_mask1;
  end

  // announcements
  clock_gate u_gate_announce (
    .clk         (clk_free),
    .enable      (!rst_n || close_valid || ann_valid),
    .test_enable (test_enable),
    .gated_clk   (announce_clock)
  );

  always_ff @(posedge announce_clock) begin
    if (!rst_n) begin
      ann_valid <= 1'b0;
      ann_bucket <= '0;
      ann_count <= '0;
      ann_flags <= '0;
    end else begin
      ann_valid <= close_valid;
      if (close_valid) begin
        ann_bucket <= next_close;
        ann_count <= close_count;
        ann_flags <= walk_flags;
      end
    end
  end

  // entry storage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < DIR_DEPTH; e++) begin
        state[e] <= ENTRY_FREE;
      end
    end else begin
      for (int e = 0; e < DIR_DEPTH; e++) begin
        if (write_valid && write_allocate && (write_index == DIR_BITS'(e))) begin
          state[e] <= ENTRY_OPEN;
        end else if (close_valid && (walk_index == DIR_BITS'(e))) begin
          state[e] <= ENTRY_CLOSED;
        end else if (free_valid && (free_index == DIR_BITS'(e))) begin
          state[e] <= ENTRY_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DIR_DEPTH; e++) begin
      if (write_valid && (write_index == DIR_BITS'(e))) begin
        count[e] <= write_count;
      end
      if (write_valid && write_allocate && (write_index == DIR_BITS'(e))) begin
        tag[e] <= write_tag;
      end
    end
  end

  // flags need no reset, allocation clears them
  always_ff @(posedge clk) begin
    for (int e = 0; e < DIR_DEPTH; e++) begin
      if (write_valid && write_allocate && (write_index == DIR_BITS'(e))) begin
        flags[e] <= '0;
      end else begin
        if (overflow_valid && (write_index == DIR_BITS'(e))) begin
          flags[e][2] <= 1'b1;
        end
        if (status_bad1 && mask1[e] && (state[e] == ENTRY_OPEN)) begin
          flags[e][1] <= 1'b1;
        end
        if (status_bad0 && mask0[e] && (state[e] == ENTRY_OPEN)) begin
          flags[e][0] <= 1'b1;
        end
      end
    end
  end

  // entries written by the current frame of each link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask0 <= '0;
      mask1 <= '0;
    end else begin
      for (int e = 0; e < DIR_DEPTH; e++) begin
        if ((status_valid && !status_link) || (close_valid && (walk_index == DIR_BITS'(e)))) begin
          mask0[e] <= 1'b0;
        end else if (write_valid && !write_link && (write_index == DIR_BITS'(e))) begin
          mask0[e] <= 1'b1;
        end
        if ((status_valid && status_link) || (close_valid && (walk_index == DIR_BITS'(e)))) begin
          mask1[e] <= 1'b0;
        end else if (write_valid && write_link && (write_index == DIR_BITS'(e))) begin
          mask1[e] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < DIR_DEPTH; e++) begin
      occupied[e] = state[e] != ENTRY_FREE;
    end
  end

  assign busy = |occupied;

  lookup_current : assert property (@(posedge clk_free) disable iff (!rst_n) walk_due |->
    (walk_match == ((state[walk_index] == ENTRY_OPEN) && (tag[walk_index] == next_close[BUCKET_BITS-1:DIR_BITS])))
    && (!walk_match || ((walk_count == count[walk_index]) && (walk_held_flags == flags[walk_index])
    && (walk_mask0 == mask0[walk_index]) && (walk_mask1 == mask1[walk_index]))));
  closed_with_announcement : assert property (@(posedge clk_free) disable iff (!rst_n) ann_valid |-> (closed_bucket == ann_bucket));

endmodule
