Run 37: pad ring contacts and antennas across the levels
=========================================================

Two faults of release 1.8's top GDS lie where the sign-off command does not
look. The kit's IOVdd pad breaks the contact spacing rule Cnt.b against the
Vss pad that abuts it, and one net into a partition breaks the antenna
limit once the metal and gates inside the partition are counted. Run 37
reorders the east pad row, places antenna diodes at the pins that the
abstract and the SRAM views hide, adds two project checks that read the
final GDS, lays out both levels again and signs them off: ``ewa_part``
SIGNOFF PASS (29 checks) and ``ewa_top`` SIGNOFF PASS (30 checks) in whole
runs on the inputs of ``ef463fd``. The flows ran
with ``THREADS=4`` (partition) and ``TOP_THREADS=8`` (top).

Pad ring
--------

The sign-off command takes the kit's pads as black boxes, so it reads no
rule between the shapes of two abutting pads. The kit's main deck, run on
the ring's pad cells, corners, fillers and bond pads as the GDS places them,
gave 41 Cnt.b markers (contact space 0.18 um) at y = 399.9 um, x 3759 to
3772 um, where IOVDD (360) met VSS (440) on the east edge. Fifteen pairs of
the ring's pad cells, each abutted alone, showed the break only for an
IOVdd pad with a Vss pad on its right side. The east row is full (42 pads
at 80 um), so no filler fits between them, and the two pads swap places.
The placement and trees through clock tree synthesis are unchanged by it.

Antennas
--------

The kit's antenna deck, changed so that a diode or driver counts only from
the layer on which it joins the net, found one net over the limit of 200 on
the whole top GDS: two gates of partition u_part1 at (1071.5, 777 to 779) um,
on an ``rx1_data`` input, ratio 233.8 from Metal4 up. The partition's diode
beside the input pin joins the cells behind it only through Metal5, and
neither level's antenna check sees the other's wire. Both levels now place
diodes before global route: the partition at each input pin, at each cell
input that an input pin drives and at each SRAM input that logic drives;
the top at each cell input that a partition output drives, at each
partition input with a row within 20 um and at each bucket bank input.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.8
     - Run 37
   * - Cnt.b markers in the pad ring (main deck)
     - 41
     - 0
   * - markers of the maximal deck in the pad ring, required rules
     - 0
     - 0
   * - antenna markers, stricter deck, whole top GDS
     - 8 (one net, ratio 233.8)
     - 0
   * - antenna diodes, partition
     - 173
     - 504
   * - antenna diodes, top (placed by the flow)
     - 0
     - 858

The diodes left the partition's timing better and the top's as it was:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 36
     - Run 37
   * - partition setup and hold slack (sign-off)
     - +0.557, +0.084 ns
     - +0.781, +0.081 ns
   * - partition placed cells
     - 20,198
     - 20,551
   * - top setup and hold slack (sign-off)
     - +0.359, +0.112 ns
     - +0.380, +0.102 ns
   * - flat setup (func, shift) and hold
     - +0.358, +3.798, +0.085 ns
     - +0.379, +3.920, +0.081 ns
   * - sys_clk insertion and skew, flat
     - 4.473, 0.703 ns
     - 4.485, 0.700 ns
   * - lnk_clk insertion, skew, worst mismatch (slow)
     - 1.825, 0.295, 0.600 ns (link 2, 0.59984)
     - 1.826, 0.295, 0.595 ns (link 3)
   * - idle power
     - 14.7% (9.795 against 66.584 mW)
     - 14.7% (9.818 against 66.564 mW)

Checks
------

``make check-pad-ring`` and ``make check-antenna`` ran on the final GDS of
this build (``build/flow_top/.../ewa_top.gds``, with fill) and passed. The
pad ring check took 14 minutes (main deck 8, maximal deck 6); the antenna
check took 56 minutes beside the sign-off runs, against 24 minutes for the
same deck on the GDS before fill. Both checks were seen to fail on release
1.8's layout, the pad ring check with 41 Cnt.b markers on its GDS and the
antenna deck with the net above on its GDS before fill, and each on its own
case in ``tests/cases`` (``make checks-fail``). Excerpt of the pad ring check::

    markers: build/checks/pad_ring/main.lyrdb: 1602
      Pad.fR_M2: 922 (recommended) at (1989.670, 143.000) in ewa_top_pad_ring
      metal1_pin_Offgrid: 12 (allowed) at (0.865, 18.957) in sg13g2_Clamp_P15N15D
    markers: build/checks/pad_ring/maximal.lyrdb: 655
      Pad.d1R: 79 (recommended) at (3543.442, 3854.000) in ewa_top_pad_ring
      Pad.kR: 576 (recommended) at (58.570, -11.430) in bondpad_CDNS_701964819630:r0
    markers: none

The checks that read the whole runs' files (sys_clk, lnk_clk, flat timing,
idle power) ran on this build's partition run and on an ``--only`` run of
the same top layout (``slack,electrical,clocks,antenna,routing,placement,
parasitics,corners``: setup +0.381, hold +0.102 ns), made before the top's
whole run had finished, and again on the whole runs' files, with the same
figures.

Not checked
-----------

The pad ring check leaves out the seal ring, the fill and the router's wires
at the pads, which the sign-off command's DRC of the whole die covers, and
counts the kit's recommended rules without judging them. Pad.d1R (79, the
bond pad's opening within 11.2 um of a pad cell's Activ) and Pad.fR
(the bond pad's exit metal) come from the bond pads as ``place_bondpad``
puts them over the pad cells' outer ends; they were not traced further.
``signoff run --release`` and ``make handoff`` were not run.
