module top_rf_source (
  output logic rf_ref
);
  timeunit 1ns;
  timeprecision 1ps;
  import top_bench_pkg::*;

  real start_ns = 7.31;
  real drift_ns_per_period;
  real step_ns;
  real resume_ns;
  bit stopped;

  initial begin
    rf_ref = 1'b0;
    #(start_ns);
    forever begin
      if (stopped && resume_ns > $realtime && resume_ns <= $realtime + rf_period_ns) begin
        #(resume_ns - $realtime);
        stopped = 0;
      end else if (stopped) begin
        #(rf_period_ns);
      end else begin
        rf_ref = 1'b1;
        rf_edges.push_back($realtime);
        #(rf_period_ns / 2.0);
        rf_ref = 1'b0;
        #(rf_period_ns / 2.0 + step_ns);
        step_ns = 0.0;
        rf_period_ns = rf_period_ns + drift_ns_per_period;
      end
    end
  end

endmodule
