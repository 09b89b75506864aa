module time_counter (
  input  logic        sys_clk,
  input  logic        rst_n,
  input  logic        time_sync,
  output logic [13:0] time_now
);

  logic        sync_seen;
  logic [13:0] count;

  // capture register beside the pad
  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      sync_seen <= 1'b0;
    end else begin
      sync_seen <= time_sync;
    end
  end

  // the cycle after time_sync is taken reads zero
  assign time_now = sync_seen ? 14'd0 : count;

  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      count <= 14'd0;
    end else begin
      count <= time_now + 14'd1;
    end
  end

endmodule
