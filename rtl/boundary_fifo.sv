module boundary_fifo
  import ewa_pkg::*;
#(
  localparam int COUNT_BITS = BOUNDARY_COUNT_BITS,
  localparam int POINTER_BITS = COUNT_BITS - 1
) (
  input  logic                     sys_clk,
  input  logic                     rst_n,

  input  logic                     push_first,
  input  logic [BOUNDARY_BITS-1:0] push_first_entry,
  input  logic                     push_second,
  input  logic [BOUNDARY_BITS-1:0] push_second_entry,
  output logic [COUNT_BITS-1:0]    free_entries,

  input  logic                     pop,
  output logic                     head_valid,
  output logic [BOUNDARY_BITS-1:0] head_entry
);

  logic [BOUNDARY_DEPTH-1:0][BOUNDARY_BITS-1:0] entries_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   used_q;
  logic [COUNT_BITS-1:0]   used_next;
  logic [POINTER_BITS-1:0] second_slot;
  logic       pop_taken;

  assign pop_taken = pop && (used_q != '0);
  assign second_slot = write_pointer_q + POINTER_BITS'(push_first);

  // two writes a cycle, the first one ahead
  always_ff @(posedge sys_clk) begin
    if (push_first) begin
      entries_q[write_pointer_q] <= push_first_entry;
    end
    if (push_second) begin
      entries_q[second_slot] <= push_second_entry;
    end
  end

  always_comb begin
    used_next = used_q + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(pop_taken);
  end

  always_ff @(posedge sys_clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      used_q <= '0;
      free_entries <= COUNT_BITS'(BOUNDARY_DEPTH);
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_BITS'(push_first) + POINTER_BITS'(push_second);
      read_pointer_q <= read_pointer_q + POINTER_BITS'(pop_taken);
      used_q <= used_next;
      free_entries <= COUNT_BITS'(BOUNDARY_DEPTH) - used_next;
    end
  end

  assign head_valid = used_q != '0;
  assign head_entry = entries_q[read_pointer_q];

endmodule
