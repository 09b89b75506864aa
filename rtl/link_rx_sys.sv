module link_rx_sys (
  input  logic        scan_mode,
  input  logic        sys_clk,
  input  logic        rst_n,
  input  logic        sts_ready,
  input  logic        fifo_ready,
  input  logic        fifo_valid,
  input  logic [33:0] fifo_data,
  output logic        fifo_pop,
  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic        rx_eof,
  output logic        rx_crc_ok,
  output logic        frame_done
);

  import ewa_pkg::*;

  typedef enum logic [1:0] {
    FRAME_WAIT,
    FRAME_BODY,
    FRAME_COMPLETE
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;
  logic [3:0]   remaining;
  logic [3:0]   remaining_next;
  logic [1:0]   kind;
  logic         take;
  logic         emit;
  logic         emit_eof;
  logic         emit_crc_ok;
  logic         emit_null;

  assign kind = fifo_data[33:32];
  assign take = fifo_valid & sts_ready;

  always_comb begin
    state_next = state;
    remaining_next = remaining;
    fifo_pop = 1'b0;
    emit = 1'b0;
    emit_eof = 1'b0;
    emit_crc_ok = 1'b0;
    emit_null = 1'b0;
    case (state)
      FRAME_WAIT: begin
        // anything but a header is dropped here
        if (take) begin
          fifo_pop = 1'b1;
          if (kind == KIND_HEADER) begin
            emit = 1'b1;
            remaining_next = fifo_data[23:20];
            state_next = FRAME_BODY;
          end
        end
      end
      FRAME_BODY: begin
        if (!fifo_ready) begin
          state_next = FRAME_COMPLETE;
        end else if (take) begin
          if (kind == KIND_HIT && remaining != 4'd0) begin
            fifo_pop = 1'b1;
            emit = 1'b1;
            remaining_next = remaining - 4'd1;
          end else if (kind == KIND_STATUS && remaining == 4'd0) begin
            fifo_pop = 1'b1;
            emit = 1'b1;
            emit_eof = 1'b1;
            emit_crc_ok = fifo_data[0];
            state_next = FRAME_WAIT;
          end else begin
            state_next = FRAME_COMPLETE;
          end
        end
      end
      default: begin
        // cut frame: null words up to the header's count, then a failed status
        if (sts_ready) begin
          emit = 1'b1;
          emit_null = 1'b1;
          if (remaining != 4'd0) begin
            remaining_next = remaining - 4'd1;
          end else begin
            emit_eof = 1'b1;
            state_next = FRAME_WAIT;
          end
        end
      end
    endcase
  end

  // the frame state is clocked only while a word waits, a frame is open, an output is set or in reset
  logic state_enable;
  logic state_clk;

  assign state_enable = fifo_valid | (state != FRAME_WAIT) | rx_valid | ~rst_n;

  clock_gate u_gate_state (
    .clk(sys_clk),
    .enable(state_enable),
    .test_enable(scan_mode),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state <= FRAME_WAIT;
      rx_valid <= 1'b0;
      rx_eof <= 1'b0;
      rx_crc_ok <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      state <= state_next;
      rx_valid <= emit;
      rx_eof <= emit_eof;
      rx_crc_ok <= emit_crc_ok;
      frame_done <= emit_eof;
    end
  end

  always_ff @(posedge state_clk) begin
    remaining <= remaining_next;
  end

  // the word register is clocked only when a word goes out
  logic word_clk;

  clock_gate u_gate_word (
    .clk(sys_clk),
    .enable(emit),
    .test_enable(scan_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (emit) begin
      rx_data <= emit_null ? 32'd0 : fifo_data[31:0];
    end
  end

endmodule
