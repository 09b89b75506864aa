Run 13: release 1.1, a clean rebuild of 6417e02
===============================================

Run 13 rebuilt commit ``6417e02`` from an empty build folder with ``make -k
signoff SIGNOFF_ARGS=--record THREADS=4``, from 03:14 to 04:20 UTC (66
minutes). Four threads were used so that the partition is built exactly as in
the trial I5 of ``runs/ewa_top_12_integration.rst``; the top's flow runs on
four threads in every build. The flow's final figures equal I5's (top slow
setup +0.332 ns, fast hold +0.126 ns, 49,640 cells, 905,186 um2), and so does
every figure of the checks below.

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

Every project check passed (``make checks``), ``check-idle-power`` among
them: 11.857 mW between spills against 80.348 mW in the spill of eight full
links, on the typical corner's own extraction, every pin annotated.

Idle power before and after
---------------------------

.. code-block:: text

   idle mW (spill mW)                           run 11 (slow)   run 13 (typical)
   clock tree, sys_clk in the top, free         3.82            2.68
   clock tree, sys_clk in the partitions, free  2.82            1.80
   link receivers                               3.10 (4.22)     1.66 (4.29)
   clock tree, lnk_clk, free                    1.15            1.25
   top, other logic                             1.18 (2.93)     1.24 (2.97)
   partitions                                   3.86 (29.91)    1.06 (28.59)
   clock tree, out_clk, free                    0.73            0.71
   NCO, loop and time counter                   0.86            0.69
   merge, bucket buffer and framer              0.65 (8.85)     0.30 (8.64)
   output FIFO and out_phy                                      0.24 (1.49)
   mapping broadcast                            0.31            0.14
   registers, SPI and resets                                    0.09 (0.35)
   clock tree, rf_ref and spi_sck, free                         0.02
   gated trees (spill only)                                     (26.75)
   total                                        18.98 (83.74)   11.86 (80.35)
   idle over full load                          22.7%           14.8%

Run 11's groups are those of ``check-idle-power`` as released, on the slow
corner's parasitics; on the typical corner's own extraction run 11 stood at
22.5% (18.54 mW against 82.37 mW, ``runs/ewa_top_12_power_listing.rst``).

Against run 11
--------------

.. code-block:: text

   figure                               run 11       run 13
   partition setup / hold, sign-off     +0.856/+0.080  +0.523/+0.076 ns
   top setup / hold, sign-off           +0.376/+0.109  +0.283/+0.101 ns
   partition die area                   1,329,800    1,329,164 um2
   partition cell area                  313,194      315,501 um2
   top cell area                        891,193      905,883 um2
   synthesized cells, partition / top   14,924 / 39,194   14,891 / 40,318
   placed cells, partition / top        18,461 / 48,473   19,011 / 49,768
   sys_clk insertion / skew             3.612 / 0.456     3.458 / 0.485 ns
   lnk_clk slow ins. / skew / mismatch  2.124 / 0.392 / 0.450   2.098 / 0.425 / 0.450 ns
   IR drop, top VDD / VSS               1.32 / 0.68 %     1.26 / 0.65 %
   Activ density                        37.31 %      37.34 %
   idle power                           22.7 %       14.8 %

Mutants and coverage
--------------------

The partition caught 29 of 30 mutants of its draw and 20 of 20 in control
logic (survivor 6, as in release 1.0). By the design's own bench alone the
top caught 26 of 30 and 13 of 20; with the gate bench, 28 of 30 and 16 of
20. Its survivors are 11, 27, 100, 102, 103 and 105. Each but 105 is the
change that release 1.0's survivors 12, 27, 99, 100 and 102 made, at the same
place and for the same reason (README, known weaknesses). 105 holds the
read pointers' own enable of a link FIFO at 1; the read gate that release 1.1
adds opens only with that enable outside scan mode, so the mutant differs only
in scan mode, and it stands in ``signoff/pending``. The mutants that only the
gate bench catches hold a gate open or shut at the wrong time, which changes
no port. Coverage by the design's own bench: partition lines 100%, branches
98.7% (153 of 155); top lines 97.518% (1,061 of 1,088), branches 95.565%
(474 of 496), against release 1.0's 97.467% and 95.65% (462 of 483). The
one new branch left uncovered is the ``else`` of the read pointers' own
enable in ``async_fifo`` (line 127): behind the read gate the pointers are
clocked only with that enable outside scan mode, as for mutant 105, and the
same stood already for the storage behind its write gate (line 93).

Release runs
------------

``signoff run --release`` ran on run 13's build, one level at a time, each in
a folder of its own:

.. code-block:: text

   SIGNOFF PASS ewa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 908 s
           fail control: 65 % (at least 70), 13 of 20 caught (3 others proved equivalent)
   SIGNOFF FAIL ewa_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

At a release only the design's own bench counts, and the benches are locked
as released in 1.0. Of the control draw, survivors 101 (the loop's integral
gate without its reset term), 108 (the idle frame's CRC match never
restarted) and 112 (a merge queue gate held open) are caught by the gate
bench alone, which a release does not count; 100, 102 and 103 are release
1.0's 99, 100 and 102, and 105 differs only in scan mode. The draw over all
modules stands at 86.7% (at least 85). The item stands in
``signoff/pending`` under a key of the project's own: a row keyed
``ewa_top:mutants:control`` was tried in a run of ``--only mutants`` and
failed it, since nothing fails under it in a whole run.

``make handoff-views`` then wrote every hand-off view from run 13's build,
with its own checks passing.
