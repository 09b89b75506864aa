module remap
  import ewa_pkg::*;
#(
  parameter int SIDE_BITS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    operand_enable,

  input  logic                    in_valid,
  input  logic [STAMP_BITS-1:0]   in_timestamp,
  input  logic [SIDE_BITS-1:0]     in_side,

  input  logic [TIME_BITS-1:0]    map_time,
  input  logic [RATE_BITS-1:0]    map_rate,
  input  logic [PHASE_BITS-1:0]   map_phase,

  output logic                    out_valid,
  output logic [BUCKET_BITS-1:0]  out_bucket,
  output logic [9:0]              out_phase,
  output logic [SIDE_BITS-1:0]     out_side
);

  logic signed [STAMP_BITS-1:0] difference;
  logic signed [23:0]           partial [4];
  logic                         valid1;
  logic                         valid2;
  logic [SIDE_BITS-1:0]          side1;
  logic [SIDE_BITS-1:0]          side2;
  logic signed [41:0]           product;
  logic signed [41:0]           product_sum;
  logic [PHASE_BITS-1:0]        mapped;
  logic [TIME_BITS-1:0]         time_operand;
  logic [RATE_BITS-1:0]         rate_operand;

  // The mapping words change every strobe, so the multiplier would follow them
  // with no hit to map. Its operands are held at zero while the core enable is
  // low, which it never is with a word here, since a word reaches the remap
  // only from a link buffer that has already raised it.
  assign time_operand = map_time & {TIME_BITS{operand_enable}};
  assign rate_operand = map_rate & {RATE_BITS{operand_enable}};

  // stage 1: difference and four 18x6 partial products
  assign difference = in_timestamp - {time_operand, 4'd0};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      partial[k] <= 24'(difference * $signed({1'b0, rate_operand[6*k +: 6]}));
    end
    side1 <= in_side;
  end

  // stage 2: shifted sum of the partial products
  assign product_sum = 42'(partial[0])
                     + (42'(partial[1]) <<< 6)
                     + (42'(partial[2]) <<< 12)
                     + (42'(partial[3]) <<< 18);

  always_ff @(posedge clk) begin
    product <= product_sum;
    side2 <= side1;
  end

  // stage 3: add to the mapped phase
  assign mapped = map_phase + {{2{product[41]}}, product[41:4]};

  always_ff @(posedge clk) begin
    out_bucket <= mapped[39:24];
    out_phase <= mapped[23:14];
    out_side <= side2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      out_valid <= valid2;
    end
  end

endmodule
