module map_broadcast (
  input  logic        scan_mode,
  input  logic        sys_clk,
  input  logic        rst_n,
  input  logic [39:0] nco_phase,
  input  logic [13:0] time_now,
  input  logic [23:0] rate,
  output logic        map_strobe,
  output logic [39:0] map_phase,
  output logic [13:0] map_time,
  output logic [23:0] map_rate
);

  logic [1:0] count;

  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      map_strobe <= 1'b0;
    end else begin
      count <= count + 2'd1;
      map_strobe <= count == 2'd3;
    end
  end

  // the words change only in the strobe cycle, so their clock runs in that cycle and in reset
  logic words_enable;
  logic words_clk;

  assign words_enable = (count == 2'd3) | ~rst_n;

  clock_gate u_gate_words (
    .clk(sys_clk),
    .enable(words_enable),
    .test_enable(scan_mode),
    .gated_clk(words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (!rst_n) begin
      map_phase <= 40'd0;
      map_time <= 14'd0;
      map_rate <= 24'd0;
    end else begin
      map_phase <= nco_phase;
      map_time <= time_now;
      map_rate <= rate;
    end
  end

endmodule
