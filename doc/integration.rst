===============================
Newquay-EWA integration notes
===============================

Newquay-EWA is handed to chip integration as a signed-off die of 4.0 x 4.0 mm
with its pad ring, bond pads and seal ring. Both levels passed a whole run of
the sign-off command in run 07, and again with the same figures in run 08
(commit ``7a50750``) and run 09 (commit ``0831635``). Run 11 is a clean
rebuild of commit ``c74a7a6`` (release 1.0), which changed the clock trees,
the ECO stages, the Activ filler and the scan chains, and both levels passed
it as well. Run 13 is a clean rebuild of commit ``6417e02`` (release 1.1),
which adds event clock gates for idle power, and both levels passed it.
Run 14 is a clean rebuild of commit ``92bb2b7`` (release 1.2), which adds
tests through the ports and leaves the design as it was. It repeated every
figure of run 13, and ``signoff run --release`` on it passed at both
levels. Run 15 is a clean rebuild of commit ``1f41ba4`` (release 1.3), which
adds spare modules at both levels and makes ``ID[3:0]`` a metal revision, and
both levels passed it and its release runs. The hand-off views are written
from run 15's build. Every figure below names the run that gave it, and the records are in ``runs/``.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``
from the routed results and sign-off runs of one build. It brings the layouts
up to date through the flow's stamps and runs a level's sign-off again only
where an input named in that run's report has changed. ``make handoff-views``
writes the same files from the present build alone, and refuses a sign-off run
whose verdict is not PASS or whose inputs have changed since. Liberty and SPEF
files are given at the sign-off corners slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C, named ``slow``, ``typ`` and ``fast``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``ewa_top/ewa_top.gds``
     - the die with pad ring, bond pads, seal ring, fill and the four
       partitions merged
   * - ``ewa_top/ewa_top.lef``
     - abstract with one pin on the bond pad of each signal port, and the
       supplies VDD, VSS, IOVDD and IOVSS on their 32 bond pads
   * - ``ewa_top/ewa_top_slow.lib``, ``ewa_top/ewa_top_typ.lib``,
       ``ewa_top/ewa_top_fast.lib``
     - timing model of the functional mode at each corner
   * - ``ewa_top/ewa_top.v``
     - routed netlist with the scan chains stitched, without fill, tap and
       other cells that have no signal pin
   * - ``ewa_top/ewa_top_slow.spef``, ``ewa_top/ewa_top_typ.spef``,
       ``ewa_top/ewa_top_fast.spef``
     - parasitics of the top at each corner
   * - ``ewa_top/ewa_top_func.sdc``, ``ewa_top/ewa_top_shift.sdc``
     - constraints of each mode, described below
   * - ``ewa_top/ewa_top_pads.csv``
     - every pad and its bond pad, with cell, net, edge, orientation and
       centres in um from the die's lower left corner
   * - ``ewa_top/ewa_top_spares.csv``, ``ewa_part/ewa_part_spares.csv``
     - every spare cell of the level with its module, cell, lower left corner
       in um and orientation, written from the final layout
   * - ``ewa_top/bondpad_70x70.lib``, ``ewa_top/bondpad_70x70.v``
     - Liberty view and model of the bond pad, which the kit lacks and the
       netlist instantiates
   * - ``ewa_part/ewa_part.gds``
     - the partition's layout
   * - ``ewa_part/ewa_part.lef``
     - abstract of the partition
   * - ``ewa_part/ewa_part_slow.lib``, ``ewa_part/ewa_part_typ.lib``,
       ``ewa_part/ewa_part_fast.lib``
     - timing model of the functional mode at each corner
   * - ``ewa_part/ewa_part.v``
     - routed netlist with the scan chains stitched
   * - ``ewa_part/ewa_part_slow.spef``, ``ewa_part/ewa_part_typ.spef``,
       ``ewa_part/ewa_part_fast.spef``
     - parasitics of the partition at each corner
   * - ``ewa_part/ewa_part_func.sdc``, ``ewa_part/ewa_part_shift.sdc``
     - constraints of the partition in each mode

The partition's LEF, GDS and Liberty are the views that the top was built
and signed off with. The SPEF and netlists are those of the sign-off runs,
whose extraction leaves the 92 short nets between the signal pad cells and
their bond pads without parasitics. Every SDC reads in a plain OpenSTA session
with the kit's Liberty and the hand-off views alone, and ``make handoff-views``
fails on any warning there. The partition's constraints count the port
budgets from the mean sys_clk arrival, which the sign-off helper finds at run
time, so their hand-off copies name the register clock pin nearest that mean
at all three corners instead. As in the flow, the constraints leave the
clocks ideal (out_clk and out_clk_fwd aside), so timing the routed netlists
needs ``set_propagated_clock [all_clocks]``, as the sign-off sets it.

Pads
----

The ring holds 124 pads, 92 for signals and 32 for supplies. Signal pads lie
at an 80 um pitch on the west, south and east edges, and every pad of the
north edge at 128 um. Pad instances are named ``u_pad_<port>`` or
``u_pad_<port>_<bit>``, and each port has one pin, on its bond pad. Corner
cells and fillers are added by the floorplan script. The position of every pad and bond pad is in
``doc/ewa_top_pads.csv``, which ``make top-pads`` writes from the routed
database (``flow/ewa_top/pad_coordinates.tcl``). The pad order is set by
``flow/ewa_top/pads.tsv``.

The east edge is full, so its pads abut one another and the corner cells.
The kit's IOVdd pad breaks the contact spacing rule Cnt.b against a Vss pad
that abuts it on the north side (the right side of the pad cell), so that
row starts with VSS and then IOVDD. No other pair of pad cells that abut in
the ring breaks a rule of the kit's main or maximal deck, and on the other
edges every supply pad has a filler of at least 10 um beside it. ``make
check-pad-ring`` runs both decks on the ring cut out of the final GDS.

In the tables below a position is the pad's centre along its edge, in um
from the die's lower left corner. Pad centres lie 230 um from the die edge
(x on the west and east edges, y on the south and north edges) and bond pad
centres 105 um from it.

.. list-table:: West edge, from south to north (y)
   :header-rows: 1
   :widths: 22 46 32

   * - Position
     - Nets
     - Cell
   * - 440 to 760
     - ``lnk_data[15]``, ``[14]``, ``lnk_clk[3]``, ``lnk_data[13]``, ``[12]``
     - IOPadIn
   * - 880, 970
     - IOVSS, IOVDD
     - IOPadIOVss, IOPadIOVdd
   * - 1080 to 1400
     - ``lnk_data[11]``, ``[10]``, ``lnk_clk[2]``, ``lnk_data[9]``, ``[8]``
     - IOPadIn
   * - 1520, 1610
     - VSS, VDD
     - IOPadVss, IOPadVdd
   * - 1720 to 2040
     - ``lnk_data[7]``, ``[6]``, ``lnk_clk[1]``, ``lnk_data[5]``, ``[4]``
     - IOPadIn
   * - 2160, 2250
     - IOVSS, IOVDD
     - IOPadIOVss, IOPadIOVdd
   * - 2360 to 2680
     - ``lnk_data[3]``, ``[2]``, ``lnk_clk[0]``, ``lnk_data[1]``, ``[0]``
     - IOPadIn
   * - 2800, 2890
     - VSS, VDD
     - IOPadVss, IOPadVdd

.. list-table:: South edge, from west to east (x)
   :header-rows: 1
   :widths: 22 46 32

   * - Position
     - Nets
     - Cell
   * - 440, 530
     - VSS, VDD
     - IOPadVss, IOPadVdd
   * - 800, 890
     - IOVSS, IOVDD
     - IOPadIOVss, IOPadIOVdd
   * - 1160, 1250
     - VSS, VDD
     - IOPadVss, IOPadVdd
   * - 1420 to 1740
     - ``lnk_data[16]``, ``[17]``, ``lnk_clk[4]``, ``lnk_data[18]``, ``[19]``
     - IOPadIn
   * - 1940 to 2260
     - ``lnk_data[20]``, ``[21]``, ``lnk_clk[5]``, ``lnk_data[22]``, ``[23]``
     - IOPadIn
   * - 2460 to 2780
     - ``lnk_data[24]``, ``[25]``, ``lnk_clk[6]``, ``lnk_data[26]``, ``[27]``
     - IOPadIn
   * - 2980 to 3300
     - ``lnk_data[28]``, ``[29]``, ``lnk_clk[7]``, ``lnk_data[30]``, ``[31]``
     - IOPadIn
   * - 3480, 3570
     - IOVSS, IOVDD
     - IOPadIOVss, IOPadIOVdd

.. list-table:: East edge, from south to north (y)
   :header-rows: 1
   :widths: 22 46 32

   * - Position
     - Nets
     - Cell
   * - 360, 440
     - VSS, IOVDD
     - IOPadVss, IOPadIOVdd
   * - 520 to 1080
     - ``out_data[0]`` to ``[7]``
     - IOPadOut30mA
   * - 1160
     - VDD
     - IOPadVdd
   * - 1240 to 1800
     - ``out_data[8]`` to ``[15]``
     - IOPadOut30mA
   * - 1880
     - IOVSS
     - IOPadIOVss
   * - 1960
     - ``out_clk``
     - IOPadIn
   * - 2040
     - ``out_clk_fwd``
     - IOPadOut30mA
   * - 2120
     - IOVSS
     - IOPadIOVss
   * - 2200 to 2760
     - ``out_data[16]`` to ``[23]``
     - IOPadOut30mA
   * - 2840
     - VDD
     - IOPadVdd
   * - 2920 to 3480
     - ``out_data[24]`` to ``[31]``
     - IOPadOut30mA
   * - 3560, 3640
     - VSS, IOVDD
     - IOPadVss, IOPadIOVdd

.. list-table:: North edge, from west to east (x)
   :header-rows: 1
   :widths: 22 46 32

   * - Position
     - Nets
     - Cell
   * - 384, 512
     - VSS, VDD
     - IOPadVss, IOPadVdd
   * - 640 to 1024
     - ``scan_in[0]`` to ``[3]``
     - IOPadIn
   * - 1152, 1280
     - ``scan_en``, ``scan_mode``
     - IOPadIn
   * - 1408, 1536
     - IOVSS, IOVDD
     - IOPadIOVss, IOPadIOVdd
   * - 1664 to 2048
     - ``rst_n``, ``time_sync``, ``sys_clk``, ``rf_ref``
     - IOPadIn
   * - 2176, 2304
     - VDD, VSS
     - IOPadVdd, IOPadVss
   * - 2432 to 2688
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - IOPadIn
   * - 2816
     - ``spi_miso``
     - IOPadOut4mA
   * - 2944, 3072
     - IOVDD, IOVSS
     - IOPadIOVdd, IOPadIOVss
   * - 3200 to 3584
     - ``scan_out[0]`` to ``[3]``
     - IOPadOut4mA

Supplies
--------

The ring is one supply domain with no breaks. Every pad cell, signal pads
included, takes VDD and VSS on its core side and IOVDD and IOVSS for its
drivers, joined by abutment along the ring. Each edge carries two core
supply pairs and two I/O supply pairs.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Net
     - Level
     - Pads
     - Use
   * - VDD
     - 1.2 V
     - 8 IOPadVdd
     - core cells, SRAMs, partitions, pad core side
   * - VSS
     - 0 V
     - 8 IOPadVss
     - core ground
   * - IOVDD
     - 3.3 V
     - 8 IOPadIOVdd
     - pad drivers and receivers
   * - IOVSS
     - 0 V
     - 8 IOPadIOVss
     - pad ground

The sign-off corners are 1.08 V core and 3.0 V I/O at 125 C (slow), 1.2 V
and 3.3 V at 25 C (typical) and 1.32 V and 3.6 V at -40 C (fast).

The core ring meets the pad ring's supply rails on the east and west edges
only, so the core grid is fed by the four VDD and four VSS pads of those two
edges, each at the TopMetal2 strap nearest to it. The north and south core
supply pads reach the grid only through the pad ring's rails, and the
sign-off IR check does not count them as sources.

Static IR drop is held to 3% of 1.2 V on each rail, shared as 1.0% inside a
partition (from its TopMetal1 pins) and 2.0% at the top (from the pads to the
partition pins). The sign-off check is static, with ideal supplies at its
sources.

.. list-table::
   :header-rows: 1
   :widths: 30 18 28 24

   * - Level and rail
     - Limit
     - Drop
     - Run
   * - partition, VDD
     - 1.0% (12 mV)
     - 0.0611% (0.73 mV)
     - run 15, sign-off ``ir``
   * - partition, VSS
     - 1.0% (12 mV)
     - 0.0636% (0.76 mV)
     - run 15, sign-off ``ir``
   * - top, VDD
     - 2.0% (24 mV)
     - 1.28% (15.4 mV)
     - run 15, sign-off ``ir``
   * - top, VSS
     - 2.0% (24 mV)
     - 0.66% (7.9 mV)
     - run 15, sign-off ``ir``

Runs 07 to 09 gave 0.05% and 1.33% on VDD at the two levels, run 09 gave
0.05% and 0.69% on VSS, and run 11 1.32% and 0.68% at the top. The check leaves out the pads' own current, and
does not analyse IOVDD and IOVSS, which feed no logic cell or macro.

Clocks
------

All clocks come from pads and are asynchronous to one another. There is no
PLL and no divided clock.

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 36

   * - Clock
     - Source
     - Frequency
     - Notes
   * - ``sys_clk``
     - board, north pad
     - 117.6 MHz (8.5 ns), 25 MHz in shift
     - core clock, all 16 SRAMs. Setup uncertainty 0.25 ns, hold 50 ps.
   * - ``lnk_clk[7:0]``
     - front end i, forwarded with its lanes
     - 50 MHz, data on both edges
     - one link receiver each
   * - ``rf_ref``
     - accelerator RF divided on the board, north pad
     - 40 MHz nominal, drifts
     - tracked by the loop with its registers written for 40 MHz, and
       locked from any start made by the start-up sequence, from 37.5 to
       44 MHz at a sys_clk of 117.6 MHz and 37.5 to 42.1 MHz at 125.0 MHz;
       at 133.3 MHz only near 40 MHz, 39.8 to 40.3 MHz (runs 23, 35 and 38).
       Must stay below 44 MHz.
   * - ``out_clk``
     - DAQ board, east pad
     - 100 MHz
     - output registers and output FIFO read side
   * - ``out_clk_fwd``
     - chip, out_clk inverted, east pad
     - 100 MHz
     - reference for ``out_data`` at the board
   * - ``spi_sck``
     - SPI master, north pad
     - 10 MHz at most
     - SPI shift logic

Every clock but sys_clk and out_clk_fwd passes a ``clock_mux`` that selects
sys_clk when ``scan_mode`` is high. The constraints put 3% of the period as
setup uncertainty on every clock other than sys_clk.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Clock figure, routed layout
     - Value
     - Run
   * - sys_clk insertion, pad to latest pin, flat, slow
     - 3.473 ns (limit 5.5 ns)
     - run 15, ``check-sys-clock``
   * - sys_clk skew, chip-wide, slow
     - 0.348 ns (limit 0.8 ns)
     - run 15, ``check-sys-clock``
   * - lnk_clk insertion, skew a link, clock-to-data a lane, slow
     - 2.166, 0.335, 0.468 ns (limits 3.5, 0.5, 0.6 ns)
     - run 15, ``check-link-clock``
   * - the same, fast
     - 0.863, 0.160, 0.224 ns
     - run 15, ``check-link-clock``

In shift each clock mux's test input is fed by a buffer of its own from the
sys_clk tree (specification, Clock muxes in shift).

Board timing
------------

The constraints take every port at its pin, with an ``sg13g2_buf_4`` as the
board's driver, 10 pF on ``out_data`` and ``out_clk_fwd`` and 0.5 pF on
``spi_miso`` and ``scan_out``. Each window is timed at the slow and fast
corners with 5% on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Interface
     - The board must
     - Constraint
   * - ``lnk_data``
     - hold each lane valid 2.0 ns before and 2.0 ns after every rise and
       every fall of its own ``lnk_clk``, board skew included
     - input delay 8.0 ns maximum and 2.0 ns minimum on both edges of each
       link's clock
   * - ``out_data``
     - take each word 3.5 ns before to 1.5 ns after a rise of
       ``out_clk_fwd``, with 10 pF on every output
     - output delay 3.5 ns maximum and -1.5 ns minimum against
       ``out_clk_fwd``, both clocks propagated through their pads
   * - SPI
     - use mode 0, change ``spi_mosi`` and ``spi_cs_n`` up to 30 ns after the
       falling edge of ``spi_sck``, and take ``spi_miso`` at the rising edge
     - input delay 0 to 30 ns after the falling edge. ``spi_miso`` is valid
       30 ns after the falling edge (output delay 20 ns before the rise).
   * - ``time_sync``
     - drive it 5.0 to 7.0 ns after a sys_clk rise, both at the pins
     - input delay 7.0 ns maximum and 5.0 ns minimum, see the section
       ``time_sync`` window
   * - ``rst_n``
     - hold it low for at least 150 ns
     - asynchronous, 8.5 ns from the pad to the reset synchronisers, no
       hold check
   * - scan shift
     - in shift mode at 25 MHz, change ``scan_in`` and ``scan_en`` 10 ns
       after each sys_clk rise and strobe ``scan_out`` 10 ns before each
       sys_clk rise
     - input delay 10 ns, output delay 10 ns maximum and 0 minimum

The sign-off command's timing of the top in run 15 gives the worst slack of
each interface below, with extracted parasitics, at the slow and fast
corners. Each figure is taken from that run's timing tables, as the worst
endpoint whose worst path starts or ends at the interface's ports.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 36

   * - Interface and check
     - Slow (ns)
     - Fast (ns)
     - Worst path
   * - ``lnk_data`` setup
     - 0.34
     - 0.94
     - ``lnk_data[0]`` to its rising-edge capture register
   * - ``lnk_data`` hold
     - 1.53
     - 1.79
     - link 4
   * - ``out_data`` setup (3.5 ns before)
     - 0.38
     - 0.92
     - output registers of ``out_phy``
   * - ``out_data`` hold (1.5 ns after)
     - 2.39
     - 2.66
     - output registers of ``out_phy``
   * - ``spi_mosi`` setup, ``spi_cs_n`` removal
     - 16.11, 2.10
     - 16.69, 0.75
     - SPI request and shift registers
   * - ``spi_miso`` setup, hold
     - 20.39, 55.58
     - 24.45, 51.95
     - MISO shift register
   * - ``time_sync`` setup
     - 2.50
     - 1.85
     - time counter's capture register
   * - ``rst_n`` recovery
     - 4.51
     - 6.88
     - lnk_clk reset synchroniser of link 7
   * - shift, ``scan_en`` and ``scan_in`` setup, hold
     - 4.11, 7.43
     - 7.79, 8.82
     - setup at a falling-edge link capture register, hold at the time
       counter's capture register
   * - shift, ``scan_out`` setup, hold
     - 20.31, 6.63
     - 26.03, 2.43
     - last flop of a partition chain

The link data setup slack, 0.34 ns at the slow corner, is close to the
smallest slack of the whole top (0.22 ns, inside the core). Run 13 gave
0.39 ns for it. Each run's figures were read from its own tables and not
compared path by path.

``time_sync`` window
--------------------

The constraints drive ``time_sync`` from 5.0 to 7.0 ns after the sys_clk rise
at the pins, and the sign-off command times it so in both modes at the slow
and fast corners. ``check-flat-timing`` gives the slack from the pin across
both levels, with extracted parasitics, on the layout signed off at commit
``1f41ba4`` (run 15).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mode and corner
     - setup slack (from 7.0 ns)
     - hold slack (from 5.0 ns)
   * - func, slow
     - 2.498 ns
     - 2.494 ns
   * - func, fast
     - 1.852 ns
     - 3.863 ns

The board may therefore change ``time_sync`` at any time from 2.51 ns
(5.0 ns less the smaller hold slack) to 8.85 ns (7.0 ns plus the smaller
setup slack) after a sys_clk rise at the pins, and the next rise captures
the new value. Put the other way, the value must be stable at the pins from
0.35 ns to 2.51 ns after the rise that captures it, since the clock reaches
the capture register later than the pin. The time counter reads 0 in the
cycle that the capturing rise begins (interface, Time synchronisation), so a
board that keeps to this window at both corners sets the epoch in a known
cycle.

Power-up and start
------------------

``rst_n`` resets every clock domain except the SPI shift logic, which is
cleared while ``spi_cs_n`` is high. A domain leaves reset only on edges of
its own clock, so the clocks must run before ``rst_n`` rises.

1. Bring up VDD and IOVDD with ``rst_n`` low, ``spi_cs_n`` high,
   ``scan_mode`` and ``scan_en`` low and ``time_sync`` low.
2. Start sys_clk, rf_ref and out_clk. The front ends start their lnk_clk.
3. Hold ``rst_n`` low for at least 150 ns, then release it. The two sys_clk
   resets end three sys_clk edges after the release, and every other domain
   two edges of its own clock after it.
4. Read ``ID`` (0xE3A1) over SPI. The status byte of the first transfer
   shows reset seen.
5. Write ``LINK_ENABLE`` to 0x0000. Its reset value 0x00FF lets every link
   forward as soon as its receiver locks, and ``CLOSE_AGE`` and the loop
   registers may change only while no link is enabled and the windows have
   drained.
6. Write the loop and window registers that differ from their reset values
   (table below).
7. Pulse ``time_sync`` high for one sys_clk cycle within its window, in step
   with the front ends' own time reset, so that hit timestamps and the
   chip's time counter share one epoch. The counter reads 0 in the cycle
   that the capturing rise begins.
8. Wait until ``LOOP_STATUS[0]`` shows the loop locked, which takes 16 stamps
   in a row with an error below 3/8 bucket after the pull-in. In the
   testbench's loop run, with rf_ref 400 ppm off its nominal rate, the first
   read of ``LOOP_STATUS``, 3.8 us after the start, already shows the lock
   (run 09). Outside the rf_ref range of the clocks table the loop can show
   lock at a wrong frequency, since its stamp errors can stay below 3/8
   bucket while it slips, so a board that may see such an rf_ref also
   compares ``RATE`` with 2^24 x f(rf_ref) / f(sys_clk).
9. Write ``LINK_ENABLE`` to 0x00FF. ``LOOP_STATUS[15:8]`` shows each link
   locked once its receiver has taken a frame with a good CRC.
10. Write ``CONTROL`` to 0x0005 to clear the counters with the clock gates
    enabled.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Register
     - Reset
     - Value to write
   * - ``RATE_NOMINAL_HI``, ``_LO``
     - 0x57_1328
     - 2^24 x 40 MHz / f(sys_clk), rounded, with the nominal rf_ref
       whatever rf_ref's own frequency. The reset value is 40 MHz at
       117.6 MHz.
   * - ``PHASE_OFFSET_HI``, ``_LO``
     - 0xD9_AFE4
     - 2.5 x the nominal rate, modulo 2^24
   * - ``LOOP_GAIN``
     - 0x0A04
     - ``KP_SHIFT`` 4, ``KI_SHIFT`` 10 unless the loop is retuned
   * - ``CLOSE_AGE``
     - 63
     - 63 at the nominal rf_ref. A lower value drops the oldest hits of a
       full link as late.
   * - ``CONTROL``
     - 0x0001
     - bit 0 set to let the datapath clock gates stop

The testbench starts the chip in the same way up to step 4 (``rst_n`` low
for 250 ns, released 3.1 ns after a sys_clk rise, ``time_sync`` pulsed 24
cycles later). At 117.6 MHz it keeps the reset values with every link enabled
from reset, and starts traffic without waiting for the lock, because its
rf_ref runs at the nominal rate that the loop starts from. At another sys_clk
period it then disables the links, writes the nominal rate and phase offset of
Newquay-EWA interface, section sys_clk frequency, enables the links again and
checks the lock, which adds 27.45 us before traffic.

Resets after start are given in Newquay-EWA interface, section Resets.
``SOFT_RESET[9]`` resets the datapath and leaves the loop locked and the epoch
in place. After ``rst_n`` steps 4 to 10 must be repeated, since the time
counter and the registers are cleared.

Scan
----

``scan_mode`` high selects sys_clk on every clock root, opens every clock gate
and holds every reset inactive. The chip has four chains, each from
``scan_in[i]`` through a quarter of the top's scan flops and then both chains
of partition i to ``scan_out[i]``. The top's share of each chain starts with
one group of falling-edge link capture registers, so a chain shifts in one
cycle fewer than it has flops.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - Chain
     - Top flops
     - Partition flops
     - Flops in all
     - Shift cycles
   * - 0 to 2
     - 2,073
     - 2,623
     - 4,696
     - 4,695
   * - 3
     - 2,074
     - 2,623
     - 4,697
     - 4,696

A partition's two chains hold 1,311 and 1,312 flops. A full load takes
4,696 cycles, 187.8 us at 25 MHz. The lengths are from ``check-scan`` and
``check-scan-top``, which shift a pattern through every chain of the placed
layouts in simulation (runs 07 to 09, run 11 and run 13). ``flow/scan.tcl`` and
``flow/ewa_top/scan.tcl`` stitch the chains in the layout flow, so the RTL
ties ``scan_out`` low.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Content
   * - ``func``
     - All six clocks at their own periods, asynchronous to one another, with
       out_clk_fwd generated on its output port. Port budgets for the link
       data on both edges, ``out_data`` against ``out_clk_fwd``, ``spi_miso``
       and ``time_sync``. The mapping words carry a multicycle of 2 for setup
       and 1 for hold. Each crossing keeps a maximum delay of 8.5 ns without
       clock latency and has its hold check removed. ``scan_mode`` and
       ``scan_en`` are held at 0. The setup check to ``scan_out`` is dropped
       once the chains are stitched, and its hold check stays.
   * - ``shift``
     - ``scan_mode`` set to 1, so every clock root carries sys_clk at 40 ns.
       Every port is timed against sys_clk with the scan window above.

The SDC files are ``flow/ewa_top/ewa_top_func.sdc`` and
``flow/ewa_top/ewa_top_shift.sdc``. Every exception carries its reason beside
it.

Measured after layout
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Item
     - Figure
     - Run
   * - setup and hold slack, partition
     - +0.61 ns, +0.05 ns
     - run 15, sign-off
   * - setup and hold slack, top
     - +0.22 ns, +0.12 ns
     - run 15, sign-off
   * - flat setup slack across both levels
     - +0.22 ns (func), +4.11 ns (shift), hold +0.05 ns
     - run 15, ``check-flat-timing``
   * - standard-cell power of the workload, typical corner
     - 81.76 mW in the spill, 12.18 mW between spills (14.9%)
     - run 15, ``check-idle-power``
   * - synthesized cells
     - partition 14,891, top 40,150, chip 99,714
     - run 15, sign-off ``size``
   * - placed cells after routing
     - partition 19,319 (793 spares), top 54,161 (4,342 spares)
     - run 15, sign-off ``placed_cells``
   * - cell area, partition and top
     - 323,431 um2 and 963,140 um2
     - run 15, sign-off
   * - die area, partition
     - 1,329,164 um2 (1,028.16 x 1,292.76 um)
     - run 15, sign-off ``goals``
   * - DRC and LVS, both levels
     - no DRC marker, LVS clean
     - runs 07 to 09, 11, 13, 14 and 15, sign-off
   * - Activ density of the die
     - 37.45% (minimum 35%)
     - run 15, sign-off ``drc``

Metal-only ECO
--------------

A metal-only fix changes nets between the cells that a routed level already
holds (its spare cells ``spare_*`` and tie cells included) and leaves every
cell, fill, tap and decap in its place. It is written as a connection patch,
a text file with one edit a line and ``#`` comments:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Line
     - Edit
   * - ``create_net NET``
     - a new net
   * - ``connect INST PIN NET``
     - an open pin joins a net
   * - ``disconnect INST PIN``
     - a pin leaves its net
   * - ``move_loads FROM_INST FROM_PIN TO_INST TO_PIN``
     - every load of the net that one output drives moves to the net of
       another output (a tie swap)
   * - ``rename INST NEWNAME``
     - a cell takes a new name (a spare that gains a function)

The stage refuses any other line, so no patch can add, remove, move or
resize a cell. It also refuses a connection of a cell that is neither a
spare nor a tie cell to a net that did not exist before the patch, unless a
spare or tie cell is already on that net, a rewired input that is left open,
and a touched net with loads and no driver or with two drivers. A spare's
output therefore joins its new net before the loads do.

``make part-metal-eco ECO_PATCH=FILE`` and ``make top-metal-eco
ECO_PATCH=FILE ECO_PART_VIEWS=FOLDER`` run the stage on a level. It reads the
base variant's ``6_final.odb``, opens an incremental global route, makes the
edits, destroys the wires of every net whose pins changed, closes the global
route and routes those nets in detail. Antenna violations are cured by metal
bridges alone, and a violation that remains fails the stage with its list.
The stage then compares every cell with the start database, connects the
supplies and writes ``6_1_fill.odb`` with the base's constraints into the
flow variant ``ECO_VARIANT`` (default ``eco``), whose final report and GDS
follow as in the base. The partition's variant also writes its abstract, GDS
and Liberty models into ``build/flow_part/eco/views``. The top's GDS is
merged with the partition GDS in ``ECO_PART_VIEWS`` (the release's views by
default, the drilled partition's for a drill) and sealed and filled as the
base. The base variant's results are not touched.

Each stage folder (``build/flow_part/eco``, ``build/flow_top/eco``) holds the
patch, the log, ``times.log`` with the wall time of every step, and
``masks.txt``, the layers whose drawn shapes differ from the base GDS with
the count of differing polygons on each. That list is the set of masks that
the fix orders. ``flow/mask_diff.py`` compares any two GDS files the same way.
``make part-metal-eco-fails`` shows the stage refusing a cell change and a
new net between existing cells.

The sign-off configurations take a variant (``signoff run
signoff/ewa_part.toml -D variant=NAME``). ``release``, the default, judges
the release's build. ``extra`` adds the extra DRC rules. ``eco`` judges a
partition patch that keeps the release's logic on the ``eco`` variant's
layout. ``drill`` judges the drill's layouts against the netlists
resynthesised from its RTL patch. The last two compare the layout with the
release's final DEF (``[frozen]``: the same cells in the same places, pins
and outline). The drill's inputs stand in ``eco/drill/``: an RTL patch a level
(``ewa_part.rtl.patch``, ``ewa_top.rtl.patch``), a connection patch a level
(``ewa_part.eco``, ``ewa_top.eco``) and a design description a level
(``ewa_part.json``, ``ewa_top.json``). ``make drill-part drill-top
drill-signoff`` builds and judges them.

Open items
----------

In run 37 (commit ``ef463fd``, release 1.9, with release 1.8's RTL) the
partition passes the sign-off command's whole run, and so does the top, on
that partition's views and GDS; every project check passes. Neither level's release run was
made. The top is laid out against the partition's abstract in
``flow/ewa_part/abstract``, whose outline and pins the partition keeps. By
the design's own bench, which alone counts at a release, the partition
catches 19 of 20 control mutants (95%) and 26 of 30 over all modules (86.7%)
in run 37, and the top 15 of its 20 (75%) and 27 of 30 (90%). The figures
with the least margin, from run 37 at the
slow corner with on-chip variation:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Item
     - Figure
     - State
   * - lnk_clk clock-to-data mismatch
     - 0.595 ns (link 3) against under 0.6 ns
     - met, 5 ps of margin; the other links 0.555 to 0.594 ns
   * - sys_clk skew
     - 0.700 ns against 0.8 ns
     - met, 0.1 ns of margin
   * - channels between partitions
     - 29.82 um against 30 um
     - met, 0.18 um of margin
   * - starting utilisation, partition
     - 54.0% against 53% +/- 1 point, in release 1.5's outline
     - met at the edge; logic added to the partition needs a larger outline
       and a new layout of the top
   * - idle standard-cell power
     - 14.7% of full load against 15% (9.818 mW idle, 66.564 mW in the spill, slow corner's Liberty
       and extraction, spare leakage included)
     - met, 0.3 points of margin. Every pin's activity is taken from the
       simulation.
   * - lnk_clk skew within a link
     - 0.295 ns (link 3) against 0.5 ns
     - met, 0.2 ns of margin
   * - longest wait inside a partition against the 64 buckets beyond which
       a wait counts in full
     - 42.4 buckets in the workload run's first two full-window spills
       (run 34)
     - met in every bench run; the bit-error spill was not counted; see
       the specification's Lateness budget
   * - margin of a real hit's bucket start before its judging time
     - 4.84 buckets at 40 MHz, 0.67 bucket at 44 MHz with sys_clk at
       117.6 MHz, for a hit in a frame's 14th word
     - met in every bench run; a placement error of the loop above the
       margin drops such a hit as early; see the specification's Lateness
       budget
   * - surviving mutants
     - in the top's draw of run 37 11, 27, 101, 103, 104 and 106 and in
       the partition's 6; at a release also those in clock gate enables that
       only the gate benches catch
     - each listed with its reason in the README
