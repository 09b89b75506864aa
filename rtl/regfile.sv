module regfile #(
  parameter int LINKS = 8,
  parameter int PARTITIONS = 4
) (
  input  logic                  sys_clk,
  input  logic                  rst_n,
  input  logic                  gate_test_enable,

  input  logic                  write_request,
  input  logic [6:0]            request_address,
  input  logic [15:0]           request_data,
  output logic [15:0]           read_data,

  input  logic                  loop_locked,
  input  logic [23:0]           loop_rate,
  input  logic [15:0]           loop_error,
  input  logic                  map_strobe,
  input  logic [15:0]           bucket,
  input  logic [LINKS-1:0]      link_locked,
  input  logic [LINKS-1:0]      link_crc_error,
  input  logic [LINKS-1:0]      link_frame,
  input  logic [PARTITIONS-1:0] part_late,
  input  logic [PARTITIONS-1:0] part_early,
  input  logic [PARTITIONS-1:0] part_overflow,
  input  logic [PARTITIONS-1:0] part_frame_drop,
  input  logic                  merge_hit,
  input  logic                  merge_busy,
  input  logic [3:0]            merge_dropped,

  output logic                  cfg_gate_enable,
  output logic [LINKS-1:0]      cfg_link_enable,
  output logic [LINKS+1:0]      cfg_soft_reset,
  output logic [6:0]            cfg_close_age,
  output logic [7:0]            cfg_idle_hold,
  output logic [23:0]           cfg_rate_nominal,
  output logic [3:0]            cfg_kp_shift,
  output logic [3:0]            cfg_ki_shift,
  output logic [23:0]           cfg_phase_offset
);

  import ewa_pkg::*;

  logic [3:0] revision;

  metal_revision u_revision (.revision(revision));

  logic                  counter_freeze;
  logic                  counter_clear;
  logic                  count_enable;

  logic [LINKS-1:0]      crc_error_event;
  logic [LINKS-1:0]      frame_event;
  logic [PARTITIONS-1:0] late_event;
  logic [PARTITIONS-1:0] early_event;
  logic [PARTITIONS-1:0] overflow_event;
  logic [PARTITIONS-1:0] frame_drop_event;
  logic                  merge_hit_event;
  logic                  merge_busy_event;
  logic [3:0]            merge_dropped_event;

  logic [15:0]           crc_errors [LINKS];
  logic [15:0]           frames [LINKS];
  logic [15:0]           late [PARTITIONS];
  logic [15:0]           early [PARTITIONS];
  logic [15:0]           overflows [PARTITIONS];
  logic [15:0]           frame_drops [PARTITIONS];
  logic [31:0]           merge_hits;
  logic [31:0]           merge_busy_cycles;
  logic [15:0]           dropped_hits;
  logic [16:0]           dropped_sum;

  logic                  write_control;

  logic                  settings_clk;
  logic                  event_clk;
  logic                  link_counter_clk;
  logic                  part_counter_clk;
  logic                  merge_counter_clk;

  // settings
  assign write_control = write_request & (request_address == 7'h01);
  assign counter_clear = write_control & request_data[2];
  assign count_enable = ~counter_freeze & ~counter_clear;

  // register groups clocked only when a write, a clear, a reset or one of their events can change them
  clock_gate u_gate_settings (
    .clk(sys_clk),
    .enable(write_request || !rst_n),
    .test_enable(gate_test_enable),
    .gated_clk(settings_clk)
  );

  clock_gate u_gate_link_counters (
    .clk(sys_clk),
    .enable(!rst_n || counter_clear || (|crc_error_event) || (|frame_event)),
    .test_enable(gate_test_enable),
    .gated_clk(link_counter_clk)
  );

  clock_gate u_gate_part_counters (
    .clk(sys_clk),
    .enable(!rst_n || counter_clear || (|late_event) || (|early_event) || (|overflow_event) || (|frame_drop_event)),
    .test_enable(gate_test_enable),
    .gated_clk(part_counter_clk)
  );

  clock_gate u_gate_merge_counters (
    .clk(sys_clk),
    .enable(!rst_n || counter_clear || merge_hit_event || merge_busy_event || (|merge_dropped_event)),
    .test_enable(gate_test_enable),
    .gated_clk(merge_counter_clk)
  );

  // The bucket is registered in the cycle after the strobe, when the partitions and the arbiter
  // take the mapping words too, so its path from them keeps their two cycles.
  logic        bucket_load;
  logic        bucket_clk;
  logic [15:0] bucket_q;

  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      bucket_load <= 1'b0;
    end else begin
      bucket_load <= map_strobe;
    end
  end

  clock_gate u_gate_bucket (
    .clk(sys_clk),
    .enable(bucket_load || !rst_n),
    .test_enable(gate_test_enable),
    .gated_clk(bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    if (!rst_n) begin
      bucket_q <= '0;
    end else if (bucket_load) begin
      bucket_q <= bucket;
    end
  end

  // close age held to 8..63, so that with the lead of 0 every whole age that a bucket can accept
  // has an entry of its own
  logic [6:0] close_age_written;

  assign close_age_written = (request_data[6:0] > 7'd63) ? 7'd63 : (request_data[6:0] < 7'd8) ? 7'd8 : request_data[6:0];

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      cfg_gate_enable <= 1'b1;
      counter_freeze <= 1'b0;
      cfg_link_enable <= {LINKS{1'b1}};
      cfg_soft_reset <= '0;
      cfg_close_age <= 7'(CLOSE_AGE_DEFAULT);
      cfg_idle_hold <= 8'd64;
      cfg_rate_nominal <= RATE_NOMINAL;
      cfg_kp_shift <= 4'd4;
      cfg_ki_shift <= 4'd10;
      cfg_phase_offset <= PHASE_OFFSET_DEFAULT;
    end else if (write_request) begin
      case (request_address)
        7'h01: begin
          cfg_gate_enable <= request_data[0];
          counter_freeze <= request_data[1];
        end
        7'h02: cfg_link_enable <= request_data[LINKS-1:0];
        7'h03: cfg_soft_reset <= request_data[LINKS+1:0];
        7'h04: cfg_close_age <= close_age_written;
        7'h05: cfg_idle_hold <= request_data[7:0];
        7'h06: cfg_rate_nominal[23:16] <= request_data[7:0];
        7'h07: cfg_rate_nominal[15:0] <= request_data;
        7'h08: begin
          cfg_kp_shift <= request_data[3:0];
          cfg_ki_shift <= request_data[11:8];
        end
        7'h09: cfg_phase_offset[23:16] <= request_data[7:0];
        7'h0A: cfg_phase_offset[15:0] <= request_data;
        default: ;
      endcase
    end
  end

  // events, registered on entry; their clock runs while one is raised or still registered
  clock_gate u_gate_events (
    .clk(sys_clk),
    .enable(!rst_n || (|link_crc_error) || (|link_frame) || (|part_late) || (|part_early) || (|part_overflow)
      || (|part_frame_drop) || merge_hit || merge_busy || (|merge_dropped) || (|crc_error_event) || (|frame_event)
      || (|late_event) || (|early_event) || (|overflow_event) || (|frame_drop_event) || merge_hit_event
      || merge_busy_event || (|merge_dropped_event)),
    .test_enable(gate_test_enable),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      crc_error_event <= '0;
      frame_event <= '0;
      late_event <= '0;
      early_event <= '0;
      overflow_event <= '0;
      frame_drop_event <= '0;
      merge_hit_event <= 1'b0;
      merge_busy_event <= 1'b0;
      merge_dropped_event <= 4'd0;
    end else begin
      crc_error_event <= link_crc_error;
      frame_event <= link_frame;
      late_event <= part_late;
      early_event <= part_early;
      overflow_event <= part_overflow;
      frame_drop_event <= part_frame_drop;
      merge_hit_event <= merge_hit;
      merge_busy_event <= merge_busy;
      merge_dropped_event <= merge_dropped;
    end
  end

  // link counters
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    always_ff @(posedge link_counter_clk) begin
      if (!rst_n || counter_clear) begin
        crc_errors[link] <= 16'd0;
        frames[link] <= 16'd0;
      end else if (count_enable) begin
        if (crc_error_event[link] && crc_errors[link] != 16'hFFFF) begin
          crc_errors[link] <= crc_errors[link] + 16'd1;
        end
        if (frame_event[link]) begin
          frames[link] <= frames[link] + 16'd1;
        end
      end
    end
  end

  // partition counters, saturating
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    always_ff @(posedge part_counter_clk) begin
      if (!rst_n || counter_clear) begin
        late[part] <= 16'd0;
        early[part] <= 16'd0;
        overflows[part] <= 16'd0;
        frame_drops[part] <= 16'd0;
      end else if (count_enable) begin
        if (late_event[part] && late[part] != 16'hFFFF) begin
          late[part] <= late[part] + 16'd1;
        end
        if (early_event[part] && early[part] != 16'hFFFF) begin
          early[part] <= early[part] + 16'd1;
        end
        if (overflow_event[part] && overflows[part] != 16'hFFFF) begin
          overflows[part] <= overflows[part] + 16'd1;
        end
        if (frame_drop_event[part] && frame_drops[part] != 16'hFFFF) begin
          frame_drops[part] <= frame_drops[part] + 16'd1;
        end
      end
    end
  end

  // merge counters
  assign dropped_sum = {1'b0, dropped_hits} + {13'd0, merge_dropped_event};

  always_ff @(posedge merge_counter_clk) begin
    if (!rst_n || counter_clear) begin
      merge_hits <= 32'd0;
      merge_busy_cycles <= 32'd0;
      dropped_hits <= 16'd0;
    end else if (count_enable) begin
      if (merge_hit_event) begin
        merge_hits <= merge_hits + 32'd1;
      end
      if (merge_busy_event) begin
        merge_busy_cycles <= merge_busy_cycles + 32'd1;
      end
      dropped_hits <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    end
  end

  // read mux, no side effects
  always_comb begin
    read_data = 16'd0;
    case (request_address)
      7'h00: read_data = {CHIP_ID, revision};
      7'h01: read_data = {14'd0, counter_freeze, cfg_gate_enable};
      7'h02: read_data = 16'(cfg_link_enable);
      7'h03: read_data = 16'(cfg_soft_reset);
      7'h04: read_data = {9'd0, cfg_close_age};
      7'h05: read_data = {8'd0, cfg_idle_hold};
      7'h06: read_data = {8'd0, cfg_rate_nominal[23:16]};
      7'h07: read_data = cfg_rate_nominal[15:0];
      7'h08: read_data = {4'd0, cfg_ki_shift, 4'd0, cfg_kp_shift};
      7'h09: read_data = {8'd0, cfg_phase_offset[23:16]};
      7'h0A: read_data = cfg_phase_offset[15:0];
      7'h0B: read_data = {link_locked, 7'd0, loop_locked};
      7'h0C: read_data = {8'd0, loop_rate[23:16]};
      7'h0D: read_data = loop_rate[15:0];
      7'h0E: read_data = loop_error;
      7'h0F: read_data = bucket_q;
      7'h30: read_data = merge_hits[15:0];
      7'h31: read_data = merge_hits[31:16];
      7'h32: read_data = merge_busy_cycles[15:0];
      7'h33: read_data = merge_busy_cycles[31:16];
      7'h34: read_data = dropped_hits;
      default: begin
        if (request_address[6:4] == 3'b001) begin
          read_data = request_address[3] ? frames[request_address[2:0]] : crc_errors[request_address[2:0]];
        end else if (request_address[6:4] == 3'b010) begin
          case (request_address[3:2])
            2'd0: read_data = late[request_address[1:0]];
            2'd1: read_data = early[request_address[1:0]];
            2'd2: read_data = overflows[request_address[1:0]];
            default: read_data = frame_drops[request_address[1:0]];
          endcase
        end
      end
    endcase
  end

endmodule
