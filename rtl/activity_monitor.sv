module activity_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic [7:0] idle_hold,

  input  logic [1:0] link_activity,
  input  logic       core_activity,
  input  logic       merge_activity,

  output logic [1:0] link_enable,
  output logic       core_enable,
  output logic       merge_enable
);

  logic       any_activity;
  logic [7:0] hold;
  logic       holding;
  logic       monitor_clk;

  assign any_activity = (|link_activity) || core_activity || merge_activity;
  assign holding = hold != 8'd0;

  // the count and the enables change only while something is active or still held
  clock_gate u_gate_monitor (
    .clk         (clk),
    .enable      (!rst_n || any_activity || holding || (|link_enable) || core_enable || merge_enable),
    .test_enable (test_enable),
    .gated_clk   (monitor_clk)
  );

  // hang-over count
  always_ff @(posedge monitor_clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (any_activity) begin
      hold <= idle_hold;
    end else if (holding) begin
      hold <= hold - 8'd1;
    end
  end

  // every clock runs during reset so that synchronous resets take effect
  always_ff @(posedge monitor_clk) begin
    if (!rst_n) begin
      link_enable <= '1;
      core_enable <= 1'b1;
      merge_enable <= 1'b1;
    end else begin
      link_enable <= link_activity | {2{holding}};
      core_enable <= core_activity || holding;
      merge_enable <= merge_activity || holding;
    end
  end

endmodule
