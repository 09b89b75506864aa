module merge_arbiter
  import ewa_pkg::*;
(
  input  logic                                   sys_clk,
  input  logic                                   gated_clk,
  input  logic                                   gate_open,
  input  logic                                   test_enable,
  input  logic                                   rst_n,

  input  logic                                   map_strobe,
  input  logic [BUCKET_BITS-1:0]                 map_bucket,
  input  logic [6:0]                             cfg_close_age,

  input  logic [PARTITIONS-1:0]                  mrg_ann_valid,
  input  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] mrg_ann_bucket,
  input  logic [PARTITIONS-1:0][3:0]             mrg_ann_count,
  input  logic [PARTITIONS-1:0][2:0]             mrg_ann_flags,
  input  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] mrg_closed_bucket,
  output logic [PARTITIONS-1:0]                  mrg_grant,
  output logic [PARTITIONS-1:0]                  mrg_grant_drop,
  input  logic [PARTITIONS-1:0]                  mrg_hit_valid,
  input  logic [PARTITIONS-1:0][MERGE_HIT_BITS-1:0] mrg_hit_data,

  output logic                                   buf_wr_valid,
  output logic [10:0]                            buf_wr_addr,
  output logic [31:0]                            buf_wr_data,
  input  logic                                   buf_freed,

  output logic                                   bnd_push_first,
  output logic [BOUNDARY_BITS-1:0]               bnd_push_first_entry,
  output logic                                   bnd_push_second,
  output logic [BOUNDARY_BITS-1:0]               bnd_push_second_entry,
  input  logic [BOUNDARY_COUNT_BITS-1:0]         bnd_free_entries,

  output logic                                   sts_merge_hit,
  output logic                                   sts_merge_busy,
  output logic                                   sts_drop,
  output logic [3:0]                             sts_drop_hits,
  output logic                                   busy
);

  localparam int QUEUE_BODY = 7;

  // current and closed-through bucket
  logic                   strobe_q;
  logic                   map_valid_q;
  logic [BUCKET_BITS-1:0] current_q;
  logic                   closed_valid_q;
  logic [BUCKET_BITS-1:0] closed_through_q;

  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      map_valid_q <= 1'b0;
      closed_valid_q <= 1'b0;
    end else begin
      strobe_q <= map_strobe;
      if (strobe_q) begin
        map_valid_q <= 1'b1;
      end
      closed_valid_q <= map_valid_q;
    end
  end

  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] closed_relay_q;
  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] closed_in_q;
  logic [BUCKET_BITS-1:0]                 closed_through;

  // mapping words are read two cycles after the strobe, as in the partitions
  logic current_clk;

  clock_gate u_gate_current (
    .clk(sys_clk),
    .enable(strobe_q),
    .test_enable(test_enable),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (strobe_q) begin
      current_q <= map_bucket;
    end
  end

  always_ff @(posedge sys_clk) begin
    closed_through_q <= closed_through;
  end

  // closed buckets take the same relay and input registers as the announcements; each stage is
  // clocked only when its word changes, about one cycle in three
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_closed
    logic relay_clk;
    logic input_clk;

    clock_gate u_gate_relay (
      .clk(sys_clk),
      .enable((mrg_closed_bucket[p] != closed_relay_q[p]) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(relay_clk)
    );

    clock_gate u_gate_input (
      .clk(sys_clk),
      .enable((closed_relay_q[p] != closed_in_q[p]) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(input_clk)
    );

    always_ff @(posedge relay_clk) begin
      closed_relay_q[p] <= mrg_closed_bucket[p];
    end

    always_ff @(posedge input_clk) begin
      closed_in_q[p] <= closed_relay_q[p];
    end
  end

  // oldest of the nco bound and every partition's walker, modulo 2^16
  always_comb begin
    closed_through = current_q + ~BUCKET_BITS'(cfg_close_age) - BUCKET_BITS'(ANN_DELAY);
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [BUCKET_BITS-1:0] lead;
      lead = closed_in_q[p] - closed_through;
      if (lead[BUCKET_BITS-1]) begin
        closed_through = closed_in_q[p];
      end
    end
  end

  // relay and input registers on the partition wires
  logic [PARTITIONS-1:0]                         ann_relay_valid_q;
  logic [PARTITIONS-1:0][BUCKET_BITS+6:0]        ann_relay_q;
  logic [PARTITIONS-1:0]                         ann_valid_q;
  logic [PARTITIONS-1:0][BUCKET_BITS+6:0]        ann_q;
  logic [PARTITIONS-1:0]                         hit_relay_valid_q;
  logic [PARTITIONS-1:0][MERGE_HIT_BITS-1:0]     hit_relay_q;
  logic [PARTITIONS-1:0]                         hit_valid_q;
  logic [PARTITIONS-1:0][MERGE_HIT_BITS-1:0]     hit_q;
  logic [PARTITIONS-1:0]                         grant_q;
  logic [PARTITIONS-1:0]                         grant_drop_q;
  logic [PARTITIONS-1:0]                         grant_relay_q;
  logic [PARTITIONS-1:0]                         grant_drop_relay_q;

  // queue control, clocked while an announcement is on its way or a queue holds one
  logic                                   control_clk;
  logic [PARTITIONS-1:0]                  head_valid_q;
  logic [PARTITIONS-1:0][2:0]             body_used_q;

  clock_gate u_gate_control (
    .clk(sys_clk),
    .enable((|mrg_ann_valid) || (|ann_relay_valid_q) || (|ann_valid_q) || (|head_valid_q) || (|body_used_q) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      ann_relay_valid_q <= '0;
      ann_valid_q <= '0;
    end else begin
      ann_relay_valid_q <= mrg_ann_valid;
      ann_valid_q <= ann_relay_valid_q;
    end
  end

  // announcement words are clocked only behind a valid, so quiet partitions leave them still
  logic ann_relay_clk;
  logic ann_clk;

  clock_gate u_gate_ann_relay (
    .clk(sys_clk),
    .enable(|mrg_ann_valid),
    .test_enable(test_enable),
    .gated_clk(ann_relay_clk)
  );

  clock_gate u_gate_ann (
    .clk(sys_clk),
    .enable(|ann_relay_valid_q),
    .test_enable(test_enable),
    .gated_clk(ann_clk)
  );

  always_ff @(posedge ann_relay_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      ann_relay_q[p] <= {mrg_ann_bucket[p], mrg_ann_count[p], mrg_ann_flags[p]};
    end
  end

  always_ff @(posedge ann_clk) begin
    ann_q <= ann_relay_q;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hit_relay_valid_q <= '0;
      hit_valid_q <= '0;
      grant_relay_q <= '0;
      grant_drop_relay_q <= '0;
    end else begin
      hit_relay_valid_q <= mrg_hit_valid;
      hit_valid_q <= hit_relay_valid_q;
      grant_relay_q <= grant_q;
      grant_drop_relay_q <= grant_drop_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    hit_relay_q <= mrg_hit_data;
    hit_q <= hit_relay_q;
  end

  assign mrg_grant = grant_relay_q;
  assign mrg_grant_drop = grant_drop_relay_q;

  // announcement queues: a head register ahead of a small body
  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] head_bucket_q;
  logic [PARTITIONS-1:0][3:0]             head_count_q;
  logic [PARTITIONS-1:0][2:0]             head_flags_q;
  logic [PARTITIONS-1:0][QUEUE_BODY-1:0][BUCKET_BITS+6:0] body_q;
  logic [PARTITIONS-1:0][2:0]             body_read_q;
  logic [PARTITIONS-1:0][2:0]             body_write_q;
  logic [PARTITIONS-1:0]                  pop;

  logic [PARTITIONS-1:0]                  refill;
  logic [PARTITIONS-1:0]                  from_body;
  logic [PARTITIONS-1:0]                  into_body;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      refill[p] = !head_valid_q[p] || pop[p];
      from_body[p] = refill[p] && (body_used_q[p] != 3'd0);
      into_body[p] = ann_valid_q[p] && !(refill[p] && body_used_q[p] == 3'd0);
    end
  end

  always_ff @(posedge control_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        head_valid_q[p] <= 1'b0;
        body_read_q[p] <= '0;
        body_write_q[p] <= '0;
        body_used_q[p] <= '0;
      end else begin
        if (refill[p]) begin
          head_valid_q[p] <= from_body[p] || ann_valid_q[p];
        end
        if (into_body[p]) begin
          body_write_q[p] <= (body_write_q[p] == 3'(QUEUE_BODY - 1)) ? 3'd0 : body_write_q[p] + 3'd1;
        end
        if (from_body[p]) begin
          body_read_q[p] <= (body_read_q[p] == 3'(QUEUE_BODY - 1)) ? 3'd0 : body_read_q[p] + 3'd1;
        end
        body_used_q[p] <= body_used_q[p] + {2'd0, into_body[p]} - {2'd0, from_body[p]};
      end
    end
  end

  // a queue's words are clocked only when a window enters it or moves to its head; an empty
  // head keeps its old word, which nothing reads while head_valid_q is low
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_queue
    logic queue_clk;

    clock_gate u_gate_queue (
      .clk(sys_clk),
      .enable(into_body[p] || from_body[p] || (refill[p] && ann_valid_q[p])),
      .test_enable(test_enable),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (from_body[p]) begin
        {head_bucket_q[p], head_count_q[p], head_flags_q[p]} <= body_q[p][body_read_q[p]];
      end else if (refill[p]) begin
        {head_bucket_q[p], head_count_q[p], head_flags_q[p]} <= ann_q[p];
      end
      if (into_body[p]) begin
        body_q[p][body_write_q[p]] <= ann_q[p];
      end
    end
  end

  // the partition's credit count keeps at most 8 windows ungranted
  always_ff @(posedge sys_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (rst_n) begin
        assert (!(into_body[p] && !from_body[p] && body_used_q[p] == 3'(QUEUE_BODY)));
      end
    end
  end

  // eligibility and bucket order, ties to the lower partition
  logic [PARTITIONS-1:0] eligible;
  logic [PARTITIONS-1:0][PARTITIONS-1:0] older;
  logic [PARTITIONS-1:0] winner;
  logic [1:0]            winner_index;
  logic                  any_eligible;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [BUCKET_BITS-1:0] wait_age;
      wait_age = closed_through_q - head_bucket_q[p];
      eligible[p] = closed_valid_q && head_valid_q[p] && !wait_age[BUCKET_BITS-1];
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        logic [BUCKET_BITS-1:0] gap;
        gap = head_bucket_q[p] - head_bucket_q[q];
        older[p][q] = gap[BUCKET_BITS-1];
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      winner[p] = eligible[p];
      for (int q = 0; q < PARTITIONS; q++) begin
        if (q < p && eligible[q] && !older[p][q]) begin
          winner[p] = 1'b0;
        end
        if (q > p && eligible[q] && older[q][p]) begin
          winner[p] = 1'b0;
        end
      end
    end
    winner_index = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (winner[p]) begin
        winner_index = 2'(p);
      end
    end
    any_eligible = |eligible;
  end

  // write slot schedule and space check
  logic [3:0]              slots_left_q;
  logic [1:0]              slot_partition_q;
  logic [3:0]              slot_bucket_q;
  logic [11:0]             space_q;
  logic                    drop_pending_q;
  logic [BUCKET_BITS-1:0]  drop_bucket_q;
  logic [DROP_COUNT_BITS-1:0] drop_hits_q;

  logic                    grant;
  logic                    grant_drop;
  logic [BUCKET_BITS-1:0]  grant_bucket;
  logic [3:0]              grant_count;
  logic [2:0]              grant_flags;
  logic                    boundary_room;
  logic                    flush_drop;
  logic                    slot_now;
  logic [DROP_COUNT_BITS:0] drop_sum;

  // the queues pop on the free clock, so a grant waits for the datapath clock
  assign grant = gate_open && (slots_left_q == 4'd0) && any_eligible;
  assign grant_bucket = head_bucket_q[winner_index];
  assign grant_count = head_count_q[winner_index];
  assign grant_flags = head_flags_q[winner_index];

  // a waiting drop record goes into the boundary fifo ahead of the next window
  assign flush_drop = drop_pending_q && (bnd_free_entries != '0);
  assign boundary_room = drop_pending_q ? (bnd_free_entries >= BOUNDARY_COUNT_BITS'(2)) : (bnd_free_entries != '0);
  assign grant_drop = grant && ((space_q < {8'd0, grant_count}) || !boundary_room);

  assign pop = grant ? (PARTITIONS'(1) << winner_index) : '0;
  assign drop_sum = {1'b0, drop_hits_q} + {{(DROP_COUNT_BITS-3){1'b0}}, grant_count};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      grant_drop_q <= '0;
      slots_left_q <= '0;
      space_q <= 12'(BUFFER_WORDS);
      drop_pending_q <= 1'b0;
    end else begin
      grant_q <= pop;
      grant_drop_q <= grant_drop ? pop : '0;

      if (grant && !grant_drop) begin
        slots_left_q <= grant_count - 4'd1;
      end else if (slots_left_q != 4'd0) begin
        slots_left_q <= slots_left_q - 4'd1;
      end

      space_q <= space_q + {11'd0, buf_freed} - ((grant && !grant_drop) ? {8'd0, grant_count} : 12'd0);

      if (grant_drop) begin
        drop_pending_q <= 1'b1;
      end else if (flush_drop) begin
        drop_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (grant && !grant_drop) begin
      slot_partition_q <= winner_index;
      slot_bucket_q <= grant_bucket[3:0];
    end

    if (grant_drop) begin
      if (drop_pending_q && !flush_drop) begin
        drop_hits_q <= drop_sum[DROP_COUNT_BITS] ? '1 : drop_sum[DROP_COUNT_BITS-1:0];
      end else begin
        drop_bucket_q <= grant_bucket;
        drop_hits_q <= DROP_COUNT_BITS'(grant_count);
      end
    end
  end

  assign bnd_push_first = flush_drop;
  assign bnd_push_first_entry = {1'b1, drop_hits_q, drop_bucket_q};
  assign bnd_push_second = grant && !grant_drop;
  assign bnd_push_second_entry = {4'b0000, winner_index, grant_bucket, grant_count, grant_flags};

  // one slot a cycle travels with the grant to the write stage
  logic                       slot_valid;
  logic [1:0]                 slot_partition;
  logic [3:0]                 slot_bucket;
  logic                       slot_busy;
  logic [GRANT_TO_WRITE-1:0]      pipe_valid_q;
  logic [GRANT_TO_WRITE-1:0]      pipe_busy_q;
  logic [GRANT_TO_WRITE-1:0][5:0] pipe_slot_q;

  assign slot_now = (grant && !grant_drop) || (slots_left_q != 4'd0);
  assign slot_valid = slot_now;
  assign slot_partition = (slots_left_q != 4'd0) ? slot_partition_q : winner_index;
  assign slot_bucket = (slots_left_q != 4'd0) ? slot_bucket_q : grant_bucket[3:0];
  assign slot_busy = any_eligible || (slots_left_q != 4'd0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
      pipe_busy_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[GRANT_TO_WRITE-2:0], slot_valid};
      pipe_busy_q <= {pipe_busy_q[GRANT_TO_WRITE-2:0], slot_busy};
    end
  end

  always_ff @(posedge gated_clk) begin
    pipe_slot_q <= {pipe_slot_q[GRANT_TO_WRITE-2:0], {slot_partition, slot_bucket}};
  end

  // write stage
  logic                      write_valid;
  logic [1:0]                write_partition;
  logic [3:0]                write_bucket;
  logic [MERGE_HIT_BITS-1:0] write_hit;
  logic [10:0]               write_pointer_q;

  assign write_valid = pipe_valid_q[GRANT_TO_WRITE-1];
  assign write_partition = pipe_slot_q[GRANT_TO_WRITE-1][5:4];
  assign write_bucket = pipe_slot_q[GRANT_TO_WRITE-1][3:0];
  assign write_hit = hit_q[write_partition];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (write_valid) begin
      write_pointer_q <= write_pointer_q + 11'd1;
    end
  end

  assign buf_wr_valid = write_valid;
  assign buf_wr_addr = write_pointer_q;
  assign buf_wr_data = {1'b0, write_bucket, write_hit[24:15], write_partition, write_hit[14:0]};

  // figures
  assign sts_merge_hit = write_valid;
  assign sts_merge_busy = pipe_busy_q[GRANT_TO_WRITE-1] || write_valid;
  assign sts_drop = grant_drop;
  assign sts_drop_hits = grant_drop ? grant_count : 4'd0;

  // anything queued or on its way to the buffer keeps the datapath clock on
  assign busy = (|ann_valid_q) || (|head_valid_q) || (|body_used_q) || (slots_left_q != 4'd0)
    || (|pipe_valid_q) || (|pipe_busy_q) || (|grant_q) || (|grant_relay_q) || (|hit_relay_valid_q) || (|hit_valid_q)
    || drop_pending_q || (space_q != 12'(BUFFER_WORDS));

  // the partition delivers exactly in its slots
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!write_valid || hit_valid_q[write_partition]);
      assert ((hit_valid_q & ~(write_valid ? (PARTITIONS'(1) << write_partition) : '0)) == '0);
    end
  end

endmodule
