module top_out_checker (
  input logic        out_clk,
  input logic        out_clk_fwd,
  input logic [31:0] out_data,
  input logic        checks_on
);
  timeunit 1ns;
  timeprecision 1ps;
  import top_bench_pkg::*;

  real last_fwd_rise = -100.0;
  real last_change = -100.0;

  // decode on the forwarded clock, in the middle of the data eye
  always @(posedge out_clk_fwd) begin
    if (checks_on) begin
      if ($isunknown(out_data))
        fail($sformatf("out_data is unknown (%08h)", out_data));
      else
        on_word(out_data, $realtime);
      if ($realtime - last_change < 3.5)
        fail($sformatf("out_data changed %0.2f ns before the out_clk_fwd rise", $realtime - last_change));
    end
    last_fwd_rise = $realtime;
  end

  always @(out_data) begin
    if (checks_on && $realtime - last_fwd_rise < 1.5)
      fail($sformatf("out_data changed %0.2f ns after the out_clk_fwd rise", $realtime - last_fwd_rise));
    last_change = $realtime;
  end

  // forwarded clock follows out_clk inverted
  always @(out_clk) begin
    #1;
    if (checks_on && out_clk_fwd !== ~out_clk)
      fail($sformatf("out_clk_fwd is %b while out_clk is %b", out_clk_fwd, out_clk));
  end

endmodule
