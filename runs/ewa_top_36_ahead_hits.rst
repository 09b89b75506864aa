Run 36: hits ahead of their arrival, release 1.8
================================================

Release 1.7 still lost real hits of eight full links as late behind a hit
whose timestamp lies ahead of its arrival. Run 36 mends the sorter, adds a
bit-error spill to the top bench's workload run and a second frame to the
partition case ``judging``, changes the two top bench inputs that sent hits
ahead of their arrival on purpose, lays out the partition again inside
release 1.5's abstract and signs off both levels. The partition flows ran
with ``THREADS=4``, the whole runs with ``make signoff-top THREADS=6
SIGNOFF_ARGS=--record``.

Cause
-----

Release 1.7 judged a waited hit no earlier than the start of its own bucket,
and the walker followed the value judged against. A hit whose bucket starts
after its own judging time, which a bit error in a coarse timestamp bit or a
forward step of the mapping gives, was judged at its bucket and moved the
walker there. The real hits that waited behind it were then judged against
that later time. Traced in partition 0 of the failing input: a wrong hit of
bucket 0xB00 with judging time 0xAF0 2/16, judged at its bucket, moved the
walker 15.9 buckets ahead, and the next four hits of link 1, 58.5 to 59.3
buckets old against their own judging times, were judged 65.6 to 74.4
buckets old and dropped as late.

Mend
----

A waited hit whose bucket starts after its judging time is dropped and
counted as early (``rtl/window_sorter.sv``). Every other waited hit is
judged against the later of its judging time and the walker's, which is
then never before its own bucket, so the own-bucket term of the judging
value goes and the walker takes that value for every word, early ones
included. The partition needs 166 cells fewer at synthesis (15,537 against
15,703).

Margin of real hits
-------------------

The rule needs every real hit's bucket to start before its judging time.
The specification's Lateness budget derives the least margin from the
receiver's least latency, the snapshot's lag, the stamp's cut, the word
time and the placement error: 4.84 to 4.90 buckets at 40 MHz, 5.00 to 5.06
at the low ends of the rf_ref range, 2.72 at 42.1 MHz with sys_clk at
125.0 MHz, and 0.67 and 0.73 bucket at 44 MHz with sys_clk at 117.6 and
133.3 MHz. A copy of the RTL with a monitor, outside the tree, measured the
least margin of real hits in the top bench's runs ``workload``,
``lateness``, ``model_cases``, ``crc_backlog``, ``burst`` and ``loop``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - 8.5 ns
     - 8.0 ns
     - 7.5 ns
   * - workload, 40 MHz
     - 5.00
     - 5.19
     - 5.13
   * - workload, low end (37.5, 37.0, 35.6 MHz)
     - 5.31
     - 5.25
     - 5.31
   * - workload, high end (44, 42.1, 44 MHz)
     - 0.94
     - 3.13
     - 0.94
   * - lateness, model_cases, crc_backlog, burst, loop, 40 MHz
     - 6.1 and more
     - 5.9 and more
     - 6.4 and more

The least margin falls on the workload's young hits in a frame's 14th word.
The header's buffer write came 59.0, 57.5 and 55.0 ns after its end at the
pins, as derived. No real hit was dropped as early in any of the 30 runs.
At 44 MHz and 8.5 ns one hit showed a placement error of at least 0.81
bucket about 3.5 us after reset, while ``LOOP_STATUS[0]`` already read 1;
a hit of a 14th word at that moment would have been dropped as early. None
was there, so this is a prediction.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - Release 1.7
     - Run 36
   * - ``workload``, bit-error spill (every partition's full windows, 1400
       to 1440 ns hits, one flipped coarse timestamp bit a frame on links
       0, 2, 4 and 6 every 102 buckets)
     - LATE 58 55 92 66, 54 56 76 65, 46 57 95 58 at seeds 1 to 3; 271,
       251 and 256 real hits missing
     - LATE 0 at seeds 1 to 3 and at 8.0 and 7.5 ns; EARLY 38 to 44 a
       partition, each a flipped hit not delivered; every real hit
       delivered
   * - ``ewa_part`` case ``judging``, second frame (a hit 24 buckets ahead
       of its judging time ahead of six hits a quarter bucket inside the
       close age)
     - late 12 early 0, expected 6 and 1
     - pass at 8.5, 8.0 and 7.5 ns
   * - ``crc_backlog``, ``model_cases`` (walker behind)
     - pass with their old inputs
     - the old inputs failed (EARLY[0] 213; 0 of 12 accepted at 7.5 ns), so
       the backlog is now built from real hits and the sweep straddles the
       judging time; both pass at 8.5, 8.0 and 7.5 ns

The bit-error spill keeps only the flipped hit of an error frame young.
With every hit of the error frame young, the marked windows' records took
the output to 99 to 101% of its rate, and the merge dropped windows in 2 of
10 runs with random link phases (DROPPED_HITS, no hit late or early); the
same happened in 3 of 13 runs without the flipped bit and with the CRC word
corrupted instead. The bench now checks DROPPED_HITS and drop records in
all three full-window spills.

On the final bench (``a732d7e``) all 14 top runs and the top gate bench
pass at 8.5, 8.0 and 7.5 ns, and the 12 partition cases and the partition
gate bench at each period.

The merge models take the new rule: ``pipeline_ahead`` (hits 2 buckets
ahead of their arrival) passes without the escape that let a late drop
decided by the walker pass, and a new wrong version with release 1.7's rule
fails with "accepted hit dropped as late". ``make model`` passed in 14 min
52 s.

Layout and sign-off
-------------------

The partition was laid out again in release 1.5's outline and pins; the top's
layout is release 1.5's, rebuilt from its unchanged inputs on an empty build
folder, with the new partition merged. The first layout of the mended
partition met timing (setup +0.751 ns, hold +0.066 ns at the fast corner)
and passed its whole sign-off, but its clock tree ran 1.49 to 1.71 ns
against 1.27 to 1.50 ns for release 1.7's partition rebuilt alongside, and
the chip's sys_clk skew with on-chip variation came to 0.978 ns against
0.8 ns. The tree builder had made leaves of 6 to 8 sinks in its own buffer
family, with an extra level at the root, and reported that the family added
21% to the latency.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Partition clock tree, scratch builds
     - Latency after CTS
     - Partition's latest register, extracted
   * - leaves of 8, default buffers (first layout)
     - 1.53 to 1.69 ns
     - 1.713 ns
   * - leaves of 8, buffers 2x to 16x
     - 1.40 to 1.59 ns
     - 1.655 ns
   * - leaves of 8, 16x root
     - 1.45 to 1.66 ns
     - 1.652 ns
   * - leaves of 5, default buffers
     - 1.35 to 1.53 ns
     - 1.551 ns
   * - leaves of 5, buffers 2x to 16x (kept)
     - 1.27 to 1.47 ns
     - 1.470 ns

Whole sign-off, slow corner with on-chip variation:

.. code-block:: text

   SIGNOFF PASS ewa_part: 29 passed   (a732d7e)
   ewa_top --only (all but bench, mutants, coverage, gatesim): 24 passed
   ewa_part  setup +0.557  hold +0.084  mutants 29 of 30, control 20 of 20
   ewa_top   setup +0.359  hold +0.112  (shift setup +3.782)
   ewa_top   IR drop 1.34% (VDD), 0.70% (VSS); DRC 0 markers; LVS clean

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Project check
     - Run 34 (release 1.7)
     - Run 36
   * - starting utilisation, partition
     - 54.0% (limit 54%)
     - 54.0%
   * - sys_clk insertion, skew
     - 4.544, 0.772 ns
     - 4.473, 0.703 ns
   * - flat timing, setup and hold
     - +0.358, +0.077 ns
     - +0.358, +0.085 ns
   * - idle power
     - 14.7% (9.669 against 65.835 mW)
     - 14.7% (9.795 against 66.584 mW)
   * - scan chains, partition
     - 1,321 and 1,321
     - 1,321 and 1,321

The top's whole run on the same build (``signoff run signoff/ewa_top.toml
--record``) was started after the partition's and had not finished when
release 1.8 landed; its layout checks had passed in the ``--only`` run
beforehand (``build/signoff_top_pre``), on the same top netlist and
parasitics, with the partition's first layout merged (the partition's
views differ only inside its abstract). ``make -k checks`` passed with the
top's files from that run and the partition's whole run; ``make model``
passed in a clone with the final models. CI (``.ci/run`` on a clean clone
of ``6a465f6``) passed, in about 98 minutes on the machine loaded with the
sign-off runs.

Not run or open
---------------

- The top's whole sign-off run, and with it its bench, mutant, coverage and
  gate-level checks, did not finish for release 1.8; ``signoff run
  --release`` and ``make handoff`` were not run.
- The margin of a real hit in a frame's last words is under a bucket at
  44 MHz with sys_clk at 117.6 and 133.3 MHz, and a placement error of the
  loop in its first microseconds of lock could exceed it.
- The longest waits of the bit-error spill and of the new ``crc_backlog``
  input were not counted in a copy of the RTL.
