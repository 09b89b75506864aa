ewa_part run 19: sys_clk at 7.5 ns, placed-timing study
=======================================================

The partition of the 7.5 ns study (``make study-7p5 THREADS=4``,
``build/study/p7p5/``), run beside the 8.0 ns study of run 18 and set up the
same way: release 1.3's flow and RTL at ``15ee3c7``, only the function SDC's
period changed in a run-time copy, through global route, with every figure on
wires estimated from the global routes. Synthesis to global route took 45 s
(19:31:07 to 19:31:52 UTC); the whole study of both levels took 3 min 45 s.
Synthesis already saw the limit: its own estimate met 7.5 ns with 0.01 ns to
spare, against 0.04 ns at 8.0 and 8.5 ns.

Result
------

No endpoint fails, but the margin is gone: the worst setup slack at the slow
corner is +0.080 ns, on a link buffer read that stands at its floor, and
1,118 endpoints lie within 1 ns of failing (277 at 8.0 ns, 65 at 8.5).

.. code-block:: text

   part: 4_cts slow setup WNS 0.043 TNS 0.000, hold WNS 0.211 TNS 0.000 (ns)
   part: 5_1_grt slow setup WNS 0.080 TNS 0.000, hold WNS 0.231 TNS 0.000 (ns)
   part: 5_1_grt fast setup WNS 1.743 TNS 0.000, hold WNS 0.098 TNS 0.000 (ns)
   part: 5_1_grt 19535 cells, 323165 um2 of cells
   study: p7p5_part_func_slow setup worst 0.080 ns, TNS 0.000 ns, 0 endpoints failing, 1118 within 1.00 ns
   study: p7p5_part_func_fast hold worst 0.092 ns, TNS 0.000 ns, 0 endpoints failing, 1324 within 0.20 ns
   study: p7p5_part_shift_slow setup worst 13.626 ns, TNS 0.000 ns, 0 endpoints failing, 0 within 1.00 ns
   study: p7p5_part_shift_fast hold worst 0.092 ns, TNS 0.000 ns, 0 endpoints failing, 1316 within 0.20 ns

Worst setup slack by class at the slow corner, in ns, with the endpoints
within 1 ns of failing:

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - Class
     - 8.5 global route
     - 8.5 sign-off
     - 7.5 global route
     - worst path at 7.5
   * - macro read, 2P link buffer
     - +0.963 (1)
     - +0.945 (1)
     - +0.080 (64)
     - ``u_link_buffer0.u_ram.u_macro/B_DOUT[31]`` to ``u_link_buffer0.dout[31]``: macro 6.926, no repeater; launch clock 1.525, capture 1.475, common-path credit 0.131
   * - sorter write stage
     - +0.894 (1)
     - none
     - +0.137 (41)
     - ``u_sorter.w_bucket[3]`` to ``u_sorter.w_bucket[0]``: 26 cells, the directory lookup decode with buf_1 repeaters of 0.65 and 0.46 on a 0.098 pF net
   * - macro read, 1P bin memory
     - +0.770 (21)
     - +0.630 (24)
     - +0.270 (25)
     - ``u_bins.u_macro/A_DOUT[17]`` to ``mrg_hit_data[17]``: macro 6.740, no repeater
   * - directory
     - +0.695 (18)
     - +0.608 (2)
     - +0.408 (329)
     - ``u_directory.state[19][1]`` to ``u_directory.walk_match``: 28 cells
   * - remap multiply
     - +0.699 (9)
     - +0.732 (7)
     - +0.415 (36)
     - ``u_activity_monitor.core_enable`` to ``u_remap.partial[2][23]``: the operand hold select into one 18 x 6 partial product, 35 cells
   * - bin memory inputs
     - none
     - none
     - +0.424 (2)
     - ``u_sorter.w_bucket[3]`` to ``u_bins.u_macro/A_MEN``: the same decode, then the macro's 0.59 ns setup
   * - port budgets
     - +0.864 (13)
     - +0.792 (20)
     - +0.472 (613)
     - ``scan_en`` to ``u_directory.state[30][0]/SCE``, 60% of the period outside
   * - clock-gate enables
     - +0.746 (2)
     - +0.799 (2)
     - +0.626 (4)
     - ``cfg_idle_hold[2]`` to ``u_gate_settings.u_cell/GATE``, gate clocked 0.64 ns before the port's reference
   * - merge ports
     - none
     - none
     - +0.878 (4)
     - ``scan_en`` to ``mrg_hit_data[10]/SCE``

Macro read floors
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 30 20

   * - Read
     - Clock slew, load
     - cell_rise grid (ns)
     - Arithmetic (ns)
     - Floor
   * - 2P, link buffer
     - 0.080 ns, 0.006 pF
     - 6.5856, 6.5995, 6.6063, 6.6202
     - 6.597 x 1.05 = 6.926, + 0.324 + 0.25
     - 7.500 ns
   * - 1P, bin memory
     - 0.059 ns, 0.008 pF
     - 6.4014, 6.4156, 6.4118, 6.4260
     - 6.419 x 1.05 = 6.740, + 0.325 + 0.25
     - 7.315 ns

The grids are the slow Liberty's cell_rise corners around each point (2P:
clock slew 0.0616 to 0.1072 ns, load 0.0051 to 0.0100 pF; 1P: 0.0288 to
0.0616 ns and the same loads). The link buffer read therefore has no slack of
its own at 7.5 ns. It meets only because its capture flop's clock, early
derated, still leads by the common-path credit: 7.5 - 7.500 - (1.525 - 1.475)
+ 0.131 = +0.081 ns. At 8.5 ns the sign-off extraction moved this path by
-0.018 ns from its global route figure, and the bin memory read by -0.140
ns.

Hold, scan shift, clock and outline
-----------------------------------

Hold at the fast corner is +0.092 ns, at a link input's entry register
(+0.101 at 8.5 ns global route, +0.052 at sign-off). Scan shift at 40 ns has
+13.626 ns of setup and +0.092 ns of hold. The partition's own sys_clk spread
at the slow corner is 0.283 ns (``checks/clock_tree.tcl`` on the estimated
wires), within its 0.3 ns share of the chip's skew; 0.304 ns at 8.0 and 0.312
ns at 8.5 on the same estimate.

The outline is run 18's, 1027.68 x 1292.76 um (1,328,544 um2), one site
narrower than the release's 1,329,164 um2, as synthesis at 7.5 ns gave 303
um2 less cell area in the floorplan generator's count (296,595 um2).
Placement and repair then added 389 cells to the release's 19,146 at global
route (19,535, +2.0%) for 675 um2 (+0.2%). Global route left 40 tracks over
the adjusted capacity, as the release does.

Not run
-------

Detailed routing, antenna repair, fill, extraction, views from a routed
database, sign-off and the project's checks were not run. The views for the
top were written from the global-routed database with its estimated wires
(``build/study/p7p5/part_views``), with an empty stand-in for the GDS.
