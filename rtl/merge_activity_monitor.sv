module merge_activity_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] idle_hold,
  input  logic       activity,
  output logic       enable
);

  logic [7:0] hold;
  logic       holding;

  assign holding = hold != 8'd0;

  // hang-over count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (activity) begin
      hold <= idle_hold;
    end else if (holding) begin
      hold <= hold - 8'd1;
    end
  end

  // every clock runs during reset so that synchronous resets take effect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= activity || holding;
    end
  end

endmodule
