Run 21: release 1.4, the benches at any sys_clk period
=======================================================

Release 1.4 readies the design for a faster speed grade. Its benches judge
the design at any sys_clk period from 7.5 to 8.5 ns, the grade's period comes
from placed timing (runs 18 and 19, ``runs/study_grade.rst``), and the open
layout findings of release 1.3 are traced (run 20). The RTL, the constraints
and the layouts are release 1.3's: no bench run at another period found a
fault in the design, so no RTL changed. Run 21 is a clean rebuild of commit
``3998bce`` with ``make -k signoff SIGNOFF_ARGS=--record THREADS=4``,
followed by ``signoff run --release`` on each level in a folder of its own.

What changed
------------

* Top benches (``ewa_top_tb``, ``ewa_top_gate_tb``). Every search that
  advances no simulation time has a bound, at which the run ends with
  ``BENCH FAIL`` and its reason, and a period outside 7.5 to 8.5 ns fails
  at time 0. The bench names its period's frequency to 0.1 MHz, as 8.5 ns is
  117.6 MHz, and where the nominal rate and phase offset of that frequency
  differ from the reset values it writes them over SPI after every chip
  reset with the links disabled, and waits for the lock (27.45 us). Rate
  windows, strobe margins, the loop run's reset schedules and the throughput
  floor follow from the period. At 8.5 ns nothing is written, eleven run
  logs are unchanged and the loop run gains one check (the 2%-slow loop's
  frequency term, read with rf_ref paused).
* Partition benches (``ewa_part_tb``, ``ewa_part_gate_tb``). The cases in
  ``tests/cases/part_*.hex`` hold buckets and phases instead of cycles, and
  the bench drives the nominal rate of its period and works out each hit's
  timestamp, each window's bucket and each strobe's cycle from it. The
  generator (``tests/gen_cases.py``) refuses a case that differs between
  any two 0.1 MHz steps from 117.6 to 133.3 MHz; at 8.5 ns the cases give
  the old files' timeline line for line.
* ``make bench`` runs with the simulator's seed 1, as the sign-off command's
  bench check does (below), and CI runs both benches and both gate benches
  at 8.0 ns besides the function checks at 8.5 ns (``ci-bench-periods``).
* The interface notes list the registers that a board sets for another
  sys_clk frequency (Newquay-EWA interface, section sys_clk frequency):
  ``RATE_NOMINAL`` = 2^24 x f(rf_ref) / f(sys_clk) and ``PHASE_OFFSET`` =
  2.5 x ``RATE_NOMINAL`` modulo 2^24; ``CLOSE_AGE``, ``LOOP_GAIN`` and
  ``IDLE_HOLD`` keep their values.

Benches at three periods
------------------------

``make bench``, ``bench-gates``, ``bench-part`` and ``bench-part-gates``
with ``BENCH_PERIOD_NS`` and ``PART_BENCH_PERIOD_NS`` at each period, on
commit ``3998bce``'s binaries, one run after the other on a machine shared
with the sign-off run (wall time of each run, seconds):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - 8.5 ns
     - 8.0 ns
     - 7.5 ns
   * - top ``workload``
     - pass 1.74
     - pass 2.11
     - pass 2.57
   * - top ``reset_sys``
     - pass 3.11
     - pass 4.07
     - pass 4.69
   * - top ``reset_link_out``
     - pass 0.96
     - pass 1.46
     - pass 1.68
   * - top ``crc_backlog``
     - pass 11.73
     - pass 12.03
     - pass 13.56
   * - top ``lateness``
     - pass 3.01
     - pass 5.28
     - pass 4.36
   * - top ``partial_load``
     - pass 0.63
     - pass 1.88
     - pass 1.41
   * - top ``out_stall``
     - pass 3.37
     - pass 5.27
     - pass 4.84
   * - top ``loop``
     - pass 4.76
     - pass 6.26
     - pass 6.35
   * - top ``registers``
     - pass 5.12
     - pass 6.74
     - pass 5.70
   * - top ``time_sync``
     - pass 0.85
     - pass 1.64
     - pass 1.52
   * - top ``model_cases``
     - pass 4.47
     - pass 6.80
     - pass 6.22
   * - top ``burst``
     - pass 1.02
     - pass 2.74
     - pass 2.05
   * - ``ewa_top_gate_tb``
     - pass 2.27
     - pass 3.39
     - pass 3.06
   * - partition ``remap``, ``sort``, ``close_age``, ``crc``, ``overflow``,
       ``reuse``, ``mask``, ``drop``, ``gating``
     - pass, 0.03 to 0.11 each
     - pass, 0.02 to 0.07 each
     - pass, 0.03 to 0.11 each
   * - partition ``wrap``
     - pass 2.76
     - pass 1.80
     - pass 2.06
   * - ``ewa_part_gate_tb``
     - pass 0.11
     - pass 0.10
     - pass 0.06

With ``GATE_ARGS=+idle_gates_open`` and ``PART_GATE_ARGS=+idle_gates_open``
both gate benches fail at each period, as they must. The workload's figures:

.. code-block:: text

   period  merge_mhits  worst_hit_age_ns  spill_start_ns  idle_start_ns  stall_kept_hits
   8.5     117.65       1439.9            3823.8          75983.8        101
   8.0     125.00       1439.9            31262.0         103422.0       103
   7.5     133.33       1439.9            31248.2         103408.2       100

At 8.5 ns these are run 15's sign-off figures. The spill starts later at the
other periods by the register writes and the wait for the lock.

Before the fix, ``model_cases`` at 8.0 ns never ended: its search for a
strobe that moves the bucket counter by two with both positions 0.15 bucket
from an edge cannot succeed where the counter moves 1.28 buckets a strobe.
With the bound and no period fix yet it ended in 0.22 s:

.. code-block:: text

   ERROR 10372.0 ns: announcement: none of the 1000 strobes from 11796 ns moves cur by 2 with both positions at least 0.15 bucket from an edge
   BENCH FAIL (announcement: none of the 1000 strobes from 11796 ns moves cur by 2 with both positions at least 0.15 bucket from an edge)

``make bench`` of release 1.3 printed ``stall_kept_hits`` 97 and
``worst_hit_age_ns`` 1439.4, where run 15's sign-off recorded 101 and
1439.9. The sign-off command's bench check runs every test with
``+verilator+seed+1``, and ``tb/bench.mk`` passed no seed. The seed sets the
bench's random jitter of hit times in a frame: the make-built bench with
that seed gives 101 and 1439.9, with logs equal to the sign-off run's, and
the sign-off-built bench without it gives 97. X handling, the cell models
and the build options make no difference. Across seeds the figure ranges
from 93 to 101.

Mutants and coverage
--------------------

Run 21's whole runs, with the gate benches counted (by the design's own
benches alone in parentheses, from the sign-off function runs at 8.5 ns of
the same benches and from run 15's release runs), beside release 1.3's
rebuild of run 20:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - ``ewa_top``, release 1.3 (run 20)
     - 28 of 30 (27)
     - 16 of 20 (15)
     - 98.07%
     - 95.968%
   * - ``ewa_top``, release 1.4 (run 21)
     - 28 of 30 (27)
     - 16 of 20 (15)
     - 98.07%
     - 95.968%
   * - ``ewa_part``, release 1.3 (run 20)
     - 29 of 30 (26)
     - 20 of 20 (19)
     - 100%
     - 98.71%
   * - ``ewa_part``, release 1.4 (run 21)
     - 29 of 30 (26)
     - 20 of 20 (19)
     - 100%
     - 98.71%

The draw and seed are the sign-off command's, unchanged, and so are the
survivors.

Speed grade study
-----------------

Runs 18 (8.0 ns) and 19 (7.5 ns) took release 1.3's RTL and floorplans
through global route at both levels with only the function mode's sys_clk
period changed (``make study-8p0``, ``make study-7p5``); the top read the
partition's views from its own global route at the same period. No function
endpoint fails at either period. Worst setup at the slow corner, ns:

.. list-table::
   :header-rows: 1

   * - Class
     - 8.5 sign-off
     - 8.0 global route
     - 7.5 global route
     - 7.5 projected
   * - top: loop rate-gate enable
     - +0.219
     - +0.415
     - +0.005
     - -0.01
   * - top: bucket bank read (1P), floor 7.36 ns
     - +0.407
     - +0.466
     - +0.072
     - -0.03
   * - partition: link buffer read (2P), floor 7.50 ns
     - +0.945
     - +0.485
     - +0.080
     - +0.06
   * - top: merge requests
     - +0.384
     - +0.455
     - +0.198
     - +0.24
   * - partition: bin memory read (1P), floor 7.32 ns
     - +0.630
     - +0.519
     - +0.270
     - +0.13
   * - partition: remap multiply
     - +0.733
     - +0.600
     - +0.415
     - +0.45
   * - partition: port budgets, clock-gate enables
     - +0.792, +0.799
     - +0.669, +0.714
     - +0.472, +0.626
     - +0.40, +0.68
   * - flat: into, out of the partitions
     - +1.399, +2.196
     - +1.665, +1.634
     - +1.802, +1.022
     - +1.14, +0.88

Hold at the fast corner is +0.09 to +0.12 ns at both periods; scan shift at
40 ns keeps its setup, and one scan link of the 8.0 ns top misses hold by
0.049 ns before the routed layout's shift hold repair. The study recommends
a grade of 7.5 ns (133.3 MHz), with a registered enable for the loop's rate
gate (RTL, about 142 um2, no added cycle) and the bucket banks clocked no
later than their capture registers (clock tree and floorplan, about 4
buffers), and two changes held back for the routed build; 8.0 ns needs no
change. The grade's idle power is estimated at 14.6% of full load, within
the estimate's spread of 15%. None of it is applied in this release.

Layout findings
---------------

Run 20 traced the top's 1,768 M2.d, M3.d and M4.d markers of the extra
rules to the sign-off command's copy of the die, which keeps only part of
each partition's metal as a black box; the final GDS has no piece under the
minimum areas, so nothing in the project's layout needs a fix. The stricter
antenna deck found nothing at either level. The drill's 8 rerouted nets are
the nets that the ECO stage rerouted and its 9 in the frozen table include
a neighbour that the router moved.

Clean rebuild
-------------

Run 21 took 2 hours 20 minutes (22:11 to 00:31 UTC) on a machine shared
with the bench runs above and CI. Both levels pass, and so does every
project check, with run 15's figures, since the layouts are the same:

.. code-block:: text

   SIGNOFF PASS ewa_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ewa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   FIGURE part_utilisation 53.3
   FIGURE sys_clk_insertion_ns 3.473
   FIGURE sys_clk_skew_ns 0.348
   FIGURE lnk_clk_insertion_ns_slow 2.166
   FIGURE lnk_clk_skew_ns_slow 0.335
   FIGURE lnk_clk_data_mismatch_ns_slow 0.468
   FIGURE flat_worst_setup_ns_func_slow 0.219
   FIGURE flat_worst_hold_ns_func_fast 0.052
   FIGURE idle_power_pct 14.9
   checks: every project check passed on these sign-off runs

Idle power is 12.182 against 81.755 mW (14.9%), the die areas 1,329,164 and
16,000,000 um2, setup and hold +0.609 and +0.052 ns in the partition and
+0.219 and +0.119 ns at the top, placed cells 19,319 and 54,161, channels
29.82 um, IR drop and DRC and LVS pass, and the workload merges 117.65
Mhits/s. ``runs/signoff.csv`` is unchanged by ``--record``, since every
figure equals run 15's.

Release runs
------------

``signoff run --release`` ran on run 21's build, each level in a folder of
its own, the partition first (``build/release_part``, 4 minutes):

.. code-block:: text

   SIGNOFF PASS ewa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

By its own bench the partition catches 26 of 30 mutants (86.7%) and 19 of 20
in control logic (95%), with lines at 100% and branches at 98.71%, as in
release 1.3. The top's release run (``build/release_top``) had not ended
when this record was written, so its verdict is open.

Not run
-------

The benches ran at 8.5, 8.0 and 7.5 ns on RTL; the gate-level benches of the
sign-off command ran at 8.5 ns only. The study stopped at global route, as
its record says. ``make handoff`` was not run for this release, whose
layouts are release 1.3's.
