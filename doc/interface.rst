=======================
Newquay-EWA interface
=======================

This document defines what is seen at the ports of the chip top ``ewa_top``
and of the partition ``ewa_part``, and the register map. The design is
described in Newquay-EWA specification. Bit fields are written ``[msb:lsb]``,
and a value in a field is unsigned unless it is called signed.

Chip ports
----------

.. list-table::
   :header-rows: 1
   :widths: 20 7 9 16 16 32

   * - Port
     - Dir
     - Width
     - Clock
     - Pad cell
     - Edge and use
   * - ``sys_clk``
     - in
     - 1
     - own
     - IOPadIn
     - north, core clock, 8.5 ns (40 ns in shift)
   * - ``rst_n``
     - in
     - 1
     - none
     - IOPadIn
     - north, chip reset, active low, asynchronous assert, at least 150 ns
   * - ``time_sync``
     - in
     - 1
     - sys_clk
     - IOPadIn
     - north, zeroes the local time counter
   * - ``rf_ref``
     - in
     - 1
     - own
     - IOPadIn
     - north, accelerator RF divided on the board, 40 MHz nominal
   * - ``lnk_clk[7:0]``
     - in
     - 8
     - own
     - IOPadIn
     - links 0 to 3 west (north to south), 4 to 7 south (west to east),
       50 MHz DDR forwarded clock
   * - ``lnk_data[31:0]``
     - in
     - 32
     - lnk_clk[i]
     - IOPadIn
     - beside its link's clock, lane j of link i is bit 4i+j
   * - ``out_clk``
     - in
     - 1
     - own
     - IOPadIn
     - east, 100 MHz from the DAQ board
   * - ``out_clk_fwd``
     - out
     - 1
     - out_clk
     - IOPadOut30mA
     - east, forwarded clock, out_clk inverted
   * - ``out_data[31:0]``
     - out
     - 32
     - out_clk_fwd
     - IOPadOut30mA
     - east, output stream
   * - ``spi_sck``
     - in
     - 1
     - own
     - IOPadIn
     - north, 10 MHz
   * - ``spi_cs_n``
     - in
     - 1
     - spi_sck
     - IOPadIn
     - north, active low
   * - ``spi_mosi``
     - in
     - 1
     - spi_sck
     - IOPadIn
     - north
   * - ``spi_miso``
     - out
     - 1
     - spi_sck
     - IOPadOut4mA
     - north
   * - ``scan_mode``
     - in
     - 1
     - static
     - IOPadIn
     - north, selects the shift mode
   * - ``scan_en``
     - in
     - 1
     - sys_clk
     - IOPadIn
     - north, shift enable
   * - ``scan_in[3:0]``
     - in
     - 4
     - sys_clk
     - IOPadIn
     - north, chip chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - sys_clk
     - IOPadOut4mA
     - north, chip chain outputs

Port timing at the pads:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Timing
   * - ``lnk_data``
     - center-aligned, valid 2.0 ns before and after every edge of its
       lnk_clk, board skew included
   * - ``out_data``
     - drives 10 pF, valid 3.5 ns before and 1.5 ns after every rise of
       ``out_clk_fwd``
   * - ``spi_miso``
     - SPI mode 0, valid 30 ns after the falling edge of spi_sck
   * - ``time_sync``
     - driven 5.0 to 7.0 ns after every sys_clk rise, both taken at the
       pins, see section Time synchronisation

Link wire format
----------------

Each lnk_clk edge carries one bit on each of the four lanes of a link, so one
lnk_clk cycle carries a byte.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Lanes 3, 2, 1, 0 carry
   * - rising
     - byte bits 7, 6, 5, 4
   * - falling
     - byte bits 3, 2, 1, 0

A 32-bit word takes four lnk_clk cycles, most significant byte first, and
starts on a rising edge. Frames follow one another without a gap, and idle
frames fill the link.

Frames
~~~~~~

A frame is a header, N hit words (N from 1 to 14) and a CRC word. An idle
frame is a header with N = 0 and a CRC word.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Word
     - Bits
     - Content
   * - header
     - [31:24]
     - sync, 8'hBC
   * -
     - [23:20]
     - N, 0 to 14 (15 is illegal)
   * -
     - [19:0]
     - 0
   * - hit
     - [31:18]
     - coarse timestamp, sys_clk periods in the shared epoch
   * -
     - [17:14]
     - fine timestamp, 1/16 sys_clk period
   * -
     - [13:6]
     - channel
   * -
     - [5:0]
     - charge, never 0 from a front end
   * - CRC
     - [31:0]
     - CRC-32 of the header and the hit words

A hit word with charge 0 is a null word. Front ends never send one. A
receiver uses null words to complete a frame cut by a reset, and the
partition discards them without a count.

The CRC uses the polynomial 0x04C11DB7 with initial value 0xFFFFFFFF, no
reflection and no final XOR, over the header and hit words, most significant
bit first. For each bit, the feedback is bit 31 of the register XOR the data
bit, the register shifts left by one, and the polynomial is XORed in when the
feedback is 1.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Frame words
     - CRC word
   * - 32'hBC00_0000 (idle)
     - 32'hF900_5F3B
   * - 32'hBC10_0000, 32'h48D1_56A1 (timestamp 18'h12345, channel 8'h5A,
       charge 6'h21)
     - 32'h55ED_5245

Receiver states
~~~~~~~~~~~~~~~

A receiver leaves reset hunting. While hunting it moves one byte at a time
until it sees a header (sync 8'hBC and N at most 14, bits 19:0 unchecked),
takes that frame and checks its CRC. A good CRC locks it. After a bad one the
search resumes at the byte after the frame's CRC word. Frames taken while
hunting are not forwarded. While locked, every frame is checked. An illegal
header (sync other than 8'hBC, or N = 15) returns the receiver to hunting at
once, from the next byte, and counts as a CRC error. Four frames in a row with
a bad CRC also return it to hunting, and the search resumes at the byte after
the fourth frame's CRC word. CRC errors are counted while locked even
when the link is disabled or the frame is idle. Frames with N = 0 are dropped
in the receiver. With its ``LINK_ENABLE`` bit low a receiver finishes the
frame in progress and forwards no more.

The receiver's FIFO into sys_clk fills only while its sys side is not
reading. Every reset holds both sides of the FIFO, and the sys side reads in
every cycle once ``sts_ready`` is high, so at the stated clocks the FIFO never
fills and the handling below is a safeguard that no test reaches. A header that meets a full FIFO drops its frame whole, without a
count. A frame cut later writes a failed status in place of its CRC word when
there is room, and otherwise the sys side completes it with null words and a
failed status when the next header arrives. When the sys side sees its FIFO
side in reset it completes a started frame at once. After any FIFO reset the
lnk side forwards nothing until the next frame header. ``FRAMES`` counts the
statuses delivered, completed cut frames included.

Partition ports
---------------

Every port of ``ewa_part`` is on sys_clk. Every output comes straight from a
register and every input is registered on entry. ``mrg_hit_data`` is loaded
from the bin memory in the cycle that raises ``mrg_hit_valid`` and holds
between reads. It has no reset and is qualified by ``mrg_hit_valid``.
``mrg_ann_bucket``, ``mrg_ann_count`` and ``mrg_ann_flags`` are zero out of
reset and hold between announcements. The ``cfg_`` input registers have no
reset.

.. list-table::
   :header-rows: 1
   :widths: 28 7 8 57

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sys_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from ``reset_ctrl``
   * - ``rx0_valid``, ``rx1_valid``
     - in
     - 1
     - a word or a status this cycle, link 2p or 2p+1
   * - ``rx0_data``, ``rx1_data``
     - in
     - 32
     - header or hit word, ignored with ``eof``
   * - ``rx0_eof``, ``rx1_eof``
     - in
     - 1
     - this cycle carries the frame's status instead of a word
   * - ``rx0_crc_ok``, ``rx1_crc_ok``
     - in
     - 1
     - with ``eof``, the frame's CRC was good
   * - ``map_strobe``
     - in
     - 1
     - high one cycle in 4, the mapping words change in that cycle
   * - ``map_phase``
     - in
     - 40
     - NCO phase snapshot, [39:24] bucket, [23:0] in-bucket phase
   * - ``map_time``
     - in
     - 14
     - local time counter at the snapshot
   * - ``map_rate``
     - in
     - 24
     - frequency term of the loop, 2^-24 bucket a cycle
   * - ``mrg_ann_valid``
     - out
     - 1
     - announcement of a closed window that holds hits
   * - ``mrg_ann_bucket``
     - out
     - 16
     - its bucket
   * - ``mrg_ann_count``
     - out
     - 4
     - its hit count, 1 to 8
   * - ``mrg_ann_flags``
     - out
     - 3
     - [2] bin overflow, [1] CRC error on link 1, [0] CRC error on link 0
   * - ``mrg_closed_bucket``
     - out
     - 16
     - last bucket the walker has passed, closed or found empty
   * - ``mrg_grant``
     - in
     - 1
     - read out the oldest announced window
   * - ``mrg_grant_drop``
     - in
     - 1
     - with ``mrg_grant``, release it without sending its hits
   * - ``mrg_hit_valid``
     - out
     - 1
     - a hit this cycle
   * - ``mrg_hit_data``
     - out
     - 25
     - [24:15] phase[23:14], [14] local link, [13:6] channel, [5:0] charge
   * - ``cfg_close_age``
     - in
     - 7
     - close age in buckets
   * - ``cfg_gate_enable``
     - in
     - 1
     - 0 keeps every datapath clock running
   * - ``cfg_idle_hold``
     - in
     - 8
     - hang-over cycles of the activity monitor
   * - ``sts_ready``
     - out
     - 1
     - low in the cycle ``rst_n`` is released, high from the next
   * - ``sts_late``
     - out
     - 1
     - one cycle for each hit dropped as late
   * - ``sts_early``
     - out
     - 1
     - one cycle for each hit dropped as early
   * - ``sts_overflow``
     - out
     - 1
     - one cycle for each hit dropped on a full bin
   * - ``sts_frame_drop``
     - out
     - 1
     - one cycle for each frame dropped on a full link buffer
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - shift enable, shift mode
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs, tied low in the RTL and stitched in the layout

Link stream
~~~~~~~~~~~

A frame on an ``rx`` port is its header, its N hit words and one status cycle
(``eof`` high), in that order, with any number of idle cycles between them.
Idle frames never appear. ``link_rx`` drives the port from registers and holds
``valid`` low until ``sts_ready`` is high and both sides of its FIFO are out of
reset. The partition accepts a word every cycle. At a header, the link buffer
takes the frame only when N + 2 words are free, and otherwise drops the whole
frame and pulses ``sts_frame_drop``. When both link buffers drop a frame in one
cycle, ``sts_frame_drop`` is high for two cycles in a row.

Mapping words
~~~~~~~~~~~~~

``map_strobe`` is high in one cycle ``s`` of every 4, the first time in the
5th cycle after reset. ``map_phase``, ``map_time`` and ``map_rate`` change
only in cycle ``s`` and hold the NCO phase, the time counter and the frequency
term of cycle ``s - 1``. The partition registers them at the end of cycle
``s + 1``, so the paths carry a multicycle of 2 for setup with its hold
partner of 1. From cycle ``s + 2`` they give ``cur`` to the write stage and
the walker and the time and rate to the first remap stage. The copy of the
phase for the third remap stage is loaded at the end of ``s + 3`` and used
from ``s + 4``, so each hit sees one snapshot. The sorter and the walker wait
for the first capture after reset. The arbiter takes the same words into use
in cycle ``s + 2``, and the register file loads the bucket for ``BUCKET`` at
the same edge.

The remap of a hit uses the captured words. With ``dt`` the signed 18-bit
difference of the hit's timestamp and ``{map_time, 4'b0000}`` (modulo 2^18),
the hit's phase is ``map_phase + ((dt * map_rate) >>> 4)`` modulo 2^40, with
the product signed and sign-extended. The bucket is [39:24] of that sum and the
phase [23:0]. The current bucket ``cur`` is ``map_phase[39:24]`` of the
captured words.

Merge port
~~~~~~~~~~

The partition announces each closed window that holds hits, at most one a
cycle, in bucket order. It keeps a credit count of 8, one for each entry of
the arbiter's announcement queue. The walker closes a window that holds hits
only while a credit is free, so at most 8 announced windows are ever
ungranted, and every grant, with or without drop, returns a credit. A grant
(``mrg_grant`` high for one cycle) always takes the oldest announced window.
The arbiter never grants when none is held.

``mrg_closed_bucket`` is the walker's next bucket less one at all times. It is
loaded on the same edge as ``mrg_ann_*``, so an announcement of bucket ``b``
and ``mrg_closed_bucket`` equal to ``b`` reach the port in the same cycle. It
is 16'hFFFF out of reset and ``cur`` less the close age less 1 from the
first mapping. The top ignores it until the partition's first announcement.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Event at the partition's ports
   * - t
     - ``mrg_grant`` high, ``mrg_grant_drop`` low
   * - t + 1
     - first bin read, and the window's credit is free again
   * - t + 3
     - ``mrg_hit_valid`` high for ``count`` cycles from here, with the
       window's hits in arrival order. The earliest announcement and
       ``mrg_closed_bucket`` that use the returned credit.
   * - t + count
     - The last bin read, in which the entry is freed. The earliest next
       grant, whose first hit follows the last without a gap.

With ``mrg_grant_drop`` high the window's entry is freed at t + 1, no hit is
sent, and the next grant may come at t + 1.

Output stream
-------------

``out_data`` carries one word in each out_clk cycle, launched on the out_clk
rise. A word reaches ``out_data`` 2 out_clk cycles after it is read from the
output FIFO. When no word is ready it carries the idle word.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 62

   * - Word
     - [31]
     - [30:28]
     - Other bits
   * - hit
     - 0
     - see right
     - [30:27] bucket[3:0], [26:17] phase[23:14], [16:14] link, [13:6]
       channel, [5:0] charge
   * - idle
     - 1
     - 000
     - [27:0] 0, the word is 32'h8000_0000
   * - bucket marker
     - 1
     - 001
     - [27:16] 0, [15:0] bucket
   * - window record
     - 1
     - 010
     - [27:26] partition, [25] bin overflow, [24] CRC error on the
       partition's link 1, [23] CRC error on its link 0, [22:16] 0, [15:0]
       bucket
   * - drop record
     - 1
     - 011
     - [27:16] dropped hits (saturating at 4095), [15:0] first dropped bucket

Values 100 to 111 in [30:28] are not sent. A hit's full bucket is bucket[15:4]
of the latest marker with the hit's own [30:27]. Windows come in bucket order,
partitions 0 to 3 within a bucket, and hits within a window in arrival order. A
window is sent as follows:

* a marker, when its bucket[15:4] differs from that of the window before it
* its hits
* a window record, when any of its flags is set

A drop record stands where the dropped windows would have been. After any
reset of the sys_clk datapath or of the output FIFO the first word other than
idle is a marker, even within a window. It carries the bucket of the word that
follows it, which for a drop record is the first dropped bucket.

Time synchronisation
--------------------

``time_sync`` is captured by a register beside its pad on the sys_clk rise.
The board drives it 5.0 to 7.0 ns after the sys_clk rise, both taken at the
pins, so it is timed at the pins and not against the mean clock arrival of
the registers. The SDC gives it an input delay of 7.0 ns maximum and 5.0 ns
minimum against sys_clk. Setup and hold are met at the slow and fast corners
with the built clock tree, whose insertion delay at the capture register lies
between about 1.5 and 5.5 ns.

When the rise at edge k captures ``time_sync`` high, the time counter reads 0
in the cycle that begins at edge k and 1 in the next. While ``time_sync`` is
captured high on successive edges the counter stays at 0. Hits in flight
across a ``time_sync`` that moves the epoch are mapped in the new epoch.

SPI
---

The SPI slave works in mode 0 with ``spi_cs_n`` active low, most significant
bit first. A transfer is 32 spi_sck cycles, and further spi_sck cycles are
ignored. MISO changes on the falling edge of spi_sck and is 0 while
``spi_cs_n`` is high.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Byte
     - MOSI
     - MISO
   * - 0
     - [7] write, [6:0] address
     - 0
   * - 1
     - ignored
     - status, [7] reset seen, [6:0] 0
   * - 2
     - write data [15:8]
     - read data [15:8]
   * - 3
     - write data [7:0]
     - read data [7:0]

Every transfer reads. The read request is taken at the 8th rising edge of
spi_sck and the write request at the 32nd, and each reaches the register file
3 to 4 sys_clk cycles after that edge. A write therefore returns the
register's old value in bytes 2 and 3, and takes effect before any later
transfer can read it. A transfer cut short by ``spi_cs_n`` rising writes
nothing. If it is cut after the 8th rising edge, it has still cleared reset
seen. The status bit "reset seen" is sampled at the 7th rising edge. It is
1 when ``rst_n`` has been asserted since the read request of the previous
transfer, and in the first transfer after power-up, and every transfer that
completes byte 0 clears it. Reads have no side effect. An unknown address
reads 0 and ignores a write, and writes to read-only registers are ignored.

Register map
------------

Registers are 16 bits. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - R
     - 0xE3A1
     - [15:4] chip identifier 0xE3A, [3:0] metal revision
   * - 0x01
     - CONTROL
     - RW
     - 0x0001
     - [0] datapath clock gates may stop, [1] counters frozen, [2] counter
       clear, self-clearing and read as 0
   * - 0x02
     - LINK_ENABLE
     - RW
     - 0x00FF
     - [i] link i forwards frames
   * - 0x03
     - SOFT_RESET
     - RW
     - 0x0000
     - [7:0] holds lnk_clk domain i in reset, [8] holds the out_clk domain
       in reset, [9] holds the sys_clk datapath in reset
   * - 0x04
     - CLOSE_AGE
     - RW
     - 0x003F
     - [6:0] close age in buckets; a value below 8 in these bits stores 8 and above 63 stores 63
   * - 0x05
     - IDLE_HOLD
     - RW
     - 0x0040
     - [7:0] hang-over cycles of the activity monitors
   * - 0x06
     - RATE_NOMINAL_HI
     - RW
     - 0x0057
     - [7:0] nominal rate [23:16]
   * - 0x07
     - RATE_NOMINAL_LO
     - RW
     - 0x1328
     - [15:0] nominal rate [15:0]
   * - 0x08
     - LOOP_GAIN
     - RW
     - 0x0A04
     - [3:0] ``KP_SHIFT``, [11:8] ``KI_SHIFT``
   * - 0x09
     - PHASE_OFFSET_HI
     - RW
     - 0x00D9
     - [7:0] phase offset [23:16]
   * - 0x0A
     - PHASE_OFFSET_LO
     - RW
     - 0xAFE4
     - [15:0] phase offset [15:0]
   * - 0x0B
     - LOOP_STATUS
     - R
     - 0x0000
     - [0] loop locked, [8 + i] link i locked
   * - 0x0C
     - RATE_HI
     - R
     - 0x0057
     - [7:0] current rate [23:16]
   * - 0x0D
     - RATE_LO
     - R
     - 0x1328
     - [15:0] current rate [15:0]
   * - 0x0E
     - PHASE_ERROR
     - R
     - 0x0000
     - [15:0] latest phase error [23:8], signed
   * - 0x0F
     - BUCKET
     - R
     - 0x0000
     - [15:0] bucket of the latest mapping words (``map_phase[39:24]``),
       from cycle ``s + 2``, in which the partitions take it as ``cur``
   * - 0x10 to 0x17
     - CRC_ERRORS[i]
     - R
     - 0x0000
     - frames of link i with a bad CRC while locked, saturating
   * - 0x18 to 0x1F
     - FRAMES[i]
     - R
     - 0x0000
     - frames forwarded by link i, wrapping
   * - 0x20 to 0x23
     - LATE[p]
     - R
     - 0x0000
     - hits dropped as late in partition p, saturating
   * - 0x24 to 0x27
     - EARLY[p]
     - R
     - 0x0000
     - hits dropped as early in partition p, saturating
   * - 0x28 to 0x2B
     - OVERFLOW[p]
     - R
     - 0x0000
     - hits dropped on a full bin in partition p, saturating
   * - 0x2C to 0x2F
     - FRAME_DROPS[p]
     - R
     - 0x0000
     - frames dropped on a full link buffer in partition p, saturating
   * - 0x30, 0x31
     - MERGE_HITS_LO, _HI
     - R
     - 0x0000
     - hit words written into the bucket buffer, 32 bits, wrapping
   * - 0x32, 0x33
     - MERGE_BUSY_LO, _HI
     - R
     - 0x0000
     - merge busy cycles, 32 bits, wrapping
   * - 0x34
     - DROPPED_HITS
     - R
     - 0x0000
     - hits dropped by the merge, saturating

Counters saturate at 0xFFFF unless the table says they wrap. Their events are
registered on entry, so a count lags its event by one cycle. A frame cut by a
reset and completed with a failed status is not a CRC error. A cycle counts in
MERGE_BUSY when a closed window that holds hits is waiting or being merged. It
waits from the first cycle in which its first hit could be written after its
bucket became closed-through, until its last hit is written. The merge rate is
MERGE_HITS / MERGE_BUSY times f(sys_clk), one hit a cycle when the merge has no
bubble (117.6 hits/us at 117.6 MHz).

``ID[3:0]`` is the metal revision, 1 at release 1.3. Each bit is driven by a
tie cell, and a tie cell of the other value stands beside it, so that a fix
made in the metal layers alone can raise the revision without new base
layers. Software tells such a revision apart by this field alone.

A 32-bit counter is read in two transfers, and it is not held between them.
Setting ``CONTROL[1]`` first gives a consistent pair. Writing ``CONTROL[2]``
clears the counters whether or not they are frozen. A close age written
outside 8 to 63 is held to that range, and ``CLOSE_AGE`` and the
loop registers must be changed only while no link is enabled and the windows
have drained.

sys_clk frequency
~~~~~~~~~~~~~~~~~

The reset values of the loop registers suit sys_clk at 117.6 MHz (8.5 ns). For
sys_clk at another frequency f(sys_clk) the board writes the registers below
after every ``rst_n``, while no link is enabled, and waits for
``LOOP_STATUS[0]``. f(rf_ref) is the nominal 40 MHz in every formula, and a
value is rounded to the nearest integer, halves upwards. The registers are
never written for another rf_ref frequency. The integrator already holds the
pull-in from the nominal rate, so a second correction puts the NCO outside the
range that the loop follows. At 117.6 MHz, with rf_ref at 43.75 MHz and the
registers written for it 20 us after ``rst_n``, the loop slips about 0.07
bucket a stamp and never recovers, while ``LOOP_STATUS[0]`` reads 1 (run
23).

.. list-table::
   :header-rows: 1
   :widths: 24 28 16 16 16

   * - Register
     - Value
     - 117.6 MHz (8.5 ns)
     - 125.0 MHz (8.0 ns)
     - 133.3 MHz (7.5 ns)
   * - ``RATE_NOMINAL_HI``, ``_LO``
     - 2^24 x f(rf_ref) / f(sys_clk)
     - 0x57_1328, the reset value
     - 0x51_EB85
     - 0x4C_D1B7
   * - ``PHASE_OFFSET_HI``, ``_LO``
     - 2.5 x ``RATE_NOMINAL``, modulo 2^24
     - 0xD9_AFE4, the reset value
     - 0xCC_CCCD
     - 0xC0_0C4A

The phase offset follows the nominal rate because a stamp reads the NCO 2.5
sys_clk cycles after the rf_ref edge. The other registers keep their values
at any sys_clk frequency from 117.6 to 133.3 MHz. ``CLOSE_AGE`` counts
buckets, and the part of the lateness budget that counts sys_clk cycles
shrinks at a higher frequency. ``LOOP_GAIN`` keeps 0x0A04, since the loop's
gain per stamp grows with the cycles in an rf_ref period, by 13% at
133.3 MHz, while its latency in time falls. ``IDLE_HOLD`` counts cycles, so
its hang-over falls from 544 ns at 117.6 MHz to 480 ns at 133.3 MHz.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Requests in one cycle
     - Outcome
   * - Both links of a partition deliver a word
     - Both words are written, each into its own link buffer. The sorter
       takes the word that arrived first, link 0's on a tie.
   * - Merge read and sorter write on the bin memory
     - The read goes first. The sorter's write waits as long as the merge
       reads, up to 8 cycles a window. Each hit is judged at its arrival in
       its link buffer, so the wait adds to no hit's age.
   * - Framer read and arbiter write on one bucket bank
     - The write goes first. The read waits one cycle.
   * - A hit for an entry that is closed or merging
     - The sorter stalls. The hit is written in the entry's first bin word at
       the earliest in the cycle after the old window's last read, and later
       words wait behind it. The wait adds to no hit's age.
   * - A waiting hit whose bucket starts more than 2 buckets after its
       arrival in its link buffer, and the waiting hits behind it
     - The first is early and holds no entry. Each of the others is judged
       at its own arrival.
   * - A hit whose age reaches the close age in the cycle its window closes
     - The hit is late.
   * - Failed CRC status and the close of a window it marks
     - The flag reaches the window's announcement.
   * - Announcement and grant on the partition's queue
     - Both take effect.
   * - Windows of one bucket from several partitions
     - Granted in partition order 0 to 3.
   * - A window granted while a drop record is pending
     - The drop record enters the boundary FIFO first.
   * - SPI write and a counter update to one register
     - Counters are read-only, so the write is ignored and the update
       counts.
   * - SPI read and a counter update
     - Either value may be read, the order is free.
   * - Counter clear and a counted event
     - The clear wins, and the counter reads 0 afterwards.
   * - Counter freeze and a counted event
     - The event is not counted.
   * - ``SOFT_RESET[i]`` written during traffic
     - Receiver i's reset asserts at once. The frame on its ``rx`` port is
       completed with null words up to N and a failed status.
   * - ``SOFT_RESET[8]`` written during traffic
     - The output FIFO's words are lost and ``out_data`` sends idle words.
       Windows that do not fit in the bucket buffer meanwhile are dropped and
       reported by a drop record.
   * - ``SOFT_RESET[9]`` written during traffic
     - Hits in the partitions, the merge and the output FIFO are lost
       without a record. After the release every link forwards again from
       the next frame header. The loop, the time counter and the registers
       are untouched.
   * - Walker without credit and a hit for a window that is due
     - The walker waits and the hit is late.
   * - ``time_sync`` and a wrap of the time counter
     - The counter reads 0 in the next cycle either way.
   * - ``time_sync`` and ``map_strobe``
     - The snapshot takes the value that the counter reads in the cycle
       before the strobe cycle.

Resets
------

``rst_n`` asserts every reset at once and must be low for at least 150 ns. The
two sys_clk resets leave reset three sys_clk edges after their release, and
every other domain two edges of its own clock after its release. A domain
whose clock is stopped stays in reset. ``SOFT_RESET`` bits assert and release
by the same path. In shift mode every reset is held inactive.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Seen at the ports
   * - ``rst_n``
     - ``out_data`` carries the idle word from the first out_clk rise after
       the assertion until the first word after release. No ``rx`` word
       reaches a partition before ``sts_ready``. Every link hunts again. The
       first window sent after release is preceded by a marker. The time
       counter counts from 0 at release, in no shared epoch until a
       ``time_sync``. Registers return to their reset values and the next SPI
       status byte shows reset seen. A transfer whose 8th rising spi_sck edge
       comes before the sys_clk resets end reads 0, writes nothing and leaves
       reset seen set, wherever its later edges fall. A later transfer is
       performed.
   * - ``SOFT_RESET[9]``
     - The partitions, the link FIFOs and the output FIFO are reset.
       ``out_data`` carries the idle word from the second out_clk rise after
       the datapath reset asserts, one sys_clk edge after the write reaches
       the register file (3 to 4 sys_clk cycles after the 32nd rising spi_sck
       edge), until the first word after release, which is a marker. No ``rx`` word reaches a partition before
       ``sts_ready``. SPI, registers, ``LOOP_STATUS`` and the time counter
       are unaffected, and the status byte does not show reset seen.
   * - partition ``rst_n``
     - ``sts_ready`` is low during the reset and in the cycle of its
       release. ``mrg_ann_valid`` and ``mrg_hit_valid`` are low and
       ``mrg_closed_bucket`` is 16'hFFFF. Every window is free.
   * - lnk_clk i
     - Link i's ``rx`` port completes a started frame with null words and a
       failed status, then stays idle until the receiver has locked again and
       a new frame begins. Its FRAMES and CRC_ERRORS counters keep their
       values. Other links are untouched.
   * - out_clk
     - ``out_data`` is 32'h8000_0000 from the first out_clk rise after
       ``rst_n`` or ``SOFT_RESET[8]`` asserts. ``out_clk_fwd`` keeps running. After release the stream resumes with a marker. Words held in
       the output FIFO are lost without a record.
   * - rf_ref
     - Reset only by ``rst_n``. Without rf_ref no stamps are made. The rate
       and PHASE_ERROR hold their values and LOCKED clears.
   * - spi_sck
     - ``spi_cs_n`` high clears the transfer. ``spi_miso`` is 0. No earlier
       request is repeated after a sys_clk reset.
