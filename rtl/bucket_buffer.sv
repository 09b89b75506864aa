module bucket_buffer (
  input  logic                  sys_clk,
  input  logic                  rst_n,

  input  logic                  wr_valid,
  input  logic [10:0]           wr_addr,
  input  logic [31:0]           wr_data,

  input  logic                  rd_request,
  input  logic [10:0]           rd_addr,
  output logic                  rd_accept,
  output logic                  rd_valid,
  output logic [31:0]           rd_data,

  output logic [3:0]            bank_men,
  output logic [3:0]            bank_wen,
  output logic [3:0]            bank_ren,
  output logic [3:0][8:0]       bank_addr,
  output logic [3:0][31:0]      bank_din,
  input  logic [3:0][31:0]      bank_dout,
  output logic                  busy
);

  logic [1:0] wr_bank;
  logic [1:0] rd_bank;
  logic       conflict;

  logic [3:0]       men_q;
  logic [3:0]       wen_q;
  logic [3:0]       ren_q;
  logic [3:0][8:0]  addr_q;
  logic [3:0][31:0] din_q;

  logic [3:0][31:0] dout_q;
  logic [2:0]      read_stage_q;
  logic [2:0][1:0] read_bank_q;

  assign wr_bank = wr_addr[1:0];
  assign rd_bank = rd_addr[1:0];

  // the write always wins a bank, the read waits a cycle
  assign conflict = wr_valid && (wr_bank == rd_bank);
  assign rd_accept = rd_request && !conflict;

  // macro inputs straight from registers
  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      men_q <= '0;
      wen_q <= '0;
      ren_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        men_q[bank] <= (wr_valid && wr_bank == 2'(bank)) || (rd_accept && rd_bank == 2'(bank));
        wen_q[bank] <= wr_valid && wr_bank == 2'(bank);
        ren_q[bank] <= rd_accept && rd_bank == 2'(bank);
      end
    end
  end

  always_ff @(posedge sys_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (wr_valid && wr_bank == 2'(bank)) begin
        addr_q[bank] <= wr_addr[10:2];
        din_q[bank] <= wr_data;
      end else if (rd_accept && rd_bank == 2'(bank)) begin
        addr_q[bank] <= rd_addr[10:2];
      end
    end
  end

  assign bank_men = men_q;
  assign bank_wen = wen_q;
  assign bank_ren = ren_q;
  assign bank_addr = addr_q;
  assign bank_din = din_q;

  // read return: macro inputs, macro read, dout register
  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      read_stage_q <= '0;
    end else begin
      read_stage_q <= {read_stage_q[1:0], rd_accept};
    end
  end

  always_ff @(posedge sys_clk) begin
    read_bank_q <= {read_bank_q[1:0], rd_bank};
  end

  // every dout lands in its own register with no logic in front
  always_ff @(posedge sys_clk) begin
    dout_q <= bank_dout;
  end

  assign busy = (|men_q) || (|read_stage_q);

  assign rd_valid = read_stage_q[2];
  assign rd_data = dout_q[read_bank_q[2]];

endmodule
