module link_capture (
  input  logic       lnk_clk,
  input  logic [3:0] lnk_data,
  output logic [7:0] byte_data
);

  logic [3:0] rise_data;
  logic [3:0] fall_data;

  // the two registers of a lane sit on separate clock branches with their own data delays
  always_ff @(posedge lnk_clk) begin
    rise_data <= lnk_data;
  end

  always_ff @(negedge lnk_clk) begin
    fall_data <= lnk_data;
  end

  assign byte_data = {rise_data, fall_data};

endmodule
