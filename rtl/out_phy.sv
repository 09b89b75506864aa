module out_phy
  import ewa_pkg::*;
(
  input  logic        out_clk,
  input  logic        rst_n,

  input  logic        fifo_empty,
  input  logic [31:0] fifo_data,
  output logic        fifo_read,

  output logic [31:0] out_data
);

  logic [31:0] word_q;
  logic [31:0] data_q;

  assign fifo_read = !fifo_empty;

  // idle words while the fifo is empty or in reset
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      word_q <= OUT_IDLE;
      data_q <= OUT_IDLE;
    end else begin
      word_q <= fifo_empty ? OUT_IDLE : fifo_data;
      data_q <= word_q;
    end
  end

  assign out_data = data_q;

endmodule
