package part_gate_pkg;
  localparam int GATES = 16;
  bit idle_window;
  bit in_reset = 1;
  int reset_cycles;
  int gates_watched;
  int failures;
  int idle_edges;
endpackage

module part_gate_watch (
  input logic gated_clk
);
  import part_gate_pkg::*;

  // every datapath and event gate of the specification's two tables but the one of the mapping's phase
  localparam string CLOSED [GATES] = '{
    "u_gate_rx0", "u_gate_rx1", "u_gate_link0", "u_gate_link1", "u_gate_sorter", "u_gate_merge", "u_gate_hit",
    "u_merge_port.u_gate_queue", "u_merge_port.u_gate_pointers", "u_directory.u_gate_look",
    "u_directory.u_gate_announce", "u_activity_monitor.u_gate_monitor", "u_gate_status", "u_gate_settings",
    "u_gate_remap_words", "u_gate_remap_map"
  };

  // gates whose enable holds them open in reset, so that the registers behind them are reset
  localparam string RESET_OPEN [11] = '{
    "u_gate_link0", "u_gate_link1", "u_gate_sorter", "u_gate_merge", "u_merge_port.u_gate_pointers",
    "u_directory.u_gate_walk", "u_directory.u_gate_look", "u_directory.u_gate_announce",
    "u_activity_monitor.u_gate_monitor", "u_gate_status", "u_gate_settings"
  };

  string name;
  bit watched;
  bit reset_watched;
  int edges;
  int last_reset_cycle = -1;
  int opened;

  // The netlists keep each gate's cell under a flat name (\u_gate_link0.u_cell), the RTL under its
  // hierarchy, so the cell is found by bind and its path is compared without escapes.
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
    if (watched)
      gates_watched++;
    foreach (RESET_OPEN[i])
      if (name == RESET_OPEN[i])
        reset_watched = 1;
  end

  // the registers start from random values, so a gate must still clock at the end of a reset
  always @(posedge gated_clk)
    if (reset_watched && in_reset)
      last_reset_cycle = reset_cycles;

  always @(negedge in_reset)
    if (reset_watched && last_reset_cycle < reset_cycles - 1) begin
      $display("ERROR %0.1f ns: clock gate %s shut before the end of the reset", $realtime, name);
      failures++;
    end

  always @(posedge gated_clk) if (watched) begin
    edges++;
    if (idle_window) begin
      idle_edges++;
      opened++;
      if (opened == 1) begin
        $display("ERROR %0.1f ns: clock gate %s opened in an idle window", $realtime, name);
        failures++;
      end
    end
  end

  // a probe that never sees a clock edge watches nothing, and every gate is open in reset
  always @(negedge idle_window)
    if (watched && edges == 0) begin
      $display("ERROR %0.1f ns: clock gate %s never clocked", $realtime, name);
      failures++;
    end

endmodule

bind sg13g2_slgcp_1 part_gate_watch u_gate_watch (.gated_clk(GCLK));

module ewa_part_gate_tb;
  import part_gate_pkg::*;

  ewa_part_tb u_bench ();

  int windows;

  always @(u_bench.rst_n) begin
    in_reset = !u_bench.rst_n;
    reset_cycles = 0;
  end

  always @(posedge u_bench.sys_clk)
    if (in_reset)
      reset_cycles++;

  always @(posedge u_bench.idle_window) begin
    idle_window = 1;
    windows++;
    if (gates_watched != GATES) begin
      $display("ERROR %0.1f ns: %0d of the %0d clock gates found to watch", $realtime, gates_watched, GATES);
      failures++;
    end
  end

  always @(negedge u_bench.idle_window) begin
    idle_window = 0;
    $display("idle window %0d: %0d clock gates watched, %0d clock edges through them", windows, gates_watched,
             idle_edges);
  end

  // the bench judges its error count when it finishes
  always @(failures)
    if (failures != 0)
      u_bench.errors = u_bench.errors + 1;

  final
    if (windows == 0)
      $display("BENCH FAIL (the run has no idle window, so no clock gate was checked)");

endmodule
