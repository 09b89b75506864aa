Run 33: worst-age hits behind merge reads, release 1.6
=====================================================

Release 1.5 still lost worst-age hits of eight full links as late when a
merge read a full window from the same bin memory. Run 33 mends the sorter,
adds the test, lays out the partition again inside release 1.5's abstract and
signs off both levels. Every flow ran with ``THREADS=6 TOP_THREADS=6`` (the
partition with 4), the whole runs with ``make signoff-top THREADS=6
SIGNOFF_ARGS=--record``.

Cause and mend
--------------

The sorter judged a hit in its write stage against the live current bucket
in every cycle, and the write stage waits while the merge reads its bin
memory, up to 8 cycles a window and more for windows read back to back. A
first hit that reached the write stage at about 61 buckets crossed the close
age of 63 while it waited, and the hits queued behind it did too. The
lateness budget had counted one such cycle.

The sorter now keeps a held copy of the current bucket and phase
(``rtl/window_sorter.sv``, 27 registers). While hits queue in front of the
write stage or the write stage waits for a merge read, the copy stays at the
value of the cycle before; otherwise it follows the live value. The verdict
and the walker's due test both use it, so the walker still closes a bucket
at most one cycle after the sorter treats all its hits as late. A first
version also held the copy while the write stage waited for an entry held by
another tag. The top bench's ``crc_backlog`` run, whose hits each wait for
the window 64 buckets older, then read 214 hits as early, because the copy
trailed through the whole backlog. A wait for an entry now takes up the live
value, as before the change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - Before the mend
     - After
   * - ``workload``, new spill of full bins beside worst-age first hits,
       8.5 ns
     - LATE 3 0 2 0, 0 4 3 0 and 2 0 3 1 at seeds 1 to 3
     - LATE 0 in every partition at seeds 1 to 3, OVERFLOW equal to the
       bench's count (128 128 88 112 at seed 1)
   * - the same at 8.0 and 7.5 ns, seed 1
     - LATE 0 4 2 2 and 0 3 2 1
     - pass
   * - every run of both benches and both gate benches, 8.5, 8.0 and 7.5 ns
     - (release 1.5: pass)
     - pass

In the workload run the held copy stood still for at most 20 cycles in a
row, 6 buckets behind the live one (partition 0; 18, 14 and 12 cycles in the
others). That was counted by a copy of the RTL with a counter added, outside
the tree, and is the margin against real hits being taken for early.

Layout
------

The partition, with the new RTL, gave 15,022 cells after synthesis against
14,995 and needed a core of 53.4% to stay under the die area goal. The top,
laid out again against the new partition's views, missed three project
targets on the first try (``signoff run --only slack,electrical`` passed,
+0.223 ns setup, +0.124 ns hold):

.. code-block:: text

   FIGURE sys_clk_insertion_ns 5.525      (limit 5.5)
   FIGURE sys_clk_skew_ns 0.836           (limit 0.8)
   lnk_clk5: ... mismatch 0.614 ns        (limit under 0.6)

The top's synthesis and placement follow the partition's timing views, and
the tree builder balanced every sys_clk sink to the slowest branch, a chain
of buffers through the receivers' edge strips, which it reached by way of
the west edge. The first branch of the tree lay at (350, 2661) um on the west
edge, and every leaf's path ran 7.3 to 9.4 mm against 3 to 4.4 mm straight
from the pad (release 1.5's tree: 5.0 to 8.2 mm). Without the receivers'
sinks the same placement gave a tree of 2.6 to 4.1 ns. Tree settings tried
at the tree stage, each from the same placement:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Setting
     - sys_clk latency at the tree
     - levels
   * - release 1.5's (leaves of 60 um)
     - 4.03 to 5.54 ns
     - 31
   * - leaves of 120 um
     - 4.25 to 5.68 ns (first partition draft)
     - 30
   * - leaves of 200 um
     - 2.97 to 4.51 ns (first draft), 4.43 to 6.03 ns (final RTL)
     - 20 (first draft)
   * - ``max_skew`` 0.5 ns
     - 4.05 to 5.56 ns
     - 33
   * - buffers at most 400 um apart
     - 4.54 to 6.07 ns
     - 38
   * - tree built without the data paths, or without waiting for other trees
     - 3.85 to 5.34 ns, 4.03 to 5.54 ns
     - 31
   * - three other placement seeds
     - unchanged, 4.03 to 5.54 ns
     - 31

The result follows the placement more than any setting, so the top was not
laid out again. The partition's change is internal: it now takes the outline
and all 248 pins from release 1.5's abstract (``flow/ewa_part/abstract``,
LEF and Liberty models from run 24's partition), and the top's stages read
that abstract. The top's ``1_2_yosys.v``, ``3_place.def``, ``4_cts.def`` and
``6_final.def`` came out byte for byte as run 32's; only the merged GDS and
sign-off see the new partition. ``check-abstract`` compares the routed
partition's LEF with the abstract. The outline holds the new partition at
53.6% by the utilisation check (53.5% before).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ewa_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=15022 die_area_um2=1.3273e+06 cell_area_um2=3.2824e+05 power_mw=16.263
            setup_slack_ns=0.68366 hold_slack_ns=0.021105
   SIGNOFF PASS ewa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=40325 die_area_um2=1.6e+07 cell_area_um2=9.6608e+05 power_mw=146.94
            setup_slack_ns=0.35928 hold_slack_ns=0.11182

``make checks`` passed on both runs:

.. code-block:: text

   FIGURE sys_clk_insertion_ns 4.556
   FIGURE sys_clk_skew_ns 0.728
   FIGURE lnk_clk_data_mismatch_ns_slow 0.600
   FIGURE flat_worst_setup_ns_func_slow 0.358
   FIGURE flat_worst_hold_ns_func_fast 0.021
   FIGURE idle_power_pct 13.7          (9.110 against 66.618 mW)
   FIGURE part_utilisation 53.6
   FIGURE scan_chain0_length 1325      (partition; chip chains 4,728 to 4,729)
   outline 1026.72 x 1292.76 um, 248 pins against 248 in the abstract
   checks: every project check passed on these sign-off runs

The flat hold slack fell from 0.061 to 0.021 ns, inside the partition at the
fast corner; the sign-off's own partition run reads the same 0.021 ns.
The link checks read as in run 32, since the top's layout is the same.

``signoff run --release`` ran at each level with an ``--out`` of its own on
the same build:

.. code-block:: text

   SIGNOFF PASS ewa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ewa_top: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

``make model`` passed: both merge models find no error with the held bucket
(7,905,273 states in 210 s, 2,594,708 in 79 s, 724,120 in 5 s), and the 13
wrong protocols fail with their expected messages.

The runs started at ``cb93a8e``. The commits up to ``7d4c2ac`` changed the
specification, the design review table, the merge models and the
prerequisites of the top's early sign-off targets, none of which the layouts
or the sign-off runs read. Not run: ``make handoff`` and the stricter antenna
deck.
