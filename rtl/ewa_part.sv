module ewa_part
  import ewa_pkg::*;
(
  input  logic                   sys_clk,
  input  logic                   rst_n,

  input  logic                   rx0_valid,
  input  logic                   rx0_eof,
  input  logic                   rx0_crc_ok,
  input  logic [31:0]            rx0_data,
  input  logic                   rx1_valid,
  input  logic                   rx1_eof,
  input  logic                   rx1_crc_ok,
  input  logic [31:0]            rx1_data,

  input  logic                   map_strobe,
  input  logic [PHASE_BITS-1:0]  map_phase,
  input  logic [TIME_BITS-1:0]   map_time,
  input  logic [RATE_BITS-1:0]   map_rate,

  output logic                   mrg_ann_valid,
  output logic [BUCKET_BITS-1:0] mrg_ann_bucket,
  output logic [3:0]             mrg_ann_count,
  output logic [2:0]             mrg_ann_flags,
  output logic [BUCKET_BITS-1:0] mrg_closed_bucket,
  input  logic                   mrg_grant,
  input  logic                   mrg_grant_drop,
  output logic                   mrg_hit_valid,
  output logic [MERGE_HIT_BITS-1:0] mrg_hit_data,

  input  logic [6:0]             cfg_close_age,
  input  logic                   cfg_gate_enable,
  input  logic [7:0]             cfg_idle_hold,

  output logic                   sts_ready,
  output logic                   sts_late,
  output logic                   sts_early,
  output logic                   sts_overflow,
  output logic                   sts_frame_drop,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out
);

  logic [1:0]  rx_valid;
  logic [1:0]  rx_eof;
  logic [1:0]  rx_crc_ok;
  logic [31:0] rx_data0;
  logic [31:0] rx_data1;

  logic                   strobe;
  logic                   strobe_delay1;
  logic                   strobe_delay2;
  logic                   map_valid;
  logic [PHASE_BITS-1:0]  phase;
  logic [TIME_BITS-1:0]   time_count;
  logic [RATE_BITS-1:0]   rate;
  logic [PHASE_BITS-1:0]  remap_phase;
  logic [BUCKET_BITS-1:0] cur;

  logic       grant;
  logic       grant_drop;
  logic [6:0] close_age;
  logic       gate_enable;
  logic [7:0] idle_hold;

  logic       test_enable;
  logic       settings_clock;
  logic       status_clock;
  logic [1:0] rx_clock;
  logic       map_clock;
  logic       remap_words_clock;
  logic       remap_map_clock;
  logic       remap_activity;
  logic       hit_clock;
  logic [1:0] link_clock;
  logic       core_clock;
  logic       merge_clock;
  logic [1:0] link_enable;
  logic       core_enable;
  logic       merge_enable;

  logic [1:0]  link_busy;
  logic [1:0]  frame_drop;
  logic [1:0]  link_valid;
  logic [31:0] link_data [2];
  logic [1:0]  link_pop;
  logic [1:0]  link_waited;
  logic [11:0] arrival_stamp;
  logic [1:0]  drop_pending;
  logic [1:0]  drops;
  logic        drop_emit;

  logic                   remap_valid;
  logic [STAMP_BITS-1:0]  remap_timestamp;
  logic [15:0]            remap_side;
  logic                   mapped_valid;
  logic [BUCKET_BITS-1:0] mapped_bucket;
  logic [9:0]             mapped_phase;
  logic [15:0]            mapped_side;

  logic [DIR_BITS-1:0]    lookup_index;
  logic [1:0]             lookup_state;
  logic [TAG_BITS-1:0]    lookup_tag;
  logic [3:0]             lookup_count;
  logic                   write_valid;
  logic                   write_allocate;
  logic [TAG_BITS-1:0]    write_tag;
  logic [3:0]             write_count;
  logic                   write_link;
  logic                   overflow_valid;
  logic                   status_valid;
  logic                   status_link;
  logic                   status_crc_ok;
  logic [BUCKET_BITS-1:0] next_close;
  logic                   late;
  logic                   early;
  logic                   sorter_busy;
  logic                   directory_busy;

  logic                   close_valid;
  logic [DIR_BITS-1:0]    close_index;
  logic [3:0]             close_count;
  logic                   close_ready;
  logic                   read_valid;
  logic [BUCKET_BITS-1:0] held_cur;
  logic [8:0]             read_address;
  logic                   read_issued;
  logic                   free_valid;
  logic [DIR_BITS-1:0]    free_index;
  logic                   merge_busy;

  logic        bin_select;
  logic        bin_write;
  logic        bin_read;
  logic [8:0]  bin_address;
  logic [31:0] bin_write_data;
  logic [31:0] bin_read_data;

  // input registers
  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      rx_valid <= '0;
      strobe <= 1'b0;
      grant <= 1'b0;
    end else begin
      rx_valid <= {rx1_valid, rx0_valid};
      strobe <= map_strobe;
      grant <= mrg_grant;
    end
  end

  // a link's word registers are clocked only when the port carries a word
  clock_gate u_gate_rx0 (
    .clk         (sys_clk),
    .enable      (rx0_valid),
    .test_enable (test_enable),
    .gated_clk   (rx_clock[0])
  );

  clock_gate u_gate_rx1 (
    .clk         (sys_clk),
    .enable      (rx1_valid),
    .test_enable (test_enable),
    .gated_clk   (rx_clock[1])
  );

  always_ff @(posedge rx_clock[0]) begin
    rx_eof[0] <= rx0_eof;
    rx_crc_ok[0] <= rx0_crc_ok;
    rx_data0 <= rx0_data;
  end

  always_ff @(posedge rx_clock[1]) begin
    rx_eof[1] <= rx1_eof;
    rx_crc_ok[1] <= rx1_crc_ok;
    rx_data1 <= rx1_data;
  end

  always_ff @(posedge sys_clk) begin
    grant_drop <= mrg_grant_drop;
  end

  // settings are clocked only when they differ from the port
  clock_gate u_gate_settings (
    .clk         (sys_clk),
    .enable      (!rst_n || (cfg_close_age != close_age) || (cfg_gate_enable != gate_enable) || (cfg_idle_hold != idle_hold)),
    .test_enable (test_enable),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    close_age <= cfg_close_age;
    gate_enable <= cfg_gate_enable;
    idle_hold <= cfg_idle_hold;
  end

  // mapping words, captured two cycles after the strobe (multicycle path); the
  // load select matters only while the gate is held open, and stays high
  // otherwise so that the strobe does not swing it
  clock_gate u_gate_map (
    .clk         (sys_clk),
    .enable      (strobe),
    .test_enable (test_enable),
    .gated_clk   (map_clock)
  );

  always_ff @(posedge map_clock) begin
    if (strobe || !test_enable) begin
      phase <= map_phase;
    end
  end

  // Time and rate serve only the remap, so they follow the strobe only while a
  // word is on its way there. A word takes at least 5 cycles from the rx port
  // to the remap and keeps a link valid, a buffer or the sorter busy on the
  // way, so every strobe that it could see has been taken.
  assign remap_activity = (|rx_valid) || (|link_busy) || sorter_busy;

  clock_gate u_gate_remap_words (
    .clk         (sys_clk),
    .enable      (strobe && remap_activity),
    .test_enable (test_enable),
    .gated_clk   (remap_words_clock)
  );

  always_ff @(posedge remap_words_clock) begin
    if (strobe || !test_enable) begin
      time_count <= map_time;
      rate <= map_rate;
    end
  end

  // remap stage 3 runs two cycles behind stage 1, so its phase copy does too
  clock_gate u_gate_remap_map (
    .clk         (sys_clk),
    .enable      (strobe_delay2 && remap_activity),
    .test_enable (test_enable),
    .gated_clk   (remap_map_clock)
  );

  always_ff @(posedge remap_map_clock) begin
    if (strobe_delay2 || !test_enable) begin
      remap_phase <= phase;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      strobe_delay1 <= 1'b0;
      strobe_delay2 <= 1'b0;
      map_valid <= 1'b0;
    end else begin
      strobe_delay1 <= strobe;
      strobe_delay2 <= strobe_delay1;
      if (strobe) begin
        map_valid <= 1'b1;
      end
    end
  end

  assign cur = phase[PHASE_BITS-1:FRACTION_BITS];

  // datapath clock gates
  assign test_enable = scan_mode || !gate_enable;

  clock_gate u_gate_link0 (
    .clk         (sys_clk),
    .enable      (link_enable[0] || rx_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (link_clock[0])
  );

  clock_gate u_gate_link1 (
    .clk         (sys_clk),
    .enable      (link_enable[1] || rx_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (link_clock[1])
  );

  clock_gate u_gate_sorter (
    .clk         (sys_clk),
    .enable      (core_enable),
    .test_enable (test_enable),
    .gated_clk   (core_clock)
  );

  clock_gate u_gate_merge (
    .clk         (sys_clk),
    .enable      (merge_enable),
    .test_enable (test_enable),
    .gated_clk   (merge_clock)
  );

  activity_monitor u_activity_monitor (
    .clk            (sys_clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .idle_hold      (idle_hold),
    .link_activity  (rx_valid | link_busy),
    .core_activity  ((|link_busy) || sorter_busy || directory_busy || merge_busy),
    .merge_activity (merge_busy),
    .link_enable    (link_enable),
    .core_enable    (core_enable),
    .merge_enable   (merge_enable)
  );

  // judging time of a frame's header, 2 buckets after it arrives, for the 7 cycles from the link
  // buffer to the sorter's write stage; in 1/16 bucket modulo 128 buckets, with the mapping's
  // valid flag
  assign arrival_stamp = {map_valid, {cur[6:0], phase[FRACTION_BITS-1:FRACTION_BITS-4]} + 11'd32};

  // link buffers
  link_buffer u_link_buffer0 (
    .clk        (link_clock[0]),
    .rst_n      (rst_n),
    .in_valid   (rx_valid[0]),
    .in_eof     (rx_eof[0]),
    .in_crc_ok  (rx_crc_ok[0]),
    .in_data    (rx_data0),
    .stamp      (arrival_stamp),
    .frame_drop (frame_drop[0]),
    .out_valid  (link_valid[0]),
    .out_data   (link_data[0]),
    .out_waited (link_waited[0]),
    .out_pop    (link_pop[0]),
    .busy       (link_busy[0])
  );

  link_buffer u_link_buffer1 (
    .clk        (link_clock[1]),
    .rst_n      (rst_n),
    .in_valid   (rx_valid[1]),
    .in_eof     (rx_eof[1]),
    .in_crc_ok  (rx_crc_ok[1]),
    .in_data    (rx_data1),
    .stamp      (arrival_stamp),
    .frame_drop (frame_drop[1]),
    .out_valid  (link_valid[1]),
    .out_data   (link_data[1]),
    .out_waited (link_waited[1]),
    .out_pop    (link_pop[1]),
    .busy       (link_busy[1])
  );

  // sorter, remap and directory
  window_sorter u_sorter (
    .clk             (core_clock),
    .clk_free        (sys_clk),
    .rst_n           (rst_n),
    .link0_valid     (link_valid[0]),
    .link0_data      (link_data[0]),
    .link0_waited    (link_waited[0]),
    .link0_pop       (link_pop[0]),
    .link0_busy      (link_busy[0]),
    .link1_valid     (link_valid[1]),
    .link1_data      (link_data[1]),
    .link1_waited    (link_waited[1]),
    .link1_pop       (link_pop[1]),
    .link1_busy      (link_busy[1]),
    .map_valid       (map_valid),
    .cur             (cur),
    .cur_phase       (phase[FRACTION_BITS-1:FRACTION_BITS-10]),
    .close_age       (close_age),
    .next_close      (next_close),
    .held_cur        (held_cur),
    .remap_valid     (remap_valid),
    .remap_timestamp (remap_timestamp),
    .remap_side      (remap_side),
    .mapped_valid    (mapped_valid),
    .mapped_bucket   (mapped_bucket),
    .mapped_phase    (mapped_phase),
    .mapped_side     (mapped_side),
    .lookup_index    (lookup_index),
    .lookup_state    (lookup_state),
    .lookup_tag      (lookup_tag),
    .lookup_count    (lookup_count),
    .write_valid     (write_valid),
    .write_allocate  (write_allocate),
    .write_tag       (write_tag),
    .write_count     (write_count),
    .write_link      (write_link),
    .overflow_valid  (overflow_valid),
    .status_valid    (status_valid),
    .status_link     (status_link),
    .status_crc_ok   (status_crc_ok),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .bin_select      (bin_select),
    .bin_write       (bin_write),
    .bin_read        (bin_read),
    .bin_address     (bin_address),
    .bin_write_data  (bin_write_data),
    .late            (late),
    .early           (early),
    .busy            (sorter_busy)
  );

  remap #(
    .SIDE_BITS (16)
  ) u_remap (
    .clk            (core_clock),
    .rst_n          (rst_n),
    .operand_enable (core_enable),
    .in_valid       (remap_valid),
    .in_timestamp   (remap_timestamp),
    .in_side        (remap_side),
    .map_time       (time_count),
    .map_rate       (rate),
    .map_phase      (remap_phase),
    .out_valid      (mapped_valid),
    .out_bucket     (mapped_bucket),
    .out_phase      (mapped_phase),
    .out_side       (mapped_side)
  );

  window_directory u_directory (
    .clk            (core_clock),
    .clk_free       (sys_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_mode),
    .cur            (held_cur),
    .close_age      (close_age),
    .map_valid      (map_valid),
    .lookup_index   (lookup_index),
    .lookup_state   (lookup_state),
    .lookup_tag     (lookup_tag),
    .lookup_count   (lookup_count),
    .write_valid    (write_valid),
    .write_allocate (write_allocate),
    .write_index    (lookup_index),
    .write_tag      (write_tag),
    .write_count    (write_count),
    .write_link     (write_link),
    .overflow_valid (overflow_valid),
    .status_valid   (status_valid),
    .status_link    (status_link),
    .status_crc_ok  (status_crc_ok),
    .free_valid     (free_valid),
    .free_index     (free_index),
    .close_ready    (close_ready),
    .close_valid    (close_valid),
    .close_index    (close_index),
    .close_count    (close_count),
    .next_close     (next_close),
    .closed_bucket  (mrg_closed_bucket),
    .ann_valid      (mrg_ann_valid),
    .ann_bucket     (mrg_ann_bucket),
    .ann_count      (mrg_ann_count),
    .ann_flags      (mrg_ann_flags),
    .busy           (directory_busy)
  );

  sram_1p_512x32 u_bins (
    .clk          (core_clock),
    .select       (bin_select),
    .write_enable (bin_write),
    .read_enable  (bin_read),
    .address      (bin_address),
    .write_data   (bin_write_data),
    .read_data    (bin_read_data)
  );

  merge_port u_merge_port (
    .clk          (merge_clock),
    .clk_free     (sys_clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .close_valid  (close_valid),
    .close_index  (close_index),
    .close_count  (close_count),
    .close_ready  (close_ready),
    .grant        (grant),
    .grant_drop   (grant_drop),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_issued  (read_issued),
    .free_valid   (free_valid),
    .free_index   (free_index),
    .busy         (merge_busy)
  );

  // hit stream, bin data straight into the output register, which holds between reads
  clock_gate u_gate_hit (
    .clk         (sys_clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gated_clk   (hit_clock)
  );

  always_ff @(posedge hit_clock) begin
    mrg_hit_data <= bin_read_data[MERGE_HIT_BITS-1:0];
  end

  // status outputs; two frame drops in one cycle are spread over two
  assign drops = {1'b0, frame_drop[0]} + {1'b0, frame_drop[1]};
  assign drop_emit = (drop_pending != 2'd0) || (drops != 2'd0);

  // status registers change only around an event
  clock_gate u_gate_status (
    .clk         (sys_clk),
    .enable      (!rst_n || !sts_ready || sorter_busy || sts_late || sts_early || sts_overflow || (|frame_drop)
                  || (drop_pending != 2'd0) || sts_frame_drop || read_issued || mrg_hit_valid),
    .test_enable (test_enable),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (!rst_n) begin
      mrg_hit_valid <= 1'b0;
      sts_ready <= 1'b0;
      sts_late <= 1'b0;
      sts_early <= 1'b0;
      sts_overflow <= 1'b0;
      sts_frame_drop <= 1'b0;
      drop_pending <= '0;
    end else begin
      mrg_hit_valid <= read_issued;
      sts_ready <= 1'b1;
      sts_late <= late;
      sts_early <= early;
      sts_overflow <= overflow_valid;
      sts_frame_drop <= drop_emit;
      drop_pending <= drop_pending + drops - {1'b0, drop_emit};
    end
  end

  assign scan_out = '0;

  map_stable : assert property (@(posedge sys_clk) disable iff (!rst_n)
    !map_strobe |-> ($stable(map_phase) && $stable(map_time) && $stable(map_rate)));

endmodule
