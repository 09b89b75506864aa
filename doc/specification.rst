===========================
Newquay-EWA specification
===========================

Design
------

Newquay-EWA takes hits from eight front-end links, gives each hit the RF
bucket (microbunch) in which it occurred, and sends the hits out in bucket
order on one 32-bit source-synchronous port. It is built in IHP SG13G2 for a
sys_clk of 117.6 MHz (8.5 ns). The chip has two levels. Four copies of the
hardened partition ``ewa_part`` each serve two links. The chip top
``ewa_top`` holds the pad ring, the eight link receivers, the tracking loop,
the merge and the output. The ports, formats and registers are defined in
Newquay-EWA interface.

A bucket lasts one rf_ref period, 25 ns at the nominal 40 MHz. Bucket numbers
are 16 bits wide and wrap. Every comparison of bucket numbers in this document
is made modulo 2^16 as a signed difference.

Data flow
---------

A hit passes the stages below in order.

.. list-table::
   :header-rows: 1
   :widths: 40 22 14 24

   * - Stage
     - Unit
     - Level
     - Clock
   * - DDR capture of four lanes, byte and word alignment
     - ``link_rx`` (8 copies)
     - top
     - lnk_clk[i]
   * - Frame parse, CRC-32 check, idle frame drop, FIFO of 4 entries into
       sys_clk
     - ``link_rx``
     - top
     - lnk_clk[i] to sys_clk
   * - Burst buffer, one 2P 512x32 SRAM a link
     - ``link_buffer`` (2 a partition)
     - partition
     - sys_clk
   * - Timestamp to bucket and in-bucket phase
     - ``remap``
     - partition
     - sys_clk
   * - Sort into open windows
     - ``window_sorter``, ``window_directory``
     - partition
     - sys_clk
   * - Read-out of closed windows
     - ``merge_port``
     - partition
     - sys_clk
   * - Bucket-order merge into the bucket buffer
     - ``merge_arbiter``, ``bucket_buffer``
     - top
     - sys_clk
   * - Output framing, FIFO of 16 entries into out_clk
     - ``framer``
     - top
     - sys_clk to out_clk
   * - Output registers and forwarded clock
     - ``out_phy``
     - top
     - out_clk

The link receivers stay at the top beside their pads, so lnk_clk never enters
a partition and every partition is a single-clock block. A receiver forwards
each frame to its partition as it arrives, without waiting for the CRC. The
link buffer keeps the frame in band (header, hits and a status word that
carries the CRC result in place of the CRC word), writes the header's arrival
time into its unused bits, and the sorter parses the stream by the header's
hit count. A failed CRC therefore always reaches the
windows that took the hits of its own frame.

The remap multiplies the whole signed 18-bit timestamp difference (14 coarse
and 4 fine bits) by the loop's 24-bit frequency term in three pipeline stages,
so the fine bits reach the bucket and the phase. A word on an ``rx`` port is
written into the bin memory 9 cycles later when nothing stalls (input
register, buffer write, SRAM read and its output register, remap input
register, three remap stages and the write stage).

Windows
-------

Each partition has a directory of ``DIR_DEPTH`` entries, mapped directly by
bucket number modulo the depth and tagged with the bucket number. Each entry
owns a bin of ``BIN_WORDS`` words in the 512x32 bin memory. An entry is free,
open, closed or merging.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Parameter
     - Value
     - Meaning
   * - ``DIR_DEPTH``
     - 64
     - directory entries a partition
   * - ``BIN_WORDS``
     - 8
     - bin size (512 / 64)
   * - ``CLOSE_AGE_DEFAULT``
     - 63
     - reset value of the close age in buckets
   * - ``LEAD``
     - 0
     - a hit may be at most this many buckets ahead of the current bucket
   * - ``ANN_DELAY``
     - 3
     - buckets between a partition's close point and the arbiter's
       closed-through bucket
   * - ``MAP_STROBE_PERIOD``
     - 4
     - sys_clk cycles between mapping updates

The current bucket ``cur`` is bits 39:24 of the mapping snapshot, which the
partitions and the merge arbiter take into use in the same cycle, so every
unit agrees on it. A hit's whole age is ``cur`` less its bucket. Its age is
bits 39:14 of the snapshot less its bucket and phase[23:14], in buckets with
ten fraction bits, so that the cut falls at the same time after the hit for
every place in its bucket. The sorter decides in its write stage, in the
order of the table. Earliness is judged against the live ``cur`` and, for a
hit that waited, against its judging time described below, and lateness
against a current bucket and phase of the snapshot's form derived from that
judging time.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Outcome
   * - whole age below minus ``LEAD``, that is, bucket ahead of ``cur``, or
       a hit that waited whose bucket starts after its judging time
     - early, dropped and counted
   * - age at least the close age, or bucket older than the walker's next
       bucket
     - late, dropped and counted
   * - entry free
     - the entry is opened with the hit's bucket as its tag
   * - entry open with the same tag, fewer than 8 hits
     - the hit is appended to the bin
   * - entry open with the same tag, 8 hits
     - dropped and counted, the window is flagged as overflowed
   * - entry open with another tag, closed or merging
     - the sorter stalls until the entry is free, and the link buffers absorb
       the stall

The second late condition matters only after the close age has been raised
at run time. Null words (charge 0) are discarded without a count. Hits keep
their arrival order within a window. Headers, hits and status words share one
slot a cycle. When both links have a word, a word that waited in its link
buffer goes before one that did not, of two that waited the one that arrived
first, and otherwise link 0's, so that under a backlog words are taken in
arrival order. The hits of a window from the two links keep the order in
which they were taken.

Each link buffer writes a header's judging time into its unused bits 11:0:
bit 11 is the mapping's valid flag, and bits 10:0 are bits 6:0 of ``cur``
and the top 4 bits of the phase, in 1/16 bucket, taken when the header is
written and advanced by 2 buckets, which stand for the 7 cycles from the
buffer write to the write stage. The words of a frame follow their header
one word time (80 ns, 3.2 buckets at the nominal rf_ref) apart, so the
sorter gives a frame's k-th word the header's judging time plus k word times.
A word has waited if it was at its link buffer's output and not taken at
once, if it entered the queue of 4 tokens in front of the write stage, or if
it stalled in the write stage. A flag and the judging time travel with it
from admission to the write stage.

A hit that waited is judged against its own judging time, or against the
live value if that is earlier, and never against a value older than the
walker's current bucket and phase. Every other hit is judged against the
live value. A wait inside the partition, for the other link, for queue
space, for a merge read of the bin memory or for an entry, therefore counts
towards no hit's age. A wait of 64 buckets or more counts in full, and so
does a wait that a jump of the mapping makes look like one.

A hit that waited and whose bucket starts after its own judging time lies
ahead of its arrival, which no real hit does (Lateness budget). A bit error
in a coarse timestamp bit gives such a hit, and so does a forward step of
the mapping while the hit waits. It is dropped and counted as early, and the
walker takes the value it is judged against, the later of its judging time
and the walker's, as for any other word. Such a hit therefore changes the
judging of no other hit, and holds no entry.

The walker's current bucket and phase are the live values while the
partition holds no word, in its link buffers, queue or write stage, follow
the value that the write stage's word is judged against while there is one,
and stand still otherwise. They are kept on the free clock and never pass
the live values. Every accepted hit is judged against a value at least as
late as its own bucket and as the walker's, so the walker is due to close the
window 64 buckets older than any hit that waits for its entry, and a hit 64
buckets older than an accepted one is late. The open windows therefore never
need more than the directory's 64 entries.

A closing walker on the free clock visits one bucket a cycle in order, which
catches up at 0.66 bucket a cycle against the 0.34 that ``cur`` advances. It
closes the entry of bucket ``b`` once its current bucket less ``b`` exceeds the close age, and
announces the window to the arbiter with its hit count and flags when it holds
hits. Empty windows are not announced. The walker reads the entry a cycle
ahead and tests the due condition against its current bucket of the cycle before, so
a bucket closes at most one cycle after the sorter starts to treat all its
hits as late, and never before. A hit whose phase lies above the snapshot's
is still accepted at a whole age equal to the close age. No hit is therefore
written to a window whose close is due. After reset the walker starts at
``cur`` less the close age with the first mapping, and nothing older is
announced. The walker keeps only the
last bucket it has passed, which is also ``mrg_closed_bucket``, and takes
its next bucket as that plus one.

The walker closes a window that holds hits only while the partition holds a
credit, one for each free entry of the arbiter's announcement queue, and every
grant, with or without drop, returns one (Newquay-EWA interface, Merge port).
While it has none the walker waits, and the sorter keeps dropping late hits
against their judging times, so no hit enters a window that is due. Each
partition also reports the last bucket its walker has passed on
``mrg_closed_bucket``, which holds the merge back while its walker waits for
credit or for words that wait in the partition.

A frame whose CRC fails marks every window that took its hits and is still
open. Each link keeps a mask of the entries its current frame wrote, applies
it at the frame's status word and then clears it.

Lateness budget
~~~~~~~~~~~~~~~

The close age must cover the longest time a valid hit spends between its
timestamp and the sorter's write stage, less the waits inside the
partition. A link carries 400 Mb/s (4 lanes, 2 edges, 50 MHz), so a word
takes 80 ns and a full frame of 16 words carries 14 hits in 1280 ns. At a
full link the frames follow each other, and a hit that occurs just after a
frame has started waits for that whole frame before it leaves as the first
hit of the next one.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Contribution
     - ns
     - basis
   * - Wait for the frame on the wire to end
     - 1280
     - link rate
   * - Header and hit word on the wire
     - 160
     - link rate
   * - Receiver and its FIFO
     - 65
     - estimate
   * - Partition, from its ``rx`` port to the write stage
     - 77
     - 9 cycles
   * - Total
     - 1582
     - 63.3 buckets
   * - Cut at the write stage, close age 63 and the snapshot's lag
     - 1600.5
     - 63 buckets and 3 cycles

The sorter takes the age with both phases, so a hit is late once the snapshot
has moved the close age, 63 buckets (1575 ns), past the hit's own phase,
wherever the hit lies in its bucket. The snapshot lags the NCO by 3 to 6
cycles, so the cut falls at least 1600.5 ns after the hit at the write stage
at 8.5 ns (1597.5 ns at 7.5 ns, where the partition's 9 cycles take 67.5 ns),
18.5 ns after the latest worst-age hit. A hit that waited is judged 2 buckets
(50 ns) after its arrival stamp, which lags the buffer write by the same 3
to 6 cycles. Its word is written 1513.5 ns after the hit at the latest, so
the cut falls at least 1550.5 ns after the hit at the buffer write, 37 ns
after the latest worst-age hit. The stamp of a frame's later words takes a
word time as 3.1875 buckets, which puts the 14th word 0.18 bucket early, and
the receiver's FIFO moves a word by up to a cycle.

Waits inside the partition are not in the budget, because a hit that waits
is judged at its arrival: a word taken a cycle after the other link's, merge
reads of the bin memory, the queue behind them and a write stage that waits
for an entry still held by the window 64 buckets older. Two inputs of eight
full links bound these waits.

- One partition's four full windows read back to back. Both links of a
  partition put 8 hits into each of four neighbouring buckets, and every
  other hit of theirs is 81 ns old at the pins. The merge reads the 32 hits
  in 32 cycles from the update in which ``cur`` reaches the first bucket plus
  67, and the partition's young hits wait behind the reads.
- Every partition's full windows in the same four buckets. The merge of those
  buckets holds 128 hits and takes 128 cycles (1088 ns, 43.5 buckets) from
  ``cur`` at the first bucket plus 67, and frees the last entry, the fourth
  bucket's in P3, at about the first bucket plus 110.5. The earliest real
  hits of the buckets 64 later reach the write stage from the first bucket
  plus 73, so a partition's write stage waits up to about 37.5 buckets (110
  cycles) for an entry, while its links bring about 23 words, 12 a link
  buffer of 512.

The walker, and through ``mrg_closed_bucket`` the merge, trail the live
bucket by the wait of the oldest word in the partition, which costs output
latency and link buffer space, not hits. Each link buffer holds 512 words,
about 41 us of link traffic or 32 full frames.

No hit is judged against a value older than the walker's, which follows
the write stage's word, so a word taken after a younger one can be judged
older than its own judging time by the time between them. Words of one link
are taken in order, and under a backlog the two links' waiting words are
taken in the order of their judging times, which a frame's words carry to
within a cycle of the receiver's FIFO and the 4-cycle steps of the mapping
snapshot.

The workload run sends frames of 14 hits on all eight links, with the first
hit of every frame 1440 ns old at the pins, once with the other hits spread
over the frame and once with hits 2 to 14 together in one bucket six or
seven buckets before the frame's header, so that a full window is merged as
the next frame's first hit arrives. It then sends both inputs above for
120 us each. None is lost as late or early in any of them. Last, it sends
the second input again for 120 us with a bit error once every 102 buckets
on links 0, 2, 4 and 6: in a frame of young hits waiting for their entries,
one hit's coarse timestamp bit 6 (bit 5 where bit 6 is set) is flipped on
the wire after the CRC was computed, which puts that hit 191 or 463 ns after
its word ends at the pins. The wrong hits are dropped as early or
delivered, every real hit is delivered, and none is lost as late.

The figure "none lost as late" holds for hits whose word ends at the pins
within 1440 ns of the hit. A front end that holds a hit longer, such as the
later hits of a burst that fills a frame at once, which leave in words 1 to
14 of the next frame up to about 2.5 us after they occurred, or one with
latency of its own beyond the frame wait, loses those hits as late beyond
the cut, and they are counted. The figures hold at the nominal rf_ref of
40 MHz.

A hit that waited is dropped as early when its bucket starts after its
judging time (Windows), so the bucket of every real hit must start before
it. A hit of a frame's k-th word (k from 1 to 14) occurs before that word
starts at the pins, 80(k - 1) ns after the header word ends there. The
header is written into its link buffer at least 25 ns and 4 cycles after it
ends at the pins: the last nibble is captured on a falling edge of lnk_clk,
the FIFO is written on the second rising edge after it, and two synchroniser
stages, the receiver's output register and the partition's input register
follow. The stamp is the snapshot of the cycle before the write, which lags
the NCO by up to 6 cycles, cut to 1/16 bucket. With the 2 buckets added and
3.1875 buckets a word, a real hit's bucket starts at least

  M = (105 - 3P) / B + 31/16 + k (51/16 - 80 / B) - d

buckets before its judging time, with the sys_clk period P and the rf_ref
period B in ns and the mapping's placement error d of the Tracking loop
section. The word term is least for k = 14 above 39.84 MHz and for k = 1
below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - sys_clk
     - Low end of the rf_ref range
     - 40 MHz
     - High end of the rf_ref range
   * - 117.6 MHz
     - 5.00 (37.5 MHz)
     - 4.84
     - 0.67 (44 MHz)
   * - 125.0 MHz
     - 5.06 (37.5 MHz)
     - 4.90
     - 2.72 (42.1 MHz)
   * - 133.3 MHz
     - 5.04 (39.8 MHz)
     - 4.87
     - 4.56 (40.3 MHz)

The columns' ends are those of the rf_ref range of the integration notes'
clocks table, and d is the worst single hit of the Tracking loop section's
table at each period. In the top bench the least margin of a real hit was
5.0 buckets at 40 MHz and 0.94 bucket at 44 MHz with sys_clk at 117.6 MHz,
both in the workload run's young hits of a 14th word (run 36). No real hit
was dropped as early. At 44 MHz with sys_clk at 117.6 MHz the margin is
less than a bucket, so a placement error above about 0.7 bucket drops a
hit of a frame's last words as early.

The whole ages that a bucket can accept, from minus the lead to the close
age, must not exceed the directory depth, since every accepted whole age needs
an entry of its own (the merge protocol model shows a hit inside the close age
lost as late otherwise). With a close age of 63 the lead is therefore 0, and
accepted whole ages run from 0 to 63. Real hits do not come early, since one
word on the wire, the receiver and the partition pipeline take at least
222 ns (nearly 9 buckets), so no lead is needed. The register holds
``CLOSE_AGE`` to 8 to 63 whatever is written.

The arbiter takes bucket ``b`` once ``cur`` reaches ``b + 64 + 3``, and the
earliest real hit of bucket ``b + 64`` arrives when ``cur`` is ``b + 72`` or
later, so the merge of bucket ``b`` has about 5 buckets (125 ns, 14 cycles)
before its entry is wanted. A longer merge stalls the sorter until the entry
is free, the link buffers hold the waiting words, and the wait counts
towards no hit's age.

Merge
-----

The merge arbiter moves closed windows into the bucket buffer one hit a cycle,
in bucket order, and within a bucket in partition order 0 to 3. It does not
wait for announcements. Its closed-through bucket ``ct`` is the oldest of
``cur - close age - 1 - ANN_DELAY`` and the ``mrg_closed_bucket`` of every
partition, compared modulo 2^16, and a partition with no announcement for a
bucket up to ``ct`` is treated as empty there. In normal operation the first
term governs, because the walker of a quiet or gated partition runs on the
free clock and stays ahead of it. A partition's own term takes over only while
its walker waits for credit or trails with the words that wait in it, and then
keeps ``ct`` from passing a bucket that
the partition has not yet announced.

A partition announces bucket ``b`` in the first mapping update with ``cur``
at least ``b + 64``, and the first term reaches ``b`` in the first update with
``cur`` at least ``b + 67``. The current bucket advances by 1 or 2 an update
(1.36 at the nominal rate), and never by 2 twice in a row while rf_ref stays
below 44 MHz, so at least two updates, 8 cycles, lie between the two. They
cover the walker's catch-up and the relay and input registers of the
announcement. The arbiter takes ``cur`` into use in the same cycle as the
partitions and registers ``ct`` one cycle later.

The arbiter keeps an announcement queue for each partition, a head register
and 7 entries, whose overflow the credit rules out (an assertion checks it).
In every cycle in which its write slot is free, the arbiter grants the queue
head with the lowest bucket not after ``ct``, ties to the lowest partition.
The next grant follows exactly ``count`` cycles later, so hits stream without
a bubble across partitions and buckets (117.6 Mhits/s). A grant with drop
takes one grant cycle and no write slot. The queues run on the free clock, so
a grant also waits for the merge clock gate to be open.

The partition's grant, announcement, ``mrg_closed_bucket`` and hit wires are
registered at both ends. P3's pins lie about 2.0 mm from the arbiter, beyond
the 1.5 mm limit of one register-to-register run, so the wires of every
partition pass one relay register in the top and all four have the same
latency. An announcement reaches the head of its queue 3 cycles after the
partition's port. For a grant decided in cycle ``D`` the timing is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - D
     - grant decided, space and boundary FIFO checked
   * - D + 2
     - ``mrg_grant`` at the partition's port
   * - D + 5
     - first hit at the partition's port
   * - D + 7
     - first hit in the arbiter's write stage
   * - D + 8
     - first hit written into its bank

The bucket buffer is one circular buffer of 2048 words in four 512x32 banks.
Word ``w`` lies in bank ``w mod 4`` at address ``w div 4``. The arbiter writes
one word a cycle and the framer reads in order. A read that meets a write on
the same bank is refused for that cycle, and an accepted read returns its word
3 cycles later through the bank's DOUT register and the bank multiplexer.

A boundary FIFO of 64 entries of 29 bits records each window and each drop
record. Bit 28 is 0 for a window (partition, bucket, count and flags) and 1
for a drop record (dropped hits in bits 27:16, saturating at 4095, and the
first dropped bucket in bits 15:0). The FIFO takes two entries a cycle, the
drop record ahead of the window.

At grant time the arbiter checks that the buffer's free space holds the window
and that the boundary FIFO has a free entry, or two while a drop record is
pending. The free space is a register that starts at 2048, loses ``count`` at
each grant and gains one at each framer read, and the check uses its value at
the start of the cycle. When either check fails it grants with drop, the
partition releases the window without sending it, and the hits are added to
the pending drop record. That record enters the boundary FIFO ahead of the
next window. Hits are dropped only when there is no room, and a stopped or
slow output never stalls a partition.

At full load a bucket brings about 1.7 windows with hits, of 1.3 hits on
average, so the boundary FIFO rather than the buffer bounds the backlog. A
FIFO of 16 entries fills at full rate and drops windows with the buffer nearly
empty. The 64 entries hold about 38 buckets (0.95 us) of windows, about 85
words.

The framer takes boundary entries in order and sends each window with the
markers and records defined in Newquay-EWA interface, section Output stream.
Markers, records and buffer reads share a 3-stage pipeline with a skid queue
of 8 words, and a boundary entry is popped in the cycle of its last word. The
framer sends a marker before its first word after a sys_clk datapath reset or
an output FIFO reset, because the words lost in the output FIFO may have held
the last marker, so the stream can resume with a marker even within a window.
While the output FIFO's write side is in reset the framer stops and empties
its pipeline, and those words are lost.

The message and pipeline protocol of the merge is model-checked, and the
findings and the cases left out are given in Merge protocol model.

Output bandwidth
~~~~~~~~~~~~~~~~

The output carries one 32-bit word each out_clk cycle, 100 Mwords/s. Each hit
word carries bucket[3:0], and a marker carries the full bucket only when
bucket[15:4] changes, at most once each 16 buckets.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Words
     - Mwords/s
     - basis
   * - Hits from eight full links
     - 87.5
     - 14 of every 16 link words
   * - Bucket markers
     - 2.5
     - 40 M buckets/s / 16
   * - Window and drop records
     - 0
     - only on errors and drops
   * - Total
     - 90.0
     - 10% below 100

Bursts above the output rate are held in the bucket buffer and the output
FIFO until either the 2048 words or the 64 boundary entries are taken, and at
full load the boundary entries run out first.

Tracking loop
-------------

The local time counter (``time_counter``) counts sys_clk periods in 14 bits
and wraps every 16384 cycles. ``time_sync`` zeroes it and puts hit timestamps
and rf_ref stamps in one epoch with the front ends. Otherwise only ``rst_n``
clears it.

``phase_detector`` toggles one register on every rf_ref rise and brings the
toggle into sys_clk through a ``sync_cell``. The stamp cycle ``S`` is the
cycle after the synchroniser's output changes. In it the detector registers
the phase error, the NCO's in-bucket phase less the register
``PHASE_OFFSET``, taken as a signed 24-bit value. The stamp reads the NCO 2.5
cycles after the rf_ref edge on average, so the default offset is 2.5 times
the nominal rate. A positive error means that the NCO leads rf_ref.
``RATE_NOMINAL`` is 2^24 x f(rf_ref) / f(sys_clk), and both registers reset to
their values at 117.6 MHz. With sys_clk at another frequency they are written
after reset, as Newquay-EWA interface, section sys_clk frequency, gives.

``loop_filter`` is a PI filter with negative feedback. The integrator adds the
error shifted right by ``KI_SHIFT`` and saturates as a signed 24-bit value.
The rate is ``RATE_NOMINAL`` less the integrator less the error shifted right
by ``KP_SHIFT``, saturated to the range 0 to 2^24 - 1. It is recomputed every
cycle from the held terms, so a new ``RATE_NOMINAL`` applies without a stamp.
``nco`` adds the rate to its 40-bit phase every cycle (bits 39:24 the bucket,
bits 23:0 the in-bucket phase).

The proportional term is a phase correction that lasts only until the next
stamp. The remap therefore uses the frequency term, ``RATE_NOMINAL`` less the
integrator, saturated in the same way. A hit is about 150 cycles old when it
is remapped, and the proportional term scaled by that age would spread the hits of
one timestamp over three buckets. ``map_broadcast`` loads the NCO phase, the
time counter and the frequency term into the mapping words every 4 cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Loop stage
   * - S
     - phase error registered
   * - S + 1
     - proportional and integral shifts
   * - S + 2
     - integrator update, rate sum with the new proportional term
   * - S + 3
     - rate register holds the new proportional term and the NCO uses it
   * - S + 4
     - rate register holds the new integral term

From the rf_ref edge to the new rate takes 5 to 7 cycles, within the 8 that
the loop's stability analysis assumes.

The loop is locked after 16 stamps in a row with an error of magnitude below
3/8 bucket, and loses lock after 4 in a row at or above it, or after 32 cycles
without a stamp. The threshold is wide because a stamp is quantised to one
sys_clk period, 0.34 bucket.

In lock the frequency term lies below 2^24 x f(rf_ref) / f(sys_clk) by the
mean of the proportional term, which acts for 2 to 4 cycles between stamps in
step with their quantisation. A hit is therefore placed late by an amount
that grows with its age at the remap. The table gives the placement that the
design meets, from the loop's RTL units with rf_ref at 40 MHz within 300 ppm
and the loop locked for 20 us (run 23). A real hit is about 150 cycles old at
the remap (1.28, 1.20 and 1.13 us).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - sys_clk
     - Frequency term below the ideal rate
     - Mean offset at 150 cycles of age
     - Mean offset at 1.5 us of age
     - Single hits, standard deviation and worst
   * - 8.5 ns
     - 0.036%
     - 0.020 bucket
     - 0.023 bucket
     - 0.010 to 0.048, 0.106 bucket
   * - 8.0 ns
     - 0.114%
     - 0.055 bucket
     - 0.069 bucket
     - 0.012 to 0.028, 0.104 bucket
   * - 7.5 ns
     - 0.222%
     - 0.098 bucket
     - 0.131 bucket
     - 0.018 to 0.031, 0.188 bucket

At exactly 40 MHz the rf_ref edges fall on a few fixed points of the sys_clk
period, and the mean offset also depends on rf_ref's phase against sys_clk:
at 150 cycles it ranges from 0.011 to 0.024 bucket at 8.5 ns, 0.039 to 0.071
at 8.0 ns and 0.049 to 0.134 at 7.5 ns. The figures leave out jitter, the
synchronisers' metastability and the difference between the rf_ref and
sys_clk insertion delays, which adds a constant offset.

Clocks and modes
----------------

All clocks come from pads and are asynchronous to one another. There is no
divided clock.

.. list-table::
   :header-rows: 1
   :widths: 18 16 18 48

   * - Clock
     - Source
     - Period
     - Domain
   * - sys_clk
     - north pad
     - 8.5 ns, 40 ns in shift
     - the whole core, all 16 SRAMs, every flop in shift
   * - lnk_clk0 to 7
     - west and south pads
     - 20 ns, both edges
     - capture, alignment, parse and FIFO write side of one ``link_rx``
   * - rf_ref
     - north pad
     - 25 ns nominal
     - the toggle register of ``phase_detector``
   * - out_clk
     - east pad
     - 10 ns
     - ``out_phy`` and the read side of the output FIFO
   * - out_clk_fwd
     - output port, out_clk inverted
     - 10 ns
     - forwarded clock, reference for ``out_data``
   * - spi_sck
     - north pad
     - 100 ns
     - ``spi_slave`` shift logic

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Behaviour
   * - ``func``
     - every clock from its own pad, timed at the periods above, with
       ``scan_mode`` and ``scan_en`` held at 0. The chains' shift paths
       are timed, and their hold repaired, in ``shift``
   * - ``shift``
     - ``scan_mode`` selects sys_clk at a ``clock_mux`` on every other clock
       root, every clock gate is open through its test enable, and resets
       are held inactive. Every flop, link capture included, shifts from the
       sys_clk pad at 25 MHz. Every port is timed against sys_clk.

Crossings are Gray-coded asynchronous FIFOs (link to sys, sys to out), a
toggle synchroniser (rf_ref) and a request toggle with held data (SPI). Every
synchroniser is a ``sync_cell``.

Resets
------

``rst_n`` is the chip reset. It asserts asynchronously in every domain, and
``reset_ctrl`` releases each domain through its own synchroniser, so the
domains leave reset at different times. The sys_clk domain has two resets. The
first follows ``rst_n`` alone and holds the register file, the SPI's sys side,
the time counter and the tracking loop. The second, the datapath reset,
follows ``rst_n`` or ``SOFT_RESET[9]`` and holds the partitions, the
receivers' sys sides, the merge arbiter, the bucket buffer, the boundary FIFO,
the framer and the top's activity monitor. ``SOFT_RESET[7:0]`` and
``SOFT_RESET[8]`` hold one link domain or the out_clk domain in reset by the
same path. A FIFO between two domains is held in reset by either side's reset,
its pointers clear asynchronously, so a stopped clock on one side leaves no
stale pointer, and it shows no valid word until both sides are out of reset.
No port accepts a transfer while the logic behind it is in reset. The view at
the ports is given in Newquay-EWA interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect of this reset alone
   * - ``rst_n``
     - Every domain is reset except the SPI shift logic. The time counter is
       cleared, so a ``time_sync`` must follow before hits are placed
       correctly.
   * - sys_clk datapath
     - The units of the datapath reset return to their reset state, and with
       them every link FIFO and the output FIFO from both sides. Queues, the
       write schedule, the free space (2048), the pending drop record,
       pointers, the boundary FIFO and the framer are cleared, and hits in
       flight are lost. SRAM contents are kept but no longer referenced. The
       register file, the SPI, the time counter and the loop run on, so the
       loop stays locked and the epoch holds. Each partition takes its reset
       through its own register from the same synchroniser stage as the top's
       copy, so all leave reset in the same cycle.
   * - lnk_clk i
     - Link receiver i's lnk side returns to hunting and its FIFO is reset.
       A frame already started on the ``rx`` port is completed with null
       words and a failed status. The partition is untouched. The receiver
       forwards again after it has locked on a good frame.
   * - rf_ref
     - The toggle register clears asynchronously from its own synchroniser
       of ``rst_n``. A missing rf_ref only stops the stamps. The loop holds
       its rate and loses lock.
   * - out_clk
     - ``out_phy`` and the output FIFO are reset, and the words in the FIFO
       are lost. ``out_data`` sends idle words. The framer sends a marker
       before its next word.
   * - spi_sck
     - There is no reset synchroniser. The shift logic is cleared while
       ``spi_cs_n`` is high. When the sys_clk side leaves reset its edge
       detectors follow the synchronised toggles, so no earlier request is
       replayed.

Memories
--------

All 16 SRAMs run on sys_clk behind the wrappers ``sram_2p_512x32`` and
``sram_1p_512x32``. BIST inputs are tied off, A_DLY and B_DLY are tied high and
the bit masks are all ones. At the slow corner the clock-to-DOUT delay is 6.4
to 6.6 ns (1P) and 6.56 to 6.86 ns (2P), so every DOUT goes straight into a
register.

.. list-table::
   :header-rows: 1
   :widths: 34 30 14 22

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_part*/u_link_buffer0``, ``u_link_buffer1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - burst buffer of one link, write port A, read port B
   * - ``u_part*/u_bins``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - bin memory under the directory
   * - ``u_bucket0`` to ``u_bucket3``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - banks of the bucket buffer

Both macros have every signal pin on their south edge in R0, and their supply
pins on Metal4.

Size
----

The requirements estimate 15,000 cells a partition and 14,000 at the top,
about 74,000 in all. The design as specified needs about 99,000. The
partition meets its estimate, and the top needs nearly three times its own,
because the units that this specification sizes (eight link receivers with
their FIFOs, the 64-entry boundary FIFO, the counters, the output FIFO and
the framer's queues) keep their storage in flip-flops. No function is cut or padded
to approach the estimate.

The size is derived from the registers that each unit needs, which follow
from the parameters of this specification, and from the logic around them in
the synthesized netlists of run 09 (commit ``0831635``, the RTL of run 08).
The register counts of every unit and the cell totals of each level are
counted. The synthesis keeps ``link_rx`` and ``out_phy`` as modules, and their
cells are counted too. The rest of each level is flattened, so its
combinational cells are given to units by a rule: a cell belongs to the unit
of the nearest register, clock gate or macro in its fan-out. The cell split
between the units of a flattened level is therefore an estimate, most of all
between units that share logic, such as the boundary FIFO and the framer
that reads it. Clock gates are counted with the unit that they clock (10 in a
partition, 30 at the top). The event gates of the loop, the mapping
broadcast, the merge arbiter, the register file and the SPI slave came
later and add 18 at the top. Scan adds no cells to these counts, since the
floorplan swaps each flop for its scan twin and the layout adds the
``scan_en`` tree.

.. list-table:: Partition (``ewa_part``), synthesized, run 09
   :header-rows: 1
   :widths: 24 50 12 14

   * - Unit
     - Registers from the parameters
     - Registers
     - Cells
   * - Window directory and walker
     - 64 entries of 19 bits (tag 10, state 2, hit count 4, flags 3), two
       link masks of 64 bits, walker and announcement 68
     - 1,412
     - 7,572
   * - Window sorter
     - input FIFO of 6 x 42 bits, write stage and remap request 101
     - 353
     - 1,632
   * - Remap
     - three stages of the 18 x 24 multiply with the side bits
     - 207
     - 2,549
   * - Link buffers, input registers
     - each link: read queue 3 x 32, DOUT register 32, pointers 2 x 10,
       control 6, ``rx`` input registers 35
     - 378
     - 1,434
   * - Mapping capture
     - phase 40, time 14, rate 24, the remap's phase copy 40, strobes 4
     - 122
     - 403
   * - Merge port
     - closed queue 8 x 10, hit word 25, read sequencer and grant 27
     - 132
     - 515
   * - Settings, status, activity monitor
     - close age 7, idle hold 8, monitor 12, status 8
     - 35
     - 817
   * - Scan outputs
     - none, tied low until the layout stitches the chains
     - 0
     - 2
   * - Partition
     -
     - 2,639
     - 14,924

The cells of the settings and status row include the late and overflow
tests, whose nearest register is a status flag. Since run 09 the walker
keeps only its closed bucket, 16 registers fewer than the directory row
shows (2,623 in the partition), and the partition has 18 clock gates, eight
more for the registers that the idle power section takes off the free clock
or off every strobe.

.. list-table:: Chip top (``ewa_top``), synthesized, run 09
   :header-rows: 1
   :widths: 24 50 12 14

   * - Unit
     - Registers from the parameters
     - Registers
     - Cells
   * - Link receivers (8)
     - each: capture 8, frame parser and CRC 82, FIFO of 4 x 34 bits with
       pointers and synchronisers 164, sys side 42, flags and enable 8
     - 2,432
     - 10,269
   * - Merge arbiter
     - four queues of a head and 7 x 23 bits (776), relay and input
       registers on the partition wires (545), grant, drop and write
       control 152, activity monitor 9
     - 1,482
     - 5,842
   * - Boundary FIFO
     - 64 x 29 bits, pointers and counts 26
     - 1,882
     - 9,292
   * - Bucket buffer control
     - DIN and DOUT registers 4 x 2 x 32, addresses 4 x 9, enables and read
       stage 21
     - 313
     - 882
   * - Framer
     - skid queue 8 x 32, pipeline 3 x 32, read and marker control 56
     - 408
     - 3,191
   * - Output FIFO, ``out_phy``
     - 16 x 32 bits, pointers and synchronisers 44, output registers 2 x 32
     - 620
     - 2,777
   * - Register file
     - counters (592: 32 of 16 bits, two of 32, one of 16), settings 91,
       event registers 38
     - 721
     - 3,923
   * - SPI slave
     - shift registers 31, request and read words 39, control 20
     - 90
     - 991
   * - Loop and mapping
     - phase detector 30, loop filter 133, NCO 40, time counter 15, mapping
       words 81
     - 299
     - 1,980
   * - Reset control
     - synchronisers of 12 domains 24, holds 6
     - 30
     - 50
   * - Partition pin drivers
     - none
     - 0
     - 22
   * - Top
     -
     - 8,277
     - 39,219

.. list-table:: Chip
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Registers
     - Cells
     - Estimate
     - Difference
   * - Partition, each of 4
     - 2,639
     - 14,924
     - 15,000
     - -76
   * - Top
     - 8,277
     - 39,219
     - 14,000
     - +25,219
   * - Chip
     - 18,833
     - 98,915
     - 74,000
     - +24,915 (34%)

The cell counts leave out the 124 pad cells, the 16 SRAMs and the tie cells
that the floorplan adds. The sign-off command's ``size`` figure of run 08
is 14,924 for the partition and 39,311 for the top, which equals the top's
39,219 cells and its 92 signal pad cells, so 99,007 for the chip. The first
synthesis (partition at commit ``a1ff7d2``, top at ``1819364``) gave 14,923
and 38,959 cells, 98,651 in all, before the RTL changes that followed.

Since run 09 each receiver's frame parser holds two more registers (the idle
frame flag and its CRC match, 84 in all), and the idle power work of release
1.1 added event gates: the routed top holds 73 clock gates and the
partition 18. Run 13 (release 1.1) gives 14,891 cells for the partition and
40,318 for the top with its signal pad cells (sign-off figure
``synth_cells``), 99,882 for the chip.

The requirements count placed cells. The layout adds tie cells, buffers,
clock trees and hold repair, so the routed layouts of run 09 hold 18,773
placed cells in the partition and 48,508 in the top (sign-off figure
``placed_cells``), 123,600 in all, and those of run 13 hold 19,011 and
49,768, 125,812 in all.

Three units of the top take 23,484 cells, more than the top's whole
estimate: the link receivers (1,281 cells each), the 64-entry boundary FIFO
(9,292) and the register file (3,923). Each follows from a figure of this
specification, namely the link format with its 4-entry FIFO, the backlog of
about 38 buckets that sets the boundary FIFO, and the register map.

The directory depth is the one parameter that moves the size far, and the
lateness budget fixes it at 64. A depth of 32 would save about half the
directory, some 3,800 cells a partition and 15,000 on the chip (estimate),
and still leave the chip near 84,000, above the estimate, while hits of a
full link would be dropped as late.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The east edge is the longest pad row and sets the die. It holds 34 signal pads
(``out_data[31:0]``, ``out_clk``, ``out_clk_fwd``) and 8 supply pads at the
80 um pad pitch, 3360 um. Two corner cells of 180 um and, at each end, the
70 um bond pad row and 70 um seal ring offset bring this to 4000 um, so the
die is 4.0 x 4.0 mm. The other edges need fewer pads (28 west, 28 south, 26
north). The east row has no room for fillers, so its pads abut, and its
supply pads are ordered so that no IOVdd pad has a Vss pad on its right side,
where the two break the kit's contact spacing rule.

From each die edge, the seal ring offset, the bond pads and the 180 um pad
cells take 320 um, and the core ring with its clearance about 30 um more. The
core is therefore about 3.3 x 3.3 mm.

Partition outline
~~~~~~~~~~~~~~~~~

Starting utilisation is the area of the standard cells and macros over the
core area, taken at the floorplan with the scan flops swapped in. It is 53% in
a partition. The floorplan derives the core from the synthesized netlist at an
aspect of 1.26.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Two 2P SRAMs, 685.49 x 219.77 um
     - 0.301 mm2
   * - One 1P SRAM, 416.64 x 191.34 um
     - 0.080 mm2
   * - 14,924 cells of the synthesized netlist
     - 0.240 mm2
   * - Scan flops in place of plain flops (2,639)
     - 0.038 mm2
   * - Tie cells, one for each tied pin (3,271)
     - 0.019 mm2
   * - Total placed area
     - 0.679 mm2
   * - Core at 53%, 1008 x 1270 um
     - 1.280 mm2

The floorplan adds the scan flops and the tie cells before the grid is built,
so the floorplan script counts both when it derives the core. With margins of
10.08 um and 11.34 um the partition is 1028.16 x 1292.76 um, and the starting
utilisation measured on the floorplan is 53.3%.

Placement
~~~~~~~~~

Links 0 to 3 enter on the west edge and links 4 to 7 on the south, so the
partitions lie along those two edges, each beside its own links. The link
receivers sit in strips 130 um wide along the west and south core edges, each
receiver fenced beside its own pads. All partitions are placed R0 with 30 um
channels between neighbours.

.. list-table::
   :header-rows: 1
   :widths: 14 16 36 34

   * - Partition
     - Links
     - Position
     - Lower left corner in the core (um, rounded)
   * - P0
     - 0, 1
     - west edge, above P1
     - (130, 1399)
   * - P1
     - 2, 3
     - south-west corner
     - (130, 130)
   * - P2
     - 4, 5
     - south edge, east of P1
     - (1144, 130)
   * - P3
     - 6, 7
     - south-east, east of P2
     - (2158, 130)

P3's east side lies at about 3143 um. The east 130 um of the core hold
``out_phy``, so each output register is next to its pad. The top region fills
the north and north-east of the core, beside the sys_clk, rf_ref and SPI pads.
The merge arbiter sits where P0, P1 and P2 meet the top region, and the bucket
buffers and the framer lie between it and the east strip. The top region is
about 4.6 mm2 for about 0.49 mm2 of synthesized cells (the top less its link
receivers and ``out_phy``, run 09) and 0.32 mm2 of bucket SRAM, because the
die is pad-limited.

Partition pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Side
   * - ``rx0_*``
     - west edge, from the south corner to the top of the channel between
       the link buffers
   * - ``rx1_*``
     - south edge, west 45%
   * - ``map_*``
     - north edge, east 45%
   * - ``sys_clk``
     - north edge, 48% to 50% from the west
   * - ``rst_n``, ``scan_*``
     - north edge, 44% to 48% from the west
   * - ``mrg_*``
     - east edge, north 40%
   * - ``cfg_*``, ``sts_*``
     - east edge, 40% to 60% from the south

A horizontal channel of 30 um holds 124 tracks (62 each on Metal3 and Metal5
at 0.48 um) and a vertical one 142 (71 each on Metal2 and Metal4 at 0.42 um).
The ``map_`` interface is 79 nets, the ``mrg_`` interface 68, the ``cfg_``
and ``sts_`` pins 21 and one link's ``rx_`` interface 35. In the P0 and P1
channel, P0's ``rx1_`` pins leave westwards and P1's ``map_`` and north edge
pins eastwards, so no cross-section carries more than about 87 nets. In the
channel east of P1 or P2, the ``mrg_``, ``cfg_`` and ``sts_`` nets leave
northwards and the neighbour's ``rx0_`` nets southwards, so no cross-section
carries more than about 89. P0 and P2 meet the top region directly.

SRAMs in a partition
~~~~~~~~~~~~~~~~~~~~

The two 2P SRAMs are stacked at the west edge beside the ``rx_`` pins, 120 um
apart. The lower one (link buffer 1) is placed MX and the upper one (link
buffer 0) R0, so both pin edges face the logic channel between them, which
holds the link buffer logic. The bin memory is placed R0 in the north-west
corner, its pins facing down towards the sorter. Each macro has a keep-out of
20 um. The four bucket banks at the top are placed as two rows, the lower MX
and the upper R0, facing a channel that holds the arbiter's write and the
framer's read logic.

Antenna diodes
~~~~~~~~~~~~~~

A diode or a driver protects a gate only from the metal layer on which it
joins the gate's net. The router's antenna check sees a partition from the
top, and the top from a partition, only through the abstract, and an SRAM
only through its LEF, which carries no area of the SRAM's own wire. Each
level therefore places an antenna diode (``sg13g2_antennanp``) before global
routing beside every pin that the other level or a memory hides:

- in a partition, at each input pin, at each cell input that an input pin
  drives, and at each SRAM input that logic drives (not a tied one)
- at the top, at each cell input that a partition output drives, at each
  partition input that has a row within 20 um of its pin, and at each bucket
  bank input that logic drives

Detailed placement then takes each diode to the nearest free site. A pin
that faces a channel has no row beside it, so the top places no diode there,
and the partition's own diodes at the pin and at its cells serve it. The
router's antenna repair treats every other net. ``make check-antenna`` runs
the kit's antenna deck on the top's final GDS, with the partitions and
memories in it, changed so that a diode or driver counts only from the layer
on which it joins the net.

Power grid
~~~~~~~~~~

Partitions route signals on Metal2 to Metal5. Their grid is Metal1 rails,
Metal5 straps, at a 20 um pitch over the SRAMs, where they cross the SRAMs'
Metal4 supply pins, and TopMetal1 straps, which are the partition's supply
pins. The top adds a core ring on
TopMetal1 and TopMetal2, TopMetal1 straps outside the partitions and
TopMetal2 straps over the whole core, which cross the partitions' TopMetal1
straps and connect to them.

Static IR drop is held within 3% of the 1.2 V supply on each rail. The drops
of the two levels add, so the budget is split as 1.0% (12 mV) inside a
partition, from its TopMetal1 pins, and 2.0% (24 mV) at the top, from the
pads to the partition pins.

Spare modules
~~~~~~~~~~~~~

Both levels carry spare modules for metal-only changes. A module contains
the cells below on two abutting rows, about 22.6 x 7.6 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Cell
     - Number
   * - ``sg13g2_nand2_1``
     - 2
   * - ``sg13g2_nor2_1``
     - 2
   * - ``sg13g2_inv_1``
     - 1
   * - ``sg13g2_inv_4``
     - 1
   * - ``sg13g2_a21oi_1``
     - 1
   * - ``sg13g2_mux2_1``
     - 1
   * - ``sg13g2_xor2_1``
     - 1
   * - ``sg13g2_buf_4``
     - 1
   * - ``sg13g2_dfrbp_1``
     - 1
   * - ``sg13g2_tielo``
     - 1
   * - ``sg13g2_tiehi``
     - 1

Every input of a module, the flop's ``D``, ``CLK`` and ``RESET_B`` included,
is tied to the module's own tie-low net (``spare_<row>_<column>_low``). The
tie-high output is left open for a change to use, as are all other outputs.
The flop is a plain flop with asynchronous reset and lies on no scan chain.
Cells are named after their tile (``spare_<row>_<column>_nand2_0``), with a
third number for a tile's second module. The modules are created after the
power grid and placed fixed before global placement, and their cells and
tie nets are dont_touch, so that no repair, clock tree, legalisation or fill
moves, resizes, removes or uses them.

Every logic cell must lie within 100 um of a module, measured from the cell's
centre to the nearest cell of the module. A square grid of pitch p leaves no
point more than p/sqrt(2) from a grid point, so the pitch may not exceed
141 um. The core is divided into equal tiles of at most 130 um, which leaves
92 um at the worst point and keeps a margin for modules that cannot stand at
their tile centre. Each tile that holds rows gets one module, at its centre or
at the legal spot nearest it within the tile, 2 um clear of keep-outs and of
other modules. Samples every 10 um along every row then confirm a reach of
90 um, and a module is added wherever one is missed.

No module stands over an SRAM keep-out, a partition, a bucket bank, a channel
between partitions or the pad ring, since no rows lie there. The logic
channel between a partition's link buffers takes a module only where no
module outside it reaches, on its centre line away from the SRAM pins, which
puts four modules in its west part. At the top, row pieces under 30 um are
removed, such as the 11 um between P3's keep-out and the east core edge,
because no module fits there to reach a cell placed on them.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 14 16 16

   * - Level
     - Tiles
     - Modules
     - Cells
     - Share of the core
     - Farthest logic cell
   * - partition
     - 8 x 10, 126.0 x 127.0 um
     - 61
     - 793
     - 0.80%
     - 94.0 um
   * - top
     - 26 x 26, 126.9 x 126.8 um
     - 334
     - 4,342
     - 0.52%
     - 78.6 um

The partition outline is derived from the synthesized cells alone, so the
spares leave the outline, the pins and the SRAM positions as they were. The
starting utilisation is measured without them (53.3%), and is 54.1% with
them.

Metal revision cells
~~~~~~~~~~~~~~~~~~~~

Each bit of ``ID[3:0]`` has a tie-high and a tie-low cell of its own, and one
of them drives the bit. Both cells and their nets are set dont_touch before
the floorplan, which otherwise removes the open cell as dead logic and
replaces the driving one by a new tie cell at its load. Before detailed
placement each pair is placed fixed, side by side on one row, at the legal
spot nearest the bit's load in the register read mux. A metal-only change
then moves a bit by a net of a few microns from one cell of the pair to the
other.

The field reads 1 at release 1.3's base layers, so ``ID`` reads 0xE3A1. Each
fix made in the metal layers alone raises it by one, and a new set of base
layers starts again at 1 with the next release's value of ``ID[15:4]``
unchanged unless the design changes. The field has four bits, so fifteen
metal revisions can follow one set of base layers.

Clock structure
---------------

sys_clk
~~~~~~~

The sys_clk targets hold flat, from the north pad to every flop and SRAM
clock pin at both levels. Insertion is at most 5.5 ns and skew at most 0.8 ns
at the slow corner. Each partition's tree is built first, from its ``sys_clk``
pin through the datapath clock gates at its root. The layout places every
clock gate of the partition next to its ``sys_clk`` pin, so that the part of
the tree that runs between spills is the short stub to the gates and the
branch of the free registers, and the tree builder sets no repeater distance,
which keeps the tree 9 to 11 buffers deep. Its own skew is held to
0.3 ns (allocation). The top tree then balances the partitions' pins, with
their measured internal latency, against its own sinks within the remaining
0.5 ns, and delivers each partition pin by 5.5 ns less that latency. The
project's flat timing script checks the targets across both levels.

Skew is measured with on-chip variation at the slow corner: for every pair of
those pins, one pin's late arrival less the other's early arrival, under the
5% derates of the constraints. The part of the tree that both pins share
cannot be late and early at once, so the late less the early arrival at the
last pin that their paths share is credited back, as the timer does for its
own paths. The skew is the worst pair. The script also prints the spread of
the late arrivals alone and the late against early spread without that
credit, for information.

lnk_clk
~~~~~~~

Each lnk_clk runs from its pad through its ``clock_mux`` to one receiver in
the strip beside it. Each lane has its own clock branch and data delay for
its rising-edge and its falling-edge capture register, because the input
pad's rise and fall delays differ by about 0.55 ns at the slow corner. The
targets are an insertion of at most 3.5 ns from pad to capture flop, a skew of
0.5 ns within a link, and a clock-to-data mismatch under 0.6 ns for each edge
pair at the slow and fast corners. Skew and mismatch are read with on-chip
variation, as for sys_clk. The mismatch of a capture register is the larger
of its data taken late against its clock taken early and its clock taken late
against its data taken early, over both data edges. Clock and data come from
separate pads and share no path. Of the 2.0 ns of valid data on each side of
an edge, the mismatch, which holds the on-chip variation of both paths,
and the 0.6 ns setup uncertainty leave 0.8 ns for the capture flop.

The falling-edge capture registers take the falling pad edge, so their
branch leaves the receiver's tree at the depth whose latency lies nearest the
median latency of the link's other registers, within the fanout limit of 8.
Taken straight from the clock mux, they came up to 0.4 ns ahead of the rest of
the receiver.

The lane delays are set on the routed layout by a scripted ECO stage, which
extracts the routes, scales their capacitance to each corner as the sign-off
extraction does, and centres every capture register whose slow-corner
mismatch exceeds 0.45 ns. It times the register against its clock with each
buffer or delay cell that feeds that register alone at every size, taking the
best single change at each step, then the same with one more cell at the
register, and keeps whichever centres the register better. The stage runs
twice, the second time on a fresh extraction of the first's cells and routes.
Note that with on-chip variation the data window of one register, from its
rising edge taken early to its falling edge taken late, and its clock window
together span about 1.1 to 1.2 ns at the slow corner, so no register can come
below half of that, which lies near the 0.6 ns target. A further ECO stage
then repairs the shift mode's hold at both corners on a fresh extraction.

out_clk and out_clk_fwd
~~~~~~~~~~~~~~~~~~~~~~~

out_clk runs from its east pad through its ``clock_mux`` to the ``out_phy``
registers and the FIFO read side in the east strip. ``out_clk_fwd`` is out_clk
inverted by a ``clock_inv`` cell and driven through the same pad type as
``out_data``. The data is launched on the out_clk rise and the forwarded rise
comes half a period (5 ns) later. Both pass an Out30mA pad into 10 pF (about
4.1 ns), which cancels to first order. Against the output window this leaves
1.5 ns before and 3.5 ns after each forwarded rise for the register's
clock-to-output less the inverter, the skew between the registers and the
inverter, the pads' rise and fall difference and the 0.3 ns uncertainty.

rf_ref and spi_sck
~~~~~~~~~~~~~~~~~~

rf_ref clocks one toggle register beside the north pads and spi_sck the SPI
shift logic, each through its own ``clock_mux``.

Clock muxes in shift
~~~~~~~~~~~~~~~~~~~~

In shift every ``clock_mux`` passes sys_clk. The layout builds each clock's
tree with the muxes' test inputs off the sys_clk net, then feeds each test
input through a buffer of its own (``sg13g2_buf_4``), placed at the driver of
the nearest ungated sys_clk tree net whose arrival, with the feed, lands
within 0.5 ns of the arrival that puts the registers behind the mux at the
mean arrival of the sys_clk registers. The feed toggles with sys_clk in every
mode, so its wire is kept short: eleven feeds of up to 2.7 mm drew 0.30 mW
between spills (run 12). A clock gate in the feed, opened by the mux's select,
would stop it in functional mode, but it gives the registers behind the mux a
clock that differs from the RTL's in the sign-off command's equivalence
checks.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Item
     - Budget
     - Basis
   * - sys_clk setup
     - 8.5 ns less 0.25 ns uncertainty and 5% OCV
     - requirements
   * - SRAM read
     - 6.86 ns clock to DOUT (2P), about 0.8 ns left for wire and capture
     - SRAM Liberty, slow
   * - Remap multiply
     - three pipeline stages
     - 18 x 24 product, 40-bit sum
   * - sys_clk insertion, skew
     - 5.5 ns, 0.8 ns flat (partition skew 0.3 ns)
     - requirements
   * - lnk_clk
     - 3.5 ns insertion, 0.5 ns skew a link, 0.6 ns clock-to-data a lane
     - requirements
   * - Static IR drop, each rail
     - 1.0% partition, 2.0% top
     - requirements (3% in sum)
   * - Idle standard-cell power
     - 15% of full load
     - requirements
   * - Partition ports
     - 40% of the period inside the partition, 60% in the top, early side
       0, in both modes
     - sys_clk setup
   * - Cells
     - 14,924 a partition, 39,219 top, 98,915 in all after synthesis (run
       09), against an estimate of about 74,000
     - Size
   * - Output
     - 90 Mwords/s of 100
     - Output bandwidth
   * - Hit lateness
     - 1440 ns at the pins, 1513.5 ns at the link buffer against a cut at
       1550.5 ns (close age 63), waits inside the partition not counted
     - Lateness budget
   * - Merge room before reuse
     - about 5 buckets (125 ns) before the sorter waits, a wait that
       counts towards no hit's age
     - Lateness budget
   * - Tracking loop
     - 5 to 7 cycles from the rf_ref edge, limit 8
     - Tracking loop
   * - Output pads
     - Out30mA at 10 pF, about 4.1 ns and a 2.5 ns edge at slow. The pad
       pins are held to their tables' range, beyond the 2.6 pF Liberty limit.
     - I/O Liberty

Test
----

Each partition has two scan chains, split by x and laid out as serpentines
with both ends near the north edge. No chain ends on a synchroniser stage. The
top stitches its own registers and the partitions' chains into four chip
chains. Chain i runs from ``scan_in[i]`` through a quarter of the top's scan
flops and then chains 0 and 1 of partition i to ``scan_out[i]``, and the top's
share is set so that the four chains are equal in length. ``scan_en`` has its
own buffer tree. The functional constraints hold ``scan_en`` still, so the
tree is first buffered for slew and load alone. Behind the clock trees, every
buffer or inverter on a shift path within 0.5 ns of failing that takes over
0.2 ns is given the next drive strength, because the falling-edge link capture
registers take ``scan_en`` in half a shift period. Resets are held inactive and every clock gate is open in
shift. The chains are stitched in the layout flow, so ``scan_out`` is tied low
in the RTL.

Idle power
----------

Between spills the links carry idle frames, which the receivers drop, and the
loop stays locked. Standard-cell power must then be at most 15% of full load,
measured at the slow corner with that corner's Liberty and extraction, where
the cells leak four to five times more than at the typical corner.
Clock gates (``clock_gate``) stand at the roots of the datapaths below. An
activity monitor on the free clock opens a gate while its datapath holds or
receives words, while any window holds unmerged hits, and for ``IDLE_HOLD``
cycles after the last activity. Its enables are forced on during reset, and
each gate's test enable is ``scan_mode`` or not ``CONTROL[0]``, so
``CONTROL[0]`` low keeps every datapath clock running.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Gate
     - Clocks
     - Opened by
   * - ``u_part*/u_gate_link0``, ``u_gate_link1``
     - link buffer with its SRAM
     - the partition's monitor or the registered ``rx`` valid of its link
   * - ``u_part*/u_gate_sorter``
     - sorter, remap, directory, masks, bin memory
     - the partition's monitor
   * - ``u_part*/u_gate_merge``
     - bin read sequencer
     - the partition's monitor
   * - ``u_gate_merge``, ``u_gate_buffer``, ``u_gate_framer``
     - merge arbiter datapath with the boundary FIFO, bucket buffer, framer
     - ``u_merge_activity_monitor``, while the arbiter, buffer or framer is
       busy, the boundary FIFO holds an entry or the output FIFO is in reset

A word that arrives while a gate is shut opens it before the word is needed,
because the partition's input valid and grant registers, its strobe
registers, the walker's due flag and the sorter's copy of the walker's
current time (12 registers) stay on the free clock. The walker's
position, its copy of the next entry, the announcement registers, the
closed-queue pointers, the activity monitor, the settings and the status
outputs are on the free clock too, behind event gates of their own that open
in every cycle in which they load (table below). In the top the tracking of
``ct``, the output FIFO's write pointers and every FIFO's pointer
synchronisers stay on the free clock, and the announcement queue control
opens its own gate from the partition's valid in the cycle in which it
arrives. Every FIFO's read pointers load only in a read cycle, behind a read
gate. The link receivers' capture registers, frame position and FIFO write
pointers, the time counter, NCO and the output idle words stay on. The loop and the mapping
broadcast work at every stamp and strobe, but their registers load through
event gates.

Register groups that load only on an event have gates of their own, opened
in the cycles in which the group can load or its value changes, so they
stop in a spill too whenever nothing arrives.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Gate
     - Clocks
     - Opened by
   * - ``u_part*/u_gate_rx0``, ``u_gate_rx1``
     - the link's word, end-of-frame and CRC registers
     - the port's ``rx`` valid
   * - ``u_part*/u_gate_map``
     - mapping phase (``cur``)
     - the registered strobe
   * - ``u_part*/u_gate_remap_words``, ``u_gate_remap_map``
     - time and rate words, the remap's phase copy
     - the registered strobe, its copy two cycles later, each while a
       registered ``rx`` valid, a link buffer or the sorter is busy
   * - ``u_part*/u_gate_hit``
     - ``mrg_hit_data``
     - a bin read
   * - ``u_part*/u_merge_port/u_gate_queue``
     - closed-queue words
     - a window closing
   * - ``u_part*/u_merge_port/u_gate_pointers``
     - closed-queue pointers and count
     - a window closing or granted, or reset
   * - ``u_part*/u_directory/u_gate_walk``
     - the walker's closed bucket and start flag
     - a walker step, the first mapping, or reset
   * - ``u_part*/u_directory/u_gate_look``
     - the walker's copy of the next entry (match, count, flags, masks)
     - any entry not free, a match still held, or reset
   * - ``u_part*/u_directory/u_gate_announce``
     - ``mrg_ann_*``
     - a window closing, the cycle after it, or reset
   * - ``u_part*/u_activity_monitor/u_gate_monitor``
     - hang-over count and the datapath gate enables
     - any activity, a running count, an enable still high, or reset
   * - ``u_part*/u_gate_settings``
     - close age, idle hold and gate enable registers
     - a ``cfg_`` port that differs from its register, or reset
   * - ``u_part*/u_gate_status``
     - ``sts_`` outputs, ``mrg_hit_valid``, pending frame drops
     - a word in the sorter, a bin read, a frame drop, a flag still set, or
       reset
   * - ``u_merge_arbiter/u_gate_ann_relay``, ``u_gate_ann``
     - announcement relay and input words
     - any announcement valid at that stage
   * - ``u_merge_arbiter/g_queue[*]/u_gate_queue``
     - a partition's announcement head and queue words
     - a word entering the queue or moving to the head
   * - ``u_merge_arbiter/u_gate_control``
     - announcement valids, head valids and queue pointers
     - an announcement valid at any stage, or a queue not empty
   * - ``u_merge_arbiter/g_closed[*]/u_gate_relay``, ``u_gate_input``
     - a partition's ``mrg_closed_bucket`` relay and input words
     - a change of the word at the stage's input
   * - ``u_merge_arbiter/u_gate_current``
     - the arbiter's current bucket
     - the registered strobe
   * - ``u_merge_activity_monitor/u_gate_monitor``
     - the top monitor's hang-over count and enable
     - activity, a hang-over running or the enable high
   * - ``u_phase_detector/u_gate_error``
     - phase error
     - a stamp
   * - ``u_loop_filter/u_gate_scale``, ``u_gate_integral``
     - scaled errors, integrator
     - the error valid, its copy a cycle later
   * - ``u_loop_filter/u_gate_rate``
     - rate and frequency words
     - a change of either recomputed word, at a stamp or a settings write
   * - ``u_map_broadcast/u_gate_words``
     - mapping words
     - the edge that raises the strobe, at which the words load
   * - ``u_regfile/u_gate_settings``
     - writable registers
     - a register write or reset
   * - ``u_regfile/u_gate_*_counters``
     - link, partition and merge counters
     - one of their events, a counter clear or reset
   * - ``u_regfile/u_gate_events``
     - event registers in front of the counters
     - an event at the inputs or still registered
   * - ``u_spi_slave/u_gate_read``
     - SPI read word and reset status bit
     - a read request
   * - ``u_link_rx*/u_sys/u_gate_word``
     - the receiver's ``rx`` word register
     - a word going out
   * - ``u_link_rx*/u_sys/u_gate_state``
     - the receiver's frame state, remaining count and ``rx`` flags
     - a word in its FIFO, an open frame, an ``rx`` valid, or reset
   * - ``u_link_rx*/u_frame/u_gate_crc``
     - the receiver's CRC register
     - a header or hit byte of a frame other than the idle frame
   * - ``u_gate_storage`` in every FIFO
     - FIFO storage (lnk_clk or sys_clk write side)
     - a write
   * - ``u_gate_read`` in every FIFO
     - FIFO read pointers, binary and Gray (sys_clk or out_clk read side)
     - a read

The gates in the FIFOs, in the receivers and in the partition's
directory take ``scan_mode`` alone as their test enable, so they
follow their loads also while ``CONTROL[0]`` is low. The walker's position
registers therefore have no load enable of their own. The copy of the next
entry is read only with a match, and a match needs an entry that is not free,
so its gate may stay shut while the directory is empty.

Between spills the mapping words still change at every strobe and the
walker still steps with ``cur``. Four measures keep logic from following
them with nothing to process:

- The time and rate words and the remap's phase copy are loaded only while a
  word is on its way to the remap. A word takes at least 5 cycles from its
  ``rx`` port to the remap, and on the way its registered valid, its link
  buffer or the sorter is busy in every cycle, so it is mapped with the same
  snapshot as when every strobe is taken.

- The remap's time and rate operands are held at zero while the partition's
  core enable is low. A word reaches the remap only from a link buffer, whose
  activity has already raised that enable, so no hit is mapped with a held
  operand.
- The walker reads the next entry through an index that is held at zero
  while every directory entry is free, so the entry multiplexers stay still
  as the walker steps over an empty directory.
- The load select of the mapping capture registers stays high while the
  gates work, and follows the strobe only while ``CONTROL[0]`` is low or in
  shift, when their gates are held open.

Idle frames in the receivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The idle frame that front ends send (header 32'hBC00_0000) always carries the
CRC word 32'hF900_5F3B, so a receiver checks it without its CRC network. The
header is recognized in the cycle that starts the frame, and each byte of the
CRC word is compared with that value as it leaves the capture registers. One
register keeps the result, which stands for the CRC comparison at the CRC
word. The CRC register stays shut for the whole frame, and the network's byte
input is held at zero and its initial value unselected whenever the register
is shut, so the network does not toggle between spills. The CRC register has
no enable of its own, so synthesis has to keep this hold. A header with N = 0
and other bits 19:0 is checked through the network like any frame with hits.

While the receiver is locked and fewer than three bad frames in a row are
counted, the verdict of an idle frame cannot move the alignment, so the byte
window also holds its value from the header cycle until the CRC word has
passed. It is next read at the following header, by which time it holds four
new bytes. While hunting, or with three bad frames counted, the window keeps
shifting, because a failed frame ends the alignment and the search resumes
at the byte after its CRC word, once the window holds only the bytes that
follow.
A link reset ends the hold at once. The window holds through an enable, not a
clock gate. Behind a gate its registers became the latest sinks of their
lnk_clk tree and took the skew within one link to 0.55 ns, over the 0.5 ns
target (run 12, trial 2).

Every idle frame is therefore checked in full, and a bad idle frame counts as
a CRC error and moves the receiver exactly as the interface notes give. The
receivers' gates leave the capture registers' clock alone, which stays on the
root of each lnk_clk tree.
