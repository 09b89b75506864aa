ewa_top run 19: sys_clk at 7.5 ns, placed-timing study
======================================================

The top of the 7.5 ns study (``make study-7p5 THREADS=4``,
``build/study/p7p5/``), set up as run 18's top: release 1.3's flow and RTL,
sys_clk at 7.5 ns in a run-time copy of the function SDC, the partition's
views of run 19 written from its global-routed database, and every figure on
wires estimated from the global routes, at the top alone and flat. The
partition's views and the top took 2 min 37 s (19:31:52 to 19:34:29 UTC).

Result
------

No endpoint fails in the function mode, with 5 ps to spare. The worst setup
slack at the slow corner, alone and flat, is +0.005 ns on the loop's
rate-gate enable; the bucket bank reads follow at +0.072 ns and the
partitions' link buffer reads at +0.080 ns. 2,515 endpoints lie within 1 ns
of failing flat (748 at 8.0 ns, 769 at 8.5).

.. code-block:: text

   top: 3_place slow setup WNS -1.349 TNS -25.609, hold WNS -0.495 TNS -44.627 (ns)
   top: 4_cts slow setup WNS 0.056 TNS 0.000, hold WNS 0.328 TNS 0.000 (ns)
   top: 5_1_grt slow setup WNS 0.005 TNS 0.000, hold WNS 0.289 TNS 0.000 (ns)
   top: 5_1_grt fast setup WNS 0.759 TNS 0.000, hold WNS 0.123 TNS 0.000 (ns)
   top: 5_1_grt 54942 cells, 970575 um2 of cells
   study: p7p5_flat_func_slow setup worst 0.005 ns, TNS 0.000 ns, 0 endpoints failing, 2515 within 1.00 ns
   study: p7p5_flat_func_fast hold worst 0.098 ns, TNS 0.000 ns, 0 endpoints failing, 1065 within 0.20 ns
   study: p7p5_flat_shift_slow setup worst 2.743 ns, TNS 0.000 ns, 0 endpoints failing, 0 within 1.00 ns
   study: p7p5_flat_shift_fast hold worst 0.063 ns, TNS 0.000 ns, 0 endpoints failing, 10186 within 0.20 ns

Worst setup slack by class at the slow corner, flat, in ns, with the
endpoints within 1 ns of failing:

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - Class
     - 8.5 global route
     - 8.5 sign-off
     - 7.5 global route
     - worst path at 7.5
   * - clock-gate enables
     - +0.238 (2)
     - +0.219 (2)
     - +0.005 (2)
     - ``u_regfile.cfg_rate_nominal[1]`` to ``u_loop_filter.u_gate_rate.u_cell/GATE``: 30 cells of the 26-bit rate sum, its saturation and the compare with the rate register; launch clock 3.360, gate clock 2.537 (0.823 ns earlier), common-path credit 0.308, gate setup 0.210
   * - macro read, 1P bucket bank
     - +0.508 (135)
     - +0.407 (156)
     - +0.072 (228)
     - ``u_bucket2.u_macro/A_DOUT[16]`` to ``u_bucket_buffer.dout_q[80]``: macro 6.791 at 0.024 pF, inv_8 and inv_16 0.143; bank clocked 0.252 ns after its capture flop, credit 0.341
   * - macro read, 2P (partitions)
     - +0.963 (4)
     - +0.945 (4)
     - +0.080 (256)
     - as in the partition's record, at its floor
   * - sorter write stage (partitions)
     - +0.894 (4)
     - none
     - +0.137 (172)
     - as in the partition's record
   * - merge requests
     - +0.338 (420)
     - +0.384 (279)
     - +0.198 (295)
     - ``u_merge_arbiter.current_q[2]`` to ``u_merge_arbiter.closed_through_q[4]``: 62 cells: the NCO's bound (current bucket less the close age and the announcement delay), then the oldest of it and the four quadrants' closed buckets, four subtract-and-select steps in a chain
   * - directory, remap (partitions)
     - +0.695, +0.699
     - +0.608, +0.733
     - +0.408, +0.415
     - as in the partition's record
   * - other top logic
     - none
     - none
     - +0.484 (50)
     - ``u_boundary_fifo.read_pointer_q[3]`` to ``u_boundary_fifo.free_entries[6]`` (31 cells); then the framer +0.579, NCO +0.708, loop filter +0.732, phase detector +0.763, register file +0.848
   * - output port, out_clk_fwd
     - +0.198 (32)
     - +0.331 (32)
     - +0.132 (32)
     - ``u_out_phy/data_q[11]`` to ``out_data[11]``, IOPadOut30mA 4.78 at 10 pF; not on sys_clk
   * - link capture ports, lnk_clk
     - +0.463
     - +0.342
     - +0.475
     - input pad 0.79 and the lane's delay cells; not on sys_clk

Paths across the partition boundary, flat:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Paths
     - 8.5 (global route, sign-off)
     - 7.5
     - worst at 7.5
   * - into the partitions, setup
     - +2.061, +1.399
     - +1.802
     - ``u_regfile.cfg_idle_hold[3]`` to ``u_part2/u_gate_settings.u_cell/GATE``
   * - out of the partitions, setup
     - +2.338, +2.196
     - +1.022
     - ``u_part1/sts_ready`` to ``u_link_rx3/u_sys.rx_data[28]``
   * - merge outputs into the arbiter, setup
     - +3.975
     - +3.550
     - ``u_part3/u_directory.ann_valid`` to ``u_merge_arbiter.u_gate_control.u_cell/GATE``
   * - grants into the partitions, setup
     - +4.901
     - +3.905
     - ``u_merge_arbiter.grant_relay_q[1]`` to ``u_part1/grant``
   * - into and out of the partitions, hold
     - +0.267 and +0.272, +0.245 and +0.242
     - +0.277 and +0.310
     - ``u_link_rx7/u_sys.rx_data[20]`` to ``u_part3/rx_data1[20]``

The time_sync input keeps +1.381 ns of setup and +2.531 ns of hold against
the board's 5.0 to 7.0 ns (``checks/flat_timing.tcl`` on the estimated
wires).

Floors and the two closest classes
----------------------------------

The bank's clock to DOUT at 0.085 ns of clock slew and 0.024 pF interpolates
to 6.467 ns (cell_rise corners 6.4260, 6.4786, 6.4467, 6.4993 for slews
0.0616 and 0.1072 ns and loads 0.0100 and 0.0339 pF), so the floor is 6.467
x 1.05 + 0.322 + 0.25 = 7.363 ns. The path adds 0.143 ns of repeaters and
0.252 ns of late bank clock and takes back 0.341 ns of common-path credit:
7.5 - 7.363 - 0.143 - 0.252 + 0.341 = +0.083 ns against +0.072 reported, the
rest being wire. At 8.5 ns sign-off put this read 0.101 ns below its global
route figure.

The rate-gate enable arrives at 9.880 ns and is required at 7.5 + 2.537 -
0.25 + 0.308 - 0.210 = 9.885 ns. The gate's clock pin sits 0.82 ns ahead of
the launching register's, as at 8.5 ns (0.88), because the gate feeds the 48
rate and frequency registers' own subtree. At 8.5 ns sign-off put it 0.019
ns below its global route figure.

Clock tree, hold and scan shift
-------------------------------

Flat at the slow corner, sys_clk reaches its latest sink at 3.586 ns
(``u_bucket_buffer.din_q[98]``) and its earliest at 3.075 ns
(``u_part0/u_bins.u_macro``), a skew of 0.510 ns against 0.8 (0.348 in the
release build at global route). Hold at the fast corner is +0.123 ns at the
top and +0.098 ns flat. The shift mode at 40 ns keeps +2.743 ns of setup, on
``scan_en`` through 35 repeaters to a falling-edge link capture flop
(``u_link_rx5/u_capture.fall_data[2]``, half a shift period), and +0.063 ns
of hold. The shift figures follow the layout, not the sys_clk period.

Placement and repair took the top to 54,942 cells at global route, 1,005
(+1.9%) and 8,832 um2 (+0.9%) more than the release's 53,937 and 961,743
um2. The tightest global route region is at 113% of what detailed routing can
fill, over 0.2% of the die, with no overflow.

Not run
-------

Detailed routing, the link capture and shift hold ECOs, fill, extraction,
the GDS, sign-off and the project's checks were not run.
