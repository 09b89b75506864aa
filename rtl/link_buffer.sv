module link_buffer
  import ewa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_eof,
  input  logic        in_crc_ok,
  input  logic [31:0] in_data,
  input  logic [11:0] stamp,
  output logic        frame_drop,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_waited,
  input  logic        out_pop,

  output logic        busy
);

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ACCEPT,
    WRITE_SKIP
  } write_state_t;

  write_state_t write_state;
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic [9:0] used;
  logic [9:0] free;
  logic [4:0] needed;
  logic       header_legal;
  logic       frame_fits;
  logic       write_word;
  logic [31:0] write_data;

  logic        empty;
  logic        read_issue;
  logic        read_pending;
  logic [31:0] ram_data;
  logic [31:0] dout;
  logic        dout_valid;
  logic [31:0] queue [3];
  logic [1:0]  queue_count;
  logic [1:0]  queue_after_pop;
  logic        queue_pop;
  logic        queue_push;
  logic [2:0]  outstanding;

  // frame admission
  assign used = write_pointer - read_pointer;
  assign free = 10'd512 - used;
  assign needed = {1'b0, in_data[23:20]} + 5'd2;
  assign header_legal = (in_data[31:24] == HEADER_SYNC) && (in_data[23:20] <= 4'(MAX_FRAME_HITS));
  assign frame_fits = free >= {5'd0, needed};

  always_comb begin
    write_word = 1'b0;
    frame_drop = 1'b0;
    if (in_valid) begin
      case (write_state)
        WRITE_IDLE: begin
          if (!in_eof && header_legal) begin
            write_word = frame_fits;
            frame_drop = !frame_fits;
          end
        end
        WRITE_ACCEPT: begin
          write_word = 1'b1;
        end
        default: begin
          write_word = 1'b0;
        end
      endcase
    end
  end

  // a header keeps its arrival time in its unused bits
  assign write_data = in_eof ? {31'd0, in_crc_ok} : (write_state == WRITE_IDLE) ? {in_data[31:12], stamp} : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
    end else if (in_valid) begin
      case (write_state)
        WRITE_IDLE: begin
          if (!in_eof) begin
            if (header_legal && frame_fits) begin
              write_state <= WRITE_ACCEPT;
            end else begin
              write_state <= WRITE_SKIP;
            end
          end
        end
        default: begin
          if (in_eof) begin
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_word) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  // read side with prefetch
  assign empty = write_pointer == read_pointer;
  assign outstanding = {2'd0, read_pending} + {2'd0, dout_valid} + {1'b0, queue_count};
  assign read_issue = !empty && ((outstanding < 3'd3) || out_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read_issue) begin
      read_pointer <= read_pointer + 10'd1;
    end
  end

  sram_2p_512x32 u_ram (
    .clk           (clk),
    .write_enable  (write_word),
    .write_address (write_pointer[8:0]),
    .write_data    (write_data),
    .read_enable   (read_issue),
    .read_address  (read_pointer[8:0]),
    .read_data     (ram_data)
  );

  // read data straight into a register
  always_ff @(posedge clk) begin
    dout <= ram_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      dout_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      dout_valid <= read_pending;
    end
  end

  // the head bypasses the queue when it is empty
  assign out_valid = (queue_count != 2'd0) || dout_valid;
  assign out_data = (queue_count != 2'd0) ? queue[0] : dout;
  assign out_waited = queue_count != 2'd0;
  assign queue_pop = out_pop && (queue_count != 2'd0);
  assign queue_push = dout_valid && !(out_pop && (queue_count == 2'd0));
  assign queue_after_pop = queue_count - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (queue_push && (queue_after_pop == 2'(i))) begin
        queue[i] <= dout;
      end else if (queue_pop && (i < 2)) begin
        queue[i] <= queue[(i + 1) % 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_after_pop + {1'b0, queue_push};
    end
  end

  assign busy = !empty || read_pending || dout_valid || (queue_count != 2'd0);

  no_overrun : assert property (@(posedge clk) disable iff (!rst_n) write_word |-> (used != 10'd512));
  pop_when_valid : assert property (@(posedge clk) disable iff (!rst_n) out_pop |-> out_valid);

endmodule
