module merge_activity_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic [7:0] idle_hold,
  input  logic       activity,
  output logic       enable
);

  logic [7:0] hold;
  logic       holding;
  logic       monitor_clk;

  assign holding = hold != 8'd0;

  // once the hang-over has run out and the gates are shut, nothing here changes until new activity
  clock_gate u_gate_monitor (
    .clk(clk),
    .enable(activity || holding || enable || !rst_n),
    .test_enable(test_enable),
    .gated_clk(monitor_clk)
  );

  // hang-over count
  always_ff @(posedge monitor_clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (activity) begin
      hold <= idle_hold;
    end else if (holding) begin
      hold <= hold - 8'd1;
    end
  end

  // every clock runs during reset so that synchronous resets take effect
  always_ff @(posedge monitor_clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= activity || holding;
    end
  end

endmodule
