module link_rx #(
  parameter int FIFO_ADDR_BITS = 2
) (
  input  logic        scan_mode,

  input  logic        lnk_clk,
  input  logic        lnk_rst_n,
  input  logic [3:0]  lnk_data,

  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        cfg_enable,
  input  logic        sts_ready,
  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic        rx_eof,
  output logic        rx_crc_ok,
  output logic        sts_locked,
  output logic        sts_crc_error,
  output logic        sts_frame
);

  logic [7:0]  byte_data;
  logic        link_enable;
  logic        fifo_push;
  logic [33:0] fifo_write_data;
  logic        fifo_full;
  logic        fifo_write_ready;
  logic        fifo_pop;
  logic        fifo_valid;
  logic [33:0] fifo_read_data;
  logic        fifo_read_ready;
  logic        locked;
  logic        crc_error_toggle;
  logic        crc_error_sync;
  logic        crc_error_seen;

  // lnk_clk side
  link_capture u_capture (
    .lnk_clk(lnk_clk),
    .lnk_data(lnk_data),
    .byte_data(byte_data)
  );

  sync_cell u_enable_sync (
    .clk(lnk_clk),
    .rst_n(1'b1),
    .d(cfg_enable),
    .q(link_enable)
  );

  link_frame u_frame (
    .scan_mode(scan_mode),
    .lnk_clk(lnk_clk),
    .rst_n(lnk_rst_n),
    .byte_data(byte_data),
    .link_enable(link_enable),
    .fifo_ready(fifo_write_ready),
    .fifo_full(fifo_full),
    .fifo_push(fifo_push),
    .fifo_data(fifo_write_data),
    .locked(locked),
    .crc_error_toggle(crc_error_toggle)
  );

  // crossing; a word comes every 80 ns and the partition takes one a cycle, so four entries do
  async_fifo #(
    .WIDTH(34),
    .ADDR_BITS(FIFO_ADDR_BITS)
  ) u_fifo (
    .scan_mode(scan_mode),
    .wr_clk(lnk_clk),
    .wr_rst_n(lnk_rst_n),
    .wr_push(fifo_push),
    .wr_data(fifo_write_data),
    .wr_full(fifo_full),
    .wr_ready(fifo_write_ready),
    .rd_clk(sys_clk),
    .rd_rst_n(sys_rst_n),
    .rd_pop(fifo_pop),
    .rd_valid(fifo_valid),
    .rd_data(fifo_read_data),
    .rd_ready(fifo_read_ready)
  );

  // sys_clk side
  link_rx_sys u_sys (
    .scan_mode(scan_mode),
    .sys_clk(sys_clk),
    .rst_n(sys_rst_n),
    .sts_ready(sts_ready),
    .fifo_ready(fifo_read_ready),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_read_data),
    .fifo_pop(fifo_pop),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_eof(rx_eof),
    .rx_crc_ok(rx_crc_ok),
    .frame_done(sts_frame)
  );

  // status flags; a lnk_clk reset clears the toggle, so edges are ignored while the fifo is in reset
  sync_cell #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(sys_clk),
    .rst_n(1'b1),
    .d({locked, crc_error_toggle}),
    .q({sts_locked, crc_error_sync})
  );

  always_ff @(posedge sys_clk) begin
    crc_error_seen <= crc_error_sync;
    sts_crc_error <= (crc_error_sync ^ crc_error_seen) & fifo_read_ready;
  end

endmodule
