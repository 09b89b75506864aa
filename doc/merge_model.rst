Merge protocol model
====================

The bucket-order merge (Newquay-EWA architecture, Merge) is checked in Murphi
by two models in ``model/``, run by ``make model`` with the rumur model
checker. ``merge_messages.m`` covers the messages between the partitions and
the merge arbiter. ``merge_pipeline.m`` covers the partition read-out and the
arbiter pipelines cycle by cycle. Both are kept at the smallest size at which
requests meet on one directory entry, one bucket and one write slot.

Both models hold every bucket as its age, the current bucket less the bucket.
The directory is rotated as the current bucket advances, so that entry k
holds the buckets whose age is k modulo the depth. The protocol compares
buckets only by their difference, so this drops nothing but the 16-bit wrap
of the bucket number, and it removes the current bucket from the state.
Fields that hold no data (a free entry's tag and bin, an empty queue slot,
an idle read-out) are undefined.

Message model
-------------

Each partition holds its directory entries (``FREE``, ``OPEN``, ``CLOSED``,
``MERGING``, with tag, count and the bin words), the hit in the sorter's
write stage, the closing walker and the closed queue. The messages are the
announcement (bucket and count), the grant and the grant with drop, the hit
stream and the entry free. The arbiter holds one announcement queue for each
partition, the window being written, the buffer occupancy, the boundary FIFO
and the pending drop record. Every action is atomic and any enabled action
may fire next, so messages in flight interleave in every order.

A message that its receiver does not expect is an error: a grant that finds
an empty closed queue or an entry that is not ``CLOSED``, a hit without a
grant, an entry free for an entry that is not ``MERGING``, and a hit read
from a freed or reused bin.

The current bucket advances by one bucket in one action. Each partition
also holds the lag of its held current bucket behind the current bucket.
A hit that reaches the write stage while its partition reads a bin may wait
there although its entry can take it, which stands for a wait behind bin
reads. The lag grows by one at each advance while the hit waits in this
way. It is 0 at an advance while the hit waits for an entry that holds
another window, and it returns to 0 when the hit leaves the write stage.
The sorter and the walker decide against the held bucket.

The arbiter's closed-through bucket is the oldest of the bucket
``CLOSE_AGE + 1 + ANN_DELAY`` behind the current bucket and the last bucket
of every partition's walker. The arbiter sees a walker's
last bucket through the same registers as the announcements, so the model
takes it no further than the bucket before that partition's oldest
announcement still on its way.

Three timing bounds are assumptions of this model and are checked by the
pipeline model. An announcement reaches the arbiter's queue before its age
against the held bucket exceeds ``CLOSE_AGE + 2``. No entry stays in use
more than one bucket past the closed-through bucket. The current bucket does
not advance while a partition with a stalled hit has a due bucket that its
walker has not yet passed, since the walker takes a bucket a cycle. A
fourth bound is the lag of a held bucket, at most ``MAX_LAG`` (2), the
largest lag that the pipeline model reaches.

Phases are not modelled. A hit of the close age is taken or dropped as late
at the choice of the action that decides it, which covers every order of the
hit's phase and the current phase. The held bucket and phase stand still
while a hit waits for a bin read, so that hit keeps the verdict it had on
arrival. A hit that has waited for its entry is judged against the live
bucket and phase, so it may be dropped as late when it is written. The
walker closes a bucket at the close point, one age past the close age.

.. list-table:: Message model size
   :header-rows: 1

   * - item
     - model
     - chip
   * - partitions
     - 2
     - 4
   * - ``DIR_DEPTH``
     - 2
     - 64
   * - ``CLOSE_AGE``, ``LEAD``, ``ANN_DELAY``
     - 1, 0, 2
     - 63, 0, 3
   * - bin words
     - 2 in partition 0, 1 in partition 1
     - 8
   * - closed and announcement queue
     - 2 (the depth)
     - 8
   * - bucket buffer, boundary FIFO
     - 3 words, 2 entries
     - 2048 words, 64 entries
   * - lag of the held bucket
     - at most 2 buckets
     - grows with back-to-back bin reads

Pipeline model
--------------

One rule firing is one sys_clk cycle, and every register is computed from
the values of the previous cycle. The mapping strobe comes every 4 cycles,
and in the capture cycle the current bucket advances by 1 or 2, for the
partitions and the arbiter together. The model holds:

* each partition's directory, held current bucket (as its lag behind the
  current bucket), queue in front of the sorter's write stage, write stage,
  closing walker (one bucket a cycle), ``mrg_ann_*`` output register,
  closed queue, grant input register, read-out (entry, word, tag and count
  taken at the grant) and ``mrg_hit_*`` output register;
* the arbiter's announcement input registers and queues, the
  ``mrg_closed_bucket`` input register, the closed-through register, the
  grant registers, the write-slot counter (the next grant exactly count
  cycles after the previous one), the hit input register and the buffer
  occupancy (words reserved at the grant and words written).

Only the stated stalls and bypasses are in it: the sorter stalls on an entry
that holds another bucket or is not yet merged, a bin read has priority over
a sorter write in the same cycle, a hit whose bin is full is dropped at once
even during a bin read, an entry is freed in the cycle its last read is
issued, and the grant-to-write latency is fixed and equal for both
partitions.

The held bucket stands still in the cycle after one in which the write
stage waits for a bin read, or the queue holds a hit while the write stage
does not wait for its entry. After any other cycle, a wait for an entry
included, it takes the current bucket. The write stage judges its hit in
every cycle against the held bucket, and the walker's due test uses the
same held bucket. A hit that waits for its entry is marked, and so is a hit
that is in the queue or joins it in such a cycle, because these hits age
with the current bucket. The check that an accepted hit is never dropped as
late skips marked hits, and the check against early drops applies to every
hit.

The walker's last bucket reaches the arbiter through the partition's
register and the top's input register, as an announcement does, and the
arbiter takes the oldest of these and the NCO term into its closed-through
register. The relay register is left out of both paths.

A new hit is offered only at an age inside the accepted range against the
held bucket of the cycle in which it is first judged. A hit that joins the
queue is judged against the bucket held when it joins, which stands still
until the hit reaches the write stage unless the write stage waits for its
entry in the meantime.

The age of every stored bucket is bounded (``MAX_AGE`` of 15 buckets), and
so is the lag of every held bucket (``MAX_LAG`` of 2 buckets). A window or
stalled hit that would grow older, or a held bucket that would fall further
behind, is an error, so a window that waits for ever, or a hit that stalls
for ever, is found as well as a wrong value. A run with ``MAX_LAG`` 1 fails,
so the lag reaches 2 buckets at this size.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - item
     - model
     - chip
   * - partitions
     - 2
     - 4
   * - ``DIR_DEPTH``
     - 4
     - 64
   * - ``CLOSE_AGE``, ``LEAD``, ``ANN_DELAY``
     - 2, 0, 3
     - 63, 0, 3
   * - accepted integer ages
     - 0 to 2, one entry fewer than the depth
     - 0 to 63, the depth
   * - bin words
     - 2 in partition 0, 1 in partition 1
     - 8
   * - queue in front of the write stage
     - 1 hit in each partition
     - 6 words
   * - closed and announcement queue
     - 4
     - 8
   * - bucket buffer
     - 3 words
     - 2048 words
   * - new hits across the chip
     - at most one every fourth cycle
     - at most 0.74 a cycle

The accepted integer ages take one entry fewer than the depth, and a run
below with a close age of 3 fills the whole directory, as the chip does. A
hit of the close age is offered only with its phase above the held phase,
in place of the phases. While the held bucket stands still that verdict
cannot change. A marked hit of the close age is taken, as if its phase
stayed above the live phase.

What the models leave out
-------------------------

* The 16-bit wrap of the bucket number.
* The remap pipeline and the link buffers. A hit enters the sorter's write
  stage directly.
* CRC flags, the window record and the bucket marker. Flags travel with the
  count and take no decision.
* The phases of the hits and of the current bucket, and with them the
  arithmetic of the exact age (see above).
* In the pipeline model, late and early hits (the message model offers them),
  more than one new hit every fourth cycle across the chip (the links bring
  at most 0.74 hit a cycle), a second queued hit in a partition, the
  boundary FIFO and the drop record, and an output that runs part of the
  time. The output either takes one word a cycle or has stopped for good.
  With one new hit every other cycle, a partition that takes every hit has
  its bin port busy in every cycle, its queue does not empty, and the lag
  passes 4 buckets. One partition's links bring at most 0.19 hit a cycle.
* A marked hit of the close age dropped as late because the live phase
  passes its own while it waits for its entry.
* Fresh hits judged against a held bucket that lags behind them. The model
  offers every hit inside the accepted range of the held bucket, so it
  cannot show a hit of the chip (at least 9 buckets old at the write stage)
  dropped as early while its partition's held bucket lags by more than its
  age.
* In the message model, how long a wait behind bin reads lasts. A hit whose
  entry can take it may wait while its partition reads a bin, and after the
  read for as long as the lag bound allows.
* The one-cycle delay of the walker's due flag and of the arbiter's NCO
  term. Both models decide these against the bucket of the same cycle, which
  can only close or grant earlier than the RTL.
* In the message model, a framer that stops in the middle of a run. The
  model is run once with a framer that may send at any time and once with a
  framer that has stopped from the start.
* Queue depths below the directory depth. Neither model can fill a closed
  queue or an announcement queue (see Open items).

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - an entry is reused only after its last read or its grant with drop;
       a bin word read by the merge was written for the window being read;
       a hit never finds its entry held by a younger window; the bucket
       buffer never holds more than its words; no queue overflows
   * - data
     - every hit read belongs to the granted window and comes in word order;
       every window is closed by the walker once, announced once and granted
       once, with or without drop
   * - order
     - a grant never passes an older window that is open, on its way to the
       arbiter or queued (older bucket, or the same bucket in a lower
       partition); no announcement reaches the arbiter's queue after the
       closed-through bucket has reached its bucket; the two hit streams
       never meet in the top's input register
   * - lateness
     - a hit taken into the sorter inside the close age is never dropped as
       early while it waits, and never as late unless it or a hit ahead of
       it has waited for an entry; the sorter never takes a hit whose bucket
       the walker has passed (pipeline model)
   * - deadlock
     - message model: from every state a state can be reached in which the
       current bucket may advance and no hit, window or grant is waiting,
       also with the framer stopped; pipeline model: no window or stalled hit
       outlives ``MAX_AGE``, no held bucket lags by more than ``MAX_LAG``,
       and a grant never reaches a busy read-out
   * - pipeline only
     - a grant never finds an empty closed queue; the walker is never more
       than ``MAX_LAG`` + 1 buckets behind its close point against the
       current bucket

Results
-------

``make model`` builds both models in ``build/model/`` from a clean folder,
with rumur 2025.02.02, 4 threads, and the C compiled with ``-O2 -mcx16``. It
fails when a model finds an error or runs past 300 s, and it also runs
thirteen wrong versions of the protocol, each of which must fail with its
own error. The states of a failing run vary from run to run with the order
in which the threads meet the error, and so do the partitions in its
counterexample. The whole target takes 6 to 7 minutes, and the times vary
with the load on the machine (the message model with the framer running
took 199 s in a second run).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - messages, framer running
     - no error
     - 7,905,273
     - 187 s
   * - messages, framer stopped
     - no error
     - 2,594,708
     - 66 s
   * - pipeline
     - no error
     - 724,120
     - 4 s
   * - messages, ``ANN_DELAY`` 1 and no walker term
     - announcement arrives after the closed-through bucket passed it
     - 605
     - below 1 s
   * - messages, no walker term
     - announcement arrives after the closed-through bucket passed it
     - 318,633
     - 2 s
   * - messages, entry freed at the grant
     - hit read from a freed or reused entry
     - 3,051
     - below 1 s
   * - messages, walker closing at the close age
     - every open window is closed in time
     - 32
     - below 1 s
   * - messages, held bucket on the current bucket during a bin read
     - accepted hit dropped as late
     - 55,860
     - below 1 s
   * - pipeline, ``ANN_DELAY`` 1 and no walker term
     - announcement arrives after the arbiter passed its bucket
     - 89
     - below 1 s
   * - pipeline, no walker term
     - announcement arrives after the arbiter passed its bucket
     - 35,180
     - below 1 s
   * - pipeline, ``CLOSE_AGE`` 4, five accepted ages for a depth of 4, a
       new hit every other cycle
     - a hit finds its entry held by a younger window
     - 512
     - below 1 s
   * - pipeline, walker closing at the close age
     - hit taken into a window the walker has passed
     - 14
     - below 1 s
   * - pipeline, walker on the current bucket, sorter on the held one
     - hit taken into a window the walker has passed
     - 3,151
     - below 1 s
   * - pipeline, sorter on the current bucket, walker on the held one
     - accepted hit dropped as late
     - 6,827
     - below 1 s
   * - pipeline, held bucket not kept while only the queue holds a hit
     - accepted hit dropped as late
     - 716
     - below 1 s
   * - pipeline, held bucket also kept while the write stage waits for
       its entry
     - held current bucket lags too far
     - 4,723
     - below 1 s

The walker term alone keeps the bucket order, because the walker's last
bucket reaches the arbiter no sooner than the announcement of that bucket.
The two ``ANN_DELAY`` 1 runs therefore also remove the walker term, so that
they fail for the reason they were written for. With the walker term in
place both models pass at ``ANN_DELAY`` 1 (table below). The walker closing
at the close age fails the pipeline model in the cycle in which the sorter
takes the hit of its passed bucket, before a grant can pass an older
window. With one new hit every fourth cycle and a queue in partition 0
only, the ``CLOSE_AGE`` 4 version found no error (14,791,828 states,
115 s), because its earlier counterexample needed a held bucket that stood
still through a wait for an entry. The run therefore offers a new hit every
other cycle.

The wrong versions of the held bucket fail as follows, with ``CLOSE_AGE`` 2.
Ages are against the current bucket unless the held bucket is named. The
first three start alike. A hit of age 0 reaches the write stage of one
partition, whose entry holds a closed window of age 4 that waits to be
merged. A map update moves the current bucket by 2 while the hit waits for
its entry, and the held bucket follows, so the hit is of age 2 and the
window of age 6. Three cycles later the window is read and its entry freed,
the hit waits a cycle for the bin read, and a second hit joins the queue.

* Walker on the current bucket. The second hit joins at age 2. In the next
  cycle a map update moves the current bucket by 1, the first hit opens a
  window of age 3, and the held bucket stands still for the queued hit,
  which is of age 3 but of age 2 against the held bucket. In the cycle
  after, the walker closes age 3 against the current bucket while the
  sorter takes the queued hit into it. In the RTL that hit is dropped as
  late, because its bucket is older than the walker's next bucket.
* Sorter on the current bucket. The second hit joins at age 1, and the
  next map update moves the current bucket by 2. The held bucket stands
  still for the queued hit, but the sorter judges it against the current
  bucket and drops it as late at age 3.
* Queue not held. The second hit joins at age 1, and the next map update
  moves the current bucket by 2 in the cycle in which the first hit is
  written. The held bucket takes the current one, and the queued hit
  reaches the write stage at age 3 and is dropped as late.
* Held bucket also kept while the write stage waits for its entry. A hit
  of age 0 waits for its entry, which holds a closed window of age 4 that the
  arbiter grants only at age 6. Two map updates of 1 and 2 pass during the
  wait, and the lag reaches 3 buckets, above the bound of 2 that the rule
  keeps. The early check cannot fail at this size, because new hits are
  offered against the held bucket (see What the models leave out). With a
  bound of 10 this version passes (table below).
* No walker term. A hit of age 0 waits for its entry, which
  holds a closed window, and is of age 2 after a map update of 2. Two
  windows are then read, and a second hit joins the queue while the first
  read takes place. The next map update of 2 falls in the cycle of the
  second read, in which the first hit waits for that read, so the held
  bucket falls 2 buckets behind. When the queue empties two cycles later,
  the held bucket jumps forward, and the walker, which had waited for it,
  closes the first hit's window at age 4. Its announcement reaches the
  arbiter after the NCO term has reached age 6.
* Message model, held bucket on the current bucket during a bin read.
  Partition 0's window of age 4 is granted and read. A hit of the close age
  (1) reaches the write stage and waits for the read, the current bucket
  advances, and the hit is dropped as late at age 2.

A version of the pipeline model whose late check also covers hits that
waited for an entry fails, as the rule intends (table below). A
hit of age 1 finds its entry holding a closed window of age 5, a map update
moves the current bucket by 2 while it waits, and the hit is dropped as
late at age 3.

Further runs on edited copies of the models settle the margins below. They
are not part of ``make model``. The run of the held bucket kept through
waits for an entry with ``MAX_LAG`` 10 was made with a queue in partition 0
only. The runs marked as without the held bucket were made on the earlier
pipeline model, and those with relay registers also with the walker closing
at the close age and a lead of 1. They have not been repeated since.

.. list-table::
   :header-rows: 1

   * - variant
     - result
     - states
     - time
   * - pipeline, ``ANN_DELAY`` 1 with the walker term
     - no error
     - 105,785
     - below 1 s
   * - messages, ``ANN_DELAY`` 1 with the walker term
     - no error
     - 4,853,586
     - 128 s
   * - pipeline, ``MAX_LAG`` 1
     - held current bucket lags too far
     - 482
     - below 1 s
   * - pipeline, late check also on hits that waited for an entry
     - accepted hit dropped as late
     - 947
     - below 1 s
   * - pipeline, held bucket also kept while the write stage waits for its
       entry, ``MAX_LAG`` 10
     - no error
     - 23,047,494
     - 152 s
   * - pipeline, a new hit every other cycle, ``MAX_LAG`` 4
     - held current bucket lags too far
     - 23,360,297
     - 185 s
   * - pipeline without the held bucket, ``ANN_DELAY`` 2
     - no error
     - 2,247,281
     - 27 s
   * - pipeline without the held bucket, ``ANN_DELAY`` 2, one relay register
       on the announcement path
     - announcement arrives after the arbiter passed its bucket
     - below 1,000
     - below 1 s
   * - pipeline without the held bucket, ``ANN_DELAY`` 3, one relay register
     - no error
     - 5,721,555
     - 60 s
   * - pipeline without the held bucket, ``ANN_DELAY`` 3, two relay
       registers
     - announcement arrives after the arbiter passed its bucket
     - below 1,000
     - below 1 s
   * - pipeline without the held bucket, ``CLOSE_AGE`` 3, accepted ages
       filling the depth of 4
     - no error
     - 19,329,129
     - 317 s

Rules fixed by the models
-------------------------

These rules belong to the specification, and the RTL must keep them.

#. The accepted integer ages, ``-LEAD`` to ``CLOSE_AGE``, must not need more
   entries than ``DIR_DEPTH``. With a lead of 1 and a close age of 63, a hit
   of integer age 63 can find its entry open for the bucket 64 younger (age
   -1), stalls until it is late and is dropped as late, although it arrived
   inside the close age. The lateness budget needs a close age of 63, so the
   lead is 0, and the register holds ``CLOSE_AGE`` to 8 to 63 whatever is
   written.
#. The walker closes bucket b once ``cur - b`` reaches ``CLOSE_AGE + 1``,
   because a hit of integer age ``CLOSE_AGE`` is still taken while its phase
   lies above the current phase. A walker that closes at the close age can
   pass the bucket of such a hit before the hit arrives. In the message
   model the hit then opens a window that is never closed, and the pipeline
   model finds the sorter taking a hit whose bucket the walker has passed.
   In the RTL the hit is dropped as late, because its bucket is older than
   the walker's next bucket, although it lies inside the close age.
#. The sorter keeps a held copy of the current bucket and phase. The copy
   stands still while the write stage waits for a bin read, or while the
   queue in front of the write stage holds a hit and the write stage does
   not wait for its entry. It takes the current bucket and phase in every
   other cycle, a wait for an entry included, and never goes back. A hit
   is decided in every cycle against the held copy, so time spent behind
   bin reads does not count towards its age, and a hit inside the close age
   when it joins the queue or the write stage is never dropped as late
   unless it or a hit ahead of it waits for an entry. A copy that follows
   only the write stage lets the queued hits age behind a read. A copy that
   also stands still through a wait for an entry falls further behind than
   the model's bound of 2 buckets.
#. The walker's due test uses the same held copy as the sorter. A walker on
   the current bucket passes the bucket of a hit that waits in the queue
   while the sorter still takes it.
#. The closed-through bucket is the oldest of ``cur - CLOSE_AGE - 1 -
   ANN_DELAY`` and every partition's ``mrg_closed_bucket``, which passes
   through exactly the registers of that partition's announcements. While a
   partition's held copy lags, its walker closes later than the NCO term
   assumes, and without its own term the arbiter passes its windows. With
   the term the order no longer rests on ``ANN_DELAY``, and both models
   pass at ``ANN_DELAY`` 1.
#. A hit whose entry still holds an older open bucket, which the walker has
   not reached because the current bucket moved by 2, stalls like a hit whose
   entry is ``CLOSED`` or ``MERGING``.
#. The read-out takes the window's entry, tag and count when the grant leaves
   the partition's input register and frees the entry in the cycle its last
   read is issued. A grant with drop frees the entry at once.
#. The path from the walker's decision to the arbiter's announcement queue
   holds at most four registers: the ``mrg_ann_*`` output register, one relay
   register, the top's input register and the queue. With ``ANN_DELAY`` 3 a
   second relay register breaks the bucket order, and ``ANN_DELAY`` 2 allows
   no relay register.
#. The arbiter decides a grant from the queues as they stood at the start of
   the cycle. An announcement written in that cycle takes part from the next
   one.
#. The arbiter grants at most once a cycle. A grant with drop uses no write
   slot, so the next grant may follow in the next cycle. A drop therefore
   leaves one empty write slot, which happens only while the buffer is full.
#. The arbiter reserves a window's count in the buffer at the grant and
   releases each word when the framer reads it. A grant without drop needs
   both the words and a free boundary FIFO entry.
#. A pending drop record waits for a free boundary FIFO entry, while later
   drops add to its count. With the output stopped and the FIFO full, it is
   sent after the output restarts, behind the windows already in the FIFO.
#. The walker and the sorter decide against the same held bucket, so a hit
   is accepted only while its window is still open.

Open items
----------

The closed queue and the announcement queue have 8 entries for a directory
of 64. Both models make the queues as deep as the directory, so they cannot
overflow, and they leave out the rule that followed: the walker announces
only while fewer than 8 of its windows are ungranted, and waits otherwise.
Both models hold ``mrg_closed_bucket`` as the walker term of the
closed-through bucket, but not the walker's wait for credit. That wait is
covered by the partition bench's unit runs of the walker and by the top
bench's burst run, which closes more than 8 windows in one partition while
the merge is busy and checks the order.

A partition whose held copy lags holds the merge back through its walker
term, and after its wait ends its walker needs a cycle for every bucket it
lags. With a copy that also stood still through waits for an entry, another
partition that waits for the merge of its entry in that time falls behind
in turn, and the pipeline model reached a lag of 10 buckets in this way.
A wait for an entry ends the lag, and the model reaches 2 buckets.

The lag that bin reads build up in the chip has not been measured. The
write stage waits for every read of its partition while it holds a hit
that it can write, and the queue term keeps
the copy held until the queue has emptied. Eight full windows of one
partition read back to back take 64 cycles, about 22 buckets, while a
fresh hit is at least 9 buckets old at the write stage. A hit that occurs
after such a run of reads has begun and reaches the write stage before the
queue empties would be dropped as early. The models cannot show this (see
What the models leave out).

The entry freed at the grant was found only by the message model. In the
pipeline model the bin read has priority and runs on consecutive cycles, so
the sorter cannot write the bin before the last read. The run of that
variant was cut at 300 s without an error.

Bench cases
-----------

Each counterexample above is a directed bench case. Buckets are counted
from the first bucket marker of the run, and b is a bucket well past reset.

.. list-table::
   :header-rows: 1

   * - case
     - inputs
     - expected at the ports
   * - announcement delay
     - One hit on link 0 (partition 0) in bucket b and one on link 2
       (partition 1) in bucket b+1, and in a second run both in bucket b.
       The hit times are stepped over 4 consecutive map strobes, so that
       bucket b closes once in a strobe in which the current bucket moves by
       2.
     - In every run the partition 0 hit leaves ``out_data`` before the
       partition 1 hit, with no drop record and ``MERGE_HITS`` 2.
   * - entry reuse during the merge
     - Windows of 8 hits in every partition in buckets b-3 to b, so that the
       merge of b ends late, and hits of bucket b+64 on link 0 from the
       moment they are accepted (age -1) until b has been merged.
     - The 8 hits of b leave in arrival order and none of them carries
       bucket b+64's data. The hits of b+64 leave in their own window after
       it closes. No ``sts_frame_drop``, ``sts_late`` or ``sts_early``.
   * - walker behind by one bucket
     - A hit in bucket b on link 0, then a hit in bucket b+64 (age -1) on
       link 1 timed to the strobe in which the current bucket moves from
       b+61 to b+63.
     - Bucket b's window holds only its own hit and leaves first. The b+64
       hit leaves in its own window, and nothing is counted as late.
   * - close age at its limit
     - ``CLOSE_AGE`` 63. A hit of age -1, then a hit of age 62 on the same
       link. Then a write of 64 to ``CLOSE_AGE``.
     - Both hits leave, in bucket order, and ``LATE`` stays 0.
       ``CLOSE_AGE`` reads back 63 after the write of 64.
   * - output stopped
     - out_clk stopped after the boundary FIFO has filled, with hits at a
       steady rate on all eight links for 2000 cycles, then out_clk restarts.
     - ``FRAME_DROPS``, ``LATE`` and ``EARLY`` stay 0, so no partition
       stalled. After the restart the windows accepted before the stop leave
       first, then one drop record whose first bucket is the first window
       dropped and whose count equals ``DROPPED_HITS``, then windows in
       bucket order.

The counterexamples of the held bucket call for the cases below.

.. list-table::
   :header-rows: 1

   * - case
     - inputs
     - expected at the ports
   * - hit waiting behind merge reads
     - A window of 8 hits in partition 0 in bucket b, then a hit on link 1
       in bucket c, about 61 buckets old at the write stage with its phase
       just above the current phase, timed to reach the write stage in the
       first cycle of the merge read of b, with two more hits of bucket c on
       link 0 behind it.
     - All three hits of c leave in c's window, after b's window, and
       ``LATE`` stays 0.
   * - walker term
     - The case above, with a hit on link 2 (partition 1) in bucket c+1.
     - Partition 0's window of c leaves before partition 1's window of c+1,
       with no drop record.
