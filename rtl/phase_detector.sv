module phase_detector (
  input  logic        rf_clk,
  input  logic        rf_rst_n,
  input  logic        sys_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [23:0] nco_fraction,
  input  logic [23:0] cfg_phase_offset,
  output logic        error_valid,
  output logic [23:0] phase_error
);

  logic rf_toggle;
  logic toggle_sync;
  logic toggle_seen;
  logic stamp;

  // the only register on rf_ref
  always_ff @(posedge rf_clk or negedge rf_rst_n) begin
    if (!rf_rst_n) begin
      rf_toggle <= 1'b0;
    end else begin
      rf_toggle <= ~rf_toggle;
    end
  end

  // no reset here: the synchroniser keeps following the toggle while the detector is in reset
  sync_cell u_toggle_sync (
    .clk(sys_clk),
    .rst_n(1'b1),
    .d(rf_toggle),
    .q(toggle_sync)
  );

  // edge detector follows the toggle through reset, so a release never stamps
  always_ff @(posedge sys_clk) begin
    toggle_seen <= toggle_sync;
    if (!rst_n) begin
      stamp <= 1'b0;
    end else begin
      stamp <= toggle_sync ^ toggle_seen;
    end
  end

  // error in the stamp cycle
  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= stamp;
    end
  end

  logic error_clk;

  clock_gate u_gate_error (
    .clk(sys_clk),
    .enable(stamp || !rst_n),
    .test_enable(test_enable),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      phase_error <= 24'd0;
    end else if (stamp) begin
      phase_error <= nco_fraction - cfg_phase_offset;
    end
  end

endmodule
