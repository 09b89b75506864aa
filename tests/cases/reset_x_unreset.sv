module reset_x_unreset (
  input  logic clock,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic done
);

  always_ff @(posedge clock) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
  end

  // done has no reset, so it stays unknown until the first start
  always_ff @(posedge clock) begin
    if (start)
      done <= busy;
  end

endmodule
