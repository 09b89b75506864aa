ewa_top run 18: sys_clk at 8.0 ns, placed-timing study
======================================================

This run is the top's half of the 8.0 ns study (``make study-8p0
THREADS=4``, ``build/study/p8p0/``), not a release. The top ran from
synthesis through placement, clock trees and global route with sys_clk at
8.0 ns in a run-time copy of its function SDC; every other clock, the
uncertainty, the derates and the shift mode are as released. It read the
partition's views of run 18 (``ewa_part_18_study_8p0``), written one corner
a session from the partition's global-routed database with wires estimated
from its global routes. The partition's views and the top took 2 min 30 s
from its synthesis to global route (19:31:44 to 19:34:14 UTC).

All figures rest on wires estimated from the global routes, at the top
alone (with the partitions' timing models) and flat (both levels' netlists,
each partition's estimate read once for every copy, as
``checks/flat_timing.tcl`` reads extracted parasitics). They come from
``flow/study_paths.tcl``; the 8.5 ns columns are the same script on the
release build of ``15ee3c7`` at global route and on its sign-off layouts
and extraction, and reproduce the sign-off's +0.219 ns.

Result
------

No endpoint fails in the function mode. The worst setup slack at the slow
corner is +0.368 ns, at the top alone and flat, on an output port whose
clock is out_clk. The worst sys_clk path is the merge arbiter's
closed-through bucket, +0.455 ns.

.. code-block:: text

   top: 3_place slow setup WNS -1.586 TNS -26.617, hold WNS -0.476 TNS -44.490 (ns)
   top: 4_cts slow setup WNS 0.186 TNS 0.000, hold WNS 0.221 TNS 0.000 (ns)
   top: 5_1_grt slow setup WNS 0.368 TNS 0.000, hold WNS 0.282 TNS 0.000 (ns)
   top: 5_1_grt fast setup WNS 0.844 TNS 0.000, hold WNS 0.105 TNS 0.000 (ns)
   top: 5_1_grt 53606 cells, 960469 um2 of cells
   study: p8p0_flat_func_slow setup worst 0.368 ns, TNS 0.000 ns, 0 endpoints failing, 748 within 1.00 ns
   study: p8p0_flat_func_fast hold worst 0.101 ns, TNS 0.000 ns, 0 endpoints failing, 1168 within 0.20 ns
   study: p8p0_flat_shift_slow setup worst 3.630 ns, TNS 0.000 ns, 0 endpoints failing, 0 within 1.00 ns
   study: p8p0_flat_shift_fast hold worst -0.049 ns, TNS -0.049 ns, 1 endpoints failing, 11312 within 0.20 ns

Worst setup slack by class at the slow corner, flat, in ns, with the
endpoints within 1 ns of failing:

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - Class
     - 8.5 global route
     - 8.5 sign-off
     - 8.0 global route
     - worst path at 8.0
   * - clock-gate enables
     - +0.238 (2)
     - +0.219 (2)
     - +0.415 (3)
     - ``u_regfile.cfg_rate_nominal[1]`` to ``u_loop_filter.u_gate_rate.u_cell/GATE``: 36 cells of the rate sum and its compare; gate clocked at 3.023 ns, 0.874 ns before its launching flop (3.897)
   * - macro read, 1P bucket bank
     - +0.508 (135)
     - +0.407 (156)
     - +0.466 (228)
     - ``u_bucket3.u_macro/A_DOUT[5]`` to ``u_bucket_buffer.dout_q[101]``: macro 6.757, buf_4 0.228; bank clocked 0.301 ns after the capture flop
   * - merge requests
     - +0.338 (420)
     - +0.384 (279)
     - +0.455 (20)
     - ``u_regfile.cfg_close_age[1]`` to ``u_merge_arbiter.closed_through_q[8]``: 52 cells, the NCO's bound less the close age, then the oldest of it and the four quadrants' closed buckets in four subtract-and-select steps
   * - macro read, 2P (partitions)
     - +0.963 (4)
     - +0.945 (4)
     - +0.485 (256)
     - as in the partition's record
   * - directory, remap (partitions)
     - +0.695, +0.699
     - +0.608, +0.733
     - +0.585, +0.600
     - as in the partition's record
   * - other top logic
     - none
     - none
     - +0.685 (9)
     - ``u_boundary_fifo.read_pointer_q[0]`` to ``u_boundary_fifo.free_entries[5]``: 34 cells, nor2_1 0.56
   * - output port, out_clk_fwd
     - +0.198 (32)
     - +0.331 (32)
     - +0.368 (32)
     - ``u_out_phy/data_q[12]`` to ``out_data[12]``: flop 0.72, IOPadOut30mA 4.65 at 10 pF; not on sys_clk
   * - link capture ports, lnk_clk
     - +0.463
     - +0.342
     - +0.503
     - ``lnk_data[8]`` to ``u_link_rx2/u_capture.rise_data[0]``: input pad 0.79 and the lane's delay cells; not on sys_clk

The merge requests from the four quadrants leave each partition from
registers and enter the arbiter's relay registers, so the paths across the
edge keep several nanoseconds (below). The merge class binds inside the
arbiter.

Paths across the partition boundary, flat:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Paths
     - 8.5 (global route, sign-off)
     - 8.0
     - worst at 8.0
   * - into the partitions, setup
     - +2.061, +1.399
     - +1.665
     - ``u_regfile.cfg_close_age[2]`` to ``u_part3/u_gate_settings.u_cell/GATE``
   * - out of the partitions, setup
     - +2.338, +2.196
     - +1.634
     - ``u_part2/sts_ready`` to ``u_link_rx4/u_sys.rx_data[27]``
   * - merge outputs into the arbiter, setup
     - +3.975
     - +4.153
     - ``u_part2/u_directory.ann_valid`` to ``u_merge_arbiter.u_gate_control.u_cell/GATE``
   * - grants into the partitions, setup
     - +4.901
     - +4.089
     - ``u_merge_arbiter.grant_relay_q[1]`` to ``u_part1/grant``
   * - into and out of the partitions, hold
     - +0.267 and +0.272, +0.245 and +0.242
     - +0.235 and +0.272
     - ``u_link_rx4/u_sys.rx_data[24]`` to ``u_part2/rx_data0[24]``

The time_sync pad input, timed at the pin against the board's 5.0 to 7.0 ns,
keeps +1.724 ns of setup and +2.563 ns of hold (``checks/flat_timing.tcl``
with ``CHECK_PORT_SLACK=time_sync`` on the estimated wires; +2.463 and +2.531
at 8.5 ns).

Bucket read floor
-----------------

The bank's clock to DOUT at the path's clock slew of 0.073 ns and load of
0.012 pF interpolates to 6.436 ns in the slow Liberty (cell_rise corners
6.4260, 6.4786, 6.4467, 6.4993 for slews 0.0616 and 0.1072 ns and loads
0.0100 and 0.0339 pF). With the derate, setup and uncertainty the floor is
6.436 x 1.05 + 0.353 + 0.25 = 7.360 ns. At 8.5 ns it was 7.533 ns (global
route) and 7.541 ns (sign-off), where the capture flop saw a slower data
edge and 0.51 ns of setup. The path at 8.0 also pays 0.228 ns for a
repeater and 0.301 ns because the bank is clocked after its capture flop, and
gains 0.378 ns of common-path pessimism.

Clock tree, hold and scan shift
-------------------------------

Flat at the slow corner (``checks/clock_tree.tcl`` on the estimated wires),
sys_clk reaches its latest sink at 4.065 ns
(``u_merge_arbiter.write_pointer_q[3]``) and its earliest at 3.344 ns (a
link buffer in ``u_part0``), a skew of 0.721 ns against the limit of 0.8 ns.
The release build at global route reads 3.470 and 0.348 ns. The top's tree
builder may spend skew on timing within its bound of 0.4 ns, and the
partitions' own spread comes on top of it; at this period it placed the
arbiter's leaves late.

Hold at the fast corner is +0.105 ns at the top and +0.101 ns flat, inside a
partition. In the shift mode at 40 ns, setup keeps +3.630 ns (``scan_en``
through its buffer tree to a falling-edge link capture flop). Hold fails by
0.049 ns on one endpoint:

.. code-block:: text

   u_link_rx4/u_fifo.storage[2][22] -> u_link_rx3/u_fifo.storage[2][14]/SCD   -0.049
     launch clock 1.578, capture clock 2.188, a repair buffer of 0.155 ns between them

It is a scan link between two receivers' FIFOs on clock branches 0.61 ns
apart. The release's flow repairs shift hold again on the routed layout
(``eco_hold.tcl`` with a 0.05 ns margin), which this study does not reach, so
the miss is expected to close there; it does not depend on the sys_clk
period.

Not run
-------

Detailed routing, the link capture and shift hold ECOs, fill, the final
database and its extraction, the GDS, sign-off and the project's checks
(idle power, link clocks, scan shift) were not run. The partition views are
those of its global-routed database, with estimated wires.
