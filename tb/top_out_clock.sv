module top_out_clock (
  output logic out_clk
);
  timeunit 1ns;
  timeprecision 1ps;

  real period_ns = 10.0;
  bit stopped;

  initial begin
    out_clk = 1'b0;
    #0.613;
    forever begin
      if (stopped) begin
        #(period_ns);
      end else begin
        out_clk = 1'b1;
        #(period_ns / 2.0);
        out_clk = 1'b0;
        #(period_ns / 2.0);
      end
    end
  end

endmodule
