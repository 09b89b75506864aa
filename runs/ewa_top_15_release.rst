Run 15: release 1.3, spare cells and a metal revision
=====================================================

Release 1.2 had no spare cell, so a fix found after the base layers would
have needed every mask again. Release 1.3 adds spare modules at both levels
and makes ``ID[3:0]`` a metal revision driven by tie cells. The function is
otherwise unchanged: the new test for an illegal header on a locked
receiver passed on the design, so no bug fix came with it. Run 15 is a clean
rebuild of commit ``1f41ba4`` with ``make -k signoff SIGNOFF_ARGS=--record
THREADS=4``, followed by ``signoff run --release`` on each level in a folder
of its own.

What changed
------------

* ``ID[3:0]`` comes from ``metal_revision``, which gives each bit a tie-high
  and a tie-low cell. Synthesis keeps all eight (``20ec074``, ``cc587a0``),
  the floorplan holds them from the tie repair, and each pair is placed
  fixed beside its load in the read mux. At these base layers the revision
  is 1 and ``ID`` reads 0xE3A1.
* Spare modules of 13 cells (2 NAND2, 2 NOR2, an inverter of drive 1 and one
  of drive 4, AOI21, MUX2, XOR2, a buffer of drive 4, a flip-flop with
  asynchronous reset, and a tie-low and a tie-high cell) stand fixed on a
  grid of tiles of at most 130 um, planned by the floorplan scripts and
  placed after the power grid. Inputs are tied to the module's tie-low
  cell, and every cell and tie net is dont_touch.
* The crc_backlog run sends illegal headers (sync 8'hBD, 8'h3C and N = 15) to
  locked links 3 and 4, enabled and disabled. It passed on the design.

Spare figures
-------------

From ``make check-spares`` in run 15 (``checks/spares.py`` on each final
DEF):

.. code-block:: text

   FIGURE part_spare_modules 61
   FIGURE part_spare_cells 793
   FIGURE part_spare_area_pct 0.80
   FIGURE part_spare_reach_um 93.98
   FIGURE top_spare_modules 334
   FIGURE top_spare_cells 4342
   FIGURE top_spare_area_pct 0.52
   FIGURE top_spare_reach_um 78.55
   revision bit 0 is 1, driven by u_regfile.u_revision.g_bit[0].u_high, 1.92 um from its open pair, 3.84 um from its load
   revision bit 1 is 0, driven by u_regfile.u_revision.g_bit[1].u_low, 1.92 um from its open pair, 4.32 um from its load
   revision bit 2 is 0, driven by u_regfile.u_revision.g_bit[2].u_low, 1.92 um from its open pair, 4.32 um from its load
   revision bit 3 is 0, driven by u_regfile.u_revision.g_bit[3].u_low, 1.92 um from its open pair, 2.40 um from its load

The partition's farthest logic cell is a hold buffer inside the channel
between the link buffers, where four modules stand on the channel's centre
line because nothing outside it reaches. ``make check-spares-fails`` takes
the modules of a 3 x 3 tile region out of the placed partition and sees the
check fail at 253.42 um.

.. image:: ../doc/images/ewa_part_spares.png
   :width: 280

.. image:: ../doc/images/ewa_top_spares.png
   :width: 320

Cell counts of the final layouts (sign-off's ``placed_cells``, fill and taps
aside):

.. list-table::
   :header-rows: 1

   * - Level
     - With spares
     - Spare cells
     - Without spares
     - Release 1.2
   * - ``ewa_part``
     - 19,319
     - 793
     - 18,526
     - 18,836 (flow count)
   * - ``ewa_top``
     - 54,161
     - 4,342
     - 49,819
     - 49,640 (flow count)

Clean rebuild
-------------

Run 15 took 54 minutes (12:41 to 13:35 UTC). Both levels pass, and so does
every project check:

.. code-block:: text

   SIGNOFF PASS ewa_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ewa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   FIGURE part_utilisation 53.3
   FIGURE part_utilisation_spares 54.1
   FIGURE top_channel_max_um 29.82
   FIGURE sys_clk_insertion_ns 3.473
   FIGURE sys_clk_skew_ns 0.348
   FIGURE lnk_clk_insertion_ns_slow 2.166
   FIGURE lnk_clk_skew_ns_slow 0.335
   FIGURE lnk_clk_data_mismatch_ns_slow 0.468
   FIGURE flat_worst_setup_ns_func_slow 0.219
   FIGURE flat_worst_hold_ns_func_fast 0.052
   FIGURE idle_power_pct 14.9
   checks: every project check passed on these sign-off runs

.. list-table:: Release 1.2 (run 14) against release 1.3 (run 15)
   :header-rows: 1

   * - Figure
     - Target
     - 1.2
     - 1.3
   * - partition die area
     - 1,330,000 um2
     - 1,329,164
     - 1,329,164
   * - top die area
     - 16,000,000 um2
     - 16,000,000
     - 16,000,000
   * - partition starting utilisation
     - 53% +/- 1
     - 53.3%
     - 53.3% (54.1% with spares)
   * - widest channel
     - 30 um
     - 29.82
     - 29.82
   * - idle standard-cell power
     - 15% of full load
     - 14.8% (11.857 / 80.348 mW)
     - 14.9% (12.182 / 81.755 mW)
   * - sys_clk insertion, skew
     - 5.5, 0.8 ns
     - 3.458, 0.485
     - 3.473, 0.348
   * - lnk_clk insertion, skew, clock to data (slow)
     - 3.5, 0.5, 0.6 ns
     - 2.098, 0.425, 0.450
     - 2.166, 0.335, 0.468
   * - lnk_clk insertion, skew, clock to data (fast)
     - 3.5, 0.5, 0.6 ns
     - 0.858, 0.197, 0.191
     - 0.863, 0.160, 0.224
   * - flat setup, hold
     - not negative
     - +0.283, +0.084
     - +0.219, +0.052
   * - partition setup, hold
     - not negative
     - +0.523, +0.076
     - +0.609, +0.052
   * - top setup, hold
     - not negative
     - +0.283, +0.101
     - +0.219, +0.119
   * - IR drop, partition and top
     - each level's limit
     - passed
     - 0.06% and 0.06%; 1.28% and 0.66%

Idle power rose by 0.325 mW, most of it in the free sys_clk trees (2.82
against 2.68 mW in the top, 1.95 against 1.80 in the partitions), whose
placement moved with the spares. The spare cells' leakage is counted in
their level's logic groups. The margin to 15% is now 0.1 points. IR drop,
DRC (main rules), LVS, Activ density and the die areas all pass.

Worst paths
-----------

The worst setup and hold path of each level, mode and corner in run 15's
sign-off timing tables, with release 1.2's slack beside it (clock columns as
in run 14's record):

.. code-block:: text

   level     mode  corner            check  1.3     1.2     start -> end                                                   clock at start, end
   ewa_part  func  slow_1p08V_125C   setup  +0.610  +0.523  u_directory.state[34][0] -> u_directory.walk_held_flags[1]     1.509, 1.363
   ewa_part  func  slow_1p08V_125C   hold   +0.217  +0.171  rx_data1[2] -> u_link_buffer1.u_ram.u_macro                    1.339, 1.316
   ewa_part  func  typ_1p20V_25C     setup  +1.682  +1.628  cfg_close_age[6] -> u_gate_settings.u_cell                     0.943, 0.521
   ewa_part  func  typ_1p20V_25C     hold   +0.130  +0.119  rx_data1[2] -> u_link_buffer1.u_ram.u_macro                    0.848, 0.837
   ewa_part  func  fast_1p32V_m40C   setup  +2.204  +2.192  cfg_close_age[6] -> u_gate_settings.u_cell                     0.628, 0.348
   ewa_part  func  fast_1p32V_m40C   hold   +0.052  +0.076  rx_data0[30] -> u_link_buffer0.u_ram.u_macro                   0.576, 0.594
   ewa_part  shift slow_1p08V_125C   setup  +13.392 +13.234 rst_n -> u_activity_monitor.hold[4]                            1.487, 1.345
   ewa_part  shift slow_1p08V_125C   hold   +0.217  +0.171  rx_data1[2] -> u_link_buffer1.u_ram.u_macro                    1.339, 1.316
   ewa_part  shift typ_1p20V_25C     setup  +14.282 +14.228 cfg_close_age[6] -> u_gate_settings.u_cell                     0.943, 0.521
   ewa_part  shift typ_1p20V_25C     hold   +0.130  +0.119  rx_data1[2] -> u_link_buffer1.u_ram.u_macro                    0.848, 0.837
   ewa_part  shift fast_1p32V_m40C   setup  +14.804 +14.792 cfg_close_age[6] -> u_gate_settings.u_cell                     0.628, 0.348
   ewa_part  shift fast_1p32V_m40C   hold   +0.052  +0.076  rx_data0[30] -> u_link_buffer0.u_ram.u_macro                   0.576, 0.594
   ewa_top   func  slow_1p08V_125C   setup  +0.219  +0.283  u_regfile.cfg_rate_nominal[1] -> u_loop_filter.u_gate_rate.u_cell  3.421, 2.541
   ewa_top   func  slow_1p08V_125C   hold   +0.323  +0.317  u_bucket_buffer.din_q[54] -> u_bucket1.u_macro                 3.015, 3.219
   ewa_top   func  typ_1p20V_25C     setup  +0.715  +0.752  lnk_data[0] -> u_link_rx0/u_capture.rise_data[0]               0.000, 1.178
   ewa_top   func  typ_1p20V_25C     hold   +0.193  +0.191  u_bucket_buffer.din_q[54] -> u_bucket1.u_macro                 1.956, 2.088
   ewa_top   func  fast_1p32V_m40C   setup  +0.919  +0.917  u_out_phy/data_q[12] -> out_data[12]                           1.487, 3.185
   ewa_top   func  fast_1p32V_m40C   hold   +0.122  +0.101  u_bucket_buffer.din_q[54] -> u_bucket1.u_macro                 1.333, 1.420
   ewa_top   shift slow_1p08V_125C   setup  +4.109  +4.341  scan_en -> u_link_rx7/u_capture.fall_data[2]                   0.000, 3.296
   ewa_top   shift slow_1p08V_125C   hold   +0.312  +0.307  u_link_rx0/u_status_sync.stage2[0] -> u_link_rx0/u_fifo.wr_binary[1]  2.875, 3.454
   ewa_top   shift typ_1p20V_25C     setup  +6.470  +6.660  scan_en -> u_link_rx7/u_capture.fall_data[2]                   0.000, 2.110
   ewa_top   shift typ_1p20V_25C     hold   +0.193  +0.185  u_bucket_buffer.din_q[54] -> u_bucket1.u_macro                 1.956, 2.088
   ewa_top   shift fast_1p32V_m40C   setup  +7.790  +7.906  scan_en -> u_link_rx7/u_capture.fall_data[2]                   0.000, 1.424
   ewa_top   shift fast_1p32V_m40C   hold   +0.119  +0.101  u_merge_arbiter.ann_relay_q[70] -> u_merge_arbiter.hit_relay_q[84]  1.316, 1.487

Flat timing (``check-flat-timing``) reads +0.219 ns setup at the slow corner
and +0.052 ns hold at the fast corner, the partition's own worst hold, which
stays the worst when the four copies are timed inside the top.

Release runs
------------

``signoff run --release`` ran on run 15's build, each level in a folder of
its own (``build/release_part``, 4 minutes, then ``build/release_top``, 38
minutes):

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
   * - ``ewa_top``, release 1.2 (run 14)
     - 27 of 30
     - 15 of 20
     - 97.702%
     - 95.766%
   * - ``ewa_top``, release 1.3 (run 15)
     - 27 of 30
     - 15 of 20
     - 98.07%
     - 95.968%
   * - ``ewa_part``, releases 1.2 and 1.3
     - 26 of 30
     - 19 of 20
     - 100%
     - 98.71%

The top's survivors are those of release 1.2: 11, 26 and 27 over all
modules, and 100, 102, 103, 105 and 112 in control logic, each with its
reason in the README. Three control mutants were proved equivalent and
redrawn. The partition's survivors are 4, 6, 18 and 21, and 94 in control
logic, as before. The new illegal-header test adds the lines and branches
of the receiver's return to hunting from lock. The top's top-level bench
takes 17.3 s of simulation for its twelve runs.

Hand-off
--------

``make handoff`` on run 15's build found both sign-off reports and the
checks' record unchanged and wrote every view, with the two spare lists
(``ewa_part_spares.csv``, ``ewa_top_spares.csv``) new among them. The
committed copies in ``doc/`` come from the same final DEF files
(``make spare-lists``).

Extra DRC rules
---------------

``signoff run -D variant=extra --only drc`` ran once on run 15's layouts at
each level, beside the release runs:

.. code-block:: text

   ewa_top-extra   PASS  drc  3 of 3 items passed, 5975 s   ran 863 KLayout rules, density
   ewa_part-extra  PASS  drc  3 of 3 items passed, 426 s

No rule fires from the project's own layout, so no fix was needed and none
is listed as remaining. The top's marker database (``drc/extra5.lyrdb``)
holds 1,768 markers of M2.d (1,616), M3.d (125) and M4.d (27): 1,762 lie
inside the partitions' outlines and 6 near the pad ring, where the command
does not count them, as black boxes. The partition's own run has no marker
at all, so they arise in the top's view of the partitions; they were not
traced further. Release 1.2's layouts, run the same way, gave 1,794 such
markers and the same verdicts.

Not run
-------

The antenna deck's stricter copy was not run. The extra rules ran as
``--only drc`` runs, not as whole sign-off runs, since a whole top run with
them takes over two hours. Releases 1.0 to 1.2 were not rebuilt from their
commits in this run; nothing that they build from has changed.
