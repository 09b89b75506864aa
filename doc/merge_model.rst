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

The current bucket advances by one bucket in one action. Two timing bounds
are assumptions of this model and are checked by the pipeline model. An
announcement reaches the arbiter's queue before its age exceeds
``CLOSE_AGE + 2``, and no entry stays in use beyond the age
``CLOSE_AGE + ANN_DELAY + 2``.

Phases are not modelled. A hit of the close age is taken or dropped as late
at the choice of the action that decides it, which covers every order of the
hit's phase and the current phase. A hit of that age that stalls may
therefore turn late at any time, as it does when the current phase passes
its own. The walker closes a bucket at the close point, one age past the
close age.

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

Pipeline model
--------------

One rule firing is one sys_clk cycle, and every register is computed from
the values of the previous cycle. The mapping strobe comes every 4 cycles,
and in the capture cycle the current bucket advances by 1 or 2, for the
partitions and the arbiter together. The model holds:

* each partition's directory, sorter write stage, closing walker (one bucket
  a cycle), ``mrg_ann_*`` output register, closed queue, grant input
  register, read-out (entry, word, tag and count taken at the grant) and
  ``mrg_hit_*`` output register;
* the arbiter's announcement input registers and queues, the grant
  registers, the write-slot counter (the next grant exactly count cycles
  after the previous one), the hit input register and the buffer occupancy
  (words reserved at the grant and words written).

Only the stated stalls and bypasses are in it: the sorter stalls on an entry
that holds another bucket or is not yet merged, a bin read has priority over
a sorter write in the same cycle, an entry is freed in the cycle its last
read is issued, and the grant-to-write latency is fixed and equal for both
partitions.

The age of every stored bucket is bounded (``MAX_AGE`` of 15 buckets). A
window or stalled hit that would grow older is an error, so a window that
waits for ever, or a hit that stalls for ever, is found as well as a wrong
value.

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
   * - closed and announcement queue
     - 4
     - 8
   * - bucket buffer
     - 3 words
     - 2048 words

The accepted integer ages take one entry fewer than the depth, and a run
below with a close age of 3 fills the whole directory, as the chip does. In
each cycle the rule that fires chooses which partitions take a hit of the
close age in their write stage, in place of the phases.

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
  more than one new hit every other cycle across the chip (the links bring
  at most 0.74 hit a cycle), the boundary FIFO and the drop record, and an
  output that runs part of the time. The output either takes one word a
  cycle or has stopped for good.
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
   * - deadlock
     - message model: from every state a state can be reached in which the
       current bucket may advance and no hit, window or grant is waiting,
       also with the framer stopped; pipeline model: no window or stalled hit
       outlives ``MAX_AGE``, and a grant never reaches a busy read-out
   * - pipeline only
     - a grant never finds an empty closed queue; the walker is never more
       than one bucket behind its close point

Results
-------

``make model`` builds both models in ``build/model/`` from a clean folder,
with rumur 2025.02.02, 4 threads, and the C compiled with ``-O2 -mcx16``. It
fails when a model finds an error or runs past 300 s, and it also runs six
wrong versions of the protocol, each of which must fail with its own error.
The states of a failing run vary from run to run with the order in which
the threads meet the error.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - messages, framer running
     - no error
     - 7,785,756
     - 149 s
   * - messages, framer stopped
     - no error
     - 2,556,151
     - 52 s
   * - pipeline
     - no error
     - 5,354,128
     - 74 s
   * - messages, ``ANN_DELAY`` 1
     - announcement arrives after the closed-through bucket passed it
     - 672
     - below 1 s
   * - messages, entry freed at the grant
     - hit read from a freed or reused entry
     - 5,423
     - below 1 s
   * - messages, walker closing at the close age
     - every open window is closed in time
     - 32
     - below 1 s
   * - pipeline, ``ANN_DELAY`` 1
     - announcement arrives after the arbiter passed its bucket
     - 1,170
     - below 1 s
   * - pipeline, ``CLOSE_AGE`` 4, five accepted ages for a depth of 4
     - a hit finds its entry held by a younger window
     - 440
     - below 1 s
   * - pipeline, walker closing at the close age
     - a grant passes an older window
     - 30,811
     - below 1 s

Further runs on edited copies of the pipeline model settle the margins
below. They are not part of ``make model``. The runs with relay registers
were made with the walker closing at the close age and a lead of 1, and
have not been repeated since the close point moved to ``CLOSE_AGE + 1``.

.. list-table::
   :header-rows: 1

   * - pipeline variant
     - result
     - states
     - time
   * - ``ANN_DELAY`` 2
     - no error
     - 2,247,281
     - 27 s
   * - ``ANN_DELAY`` 2, one relay register on the announcement path
     - announcement arrives after the arbiter passed its bucket
     - below 1,000
     - below 1 s
   * - ``ANN_DELAY`` 3, one relay register
     - no error
     - 5,721,555
     - 60 s
   * - ``ANN_DELAY`` 3, two relay registers
     - announcement arrives after the arbiter passed its bucket
     - below 1,000
     - below 1 s
   * - ``CLOSE_AGE`` 3, accepted ages filling the depth of 4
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
   pass the bucket of such a hit before the hit arrives. In the models the
   hit then opens a window that is never closed (message model) or lets a
   grant pass an older window (pipeline model). In the RTL the hit is
   dropped as late, because its bucket is older than the walker's next
   bucket, although it lies inside the close age.
#. A stalled hit is decided again in every cycle against the current bucket
   and phase, so a hit that reaches the close age while it stalls is dropped
   as late (``sts_late``) and never written into a closed window.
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
#. The walker and the sorter decide against the same current bucket in the
   same cycle, so a hit is accepted only while its window is still open.

Open items
----------

The closed queue and the announcement queue have 8 entries for a directory
of 64. Both models make the queues as deep as the directory, so they cannot
overflow, and they leave out the rule that followed: the walker announces
only while fewer than 8 of its windows are ungranted, and each partition
reports on ``mrg_closed_bucket`` the last bucket its walker has passed, which
holds the arbiter's closed-through bucket back while a walker waits. That
rule is not model-checked. It is covered by the partition bench's unit runs
of the walker and by the top bench's burst run, which closes more than 8
windows in one partition while the merge is busy and checks the order.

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
