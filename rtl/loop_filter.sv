module loop_filter (
  input  logic        sys_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        error_valid,
  input  logic [23:0] phase_error,
  input  logic [23:0] cfg_rate_nominal,
  input  logic [3:0]  cfg_kp_shift,
  input  logic [3:0]  cfg_ki_shift,
  output logic [23:0] rate,
  output logic [23:0] frequency,
  output logic        locked
);

  import ewa_pkg::*;

  localparam logic signed [23:0] LOCK_LIMIT = 24'(LOCK_THRESHOLD);

  logic signed [23:0] error_value;
  logic signed [23:0] proportional;
  logic signed [23:0] integral_step;
  logic               integral_valid;
  logic signed [23:0] integral;
  logic signed [24:0] integral_sum;
  logic signed [25:0] nominal_extended;
  logic signed [25:0] integral_extended;
  logic signed [25:0] proportional_extended;
  logic signed [25:0] rate_sum;
  logic signed [25:0] frequency_sum;
  logic               error_small;
  logic [3:0]         good_count;
  logic [1:0]         bad_count;
  logic [4:0]         quiet_count;
  logic [23:0]        rate_next;
  logic [23:0]        frequency_next;
  logic               scale_clk;
  logic               integral_clk;
  logic               rate_clk;

  assign error_value = phase_error;

  // scale
  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      integral_valid <= 1'b0;
    end else begin
      integral_valid <= error_valid;
    end
  end

  clock_gate u_gate_scale (
    .clk(sys_clk),
    .enable(error_valid || !rst_n),
    .test_enable(test_enable),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!rst_n) begin
      proportional <= 24'sd0;
      integral_step <= 24'sd0;
    end else if (error_valid) begin
      proportional <= error_value >>> cfg_kp_shift;
      integral_step <= error_value >>> cfg_ki_shift;
    end
  end

  // integrate, saturating
  assign integral_sum = integral + integral_step;

  clock_gate u_gate_integral (
    .clk(sys_clk),
    .enable(integral_valid || !rst_n),
    .test_enable(test_enable),
    .gated_clk(integral_clk)
  );

  always_ff @(posedge integral_clk) begin
    if (!rst_n) begin
      integral <= 24'sd0;
    end else if (integral_valid) begin
      if (integral_sum > 25'sh7FFFFF) begin
        integral <= 24'sh7FFFFF;
      end else if (integral_sum < -25'sh800000) begin
        integral <= -24'sh800000;
      end else begin
        integral <= integral_sum[23:0];
      end
    end
  end

  // a positive error means the nco leads rf_ref, so both terms slow it down
  // the rate is recomputed every cycle so that a new nominal rate applies without a stamp
  assign nominal_extended = {2'b00, cfg_rate_nominal};
  assign integral_extended = 26'(integral);
  assign proportional_extended = 26'(proportional);
  assign rate_sum = nominal_extended - integral_extended - proportional_extended;

  always_comb begin
    if (rate_sum < 26'sd0) begin
      rate_next = 24'd0;
    end else if (rate_sum > 26'shFFFFFF) begin
      rate_next = 24'hFFFFFF;
    end else begin
      rate_next = rate_sum[23:0];
    end
  end

  // frequency estimate for the remap
  // the proportional term is a phase correction that lasts only until the next stamp, so the
  // remap leaves it out: scaled by a hit's age of 150 cycles it would move the hit by buckets
  assign frequency_sum = nominal_extended - integral_extended;

  always_comb begin
    if (frequency_sum < 26'sd0) begin
      frequency_next = 24'd0;
    end else if (frequency_sum > 26'shFFFFFF) begin
      frequency_next = 24'hFFFFFF;
    end else begin
      frequency_next = frequency_sum[23:0];
    end
  end

  // both words hold between stamps and settings writes, so their clock runs only when one changes
  clock_gate u_gate_rate (
    .clk(sys_clk),
    .enable((rate_next != rate) || (frequency_next != frequency) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (!rst_n) begin
      rate <= RATE_NOMINAL;
      frequency <= RATE_NOMINAL;
    end else begin
      rate <= rate_next;
      frequency <= frequency_next;
    end
  end

  // lock: 16 small errors in a row set it, 4 large ones or a silent rf_ref clear it
  assign error_small = (error_value < LOCK_LIMIT) & (error_value > -LOCK_LIMIT);

  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      good_count <= 4'd0;
      bad_count <= 2'd0;
      quiet_count <= 5'd0;
    end else if (error_valid) begin
      quiet_count <= 5'd0;
      if (error_small) begin
        bad_count <= 2'd0;
        if (good_count == 4'd15) begin
          locked <= 1'b1;
        end else begin
          good_count <= good_count + 4'd1;
        end
      end else begin
        good_count <= 4'd0;
        if (bad_count == 2'd3) begin
          locked <= 1'b0;
        end else begin
          bad_count <= bad_count + 2'd1;
        end
      end
    end else if (quiet_count == 5'd31) begin
      locked <= 1'b0;
      good_count <= 4'd0;
    end else begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

endmodule
