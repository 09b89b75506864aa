Run 23: the rf_ref range of the tracking loop and the placement accuracy in lock
================================================================================

The documents gave no range of rf_ref that the loop follows with its
registers written for the nominal 40 MHz, and no accuracy of a hit's
placement. Run 23 is ``make study-loop THREADS=4`` at commit ``cbb551b``: a
harness of the loop's RTL units (reset control, time counter, phase detector
with its synchroniser, loop filter, NCO, mapping words and four remaps, one
for each hit age) in the simulator at 1 fs resolution, 35 runs in about 21 s.
The registers hold the interface's values for each sys_clk period, and rf_ref
edges are placed by count, so its ideal phase is known exactly.

Range
-----

A frequency is followed when the loop locks after ``rst_n``, keeps the lock
to 100 us, and ends with its frequency term within 1% of the ideal rate and
less than 0.5 bucket of slip over the last 10 us. The grid ran from 30 to
50 MHz in 0.1 MHz steps from 6 rf_ref phases at release, and the edges were
halved down to 0.025 MHz.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - sys_clk
     - Followed from every phase
     - Followed from some phases
     - Lock shown at a wrong frequency
   * - 8.5 ns
     - 37.0 to 44.5 MHz
     - 33.9 to 37.0, 44.8 to 47.5 MHz in patches
     - 30.0 to 35.9, 48.9 to 49.0 MHz in patches
   * - 8.0 ns
     - 35.3 to 42.1 MHz
     - 33.7 to 35.1, 42.1 to 43.9 MHz
     - 30.2 to 33.4, 42.4 to 42.7, 45.3 to 50 MHz
   * - 7.5 ns
     - 35.6 to 44.5 MHz
     - 34.0 to 35.6, 44.6 to 45.1 MHz
     - 30.6 to 31.6, 45.2 to 50 MHz

Where the lock is shown at a wrong frequency the NCO settles near a simple
ratio and its stamp errors cycle within 3/8 bucket (at 30 MHz and 8.5 ns:
about -0.33, -0.04 and +0.35 bucket while it slips 0.31 bucket a stamp), so
``LOOP_STATUS[0]`` reads 1. At 8.0 ns a dead zone from 42.4 to 42.8 MHz
slips about 25 buckets every 10 us.

With rf_ref at 43.75 MHz and the registers written for 43.75 MHz 20 us after
``rst_n``, the loop at 8.5 ns slips 0.067 to 0.088 bucket a stamp with its
frequency term 6.8% high, from 5 phases and writes at 5, 10, 20 and 40 us,
and ``LOOP_STATUS[0]`` stays 1, also over 1 ms. The integrator already holds
the pull-in, and the write adds it a second time. With the registers kept at
their 40 MHz values the same rf_ref is tracked (frequency term 0.26% low). At
8.0 and 7.5 ns the same write loses lock once and then tracks. The start-up
sequence of the integration notes, with the 40 MHz values written in halves
from 6.95 us, tracks at 8.0 and 7.5 ns; at 7.5 ns the first lock shows at
3.56 us while the loop still slips 0.17 bucket a stamp.

Placement in lock
-----------------

Each run locks, waits 20 us and then measures for 200 us with one hit for
each mapping snapshot at each age, with rf_ref 300 ppm below and above
40 MHz (figures for both, separated by a slash where they differ).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 8.5 ns
     - 8.0 ns
     - 7.5 ns
   * - frequency term against the ideal rate
     - -0.035/-0.037%
     - -0.115/-0.113%
     - -0.222%
   * - mean proportional term against the ideal rate
     - -0.036/-0.037%
     - -0.114/-0.113%
     - -0.222%
   * - mean offset at 150 cycles, bucket
     - 0.020
     - 0.055
     - 0.098
   * - mean offset at 1.0 us
     - 0.016
     - 0.046
     - 0.087
   * - mean offset at 1.5 us
     - 0.023
     - 0.069
     - 0.131
   * - single hits at 150 cycles, standard deviation and worst
     - 0.014, 0.041
     - 0.012, 0.094
     - 0.019, 0.149
   * - single hits at age 0 to 1.5 us, worst
     - 0.106
     - 0.104
     - 0.188

The mean offset equals the frequency term's offset times the age within
0.002 bucket, and the remap's output equals the harness's own arithmetic on
every hit. At exactly 40 MHz the mean offset at 150 cycles also depends on
rf_ref's phase against sys_clk: 0.011 to 0.024 bucket at 8.5 ns, 0.039 to
0.071 at 8.0 ns and 0.049 to 0.134 at 7.5 ns (5 phases each). At 7.5 ns and
300 ppm off, the phase averaged over 1 us wanders by 0.09 bucket with a
period of about 2.5 us.

Not modelled
------------

No jitter, no metastability in the synchronisers and no difference between
the rf_ref and sys_clk insertion delays, which would add a constant offset.
The registers are driven directly, not written over SPI, and ``time_sync``
is not pulsed. The range edges come from 6 phases and 100 us runs, so a lock
after 90 us or a loss after 100 us is not seen. Hits sit on 1/16-cycle
steps; hits spread inside a step would add about -0.010 bucket to the mean.
