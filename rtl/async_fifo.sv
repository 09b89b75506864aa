module async_fifo #(
  parameter int WIDTH = 34,
  parameter int ADDR_BITS = 3
) (
  input  logic             scan_mode,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_ready
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic                 union_clear_n;
  logic                 wr_sync;
  logic                 rd_sync;
  logic                 wr_side_rst_n;
  logic                 rd_side_rst_n;

  logic [WIDTH-1:0]     storage [DEPTH];

  logic [ADDR_BITS:0]   wr_binary;
  logic [ADDR_BITS:0]   wr_binary_next;
  logic [ADDR_BITS:0]   wr_gray;
  logic [ADDR_BITS:0]   rd_gray_at_wr;
  logic                 wr_enable;

  logic [ADDR_BITS:0]   rd_binary;
  logic [ADDR_BITS:0]   rd_binary_next;
  logic [ADDR_BITS:0]   rd_gray;
  logic [ADDR_BITS:0]   wr_gray_at_rd;
  logic                 rd_enable;

  // each side is held in reset by either domain's reset
  assign union_clear_n = (wr_rst_n & rd_rst_n) | scan_mode;

  sync_cell u_wr_reset_sync (
    .clk(wr_clk),
    .rst_n(union_clear_n),
    .d(1'b1),
    .q(wr_sync)
  );

  sync_cell u_rd_reset_sync (
    .clk(rd_clk),
    .rst_n(union_clear_n),
    .d(1'b1),
    .q(rd_sync)
  );

  assign wr_side_rst_n = wr_sync | scan_mode;
  assign rd_side_rst_n = rd_sync | scan_mode;
  assign wr_ready = wr_side_rst_n;
  assign rd_ready = rd_side_rst_n;

  // write side
  assign wr_full = wr_gray == {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]};
  assign wr_enable = wr_push & ~wr_full & wr_side_rst_n;
  assign wr_binary_next = wr_binary + 1'b1;

  // pointers clear asynchronously, so a stopped clock on the far side cannot leave a stale pointer
  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_enable) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // storage is clocked only in a write cycle, so a link that sends idle frames leaves it still
  logic storage_clk;

  clock_gate u_gate_storage (
    .clk(wr_clk),
    .enable(wr_enable),
    .test_enable(scan_mode),
    .gated_clk(storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (wr_enable) begin
      storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  sync_cell #(
    .WIDTH(ADDR_BITS + 1)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_side_rst_n),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  // read side
  assign rd_valid = (rd_gray != wr_gray_at_rd) & rd_side_rst_n;
  assign rd_enable = rd_pop & rd_valid;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data = storage[rd_binary[ADDR_BITS-1:0]];

  // the read pointers are clocked only in a read cycle, so an empty FIFO leaves them still
  logic read_clk;

  clock_gate u_gate_read (
    .clk(rd_clk),
    .enable(rd_enable),
    .test_enable(scan_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_enable) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  sync_cell #(
    .WIDTH(ADDR_BITS + 1)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_side_rst_n),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

endmodule
