Run 14: release 1.2, port tests for release 1.1's control logic
================================================================

Release 1.1 passed whole sign-off runs at both levels, but its release run
failed the top's mutants check: at a release only the design's own bench
counts, and it caught 13 of the top's 20 control mutants (65% against 70%).
Release 1.2 adds tests through the ports for the logic that release 1.1
brought in, with the design unchanged. Run 14 is a clean rebuild of commit
``92bb2b7`` with ``make -k signoff SIGNOFF_ARGS=--record THREADS=4``,
followed by ``signoff run --release`` on each level in a folder of its own.

New tests
---------

Both sets of tests are written from the interface notes (receiver states,
register map, resets) and the specification (tracking loop, resets, idle
frames in the receivers). Each is appended to an existing run of the top
bench, since the bench already has the twelve runs that the sign-off allows.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Run
     - Stimulus
     - Checks
   * - ``crc_backlog``
     - On locked links 1, 2 and 6: an idle frame with one wrong bit in each
       of the four bytes of its CRC word in turn, each followed by a data
       frame; idle frames right after bad data frames and good idle frames
       right after bad ones; three bad idle frames in a row; four in a row
       and 30 more while hunting, then a good data frame taken while
       hunting; a good frame after it. On links 2 and 5 with their
       ``LINK_ENABLE`` bits low: bad idle frames on all four bytes and a bad
       data frame, then the bits set again.
     - Exact steps of ``CRC_ERRORS[i]`` and ``FRAMES[i]`` over SPI after each
       step (+4 and +5, +5 and +3, +3 and +1, +4 and 0, 0 and +1; disabled
       +5 and 0); ``LOOP_STATUS`` link bits clear while hunting and set
       again; every hit of a good or bad data frame received and placed by
       the position model, with the CRC flag only on bad frames; no hit of a
       frame taken while hunting or disabled
   * - ``loop``
     - The loop locked 2% fast (rf_ref 24.5 ns), then ``rst_n`` with rf_ref
       moved onto a 25.5 ns grid (reset A); the loop locked 2% slow on that
       grid, then ``rst_n`` again exactly 4 x 8160 ns later (reset B), where
       sys_clk, rf_ref and the 80 ns link words line up again. After each
       release one fixed schedule of nine SPI accesses, a ``time_sync`` and
       two rounds of frames on links 0, 3, 5 and 6. Reset B's schedule
       writes ``SOFT_RESET`` 03FF and then 0000 where reset A's writes 0000
       twice.
     - The frequency term over 1% above nominal before reset A and RATE over
       1% below before reset B (the integrator well away from zero with each
       sign); RATE_HI, RATE_LO and PHASE_ERROR read after reset B equal
       reset A's exactly, also after the soft resets; ``LOOP_STATUS`` bit 0
       equal and set, FF01 at the end; every hit received with the same
       bucket and phase after both resets and placed by the position model,
       the second round after the soft resets with no new ``time_sync``;
       the status byte shows no reset seen after the soft resets

The ``workload`` run is unchanged: its log is the same as before the new
tests, line for line apart from the simulator's timing lines. On run 13's
layouts ``make check-idle-power`` with the new bench reads the same figure
as release 1.1:

.. code-block:: text

   spill 3824 to 19824 ns, idle 75984 to 80984 ns
   spill: standard cells 80.348 mW
   idle: standard cells 11.857 mW
   FIGURE idle_power_pct 14.8

Each test against the mutant that it targets
--------------------------------------------

The sign-off command's mutants check repeats each mutant's last run with
``mutants/runs/NUMBER.log.cmd``. In run 14's whole run of the top, the runs
that caught release 1.1's two control survivors, and the all-module
survivor 22 that has the same fault as 101, fail as follows (the same runs
pass with no mutant on):

.. code-block:: text

   101  test=loop +signoff_mutant=101
        ERROR 243221.8 ns: slot 1 reads 55be after the reset from 2% slow, 4fcd from 2% fast
        BENCH FAIL (13 errors)
   22   test=loop +signoff_mutant=22
        ERROR 243221.8 ns: slot 1 reads 55be after the reset from 2% slow, 4fcd from 2% fast
        BENCH FAIL (13 errors)
   108  test=crc_backlog +signoff_mutant=108
        ERROR 319785.1 ns: one bad idle frame for each CRC byte: CRC_ERRORS[2] went from 1 to 9, expected a step of 4
        BENCH FAIL (18 errors)

Mutant 101 drops the reset term from the enable of the integrator's clock
gate, so the integrator keeps its value through ``rst_n``: RATE_LO and
PHASE_ERROR in the first slots after reset B then differ from reset A's, and
so do the phases of the first hits (their buckets are equal). Mutant 108 never restarts the
register that holds an idle frame's CRC comparison, so after the first bad
idle frame on link 2 every idle frame counts as a CRC error and the link
returns to hunting.

The other control survivors of the draws were each examined for a test
through the ports under the specification's two modes and stated clocks,
and none was found. The reasons stand in the README's Known weaknesses: 100
and 103 need a full link FIFO, which the stated clocks never give; 102
changes a partition's announcement count only between announcements, where
the top does not read it; 105 differs only with ``scan_mode`` high and
``scan_en`` low; 11 needs a counter clear and a count in one edge, which the
clear's own count enable excludes; 27 needs a stale pointer in a
synchroniser that every reset reloads with zero. 106 and 112 hold a merge
arbiter clock gate open and 26 drops the merge monitor's hang-over: they
move only clock gate enables, which the ports do not show, and the gate
bench catches each of them. In run 13 and in run
14's release run, 106 was proved equivalent and 112 was drawn in its place;
in run 14's whole run and in a function run before it, both on a loaded
machine, 106's proof did not end in time, so it was drawn and 112 was not.
The control figure is 75% either way.

Clean rebuild
-------------

Run 14 rebuilt commit ``92bb2b7`` from an empty build folder with ``make -k
signoff SIGNOFF_ARGS=--record THREADS=4``, from 07:40 to 08:38 UTC (58
minutes), on the same thread count as run 13. The flow's final figures
equal run 13's (top slow setup +0.332 ns, fast hold +0.126 ns, 49,640 cells,
905,186 um2; partition slow setup +0.575 ns, fast hold +0.078 ns, 18,836
cells), and the layouts are run 13's: both levels' final DEF files, the
top's synthesized netlist and the partition's timing views are equal byte
for byte, and so are the partition's GDS and the top's sealed and filled
GDS once the dates in their library and structure headers are set aside.
``runs/signoff.csv`` came out unchanged, and so did every figure of the
checks:

.. code-block:: text

   SIGNOFF PASS ewa_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ewa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   FIGURE part_utilisation 53.3
   FIGURE top_channel_max_um 29.82
   FIGURE sys_clk_insertion_ns 3.458
   FIGURE sys_clk_skew_ns 0.485
   FIGURE lnk_clk_insertion_ns_slow 2.098
   FIGURE lnk_clk_skew_ns_slow 0.425
   FIGURE lnk_clk_data_mismatch_ns_slow 0.450
   FIGURE lnk_clk_insertion_ns_fast 0.858
   FIGURE lnk_clk_skew_ns_fast 0.197
   FIGURE lnk_clk_data_mismatch_ns_fast 0.191
   FIGURE flat_worst_setup_ns_func_slow 0.283
   FIGURE flat_worst_hold_ns_func_fast 0.084
   FIGURE flat_worst_setup_ns_shift_slow 4.343
   FIGURE idle_power_pct 14.8
   checks: every project check passed on these sign-off runs

Idle power is 11.857 mW between spills against 80.348 mW in the spill, on
the typical corner's own extraction. IR drop, DRC, LVS, Activ density, die
areas and cell counts are those of run 13 (``runs/signoff.csv``).

The top's function checks in that run, by the design's own bench alone as
they bind at a release: mutants 27 of 30 over all modules (90.0%) and 15 of
20 in control logic (75.0%), lines 97.7%, branches 95.8%. The gate bench
adds 26 and 106. The twelve runs take 17.5 s of simulation together (18.4 s
before the new tests). The partition's bench, unchanged, gives 26 of 30 and
19 of 20 by itself (29 and 20 with its gate bench), lines 100% and branches
98.7%, as in release 1.1.

Worst paths
-----------

The worst setup and hold path of each level, mode and corner in run 14's
sign-off timing tables. The clock columns give the clock's arrival at the
launching and capturing pin, less the edge; for a port, the arrival at the
register that its budget refers to.

.. code-block:: text

   level     mode  corner            check  slack   start -> end                                                   clock at start, end
   ewa_part  func  slow_1p08V_125C   setup  +0.523  u_bins.u_macro -> mrg_hit_data[5]                              1.450, 1.465
   ewa_part  func  slow_1p08V_125C   hold   +0.171  u_merge_port.slot[2] -> u_bins.u_macro                         1.484, 1.450
   ewa_part  func  typ_1p20V_25C     setup  +1.628  rst_n -> u_activity_monitor.u_gate_monitor.u_cell              1.039, 0.605
   ewa_part  func  typ_1p20V_25C     hold   +0.119  u_merge_port.slot[2] -> u_bins.u_macro                         0.947, 0.899
   ewa_part  func  fast_1p32V_m40C   setup  +2.192  rst_n -> u_activity_monitor.u_gate_monitor.u_cell              0.685, 0.421
   ewa_part  func  fast_1p32V_m40C   hold   +0.076  rx1_data[21] -> rx_data1[21]                                   0.620, 0.722
   ewa_part  shift slow_1p08V_125C   setup  +13.234 rst_n -> u_activity_monitor.u_gate_monitor.u_cell              1.658, 0.926
   ewa_part  shift slow_1p08V_125C   hold   +0.171  u_merge_port.slot[2] -> u_bins.u_macro                         1.484, 1.450
   ewa_part  shift typ_1p20V_25C     setup  +14.228 rst_n -> u_activity_monitor.u_gate_monitor.u_cell              1.039, 0.605
   ewa_part  shift typ_1p20V_25C     hold   +0.119  u_merge_port.slot[2] -> u_bins.u_macro                         0.947, 0.899
   ewa_part  shift fast_1p32V_m40C   setup  +14.792 rst_n -> u_activity_monitor.u_gate_monitor.u_cell              0.685, 0.421
   ewa_part  shift fast_1p32V_m40C   hold   +0.076  rx1_data[21] -> rx_data1[21]                                   0.620, 0.722
   ewa_top   func  slow_1p08V_125C   setup  +0.283  u_regfile.cfg_rate_nominal[0] -> u_loop_filter.u_gate_rate.u_cell  3.375, 2.535
   ewa_top   func  slow_1p08V_125C   hold   +0.317  u_bucket_buffer.din_q[66] -> u_bucket2.u_macro                 3.041, 3.225
   ewa_top   func  typ_1p20V_25C     setup  +0.752  u_out_phy/data_q[11] -> out_data[11]                           1.259, 3.837
   ewa_top   func  typ_1p20V_25C     hold   +0.191  u_bucket_buffer.din_q[66] -> u_bucket2.u_macro                 1.957, 2.072
   ewa_top   func  fast_1p32V_m40C   setup  +0.917  u_out_phy/data_q[11] -> out_data[11]                           0.838, 2.571
   ewa_top   func  fast_1p32V_m40C   hold   +0.101  u_bucket_buffer.din_q[34] -> u_bucket1.u_macro                 1.314, 1.392
   ewa_top   shift slow_1p08V_125C   setup  +4.341  scan_en -> u_link_rx5/u_capture.fall_data[3]                   0.000, 3.145
   ewa_top   shift slow_1p08V_125C   hold   +0.307  u_link_rx1/u_status_sync.stage2[1] -> u_link_rx1/u_sys.rx_data[26]  2.664, 3.132
   ewa_top   shift typ_1p20V_25C     setup  +6.660  scan_en -> u_link_rx5/u_capture.fall_data[3]                   0.000, 2.032
   ewa_top   shift typ_1p20V_25C     hold   +0.185  u_link_rx1/u_status_sync.stage2[1] -> u_link_rx1/u_sys.rx_data[26]  1.726, 2.015
   ewa_top   shift fast_1p32V_m40C   setup  +7.906  scan_en -> u_link_rx5/u_capture.fall_data[3]                   0.000, 1.381
   ewa_top   shift fast_1p32V_m40C   hold   +0.101  u_bucket_buffer.din_q[34] -> u_bucket1.u_macro                 1.314, 1.392

Register names are given without their cell suffix (``$_DFF_P_`` and the
like). The partition's tables time its ports against the registers that its
port budgets refer to. The top's worst setup path at the slow corner ends at
the loop's rate clock gate, whose enable compares the rate with its next
value; the worst hold paths end at the bucket SRAMs' data pins. The
shift-mode setup paths start at ``scan_en``, whose input delay is taken
against the ideal sys_clk edge, so its launch column reads 0.

Release runs
------------

``signoff run --release`` ran on run 14's build, each level in a folder of
its own (``build/release_part``, then ``build/release_top``), with the
machine otherwise idle:

.. code-block:: text

   SIGNOFF PASS ewa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ewa_top: 31 passed; not applicable: frozen, rebuilt, faults

By the design's own benches alone:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - ``ewa_top``, release 1.1 (run 13)
     - 26 of 30
     - 13 of 20 (fail)
     - 97.518%
     - 95.565%
   * - ``ewa_top``, release 1.2 (run 14)
     - 27 of 30
     - 15 of 20
     - 97.702%
     - 95.766%
   * - ``ewa_part``, both releases
     - 26 of 30
     - 19 of 20
     - 100%
     - 98.71%

The top's survivors at the release are 11, 26 and 27 over all modules and
100, 102, 103, 105 and 112 in control logic, each with its reason in the
README. The partition's bench is unchanged; its gate bench, which a release
does not count, brings it to 29 of 30 and 20 of 20 in whole runs.

Hand-off
--------

``make handoff`` now requires the project's checks. Shown once refusing, on
run 14's build, with the checks' record kept in a scratch folder and the
partition's floorplan replaced by the utilisation check's own bad case
(``tests/cases/floorplan_dense.def``):

.. code-block:: text

   $ make handoff CHECKS_BUILD=<scratch> CHECK_PART_PLACED=<placed files, dense floorplan>
   ewa_part: PASS, 19 inputs unchanged
   ewa_top: PASS, 56 inputs unchanged
   sha256sum --quiet -c <scratch>/passed.sha256 2>/dev/null || make --no-print-directory checks
   ...
   FIGURE part_utilisation 65.1
   utilisation 65.1% is outside 53% +/- 1 points
   FAIL
   make[1]: *** [checks/checks.mk:107: check-utilisation] Error 1
   make: *** [signoff/signoff.mk:55: handoff] Error 2

   $ make handoff-views CHECKS_BUILD=<scratch>
   handoff: no passing run of the project's checks on these sign-off runs (make checks)
   make: *** [signoff/signoff.mk:122: handoff-views] Error 1

No view was written by either. ``make handoff`` on the same build then
found the checks' record of run 14 matching both sign-off reports and wrote
every view in one minute; the pad list and the top's LEF are those of
release 1.1's views.

Not run
-------

The antenna deck's stricter copy and the kit's extra DRC rules were not run,
as in run 13. Releases 1.0 and 1.1 were not rebuilt from their commits in
this run; nothing that they build from has changed.
