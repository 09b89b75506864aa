Run 34: waits inside the partition under eight full links, release 1.7
=====================================================================

Release 1.6 still lost hits of eight full links in the sorter's write stage.
Run 34 mends the sorter, adds the two inputs to the top bench's workload run,
lays out the partition again inside release 1.5's abstract and signs off both
levels. The partition flows ran with ``THREADS=4``, the whole runs with
``make signoff-top THREADS=6 SIGNOFF_ARGS=--record``.

Cause
-----

Release 1.6 held the sorter's current bucket while hits queued behind merge
reads, and judged earliness against that held bucket. When one partition's
four full windows were read back to back, the held bucket stood still for up
to 39 cycles, 13 buckets, longer than the 9 buckets by which the youngest
real hit trails the live bucket, and hits 81 ns old at the pins were dropped
as early. While the write stage waited for an entry still held by the window
64 buckets older, the sorter took up the live bucket, so every hit queued
behind the wait aged with it. With every partition's full windows in the same
four buckets the merge of 128 hits runs for 43 buckets, the entry waits last
up to about 37 buckets, and first hits 1440 ns old at the pins were lost as
late.

Mend
----

Each link buffer writes a header's judging time, its arrival plus 2 buckets,
into the header's unused bits 11:0 (``rtl/link_buffer.sv``,
``rtl/ewa_part.sv``). The sorter (``rtl/window_sorter.sv``) gives a frame's
k-th word the header's time plus k word times, flags a word that waited at
its link buffer's output, in the queue or in the write stage, and carries
flag and time to the write stage in a queue of 4 tokens. A hit that waited is
judged against its own time or the live value if that is earlier, any other
hit against the live value, and none against a value older than the walker's
or than its own bucket. Earliness is judged against the live bucket. The
walker follows the write stage's judging time on the free clock and is live
while the partition holds no word. A waited word goes before a fresh word of
the other link, and two waited words go in the order of their stamps.

Three versions were tried first, in a copy of the tree:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Version
     - Result
   * - held bucket held during entry waits too, catch-up to a hit ahead of it
     - the walker stood still while the sorter waited, so every reused entry
       waited for a merge; the held bucket fell 130 to 143 buckets behind in
       the entry spill
   * - early against live, held bucket otherwise as release 1.6
     - the merge model found a hang: an older hit met an entry open for a
       younger bucket, and the held bucket stood still
   * - stamps for every hit, two words of a link at most between admission
     - passed both spills, but partition bench cases failed on the bench's
       own word spacing and on merge timing, and the partition needed 56% of
       release 1.5's outline

The first layout of the final RTL needed 54.4% of the outline against the
starting utilisation's 53% +/- 1. Folding the 2 buckets into the stamp,
judging the age only for hits under 128 buckets, the queue of 4 tokens in
front of the write stage (6 before) and the walker following only the write
stage brought it to 54.0%.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - Release 1.6
     - Run 34
   * - ``workload``, young spill (one partition's full windows, 81 ns hits)
     - EARLY 27 0 0 0, 37, 32 at seeds 1 to 3, 16 at 8.0 ns, 13 at 7.5 ns
     - EARLY and LATE 0 in every partition
   * - ``workload``, entry spill (every partition's full windows, 1440 ns
       hits)
     - LATE 9 16 17 17, 3 17 11 15, 14 9 9 15 at seeds 1 to 3
     - EARLY and LATE 0 in every partition
   * - every other top bench run and the 11 partition cases
     - pass
     - pass

A copy of the RTL with counters added, outside the tree, gave at 8.5 ns and
seed 1 the longest wait of a decided word and the walker's largest lag
behind the live bucket: 32.8, 35.5, 39.7 and 42.4 buckets in partitions 0
to 3 in the workload run, against the 64 buckets beyond which a wait counts
in full; ``crc_backlog``, whose hits wait for the window 64 buckets older by
design, reached 63.9 buckets in partition 0.

The partition's mutant draw in the first whole run left mutant 3 alive:
bit 3 of a token's judging time, half a bucket, held at 1. The partition
bench gained case ``judging`` (``7c6ea6f``), a frame whose hits wait behind
an entry a quarter bucket either side of the cut against their own judging
times. It fails with that bit held at 1 (late 13, expected 6) and at 0 (late
0), and passes on the design.

Every run of both benches and both gate benches passes at 8.5, 8.0 and
7.5 ns, and the top gate bench fails with its gates held open, as it must.
The workload run passes at seeds 1 to 3.

Layout and sign-off
-------------------

The partition was laid out again in release 1.5's outline and pins; the top's
layout is release 1.5's, with the new partition merged. Partition flow at
the final route: setup +0.836 ns, hold +0.092 ns (fast corner), 20,344
cells. Whole sign-off, slow corner with on-chip variation:

.. code-block:: text

   SIGNOFF PASS ewa_part: 29 passed   (86459d6, then 7c6ea6f)
   SIGNOFF PASS ewa_top: 30 passed    (86459d6)
   ewa_part  setup +0.769  hold +0.059  mutants 29 of 30, control 20 of 20
   ewa_top   setup +0.359  hold +0.112  mutants 28 of 30, control 16 of 20

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Project check
     - Run 33 (release 1.6)
     - Run 34
   * - starting utilisation, partition
     - 53.6%
     - 54.0% (limit 54%)
   * - sys_clk insertion, skew
     - 4.556, 0.728 ns
     - 4.544, 0.772 ns
   * - flat timing, setup and hold
     - +0.358, +0.021 ns
     - +0.358, +0.077 ns
   * - idle power
     - 13.7%
     - 14.7% (9.669 against 65.835 mW)
   * - scan chains, partition
     - 1,325 and 1,325
     - 1,321 and 1,321

``make checks`` passes on these runs; ``make model`` passes (10 min).
``signoff run --release`` on the same build: ``ewa_part`` SIGNOFF PASS (30
checks), ``ewa_top`` SIGNOFF PASS (31 checks).

Not run or open
---------------

- The partition bench models the judging time in case ``judging`` only;
  a running mapping during a wait and two links' waiting words are tested by
  the top bench alone.
