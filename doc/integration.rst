===============================
Newquay-EWA integration notes
===============================

Newquay-EWA is handed to chip integration as a signed-off die with its pad
ring and seal ring. These notes list the hand-off views, the pads and the
constraints, with the figures that the routed layout gives.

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

Pad list
--------

Pad instances are named ``u_pad_<port>`` or ``u_pad_<port>_<bit>``. Corner
cells and fillers are added by the floorplan script. The exact positions of
all 124 pads and bond pads on the 4000 um square die are in
``doc/ewa_top_pads.csv``, written by ``make top-pads`` from the routed
database (``flow/ewa_top/pad_coordinates.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Pads
     - Signals, in order
   * - west
     - 28
     - links 0 to 3 from north to south, each with its clock between its
       lanes, and 8 supply pads
   * - south
     - 28
     - links 4 to 7 from west to east, each with its clock between its lanes,
       and 8 supply pads
   * - east
     - 42
     - ``out_clk``, ``out_clk_fwd``, ``out_data[31:0]`` and 8 supply pads
   * - north
     - 26
     - ``sys_clk``, ``rf_ref``, ``rst_n``, ``time_sync``, the four SPI
       signals, the ten scan signals and 8 supply pads

Each edge carries at least two core supply pairs (IOPadVdd, IOPadVss) and two
I/O supply pairs (IOPadIOVdd, IOPadIOVss). The exact positions are taken from
the routed database.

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
       and 1 for hold. Each crossing keeps a maximum delay without clock
       latency and has its hold check removed. ``scan_mode`` is held at 0 and
       ``scan_en`` is left free, so the chains' hold paths are timed.
   * - ``shift``
     - ``scan_mode`` set to 1, so every clock root carries sys_clk at 40 ns.
       Every port is timed against sys_clk.

Every exception carries its reason beside it in the SDC.

Measured after layout
---------------------

The figures below come from the whole sign-off runs and the project's own
checks on the routed layout (``runs/``, README table).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - sys_clk insertion and skew, flat, slow corner
     - 4.24 ns to the latest register, 0.75 ns spread
   * - lnk_clk insertion, skew and clock-to-data mismatch
     - 2.16, 0.39 and 0.58 ns at slow; 0.86, 0.17 and 0.22 ns at fast
   * - static IR drop
     - partition 0.05%, top as in the README table
   * - standard-cell power of the workload
     - 91.1 mW in the spill, 23.6 mW between spills
   * - synthesized cells
     - partition 14,924, top as in the README table

``time_sync`` window
--------------------

The constraints drive ``time_sync`` from 5.0 to 7.0 ns after the sys_clk rise
at the pins, and the sign-off command times it so in both modes at the slow
and fast corners. ``check-flat-timing`` gives the slack from the pin across
both levels, with extracted parasitics, on the layout signed off at commit
``7a50750`` (run 08):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mode and corner
     - setup slack (from 7.0 ns)
     - hold slack (from 5.0 ns)
   * - func, slow
     - 1.914 ns
     - 2.835 ns
   * - func, fast
     - 1.565 ns
     - 4.063 ns

The board may therefore change ``time_sync`` at any time from 2.17 ns
(5.0 ns less the smaller hold slack) to 8.57 ns (7.0 ns plus the smaller
setup slack) after a sys_clk rise at the pins, and the next rise captures
the new value. Put the other way, the value must be stable at the pins from
0.07 ns to 2.17 ns after the rise that captures it, since the clock reaches
the capture register later than the pin. The time counter reads 0 in the
cycle that the capturing rise begins (interface, Time synchronisation), so a
board that keeps to this window at both corners sets the epoch in a known
cycle.
