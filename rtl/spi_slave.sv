module spi_slave (
  input  logic        scan_mode,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        sys_clk,
  input  logic        rst_n,
  input  logic        gate_test_enable,
  output logic        read_request,
  output logic        write_request,
  output logic [6:0]  request_address,
  output logic [15:0] request_data,
  input  logic [15:0] read_data
);

  logic        cs_clear_n;
  logic [5:0]  bit_count;
  logic [14:0] shift_in;
  logic        command_write;
  logic        read_toggle;
  logic        write_toggle;
  logic        status_seen;
  logic [15:0] shift_out;

  logic        reset_seen;
  logic [15:0] read_hold;
  logic        read_sync;
  logic        write_sync;
  logic        read_seen;
  logic        write_seen;
  logic        hold_clk;

  // spi_sck side, cleared while the chip select is high
  assign cs_clear_n = ~spi_cs_n | scan_mode;

  always_ff @(posedge spi_sck or negedge cs_clear_n) begin
    if (!cs_clear_n) begin
      bit_count <= 6'd0;
      shift_in <= 15'd0;
    end else begin
      shift_in <= {shift_in[13:0], spi_mosi};
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end
    end
  end

  // held request words and toggles outlive the chip select; the sys_clk reset clears them
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      request_address <= 7'd0;
      request_data <= 16'd0;
      read_toggle <= 1'b0;
      write_toggle <= 1'b0;
    end else begin
      if (bit_count == 6'd7) begin
        command_write <= shift_in[6];
        request_address <= {shift_in[5:0], spi_mosi};
        read_toggle <= ~read_toggle;
      end
      if (bit_count == 6'd31 && command_write) begin
        request_data <= {shift_in[14:0], spi_mosi};
        write_toggle <= ~write_toggle;
      end
    end
  end

  sync_cell u_status_sync (
    .clk(spi_sck),
    .rst_n(cs_clear_n),
    .d(reset_seen),
    .q(status_seen)
  );

  // miso, launched on the falling edge
  always_ff @(negedge spi_sck or negedge cs_clear_n) begin
    if (!cs_clear_n) begin
      shift_out <= 16'd0;
    end else if (bit_count == 6'd8) begin
      shift_out <= {status_seen, 15'd0};
    end else if (bit_count == 6'd16) begin
      shift_out <= read_hold;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

  // sys_clk side; the reset clears the toggles and their synchroniser together, and the edge
  // detectors follow the synchroniser, so leaving reset never replays a request
  sync_cell #(
    .WIDTH(2)
  ) u_toggle_sync (
    .clk(sys_clk),
    .rst_n(rst_n),
    .d({write_toggle, read_toggle}),
    .q({write_sync, read_sync})
  );

  always_ff @(posedge sys_clk) begin
    read_seen <= read_sync;
    write_seen <= write_sync;
    if (!rst_n) begin
      read_request <= 1'b0;
      write_request <= 1'b0;
    end else begin
      read_request <= read_sync ^ read_seen;
      write_request <= write_sync ^ write_seen;
    end
  end

  clock_gate u_gate_read (
    .clk(sys_clk),
    .enable(read_request || !rst_n),
    .test_enable(gate_test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      read_hold <= 16'd0;
    end else if (read_request) begin
      reset_seen <= 1'b0;
      read_hold <= read_data;
    end
  end

endmodule
