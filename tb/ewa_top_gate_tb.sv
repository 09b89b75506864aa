package top_gate_pkg;
  int counter_gate_edges;
endpackage

module top_gate_watch (
  input logic clk,
  input logic gate,
  input logic gated_clk
);
  import top_bench_pkg::*;
  import top_gate_pkg::*;

  // every gate of the specification's tables but those that the strobe, the stamps and the walkers open
  localparam int GATES = 123;
  localparam string CLOSED [GATES] = '{
    "u_gate_merge", "u_gate_buffer", "u_gate_framer", "u_merge_arbiter.u_gate_ann_relay",
    "u_merge_arbiter.u_gate_ann", "u_merge_arbiter.g_queue[0].u_gate_queue",
    "u_merge_arbiter.g_queue[1].u_gate_queue", "u_merge_arbiter.g_queue[2].u_gate_queue",
    "u_merge_arbiter.g_queue[3].u_gate_queue", "u_merge_arbiter.u_gate_control",
    "u_merge_activity_monitor.u_gate_monitor", "u_regfile.u_gate_events", "u_spi_slave.u_gate_read",
    "u_regfile.u_gate_settings", "u_regfile.u_gate_link_counters", "u_regfile.u_gate_part_counters",
    "u_regfile.u_gate_merge_counters", "u_link_rx0.u_sys.u_gate_word",
    "u_link_rx0.u_fifo.u_gate_storage", "u_link_rx0.u_fifo.u_gate_read",
    "u_link_rx1.u_sys.u_gate_word", "u_link_rx1.u_fifo.u_gate_storage",
    "u_link_rx1.u_fifo.u_gate_read", "u_link_rx2.u_sys.u_gate_word",
    "u_link_rx2.u_fifo.u_gate_storage", "u_link_rx2.u_fifo.u_gate_read",
    "u_link_rx3.u_sys.u_gate_word", "u_link_rx3.u_fifo.u_gate_storage",
    "u_link_rx3.u_fifo.u_gate_read", "u_link_rx4.u_sys.u_gate_word",
    "u_link_rx4.u_fifo.u_gate_storage", "u_link_rx4.u_fifo.u_gate_read",
    "u_link_rx5.u_sys.u_gate_word", "u_link_rx5.u_fifo.u_gate_storage",
    "u_link_rx5.u_fifo.u_gate_read", "u_link_rx6.u_sys.u_gate_word",
    "u_link_rx6.u_fifo.u_gate_storage", "u_link_rx6.u_fifo.u_gate_read",
    "u_link_rx7.u_sys.u_gate_word", "u_link_rx7.u_fifo.u_gate_storage",
    "u_link_rx7.u_fifo.u_gate_read", "u_out_fifo.u_gate_storage", "u_out_fifo.u_gate_read",
    "u_link_rx0.u_frame.u_gate_crc", "u_link_rx0.u_sys.u_gate_state",
    "u_link_rx1.u_frame.u_gate_crc", "u_link_rx1.u_sys.u_gate_state",
    "u_link_rx2.u_frame.u_gate_crc", "u_link_rx2.u_sys.u_gate_state",
    "u_link_rx3.u_frame.u_gate_crc", "u_link_rx3.u_sys.u_gate_state",
    "u_link_rx4.u_frame.u_gate_crc", "u_link_rx4.u_sys.u_gate_state",
    "u_link_rx5.u_frame.u_gate_crc", "u_link_rx5.u_sys.u_gate_state",
    "u_link_rx6.u_frame.u_gate_crc", "u_link_rx6.u_sys.u_gate_state",
    "u_link_rx7.u_frame.u_gate_crc", "u_link_rx7.u_sys.u_gate_state", "u_part0.u_gate_rx0",
    "u_part0.u_gate_rx1", "u_part0.u_gate_link0", "u_part0.u_gate_link1", "u_part0.u_gate_sorter",
    "u_part0.u_gate_merge", "u_part0.u_gate_hit", "u_part0.u_merge_port.u_gate_queue",
    "u_part0.u_merge_port.u_gate_pointers", "u_part0.u_directory.u_gate_look",
    "u_part0.u_directory.u_gate_announce", "u_part0.u_activity_monitor.u_gate_monitor",
    "u_part0.u_gate_status", "u_part0.u_gate_settings", "u_part0.u_gate_remap_words",
    "u_part0.u_gate_remap_map", "u_part1.u_gate_rx0", "u_part1.u_gate_rx1", "u_part1.u_gate_link0",
    "u_part1.u_gate_link1", "u_part1.u_gate_sorter", "u_part1.u_gate_merge", "u_part1.u_gate_hit",
    "u_part1.u_merge_port.u_gate_queue", "u_part1.u_merge_port.u_gate_pointers",
    "u_part1.u_directory.u_gate_look", "u_part1.u_directory.u_gate_announce",
    "u_part1.u_activity_monitor.u_gate_monitor", "u_part1.u_gate_status", "u_part1.u_gate_settings",
    "u_part1.u_gate_remap_words", "u_part1.u_gate_remap_map", "u_part2.u_gate_rx0",
    "u_part2.u_gate_rx1", "u_part2.u_gate_link0", "u_part2.u_gate_link1", "u_part2.u_gate_sorter",
    "u_part2.u_gate_merge", "u_part2.u_gate_hit", "u_part2.u_merge_port.u_gate_queue",
    "u_part2.u_merge_port.u_gate_pointers", "u_part2.u_directory.u_gate_look",
    "u_part2.u_directory.u_gate_announce", "u_part2.u_activity_monitor.u_gate_monitor",
    "u_part2.u_gate_status", "u_part2.u_gate_settings", "u_part2.u_gate_remap_words",
    "u_part2.u_gate_remap_map", "u_part3.u_gate_rx0", "u_part3.u_gate_rx1", "u_part3.u_gate_link0",
    "u_part3.u_gate_link1", "u_part3.u_gate_sorter", "u_part3.u_gate_merge", "u_part3.u_gate_hit",
    "u_part3.u_merge_port.u_gate_queue", "u_part3.u_merge_port.u_gate_pointers",
    "u_part3.u_directory.u_gate_look", "u_part3.u_directory.u_gate_announce",
    "u_part3.u_activity_monitor.u_gate_monitor", "u_part3.u_gate_status", "u_part3.u_gate_settings",
    "u_part3.u_gate_remap_words", "u_part3.u_gate_remap_map"
  };

  // gates that the strobe, the stamps and the walkers open between spills, each in fewer than three
  // of four cycles; the rate gate opens twice a stamp, about two cycles of three
  localparam int SPARSE_GATES = 14;
  localparam string SPARSE [SPARSE_GATES] = '{
    "u_map_broadcast.u_gate_words", "u_phase_detector.u_gate_error", "u_loop_filter.u_gate_scale",
    "u_loop_filter.u_gate_integral", "u_loop_filter.u_gate_rate", "u_merge_arbiter.u_gate_current",
    "u_merge_arbiter.g_closed[0].u_gate_relay", "u_merge_arbiter.g_closed[1].u_gate_relay",
    "u_merge_arbiter.g_closed[2].u_gate_relay", "u_merge_arbiter.g_closed[3].u_gate_relay",
    "u_merge_arbiter.g_closed[0].u_gate_input", "u_merge_arbiter.g_closed[1].u_gate_input",
    "u_merge_arbiter.g_closed[2].u_gate_input", "u_merge_arbiter.g_closed[3].u_gate_input"
  };

  string name;
  bit watched;
  bit sparse;
  int edges;
  int idle_edges;
  int idle_cycles;

  // The netlists keep each gate's cell under a flat name (\u_part0.u_gate_link0.u_cell), the RTL
  // under its hierarchy, so the cell is found by bind and its path is compared without escapes.
  function automatic string gate_path(string path);
    string plain;
    int start;
    plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    start = -1;
    for (int i = 0; i + 4 <= plain.len(); i++)
      if (start < 0 && plain.substr(i, i + 3) == "dut.")
        start = i + 4;
    if (start < 0 || plain.len() < start + 20)
      return "";
    return plain.substr(start, plain.len() - 21);
  endfunction

  initial begin
    name = gate_path($sformatf("%m"));
    foreach (CLOSED[i])
      if (name == CLOSED[i])
        watched = 1;
    foreach (SPARSE[i])
      if (name == SPARSE[i])
        sparse = 1;
    if (watched || sparse)
      gates_watched++;
  end

  always @(posedge clk)
    if (sparse && idle_window)
      idle_cycles++;

  always @(posedge gated_clk) if (watched || sparse) begin
    edges++;
    if (name == "u_regfile.u_gate_link_counters")
      counter_gate_edges++;
    if (idle_window) begin
      idle_edges++;
      if (watched)
        gate_opened_idle++;
      if (watched && idle_edges == 1)
        fail($sformatf("clock gate %s opened in the idle window", name));
    end
  end

  // The merge monitor's own gate opens with activity, the hang-over or the registered enable, so
  // each time it opens it stays open for the hang-over: IDLE_HOLD cycles, which the workload
  // leaves at its reset value of 64. The checker bound to the monitor below sees the same rule
  // where the monitor keeps its module; this one reads the gate cell, which every netlist keeps.
  int open_run;

  always @(posedge clk) if (name == "u_merge_activity_monitor.u_gate_monitor") begin
    if (gate === 1'b1)
      open_run++;
    else begin
      if (open_run > 0 && open_run < 64)
        fail($sformatf("the merge monitor's gate opened for %0d cycles, fewer than its hang-over of 64", open_run));
      open_run = 0;
    end
  end

  // a probe that never sees a clock edge watches nothing, and every gate is open in reset
  always @(negedge idle_window) begin
    if ((watched || sparse) && edges == 0)
      fail($sformatf("clock gate %s never clocked", name));
    if (sparse && (idle_edges == 0 || 4 * idle_edges >= 3 * idle_cycles))
      fail($sformatf("clock gate %s opened in %0d of %0d cycles of the idle window", name, idle_edges, idle_cycles));
  end

endmodule

bind sg13g2_slgcp_1 top_gate_watch u_gate_watch (.clk(CLK), .gate(GATE), .gated_clk(GCLK));

// the merge gates' enable against the hang-over that the specification gives: open while there is
// activity and for IDLE_HOLD cycles after it, and open in reset
module top_hold_watch (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] idle_hold,
  input logic       activity,
  input logic       enable
);
  import top_bench_pkg::*;

  int quiet;
  int mismatches;
  bit expected;

  always @(posedge clk) begin
    expected = !rst_n || activity || (quiet < idle_hold);
    if (!rst_n)
      quiet = 256;
    else if (activity)
      quiet = 0;
    else if (quiet < 256)
      quiet++;
  end

  always @(negedge clk)
    if (enable !== expected) begin
      mismatches++;
      if (mismatches == 1)
        fail($sformatf("merge gate enable %b, expected %b, %0d cycles after the last activity", enable, expected,
                       quiet));
    end

endmodule

bind merge_activity_monitor top_hold_watch u_hold_watch (
  .clk(clk),
  .rst_n(rst_n),
  .idle_hold(idle_hold),
  .activity(activity),
  .enable(enable)
);

module ewa_top_gate_tb;
  import top_bench_pkg::*;
  import top_gate_pkg::*;

  ewa_top_tb u_bench ();

  bit idle_seen;
  int edges_before;

  // An idle frame is checked against its fixed CRC word, so one with a bad first CRC byte is sent
  // on link 2 after the spill. The error must reach the link counters before the idle window.
  initial begin
    #(70000);
    // the loop settings of a grade other than 117.6 MHz delay the whole run
    if (loop_setup_ns > 0.0)
      #(loop_setup_ns);
    if (idle_window || link_words[2].size() != 0 || link_generate[2]) begin
      fail($sformatf("link 2 is not idle at %0.0f ns, so no bad idle frame was sent", $realtime));
    end else begin
      edges_before = counter_gate_edges;
      link_words[2].push_back(32'hBC00_0000);
      link_words[2].push_back(crc_word(32'hFFFF_FFFF, 32'hBC00_0000) ^ 32'h8000_0000);
      #(3000);
      if (idle_window)
        fail("the idle window began before the bad idle frame was counted");
      else if (counter_gate_edges == edges_before)
        fail("a bad idle frame on link 2 opened no link counter update");
    end
  end

  always @(posedge idle_window) begin
    idle_seen = 1;
    if (gates_watched != 137)
      fail($sformatf("%0d of the 137 clock gates found to watch", gates_watched));
  end

  final
    if (!idle_seen)
      $display("BENCH FAIL (the run has no idle window, so no clock gate was checked)");

endmodule
