module merge_port
  import ewa_pkg::*;
(
  input  logic                clk,
  input  logic                clk_free,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                close_valid,
  input  logic [DIR_BITS-1:0] close_index,
  input  logic [3:0]          close_count,
  output logic                close_ready,

  input  logic                grant,
  input  logic                grant_drop,

  output logic                read_valid,
  output logic [8:0]          read_address,
  output logic                read_issued,
  output logic                free_valid,
  output logic [DIR_BITS-1:0] free_index,

  output logic                busy
);

  localparam int QUEUE_DEPTH = 8;

  logic [DIR_BITS+3:0] queue [QUEUE_DEPTH];
  logic [2:0]          queue_head;
  logic [2:0]          queue_tail;
  logic [3:0]          queue_count;
  logic [DIR_BITS-1:0] head_index;
  logic [3:0]          head_count;
  logic                start;
  logic                start_read;

  logic [DIR_BITS-1:0] current_index;
  logic [2:0]          slot;
  logic [3:0]          left;

  // closed windows in bucket order
  assign close_ready = queue_count != 4'(QUEUE_DEPTH);
  assign head_index = queue[queue_head][DIR_BITS+3:4];
  assign head_count = queue[queue_head][3:0];

  // queue words are clocked only when a window closes
  logic queue_clk;

  clock_gate u_gate_queue (
    .clk         (clk_free),
    .enable      (close_valid),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (close_valid) begin
      queue[queue_tail] <= {close_index, close_count};
    end
  end

  // pointers move only when a window closes or is granted
  logic pointer_clk;

  clock_gate u_gate_pointers (
    .clk         (clk_free),
    .enable      (!rst_n || start || close_valid),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (start) begin
        queue_head <= queue_head + 3'd1;
      end
      if (close_valid) begin
        queue_tail <= queue_tail + 3'd1;
      end
      queue_count <= queue_count + {3'd0, close_valid} - {3'd0, start};
    end
  end

  // read sequence, the first read in the grant cycle
  assign start = grant && (queue_count != 4'd0) && (left == 4'd0);
  assign start_read = start && !grant_drop;
  assign read_valid = start_read || (left != 4'd0);
  assign read_address = start_read ? {head_index, 3'd0} : {current_index, slot};
  assign free_valid = (start && (grant_drop || (head_count == 4'd1))) || (left == 4'd1);
  assign free_index = start ? head_index : current_index;

  always_ff @(posedge clk) begin
    if (start_read) begin
      current_index <= head_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      left <= '0;
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_valid;
      if (start_read) begin
        slot <= 3'd1;
        left <= head_count - 4'd1;
      end else if (left != 4'd0) begin
        slot <= slot + 3'd1;
        left <= left - 4'd1;
      end
    end
  end

  assign busy = (queue_count != 4'd0) || (left != 4'd0) || read_issued;

  grant_when_idle : assert property (@(posedge clk_free) disable iff (!rst_n) grant |-> ((left == 4'd0) && (queue_count != 4'd0)));
  close_when_ready : assert property (@(posedge clk_free) disable iff (!rst_n) close_valid |-> close_ready);

endmodule
