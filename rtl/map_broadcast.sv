module map_broadcast (
  input  logic        sys_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [39:0] nco_phase,
  input  logic [13:0] time_now,
  input  logic [23:0] rate,
  output logic        map_strobe,
  output logic [39:0] map_phase,
  output logic [13:0] map_time,
  output logic [23:0] map_rate
);

  logic [1:0] count;
  logic       load;
  logic       words_clk;

  assign load = count == 2'd3;

  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      map_strobe <= 1'b0;
    end else begin
      count <= count + 2'd1;
      map_strobe <= load;
    end
  end

  // the words change only in the strobe cycle, so their clock runs only then
  clock_gate u_gate_words (
    .clk(sys_clk),
    .enable(load || !rst_n),
    .test_enable(test_enable),
    .gated_clk(words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (!rst_n) begin
      map_phase <= 40'd0;
      map_time <= 14'd0;
      map_rate <= 24'd0;
    end else if (load) begin
      map_phase <= nco_phase;
      map_time <= time_now;
      map_rate <= rate;
    end
  end

endmodule
