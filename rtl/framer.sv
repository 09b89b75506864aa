module framer
  import ewa_pkg::*;
(
  input  logic                     sys_clk,
  input  logic                     rst_n,

  input  logic                     bnd_valid,
  input  logic [BOUNDARY_BITS-1:0] bnd_entry,
  output logic                     bnd_pop,

  input  logic                     buf_written,
  output logic                     buf_rd_request,
  output logic [10:0]              buf_rd_addr,
  input  logic                     buf_rd_accept,
  input  logic [31:0]              buf_rd_data,
  output logic                     buf_freed,

  input  logic                     out_reset,
  input  logic                     out_full,
  output logic                     out_write,
  output logic [31:0]              out_data,
  output logic                     busy
);

  localparam int READ_LATENCY = 3;
  localparam int SKID_DEPTH = 8;

  // boundary entry fields
  logic        entry_drop;
  logic [1:0]  entry_partition;
  logic [15:0] entry_bucket;
  logic [3:0]  entry_count;
  logic [2:0]  entry_flags;
  logic [11:0] entry_dropped;
  logic [15:0] entry_drop_bucket;

  assign entry_drop = bnd_entry[28];
  assign entry_partition = bnd_entry[24:23];
  assign entry_bucket = bnd_entry[22:7];
  assign entry_count = bnd_entry[6:3];
  assign entry_flags = bnd_entry[2:0];
  assign entry_dropped = bnd_entry[27:16];
  assign entry_drop_bucket = bnd_entry[15:0];

  // progress through the head entry
  logic [3:0]  hits_sent_q;
  logic [11:0] marker_bucket_q;
  logic        force_marker_q;
  logic [10:0] read_pointer_q;
  logic [11:0] available_q;

  // words in flight and the skid queue behind them
  logic [READ_LATENCY-1:0]        pipe_valid_q;
  logic [READ_LATENCY-1:0]        pipe_read_q;
  logic [READ_LATENCY-1:0][31:0]  pipe_word_q;
  logic [SKID_DEPTH-1:0][31:0]    skid_q;
  logic [2:0] skid_write_q;
  logic [2:0] skid_read_q;
  logic [3:0] skid_used_q;
  logic [2:0] in_flight;

  logic can_issue;
  logic hits_left;
  logic marker_due;
  logic [15:0] marker_bucket;
  logic issue;
  logic issue_read;
  logic [31:0] issue_word;
  logic entry_done;
  logic skid_push;
  logic skid_pop;
  logic [31:0] landing_word;

  always_comb begin
    in_flight = '0;
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      in_flight = in_flight + {2'd0, pipe_valid_q[stage]};
    end
  end

  // the skid queue holds everything in flight when the fifo fills
  assign can_issue = bnd_valid && !out_reset && (skid_used_q + {1'b0, in_flight} < 4'(SKID_DEPTH));
  assign hits_left = !entry_drop && (hits_sent_q != entry_count);
  assign marker_bucket = entry_drop ? entry_drop_bucket : entry_bucket;
  assign marker_due = force_marker_q || (hits_left && entry_bucket[15:4] != marker_bucket_q);

  // next word of the head entry
  always_comb begin
    buf_rd_request = 1'b0;
    issue = 1'b0;
    issue_read = 1'b0;
    issue_word = OUT_IDLE;
    entry_done = 1'b0;
    if (can_issue) begin
      if (marker_due) begin
        issue = 1'b1;
        issue_word = {1'b1, OUT_KIND_MARKER, 12'd0, marker_bucket};
      end else if (entry_drop) begin
        issue = 1'b1;
        issue_word = {1'b1, OUT_KIND_DROP, entry_dropped, entry_drop_bucket};
        entry_done = 1'b1;
      end else if (hits_left) begin
        buf_rd_request = available_q != 12'd0;
        issue = buf_rd_accept;
        issue_read = buf_rd_accept;
        entry_done = buf_rd_accept && (hits_sent_q + 4'd1 == entry_count) && (entry_flags == 3'd0);
      end else begin
        issue = 1'b1;
        issue_word = {1'b1, OUT_KIND_WINDOW, entry_partition, entry_flags, 7'd0, entry_bucket};
        entry_done = 1'b1;
      end
    end
  end

  assign bnd_pop = entry_done;
  assign buf_rd_addr = read_pointer_q;
  assign buf_freed = issue_read;

  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      hits_sent_q <= '0;
      marker_bucket_q <= '0;
      force_marker_q <= 1'b1;
      read_pointer_q <= '0;
      available_q <= '0;
    end else begin
      if (entry_done) begin
        hits_sent_q <= '0;
      end else if (issue_read) begin
        hits_sent_q <= hits_sent_q + 4'd1;
      end

      // Lost output words leave the receiver without its bucket marker, so a marker goes out
      // ahead of the next word of any kind.
      if (out_reset) begin
        force_marker_q <= 1'b1;
      end else if (issue && marker_due) begin
        force_marker_q <= 1'b0;
        marker_bucket_q <= marker_bucket[15:4];
      end

      if (issue_read) begin
        read_pointer_q <= read_pointer_q + 11'd1;
      end
      available_q <= available_q + {11'd0, buf_written} - {11'd0, issue_read};
    end
  end

  // issued words wait for the buffer read so that order holds
  always_ff @(posedge sys_clk) begin
    if (!rst_n || out_reset) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[READ_LATENCY-2:0], issue};
    end
  end

  always_ff @(posedge sys_clk) begin
    pipe_read_q <= {pipe_read_q[READ_LATENCY-2:0], issue_read};
    pipe_word_q <= {pipe_word_q[READ_LATENCY-2:0], issue_word};
  end

  assign landing_word = pipe_read_q[READ_LATENCY-1] ? buf_rd_data : pipe_word_q[READ_LATENCY-1];
  assign skid_push = pipe_valid_q[READ_LATENCY-1];
  assign skid_pop = (skid_used_q != 4'd0) && !out_full && !out_reset;

  always_ff @(posedge sys_clk) begin
    if (skid_push) begin
      skid_q[skid_write_q] <= landing_word;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (!rst_n || out_reset) begin
      skid_write_q <= '0;
      skid_read_q <= '0;
      skid_used_q <= '0;
    end else begin
      skid_write_q <= skid_write_q + {2'd0, skid_push};
      skid_read_q <= skid_read_q + {2'd0, skid_pop};
      skid_used_q <= skid_used_q + {3'd0, skid_push} - {3'd0, skid_pop};
    end
  end

  assign out_write = skid_pop;
  assign out_data = skid_q[skid_read_q];

  assign busy = (|pipe_valid_q) || (skid_used_q != 4'd0) || (available_q != 12'd0) || (hits_sent_q != 4'd0);

endmodule
