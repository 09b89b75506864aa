module nco (
  input  logic        sys_clk,
  input  logic        rst_n,
  input  logic [23:0] rate,
  output logic [39:0] phase
);

  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      phase <= 40'd0;
    end else begin
      phase <= phase + {16'd0, rate};
    end
  end

endmodule
