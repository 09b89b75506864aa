module top_spi_master (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso,
  input  logic checks_on
);
  timeunit 1ns;
  timeprecision 1ps;
  import top_bench_pkg::*;

  real half_ns = 50.0;
  real last_fall = -100.0;
  real last_select = -100.0;
  bit busy;

  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  task automatic transfer(input bit write, input logic [6:0] address, input logic [15:0] data_in,
                          output logic [7:0] status, output logic [15:0] data_out);
    logic [31:0] request;
    logic [31:0] response;
    wait (!busy);
    busy = 1;
    request = {write, address, 8'h00, data_in};
    spi_cs_n = 1'b0;
    last_select = $realtime;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      spi_mosi = request[bit_index];
      #(half_ns);
      spi_sck = 1'b1;
      response[bit_index] = spi_miso;
      #(half_ns);
      spi_sck = 1'b0;
      last_fall = $realtime;
    end
    #(half_ns);
    spi_cs_n = 1'b1;
    last_select = $realtime;
    spi_mosi = 1'b0;
    #(2 * half_ns);
    status = response[23:16];
    data_out = response[15:0];
    busy = 0;
  endtask

  // miso moves only on a falling spi_sck or a select edge, and rests low while deselected
  always @(spi_miso) begin
    if (checks_on) begin
      if ($isunknown(spi_miso))
        fail("spi_miso is unknown");
      else if (spi_cs_n && spi_miso)
        fail("spi_miso is high while spi_cs_n is high");
      else if (!spi_cs_n && $realtime != last_fall && $realtime != last_select)
        fail($sformatf("spi_miso changed %0.1f ns after the falling spi_sck edge", $realtime - last_fall));
    end
  end

  always @(posedge spi_cs_n) begin
    #1;
    if (checks_on && spi_miso !== 1'b0)
      fail("spi_miso does not return low after spi_cs_n rises");
  end

endmodule
