ewa_part run 18: sys_clk at 8.0 ns, placed-timing study
=======================================================

This run is a study of a faster speed grade, not a release. The release 1.3
flow and RTL (commit ``15ee3c7``, which builds exactly as ``1f41ba4``) ran
through placement, clock tree and global route with sys_clk at 8.0 ns in the
function mode. Only the period changed, in a run-time copy of the function
SDC in the study's build folder. Uncertainty, OCV derates, scan, the clock
gates and the shift mode at 40 ns are as released. The variant is
``flow/study.mk``, run as ``make study-8p0 THREADS=4`` beside ``make
study-7p5 THREADS=4``, writing under ``build/study/p8p0/``. Synthesis to
global route of the partition took 37 s (19:31:07 to 19:31:44 UTC), the whole
study of both levels 3 min 10 s.

Every figure below rests on wires estimated from the global routes
(``estimate_parasitics -global_routing``), not on extraction, and comes from
``flow/study_paths.tcl`` (``make study-paths``), one session per mode and
corner. The 8.5 ns columns are the same script on the release build of
``15ee3c7`` that ran beside this study: at global route, and on its sign-off
layout with the sign-off run's own extraction (``make study-signoff-paths
STUDY_PERIOD_NS=8.5 STUDY_SOURCE=...``). The script reproduces the flow's
and sign-off's own worst slacks (+0.695 and +0.608 ns at 8.5 ns).

Result
------

No endpoint fails in either mode at either corner. The worst setup slack at
the slow corner is +0.485 ns, on a link buffer read.

.. code-block:: text

   part: 5_1_grt slow setup WNS 0.485 TNS 0.000, hold WNS 0.204 TNS 0.000 (ns)
   part: 5_1_grt fast setup WNS 1.974 TNS 0.000, hold WNS 0.101 TNS 0.000 (ns)
   part: 5_1_grt 19518 cells, 323985 um2 of cells
   study: p8p0_part_func_slow setup worst 0.485 ns, TNS 0.000 ns, 0 endpoints failing, 277 within 1.00 ns
   study: p8p0_part_func_fast hold worst 0.101 ns, TNS 0.000 ns, 0 endpoints failing, 1564 within 0.20 ns
   study: p8p0_part_shift_slow setup worst 13.514 ns, TNS 0.000 ns, 0 endpoints failing, 0 within 1.00 ns
   study: p8p0_part_shift_fast hold worst 0.101 ns, TNS 0.000 ns, 0 endpoints failing, 1562 within 0.20 ns

Worst setup slack by class at the slow corner, in ns, with the endpoints
within 1 ns of failing (a class missing from a column has none there):

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - Class
     - 8.5 global route
     - 8.5 sign-off
     - 8.0 global route
     - worst path at 8.0
   * - macro read, 2P link buffer
     - +0.963 (1)
     - +0.945 (1)
     - +0.485 (64)
     - ``u_link_buffer1.u_ram.u_macro/B_DOUT[29]`` to ``u_link_buffer1.dout[29]``: macro 6.929, one buf_1 0.121
   * - macro read, 1P bin memory
     - +0.770 (21)
     - +0.630 (24)
     - +0.519 (25)
     - ``u_bins.u_macro/A_DOUT[6]`` to ``mrg_hit_data[6]``: macro 6.751, two inv_2 0.219
   * - directory
     - +0.695 (18)
     - +0.608 (2)
     - +0.585 (19)
     - ``u_directory.state[30][0]`` to ``u_directory.walk_mask1``: 19 cells, nand4 0.91, nor4 0.67, inv_1 0.61
   * - remap multiply
     - +0.699 (9)
     - +0.732 (7)
     - +0.600 (15)
     - ``remap_phase[0]`` to ``u_remap.out_bucket[15]``: 38 cells, the 40-bit sum's carry chain of a21o and a21oi stages
   * - port budgets
     - +0.864 (13)
     - +0.792 (20)
     - +0.669 (148)
     - ``scan_en`` to ``u_link_buffer0.dout[30]/SCE``: 60% of the period outside, buf_4 and buf_2 0.72
   * - clock-gate enables
     - +0.746 (2)
     - +0.799 (2)
     - +0.714 (2)
     - ``rst_n`` to ``u_activity_monitor.u_gate_monitor``: or4_2 0.51, gate clocked 0.66 ns before the port's reference
   * - merge ports
     - none
     - none
     - +0.943 (4)
     - ``scan_en`` to ``mrg_hit_data[14]/SCE``

The merge requests from the quadrants are top paths and are in the top's
record; inside the partition their outputs leave from registers.

Macro read floors
-----------------

The floor is the period at which a read path meets with balanced clocks and
no wire: the macro's clock to DOUT from the slow Liberty at the path's clock
slew and DOUT load, times the 5% late derate, plus the capture flop's setup
and the 0.25 ns uncertainty. The interpolated Liberty delay equals the
timer's arc to the picosecond.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 30 20

   * - Read
     - Clock slew, load
     - cell_rise grid (ns)
     - Arithmetic (ns)
     - Floor
   * - 2P, link buffer
     - 0.078 ns, 0.007 pF
     - 6.5856, 6.5995, 6.6063, 6.6202
     - 6.598 x 1.05 = 6.928, + 0.319 + 0.25
     - 7.497 ns
   * - 1P, bin memory
     - 0.073 ns, 0.010 pF
     - 6.4118, 6.4260, 6.4325, 6.4467
     - 6.431 x 1.05 = 6.753, + 0.327 + 0.25
     - 7.330 ns

The grid is the table's corners around the point (clock slew 0.0616 to
0.1072 ns, load 0.0051 to 0.0100 pF). At 8.5 ns the same arithmetic gives
7.507 ns (2P) and 7.435 ns (1P, whose capture flop then had a slower data
edge and 0.435 ns of setup), and 7.521 and 7.470 ns on the sign-off
extraction. Slack is the period less the floor, less the launch clock's lead
over the capture clock, plus the removed common-path pessimism, less any
repeater: for the 2P read, 8.0 - 7.497 - (1.412 - 1.396) + 0.120 - 0.121 =
+0.486 ns.

Hold, scan shift and outline
----------------------------

Hold at the fast corner is +0.101 ns, at the link inputs, the same as at 8.5
ns (+0.101 at global route, +0.052 at sign-off). Scan shift at 40 ns has
+13.514 ns of setup and +0.101 ns of hold.

Synthesis at 8.0 ns gave 14,920 cells (14,891 at 8.5) and 556 um2 less cell
area in the floorplan generator's count (296,342 against 296,898 um2), so
the generator drew the outline one site narrower: 1027.68 x 1292.76 um
(1,328,544 um2) against the release's 1028.16 x 1292.76 um (1,329,164 um2).
The die area goal of at most 1,330,000 um2 holds. Global route left 58
tracks over the adjusted capacity on 52 gcell edges, all with free tracks
(40 at 8.5 ns).

Not run
-------

Detailed routing, antenna repair, fill, extraction, the views from a routed
database, sign-off and the project's checks were not run. The partition's
views for the top were written from the global-routed database with its
estimated wires (``build/study/p8p0/part_views``); their GDS is an empty
stand-in, since the top stops before its GDS merge.
