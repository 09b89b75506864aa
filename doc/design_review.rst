==========================
Newquay-EWA design review
==========================

The architecture was reviewed against the requirements before design work
began, and reviewed again once corrected (rows S1 to S5). The merge protocol
was reviewed once more against the RTL (row D1). Each row gives a failing case
that the review worked through, its severity, the change made or the reason
for none, and the test or run that covers it. Bench runs are named by level
(``ewa_top`` or ``ewa_part``) and run name.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At every spill start a quiet or gated partition announces nothing, the
       bucket-order merge waits for it, the busy partitions cannot reuse their
       entries and their link buffers overflow.
     - blocker
     - The arbiter takes the closed-through bucket from its own NCO, so a
       silent partition counts as empty. Only windows with hits are
       announced. Closing and announcing run on the free clock, outside the
       datapath gates (since release 1.1 their registers sit behind event
       gates that open in every cycle in which they load), and a datapath
       gate stays open while unmerged hits remain.
     - ``ewa_top`` partial_load, ``make model``
   * - R2
     - Local time had no epoch. A sys_clk reset cleared the time counter while
       the front ends kept counting, and every hit moved by 0.34 bucket for
       each cycle of offset.
     - blocker
     - ``time_sync`` zeroes the time counter. No soft reset touches it.
     - ``ewa_top`` reset_sys, time_sync, loop (every ``SOFT_RESET`` bit at
       once, hits placed afterwards without a new ``time_sync``)
   * - R3
     - With pins on the north and south edges, P1's mapping and merge nets
       (about 135) and P0's link nets (70) share the P0 and P1 channel of
       about 124 horizontal tracks.
     - major
     - Link pins at the south-west corner over two edges, mapping and merge
       pins at the north-east corner over two edges.
     - top global route congestion map in runs/
   * - R4
     - No IHP output pad is rated for 10 pF. Out30mA is limited to 2.63 pF,
       and at 10 pF gives about 4.1 ns and a 2.5 ns edge at slow.
     - major
     - Out30mA on the output pads, pad pins held to their tables' range,
       output timing from the 10 pF tables.
     - sign-off timing and electrical checks at the top
   * - R5
     - The remap multiplied only the 14 coarse bits, so about 16% of hits
       landed in the previous bucket.
     - major
     - 18 by 24 product of the whole signed difference.
     - ``ewa_part`` remap, ``ewa_top`` model_cases
   * - R6
     - A CRC verdict that bypasses the 32-bit link buffer marks the wrong
       frame when frames are queued.
     - major
     - Header, hits and a status word pass the buffer in band, and the sorter
       parses frames by count.
     - ``ewa_top`` crc_backlog, ``ewa_part`` crc
   * - R7
     - A hit at exactly the close age entered a window that had just closed
       and announced its count, and was lost without a count.
     - major
     - A hit is late at an age equal to the close age, decided in the write
       stage against the same current bucket as the close.
     - ``ewa_part`` close_age
   * - R8
     - An early hit (a timestamp bit error, or a wrap after a long output
       stall) held an entry for tens of microseconds. A stopped out_clk
       stalled the merge and then every partition.
     - major
     - Hits ahead of the current bucket or at the close age are dropped and
       counted, and so is a hit that waited and lies ahead of its arrival,
       which then moves the judging of no other hit. Entries carry their
       bucket tag. The arbiter drops what does not fit in the bucket buffer
       and reports it.
     - ``ewa_top`` out_stall and workload (bit-error spill), ``ewa_part``
       close_age and judging
   * - R9
     - With one side of a crossing in reset, an out_clk reset resent FIFO
       words and a sys_clk reset let the read side see stale words. A
       partition could leave reset a cycle after the top and take a transfer
       while still in reset.
     - major
     - Each FIFO is reset from both sides, with no valid word until both are
       out of reset. The partition reset is registered from ``reset_ctrl``
       and the receivers wait for ``sts_ready``.
     - ``ewa_top`` reset_sys, reset_link_out
   * - R10
     - The spi_sck reset synchroniser released on the second edge of the
       first transfer, which then reached the wrong register. A sys_clk reset
       left a toggle mismatch that replayed the last write.
     - major
     - The SPI shift logic is cleared while ``spi_cs_n`` is high. The sys_clk
       side loads its edge detectors when it leaves reset. Each transfer
       carries a reset status bit.
     - ``ewa_top`` registers
   * - R11
     - A default close age of 16 buckets (400 ns) was below the transport
       latency, so hits on an empty chip were dropped as late.
     - major
     - Lateness budget derived in the specification and a higher default
       close age, since raised to 63 (S1).
     - ``ewa_top`` lateness
   * - R12
     - The input pad's rise and fall delays differ by about 0.55 ns at slow,
       which used up the 0.6 ns clock-to-data mismatch of a lane with one
       shared data delay.
     - major
     - Separate clock branch and data delay for each lane's rising-edge and
       falling-edge capture register.
     - clock-to-data mismatch script, each edge pair at slow and fast
   * - R13
     - The cell budget was mis-added, and the 2P SRAM's clock-to-DOUT at slow
       is 6.56 to 6.86 ns.
     - minor
     - 13,500 cells a partition, 20,000 top, 74,000 in all, as planned at
       the review; the synthesized size is derived by unit in the
       specification's Size section. SRAM read margin 0.8 ns.
     - first synthesis cell count in runs/
   * - S1
     - The first hits of a full frame at a full link are about 59 buckets old
       when they reach the sorter, beyond a close age of 24 buckets (600 ns),
       so they were dropped as late.
     - major
     - Lateness budget for every hit of a full frame. ``DIR_DEPTH`` 64, close
       age 63 with a lead of 0, the age taken with the hit's and the
       snapshot's phases, and a hit that waits inside the partition judged at
       its arrival in its link buffer, which accepts every hit of eight full
       links in the workload run, at the worst pin age, beside merges of full
       bins, beside one partition's full windows read back to back and beside
       every partition's full windows in the same buckets.
     - ``ewa_top`` lateness and workload, ``ewa_part`` close_age, reuse,
       judging
   * - S2
     - Eight full links need 87.5 Mwords/s of hits, and one framing word for
       each bucket adds 40 Mwords/s against an output of 100 Mwords/s.
     - major
     - Each hit word carries bucket[3:0], and a marker is sent only when
       bucket[15:4] changes.
     - ``ewa_top`` workload
   * - S3
     - With one bucket for each of the four buffer banks, a bucket was dropped
       whenever its bank was still held, while the banks were nearly empty.
     - major
     - The four banks form one circular buffer of 2048 words, with window
       boundaries in a FIFO. Hits are dropped only when there is no room.
     - ``ewa_top`` out_stall, burst
   * - S4
     - A link reset in mid-frame cut the frame, and the sorter, which parses by
       count, took the next frame's header as a hit.
     - major
     - The receiver completes a cut frame with null words and a failed status
       and forwards nothing until the next header. A sys_clk reset resets the
       partition and the receiver's sys side together.
     - ``ewa_top`` reset_link_out, reset_sys
   * - S5
     - ``time_sync`` had no pad timing, so the cycle in which the time counter
       is zeroed was not defined.
     - minor
     - Valid window around the sys_clk rise at the capture register, timed at
       both corners as a port budget.
     - ``ewa_top`` time_sync, sign-off timing at the top
   * - D1
     - When the merge falls behind, for instance with full windows in every
       partition, a partition closes more than 8 windows before they are
       granted. Its closed queue and the arbiter's announcement queue
       overflow, announcements are lost, and later grants read the wrong
       windows, so the output leaves bucket order.
     - major
     - The walker closes a window with hits only while it holds one of 8
       credits, and every grant returns one. Each partition reports the last
       bucket its walker has passed on ``mrg_closed_bucket``, and the
       arbiter's closed-through bucket is the oldest of its own and those.
     - ``ewa_top`` burst, which closes more than 8 windows in one partition
       while the merge is busy and fails on an arbiter that ignores
       ``mrg_closed_bucket``; the merge protocol model leaves the credit out
