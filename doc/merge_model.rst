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

Both models give a hit an arrival and a delay, the buckets that the current
bucket has moved since that arrival. The arrival stands for the time at
which the hit would reach the sorter's write stage without a wait, which in
the chip is the arrival time stamped in its link buffer plus the pipeline
term of 2 buckets. A hit's age at its arrival is therefore its age against
the current bucket less its delay, and a hit inside the budget is one whose
age at arrival lies from 0 to the close age. A hit below 0 lies ahead of
its arrival, which only a wrong timestamp or mapping gives. A hit whose
delay is above 0 has waited, and it is judged against the later of its
arrival and the walker's time. Every other hit is judged against the
current bucket. Early is judged against the current bucket, and a hit that
waited is also early when it lies ahead of its arrival. The walker's time
is the current bucket while the partition holds no hit. Otherwise it takes
the judging time of the hit in the sorter's write stage, which is never
earlier than its own, early hits included, and stands still while the write
stage is empty. Every hit that is not early is therefore judged against a
time no earlier than the start of its own bucket. Delays and the walker's
time are held as lags behind the current bucket. A hit whose entry holds
another bucket, open, closed or merging, waits.

Message model
-------------

Each partition holds its directory entries (``FREE``, ``OPEN``, ``CLOSED``,
``MERGING``, with tag, count and the bin words), the hit in the sorter's
write stage with its delay, the delay of a hit waiting at a link's output,
the lag of the walker's time, the closing walker and the closed queue. The
messages are the announcement (bucket and count), the grant and the grant
with drop, the hit stream and the entry free. The arbiter holds one
announcement queue for each partition, the window being written, the buffer
occupancy, the boundary FIFO and the pending drop record. Every action is
atomic and any enabled action may fire next, so messages in flight
interleave in every order.

A message that its receiver does not expect is an error: a grant that finds
an empty closed queue or an entry that is not ``CLOSED``, a hit without a
grant, an entry free for an entry that is not ``MERGING``, and a hit read
from a freed or reused bin.

The current bucket advances by one bucket in one action. The delays of the
hits in the partition grow by one. The walker takes the judging time of the
write stage's hit, and the current bucket when the partition holds no hit.
It takes the judging time at once when a hit enters the write stage, and the
current bucket when the last hit leaves. The current bucket does not
advance while a hit waits at a link with the write stage empty, because the
sorter leaves a word at its link only while it is busy. A hit reaches the
write stage as it arrives, or from the output of its link with the delay it
has waited there. Hits of any age are offered, late and early ones
included, and in any order, with two bounds: a hit that waited at its link
was not ahead of its arrival (by up to 1 bucket in one run), and a hit that
passes the hit waiting at its link is at least as old at its arrival as
that hit's wait. A hit that reaches the write stage while its partition
reads a bin may wait there although its entry can take it, which stands for
a wait behind bin reads. Only partition 0 has a hit waiting at its link,
and only while its write stage holds a hit.

The arbiter's closed-through bucket is the oldest of the bucket
``CLOSE_AGE + 1 + ANN_DELAY`` behind the current bucket and the last bucket
of every partition's walker. The arbiter sees a walker's last bucket through
the same registers as the announcements, so the model takes it no further
than the bucket before that partition's oldest announcement still on its
way.

Three timing bounds are assumptions of this model and are checked by the
pipeline model. An announcement reaches the arbiter's queue before its age
against the walker's time exceeds ``CLOSE_AGE + 2``. No entry stays in use
more than one bucket past the closed-through bucket. The current bucket does
not advance while a partition with a waiting hit has a due bucket that its
walker has not yet passed, since the walker takes a bucket a cycle. Waits
are followed up to ``MAX_LAG`` (2 buckets): the current bucket does not
advance while a hit of a partition has waited 2 buckets. This is a limit of
the model and not a bound of the design (see Open items). With ``MAX_LAG`` 1
the model reports a deadlock.

Phases are not modelled. A hit of the close age against its judging time is
taken or dropped as late at the choice of the action that decides it, which
covers every order of the two phases. The judging time of a waiting hit
stands still while it waits, so the hit keeps the verdict it had on arrival.
The walker closes a bucket at the close point, one age past the close age.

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
     - 1
     - 8
   * - closed and announcement queue
     - 2 (the depth)
     - 8
   * - bucket buffer, boundary FIFO
     - 3 words, 2 entries
     - 2048 words, 64 entries
   * - hits waiting in front of the write stage
     - 1, at partition 0's link, while its write stage holds a hit
     - 4 words in the queue and the link buffers
   * - waits
     - followed up to 2 buckets
     - counted up to 64 buckets

Pipeline model
--------------

One rule firing is one sys_clk cycle, and every register is computed from
the values of the previous cycle. The mapping strobe comes every 4 cycles,
and in the capture cycle the current bucket advances by 1 or 2, for the
partitions and the arbiter together. The model holds:

* each partition's directory, the lag of its walker's time, the hit waiting
  at its link's output, the queue in front of the sorter's write stage, the
  write stage, the closing walker (one bucket a cycle), ``mrg_ann_*`` output
  register, closed queue, grant input register, read-out (entry, word, tag
  and count taken at the grant) and ``mrg_hit_*`` output register, with a
  delay for every hit;
* the arbiter's announcement input registers and queues, the
  ``mrg_closed_bucket`` input register, the closed-through register, the
  grant registers, the write-slot counter (the next grant exactly count
  cycles after the previous one), the hit input register and the buffer
  occupancy (words reserved at the grant and words written).

Only the stated stalls and bypasses are in it: the sorter stalls on an entry
that holds an older bucket or is not yet merged, a bin read has priority
over a sorter write in the same cycle, a hit whose bin is full is dropped at
once even during a bin read, an entry is freed in the cycle its last read is
issued, and the grant-to-write latency is fixed and equal for both
partitions.

In every cycle the walker's time becomes the judging time of the write
stage's hit, keeps its value while the write stage is empty and the
partition holds a hit in its queue or at its link, and becomes the current
bucket otherwise. The write stage judges its hit in every cycle, early
against the current bucket and its arrival, and late against the later of
its arrival and the walker's time of the cycle before. The walker's due
test uses that same time. A wait of ``WAIT_LIMIT`` buckets or more
(``DIR_DEPTH``, as in the chip) counts in full, and the hit is then judged
against the current bucket alone. A late drop of any hit is an error, and
so is an early drop of a hit that is not ahead of its arrival.

The walker's last bucket reaches the arbiter through the partition's
register and the top's input register, as an announcement does, and the
arbiter takes the oldest of these and the NCO term into its closed-through
register. The relay register is left out of both paths.

New hits are offered in the order in which they arrive. In a cycle in which
a new hit may come, one partition either takes a hit as it arrives, lets a
hit arrive and wait at its link's output, or takes the hit that has waited
there, with the delay of that wait. A hit never passes the hit waiting at
its link. A hit at the link's output with an empty write stage and queue is
taken in the next such cycle, because the sorter leaves a word at its link
only while it is busy. Its age at arrival lies between ``MIN_AGE`` (0) and
the close age. In the runs with hits ahead of their arrival, ``MIN_AGE`` is
-2, the least at which the window ``DIR_DEPTH`` older is still inside the
close point against the arrival at this depth (in the chip 1 bucket is
enough), and ages -1 are left out.

The age of every stored bucket is bounded (``MAX_AGE`` of 15 buckets). A
window or stalled hit that would grow older is an error, so a window that
waits for ever is found as well as a wrong value. Paths on which a hit has
waited more than ``MAX_LAG`` (3 buckets) are not followed, which Rumur does
with an assumption. A hang in which the walker stands still for ever is
therefore not found by the age bound. The one such hang that the rules
allow, a hit waiting for an open window that is not due against its own
judging time, is checked where the hit stalls.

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
   * - accepted whole ages against the judging time
     - 0 to 2, one entry fewer than the depth
     - 0 to 63, the depth
   * - bin words
     - 2 in partition 0, 1 in partition 1
     - 8
   * - queue in front of the write stage
     - 1 hit in each partition
     - 4 words
   * - hits waiting at a link's output
     - 1 in each partition
     - 2 links, each with its link buffer
   * - closed and announcement queue
     - 4
     - 8
   * - bucket buffer
     - 3 words
     - 2048 words
   * - new hits across the chip
     - at most one every fourth cycle, ages 0 to 2 at arrival, and -2 in
       two runs
     - at most 0.74 a cycle, at least 9 buckets old at the write stage
   * - waits
     - followed up to 3 buckets, counted in full from 4
     - counted in full from 64 buckets

The accepted whole ages take one entry fewer than the depth. A hit of the
close age is taken as if its phase lay above the phase of its judging time,
in place of the phases, and while the hit waits that verdict cannot change.

What the models leave out
-------------------------

* The 16-bit wrap of the bucket number, and the wrap of the arrival stamp
  modulo 128 buckets.
* The remap pipeline and the link buffers. A hit enters the sorter's write
  stage or the queue in front of it directly, and the time it would take to
  get there is folded into its arrival (the pipeline term).
* The frame structure. In the chip only the header carries an arrival, and
  the sorter takes the k-th word of a frame to have arrived k word times
  (3.2 buckets) after it. The models give each hit its own arrival.
* CRC flags, the window record and the bucket marker. Flags travel with the
  count and take no decision.
* The phases of the hits and of the current bucket, and with them the
  arithmetic of the exact age (see above).
* The two links of a partition and their choice rule. In the chip a word
  that waited in its link buffer is taken before one that did not, and of
  two that waited the one with the older stamp, so words are taken in
  arrival order to within a cycle of the receiver's FIFO and the 4-cycle
  steps of the mapping snapshot. The pipeline model keeps arrival order
  exactly, and the message model lets a hit pass the one waiting at its
  link only if it is at least as old at arrival as that wait. Such a hit is
  judged against the current bucket and takes the walker there, so the
  message model does not check that a hit inside the budget is never
  dropped as late when it reaches the write stage. The pipeline model
  checks it.
* The walker's stand-still while a word passes the remap pipeline. In the
  chip the partition then holds a word and the walker keeps its time. The
  models fold the pipeline into the arrival, and a hit that reaches the
  write stage finds the walker where the previous word left it, or on the
  current bucket.
* In the pipeline model, late and early hits (the message model offers
  them), more than one new hit every fourth cycle across the chip (the
  links bring at most 0.74 hit a cycle), a second queued hit in a
  partition, the boundary FIFO and the drop record, and an output that runs
  part of the time. The output either takes one word a cycle or has stopped
  for good.
* In the pipeline model every path on which a hit has waited more than 3
  buckets, and in the message model every path on which it would wait more
  than 2 (see above).
* In the message model, the drain check with the framer running. The run
  with the framer running explores every state for the safety checks and
  Rumur's deadlock check, but its drain check had not finished after
  300 s, with about 4.6 million of its states still open, so the drain
  check is made only in the two runs with the framer stopped, one of them
  with hits ahead of their arrival.
* In the message model, bins of more than one word. Word order within a
  window and the last read of a longer bin are checked by the pipeline
  model, whose partition 0 has bins of 2 words.
* In the message model, how long a wait behind bin reads lasts. A hit whose
  entry can take it may wait while its partition reads a bin, and after the
  read for as long as the wait bound allows.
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
       the bucket buffer never holds more than its words; no queue
       overflows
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
     - message model: a hit taken into the sorter inside the close age
       against its judging time is never dropped as early or as late while
       it waits, for its entry or for a bin read; pipeline model: no hit,
       offered in arrival order, is dropped as late; both: no hit that is
       not ahead of its arrival is dropped as early, the sorter never takes
       a hit whose bucket the walker has passed, and a hit that the sorter
       keeps never finds its entry held by a younger window
   * - deadlock
     - message model: with the framer stopped, from every state a state
       can be reached in which the current bucket may advance and no hit,
       window or grant is waiting; Rumur's check that some action is
       enabled in every state; both: a hit never waits for an open window
       that is not due against its own judging time; pipeline model: no
       window or stalled hit outlives ``MAX_AGE``, and a grant never reaches
       a busy read-out
   * - pipeline only
     - a grant never finds an empty closed queue; after a jump of its time
       the walker catches up with it

Results
-------

``make model`` builds both models in ``build/model/`` from a clean folder,
with rumur 2025.02.02 and the C compiled with ``-O2 -mcx16``. It fails when
a model finds an error or runs past 300 s. The models are searched with 4
threads and unpacked states. The pipeline model with hits ahead of their
arrival is searched in two runs, one for each framer mode, to keep each
inside the limit. ``make model`` also runs fourteen wrong versions of the
protocol, each of which must fail with the error given below. They are
searched with one thread, so each gives the same states and counterexample
in every run. The whole target took about 15 minutes on a shared machine,
and the times vary with its load.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - messages, framer running, no drain check
     - no error
     - 4,705,766
     - 88 s
   * - messages, framer stopped
     - no error
     - 768,535
     - 70 s
   * - messages, framer stopped, a waiting hit up to 1 bucket ahead of its
       arrival
     - no error
     - 768,535
     - 67 s
   * - pipeline
     - no error
     - 13,314,090
     - 145 s
   * - pipeline, framer running, hits up to 2 buckets ahead of their arrival
     - no error
     - 9,183,119
     - 110 s
   * - pipeline, framer stopped, hits up to 2 buckets ahead of their arrival
     - no error
     - 6,463,296
     - 78 s
   * - messages, ``ANN_DELAY`` 1 and no walker term
     - announcement arrives after the closed-through bucket passed it
     - 296
     - below 1 s
   * - messages, no walker term
     - announcement arrives after the closed-through bucket passed it
     - 2,035
     - below 1 s
   * - messages, entry freed at the grant
     - hit read from a freed or reused entry
     - 4,728
     - below 1 s
   * - messages, walker closing at the close age
     - hit taken into a window the walker has passed
     - 30
     - below 1 s
   * - messages, entry waits judged against the current bucket
     - accepted hit dropped as late
     - 287
     - below 1 s
   * - messages, a waiting hit up to 1 bucket ahead of its arrival taken and
       judged at its arrival
     - a hit waits for a window that never falls due
     - 22,231
     - 1 s
   * - pipeline, ``ANN_DELAY`` 1 and no walker term
     - announcement arrives after the arbiter passed its bucket
     - 398
     - below 1 s
   * - pipeline, no walker term
     - announcement arrives after the arbiter passed its bucket
     - 3,992
     - below 1 s
   * - pipeline, ``CLOSE_AGE`` 4, five accepted ages for a depth of 4
     - a hit waits for a window that never falls due
     - 836
     - below 1 s
   * - pipeline, walker closing at the close age
     - hit taken into a window the walker has passed
     - 26
     - below 1 s
   * - pipeline, entry waits judged against the current bucket
     - accepted hit dropped as late
     - 6,693
     - below 1 s
   * - pipeline, walker on the current bucket
     - hit taken into a window the walker has passed
     - 400
     - below 1 s
   * - pipeline, hits up to 2 buckets ahead of their arrival taken and judged
       at their arrival
     - a hit waits for a window that never falls due
     - 4,292
     - below 1 s
   * - pipeline, hits up to 2 buckets ahead of their arrival taken and judged
       at their own bucket
     - accepted hit dropped as late
     - 205,308
     - 7 s

The walker term alone keeps the bucket order, because the walker's last
bucket reaches the arbiter no sooner than the announcement of that bucket.
The two ``ANN_DELAY`` 1 runs therefore also remove the walker term, so that
they fail for the reason they were written for.

The wrong versions fail on paths such as the following, with ``CLOSE_AGE``
2 in the pipeline model and 1 in the message model. Ages are against the current bucket
unless the judging time is named.

* Pipeline, entry waits judged against the current bucket. A hit of age 1 at
  its arrival reaches the write stage of partition 0, whose entry holds the
  closed window of age 5 that waits to be merged. A map update moves the
  current bucket by 2 while the hit waits, and the hit is judged at age 3
  and dropped as late.
* Pipeline, walker on the current bucket. A hit arrives at partition 0's
  link and waits there for 1 bucket. It is taken at age 3, which is age 2
  against its arrival and inside the close age, but the walker on the
  current bucket has already closed its bucket.
* Pipeline, hits ahead of their arrival judged at their arrival. A hit
  arrives at partition 0's link 2 buckets ahead of its arrival and waits
  there for 2 buckets, so it is taken at age 0 and judged at its arrival.
  Its entry holds the open window of age 4, which is of age 2 against that
  arrival, inside the close point, and the walker stands at the arrival
  while the hit waits.
* Pipeline, hits ahead of their arrival judged at their own bucket. A hit 2
  buckets ahead of its arrival waits 2 buckets in partition 0's queue
  behind a hit that stalls for its entry, and is judged at its own bucket,
  which moves the walker to the current bucket. A hit that arrived 1 bucket
  later at the close age (2) and waited 1 bucket at the link is then judged
  against the walker's time and not its arrival, at age 3, and dropped as
  late.
* Message model, hits ahead of their arrival judged at their arrival. A hit
  1 bucket ahead of its arrival waits 1 bucket at partition 0's link and is
  taken at age 0. Its entry holds the open window of age 2, which is of age
  1 against the hit's arrival, inside the close point of 2.
* Pipeline, ``CLOSE_AGE`` 4, five accepted ages for a depth of 4. A hit of
  age 0 finds its entry holding the open window of age 4, which lies inside
  the close age against the hit's own bucket, and the walker gets no further
  than the hit's judging time while it waits.
* Pipeline, walker closing at the close age. The walker closes age 2 and
  the sorter then takes a hit of age 2 whose phase lies above, into the
  bucket that the walker has passed. In the RTL that hit is dropped as
  late, because its bucket is older than the walker's next bucket.
* Pipeline, no walker term. A hit waits at partition 0's link for 2
  buckets, which holds the walker 2 buckets back. When the hit is taken the
  walker moves up and needs a cycle for every bucket it has fallen behind.
  It closes the hit's window at age 6, where the NCO term has already
  passed it.
* Message model, entry waits judged against the current bucket. A hit of
  the close age (1) reaches the write stage of partition 1 while its entry
  still holds the window of age 3, which the walker has not yet closed. The
  live phase passes the hit's own while it waits, and it is dropped as
  late.
* Message model, walker closing at the close age. The walker of partition 0
  closes age 1 at once, and a hit of age 1 whose phase lies above is then
  taken into that bucket.

Further runs on edited copies of the models settle the margins and the
assumptions below. They are not part of ``make model``. They were made on
earlier versions of the models, in which the walker followed the oldest
waiting word and a hit ahead of its arrival was taken, and have not been
repeated with the present rules. The last five were made on a version
in which no wait is taken off a hit's age, those with relay registers also
with the walker closing at the close age and a lead of 1.

.. list-table::
   :header-rows: 1

   * - variant
     - result
     - states
     - time
   * - pipeline, no hit waiting at a link, waits past ``MAX_LAG`` an
       error, ``WAIT_LIMIT`` 20, ``MAX_LAG`` 6
     - a hit waits more than 6 buckets
     - 5,036,424
     - 28 s
   * - the same, ``MAX_LAG`` 8
     - a hit waits more than 8 buckets
     - 13,564,176
     - 86 s
   * - the same, ``MAX_LAG`` 12
     - cut at 300 s, no error
     - 47,250,000 explored
     - 300 s
   * - pipeline, no hit waiting at a link, ``MAX_LAG`` 5 with
       ``WAIT_LIMIT`` 4
     - accepted hit dropped as late
     - 11,828
     - below 1 s
   * - messages, ``MAX_LAG`` 1
     - deadlock
     - 5,810
     - below 1 s
   * - messages, a hit waiting at the link in partition 0 also while its
       write stage is empty
     - no error
     - 4,120,805
     - 181 s
   * - messages, a hit waiting at the link in both partitions at any time
     - cut at 300 s in the liveness check, 12,125,140 states explored
     - 12,125,140 explored
     - 300 s
   * - pipeline, ``ANN_DELAY`` 2
     - no error
     - 2,247,281
     - 27 s
   * - pipeline, ``ANN_DELAY`` 2, one relay register on the announcement
       path
     - announcement arrives after the arbiter passed its bucket
     - below 1,000
     - below 1 s
   * - pipeline, ``ANN_DELAY`` 3, one relay register
     - no error
     - 5,721,555
     - 60 s
   * - pipeline, ``ANN_DELAY`` 3, two relay registers
     - announcement arrives after the arbiter passed its bucket
     - below 1,000
     - below 1 s
   * - pipeline, ``CLOSE_AGE`` 3, accepted ages filling the depth of 4
     - no error
     - 19,329,129
     - 317 s

Without link waits, one new hit every fourth cycle and a current bucket that
moves by 2 every fourth cycle make nearly every new hit wait for the merge
of the window 4 buckets older, which the arbiter takes only from age 6. A
wait then holds its partition's walker and, through the walker term, the
merge of the other partition, whose hits wait longer in turn. No bound on
the waits was found at this size. When a wait reaches ``WAIT_LIMIT`` the hit
is judged against the current bucket and dropped as late, so the loss-free
result holds only while no wait reaches the limit. The chip has about 5
buckets of merge room for real hits (Newquay-EWA specification, Lateness
budget) and buckets of 3 cycles, so the model's waits are no measure of the
chip's.

A hit that is ahead of its arrival and is taken after a wait is dropped as
early, and the walker takes the later of its arrival and the walker's time,
not its bucket. The hits behind it arrived no earlier, so each of them is
still judged against its own arrival. The runs with such hits find no loss
and no hang, and the message model reaches exactly the states of the run
without them. Each of the two other rules for such a hit fails. Taken and
judged at its arrival, it can find its entry holding the window
``DIR_DEPTH`` buckets older, which is inside the close age against that
arrival, and both models find it waiting for a window that never falls
due. Taken and judged at its own bucket, it moves the walker past the
arrival of the hits behind it, and the pipeline model finds one of them
dropped as late.

Rules fixed by the models
-------------------------

These rules belong to the specification, and the RTL must keep them.

#. The accepted whole ages, 0 to ``CLOSE_AGE`` against the judging time,
   must not need more entries than ``DIR_DEPTH``. With more, a hit of age 0
   at its arrival can find its entry holding the open window ``DIR_DEPTH``
   buckets older, which is still inside the close age against the hit's
   own bucket and so against its judging time. The walker gets no further
   than that time while the hit waits, so the window never falls due. The lateness budget needs a close
   age of 63, so the lead is 0, and the register holds ``CLOSE_AGE`` to 8
   to 63 whatever is written.
#. The walker closes bucket b once its time less b reaches ``CLOSE_AGE +
   1``, because a hit of integer age ``CLOSE_AGE`` is still taken while its
   phase lies above the phase it is judged against. A walker that closes at
   the close age can pass the bucket of such a hit before the hit arrives.
   In the RTL the hit is then dropped as late, because its bucket is older
   than the walker's next bucket, although it lies inside the close age.
#. A word that waited is judged against the current bucket and phase 2
   buckets after its arrival, or the live value if that is earlier, and
   never against a value older than the walker's time. A word waits when it
   is taken from its link buffer's output queue, enters the queue in front
   of the write stage, or stalls in the write stage for a bin read or for
   its entry. Every other word is judged against the live value. No wait
   inside the partition then counts towards a hit's age. A stall for the
   entry judged against the live value lets a waiting hit turn late.
#. Early is judged against the live bucket. A word that waited is also
   early when its bucket starts after the current bucket and phase 2
   buckets after its arrival, because it then lies ahead of its arrival.
   A real hit is at least the transport latency old when it arrives, about
   7 buckets older than its arrival stamp plus 2 buckets, so only a wrong
   timestamp or mapping gives such a word. It is dropped and counted as
   early, and the walker takes the value that the rule above gives the
   word, not its bucket. Every word that is kept is then judged against a
   value no earlier than the start of its own bucket. A walker moved to the
   bucket of a word ahead of its arrival would have the words behind it,
   which arrived no earlier, judged against a value past their arrival, and
   one of them near the close age would be lost as late.
#. The walker's time is the live value while the partition holds no word.
   Otherwise it is the judging time of the write stage's word, and it
   stands still while the write stage is empty. It is therefore never
   earlier than its own value of the cycle before and never later than the
   live value. The walker's due test and ``mrg_closed_bucket`` use it. A
   walker on the live value passes the bucket of a hit that waits while the
   sorter still takes it.
#. A wait of 64 buckets or more counts in full. The hit is judged against
   the live value, for early and late, and so is the walker.
#. A hit whose entry holds another bucket, open, ``CLOSED`` or
   ``MERGING``, stalls, and its wait counts towards no age. Because the
   kept hit's judging time is never earlier than the start of its own
   bucket, an open window ``DIR_DEPTH`` buckets older is due against it, and
   the walker, which takes that time, closes the window. A hit ahead of its
   arrival that is kept and judged at its arrival finds that window inside
   the close age, the walker stands at the arrival while the hit waits, and
   the partition hangs until the wait reaches 64 buckets.
#. With hits in arrival order, a hit never finds its entry held by a
   younger window. The younger window's hit was judged first, the walker
   took a time no earlier than that hit's bucket, and the later hit is
   judged against at least that time, so it is late.
#. The closed-through bucket is the oldest of ``cur - CLOSE_AGE - 1 -
   ANN_DELAY`` and every partition's ``mrg_closed_bucket``, which passes
   through exactly the registers of that partition's announcements. While a
   partition's walker stands behind the live value, it closes later than
   the NCO term assumes, and without its own term the arbiter passes its
   windows.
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

No bound on the length of a wait was shown. The models find no loss only
while every wait stays below the limit at which it counts in full, 64
buckets in the chip. The top bench's two worst cases for eight full links
(one partition's four full windows read back to back beside hits of 81 ns,
and every partition's full windows in the same four buckets beside hits of
1440 ns) lose nothing, and the longest wait measured there was about 44
buckets. The workload run of the top bench should keep reporting the
longest wait of every partition.

The entry freed at the grant was found only by the message model. In the
pipeline model the bin read has priority and runs on consecutive cycles, so
the sorter cannot write the bin before the last read.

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
   * - hit waiting for its entry
     - A hit on link 0 in bucket c-64, then merge reads of full windows of
       partition 0 with words queued behind them, and a hit on link 0 in
       bucket c that arrives about 58 buckets old and waits for c-64's
       merge until it is more than 63 buckets old against the current
       bucket.
     - The window of c-64 leaves, then the hit in c's window, and ``LATE``
       and ``EARLY`` stay 0.
   * - hit waiting behind merge reads
     - A window of 8 hits in partition 0 in bucket b, then a hit on link 1
       in bucket c that arrives about 60 buckets old, timed to reach the
       write stage in the first cycle of the merge read of b, with two more
       hits of bucket c on link 0 behind it.
     - All three hits of c leave in c's window, after b's window, and
       ``LATE`` stays 0.
   * - walker term
     - The case above, with a hit on link 2 (partition 1) in bucket c+1.
     - Partition 0's window of c leaves before partition 1's window of c+1,
       with no drop record.
   * - walker behind a link wait
     - A backlog on link 0 of partition 0 behind full-window merge reads,
       in which a hit of bucket c arrives about 60 buckets old and waits in
       the link buffer until it is more than 63 buckets old against the
       current bucket.
     - The hit leaves in c's window, ``LATE`` stays 0, and
       ``mrg_closed_bucket`` of partition 0 does not pass c until the hit
       has been written.
   * - entry held by the window 64 older
     - Link 0 of partition 0 idle. A hit on link 1 in bucket c-64 that
       arrives about 50 buckets old and waits behind a backlog on link 1
       for about 15 buckets, and a hit on link 0 in bucket c that arrives
       about 10 buckets old in that time.
     - The hit of c-64 is taken first and leaves in its own window, then
       the hit of c in c's window. ``LATE`` and ``EARLY`` stay 0, and
       ``mrg_closed_bucket`` keeps advancing.
   * - hit ahead of its arrival
     - A window of 1 hit in bucket c-64 on link 0 of partition 0, then a
       backlog on link 0 behind full-window merge reads, in which a hit of
       bucket c arrives with a timestamp 1 bucket ahead of its arrival
       stamp plus 2 buckets and waits until ``cur`` has passed c.
     - The window of c-64 leaves. The hit of c is counted in ``EARLY`` and
       leaves in no window, ``LATE`` stays 0, and ``mrg_closed_bucket``
       keeps advancing.
   * - hit behind a hit ahead of its arrival
     - The case above with the hit of c 4 buckets ahead of its arrival
       stamp plus 2 buckets, and a hit on link 1 that arrives in the same
       bucket as it, 62 buckets old against its own arrival stamp plus 2
       buckets, and waits behind it.
     - The hit ahead of its arrival is counted in ``EARLY`` and leaves in
       no window. The hit behind it leaves in its own window, and ``LATE``
       stays 0.
