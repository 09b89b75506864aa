module reset_ctrl #(
  parameter int LINKS = 8,
  parameter int PARTITIONS = 4
) (
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  sys_clk,
  input  logic [LINKS-1:0]      lnk_clk,
  input  logic                  out_clk,
  input  logic                  rf_clk,
  input  logic [LINKS+1:0]      soft_reset,
  output logic                  sys_rst_n,
  output logic                  data_rst_n,
  output logic [PARTITIONS-1:0] part_rst_n,
  output logic [LINKS-1:0]      lnk_rst_n,
  output logic                  out_rst_n,
  output logic                  rf_rst_n
);

  logic                  reset_clear_n;
  logic                  sys_sync;
  logic                  sys_hold_n;
  logic                  data_clear_n;
  logic                  data_sync;
  logic                  data_hold_n;
  logic [PARTITIONS-1:0] part_hold_n;
  logic [LINKS-1:0]      lnk_clear_n;
  logic [LINKS-1:0]      lnk_sync;
  logic                  out_clear_n;
  logic                  out_sync;
  logic                  rf_sync;

  // scan holds every reset inactive
  assign reset_clear_n = rst_n | scan_mode;

  // sys_clk
  sync_cell u_sys_sync (
    .clk(sys_clk),
    .rst_n(reset_clear_n),
    .d(1'b1),
    .q(sys_sync)
  );

  always_ff @(posedge sys_clk) begin
    sys_hold_n <= sys_sync;
  end

  assign sys_rst_n = sys_hold_n | scan_mode;

  // sys_clk datapath, with its own soft reset
  assign data_clear_n = (rst_n & ~soft_reset[LINKS+1]) | scan_mode;

  sync_cell u_data_sync (
    .clk(sys_clk),
    .rst_n(data_clear_n),
    .d(1'b1),
    .q(data_sync)
  );

  // the top's copy and the partitions' copies come from one stage so that all are released together
  always_ff @(posedge sys_clk) begin
    data_hold_n <= data_sync;
    part_hold_n <= {PARTITIONS{data_sync}};
  end

  assign data_rst_n = data_hold_n | scan_mode;
  assign part_rst_n = part_hold_n | {PARTITIONS{scan_mode}};

  // lnk_clk, with the soft resets
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    assign lnk_clear_n[link] = (rst_n & ~soft_reset[link]) | scan_mode;

    sync_cell u_lnk_sync (
      .clk(lnk_clk[link]),
      .rst_n(lnk_clear_n[link]),
      .d(1'b1),
      .q(lnk_sync[link])
    );
  end

  assign lnk_rst_n = lnk_sync | {LINKS{scan_mode}};

  // out_clk
  assign out_clear_n = (rst_n & ~soft_reset[LINKS]) | scan_mode;

  sync_cell u_out_sync (
    .clk(out_clk),
    .rst_n(out_clear_n),
    .d(1'b1),
    .q(out_sync)
  );

  assign out_rst_n = out_sync | scan_mode;

  // rf_ref
  sync_cell u_rf_sync (
    .clk(rf_clk),
    .rst_n(reset_clear_n),
    .d(1'b1),
    .q(rf_sync)
  );

  assign rf_rst_n = rf_sync | scan_mode;

endmodule
