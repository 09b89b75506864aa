ewa_top run 03: bond pad views, one pin a port and Activ fill
=============================================================

The routed top of record 02 was taken through the layout checks and the
decks for the first time (``--only layout,decks``, ``build/signoff_top_layout``).
Placement, antenna, the grid and LVS passed. Three faults of the layout
remained, and the power and IR checks stopped on the workload's SPI clock,
which lies outside this record.

Bond pads
---------

The kit ships ``bondpad_70x70`` with a LEF and a GDS but no Liberty and no
Verilog model, so the macros check stopped on both views:

.. code-block:: text

   error liberty/bondpad_70x70: its [[macro]] needs a lib
   error model/bondpad_70x70: macro bondpad_70x70 has no behavioural model: name one as model in its [[macro]]

The bond pads stay cells of the layout. The decks know the kit's bond pad as a
cell beside its I/O cell, and the Pad.fR markers where the two meet are noted
there and not counted; shapes added to the GDS alone would be a bond pad of the
project's own, whose markers count. The pad's views are the project's
(``flow/ewa_top/views/bondpad_70x70.lib`` and ``.v``), with its one pin
``pad`` as an input, as the LEF reads without a direction. The kit models the
bond pad as a bare node, so the pin has no capacitance and the cell no
leakage.

One pin a port
--------------

The router's checker stopped on the first signal port:

.. code-block:: text

   [ERROR DRT-0302] Unsupported multiple pins on bterm lnk_clk[0]

Every signal port had two pins: the 70 um square on the bond pad, which
``place_bondpad`` makes when it joins the bond pad to the pad's net, and the
3 um strip at the outer edge of the I/O cell, which ``place_io_terminals``
added on top. The pad ring script no longer calls ``place_io_terminals``, so
each of the 92 signal ports has exactly one pin, on its bond pad, where its
label goes into the GDS. The four supply ports keep one pin on each of their
eight pads, which the checker skips.

Density
-------

The flow's GDS is filled on the metals alone, by the kit's script. The
density deck then found Activ at 30.75% of the die against the 35% minimum
(AFil.g), Metal1 at 33.95% against 35% (M1.j), and 800 um windows under the
25% minimum on every lower metal, 12 to 20 of them each, all in the top's own
region and its channels:

.. code-block:: text

   Activ      Density % = 30.75%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 17.65%  [Min = 15.00%]
   Metal1     Density % = 33.95%  [Min = 35.00%,  Max = 60.00%]
   M1Fil.h  window (2400, 2800) to (3200, 3600): 15.149%
   M2Fil.h  window (2000, 2400) to (2800, 3200): 20.705%

Activ and Metal1 can only come from the top cell or from the cells. The fill
cells carry 37% Activ of their own, the partitions 31%, and the bond pads
none, so the shortfall of 0.68 mm2 must be placed in the room between cells.
``flow/ewa_top/activ_fill.py`` now places Activ filler after the seal ring
and before the metal fill, over the room inside the seal ring that lies at
least 1.1 um from every cell's outline: 4 um squares in 5 um tiles on one
grid from the die's origin, then 1.6 um squares in 2.6 um tiles in what is
left. It takes about 30 s and adds 0.755 mm2 (65,748 tiles), which brought
the die to 35.53%. Because no tile lies over a cell, no device
layer is added to any transistor. GatPoly needs no fill.

The metal windows are not mended here. The kit's metal fill keeps 1.5 um
(Metal1 and Metal2) or 2 um (Metal3 to Metal5) from every shape and fills in
squares of 1 um and more, so over the rows, whose rails stand 3.78 um apart,
and among the top's routes it adds little.

Pad ring and partitions
-----------------------

The pads abut along the east edge without fillers, and neither the main rules
nor the well rules marked them, so the east edge keeps its eight supply pads.
The Pad.fR markers (1,590 of them) all lie where a bond pad meets its I/O
cell, and are noted and not counted.

The back-end rules found M2.a and M2.b markers at the same places inside all
four partitions, and nowhere else: 5 nm steps of Metal2 in the partition's
own GDS, where a Via2 pad of 0.21 um sits on a 0.2 um wire, or a 5 nm patch
stands beside one. The first run found 10 and 27 of them in the partition's
earlier GDS, the second 13 and 44 in the rebuilt one, at other places
(for example a 0.005 by 0.13 um patch at 568.70, 1094.25 um in the partition).
The top counts no marker inside the partition, a black box that passed its
own decks on the same GDS, where none of these steps was marked. Why the
top's run marks them was not traced.

Results
-------

The top was rebuilt from synthesis on the partition's new views, and signed
off again (``--only layout,decks``, ``build/signoff_top_layout2``):

.. code-block:: text

   top: 6_final slow setup WNS 0.459 TNS 0.000, hold WNS 0.341 TNS 0.000 (ns)
   top: 6_final fast setup WNS 0.932 TNS 0.000, hold WNS 0.125 TNS 0.000 (ns)
   top: 6_final 48145 cells, 895093 um2 of cells
   activ fill: 65748 tiles, 0.755 mm2 of Activ filler
   PASS  routing      4 of 4 items passed, 581 s
   PASS  macros       15 of 15 items passed, 636 s
   PASS  power        14 of 14 items passed, 683 s

==============  =======================================  ==========================
check           first run                                second run
==============  =======================================  ==========================
placement       PASS                                     PASS
antenna         PASS                                     PASS
grid            PASS                                     PASS
macros          ERROR (bond pad lib and model)           PASS
routing         ERROR (DRT-0302, two pins a port)        PASS
power           FAIL (workload's spi_sck period)         PASS
ir              ERROR (no power)                         PASS
drc             FAIL (AFil.g, M1.j, M1Fil.h to M5Fil.h)  FAIL (M1.j, M1Fil.h to M5Fil.h)
lvs             PASS                                     PASS
==============  =======================================  ==========================

In the second run the front-end rules, the Activ filler rules among them, and
the well rules found nothing, and the back-end rules found only the
partition's M2.a and M2.b steps and the noted Pad.fR markers. IR drop and LVS
passed, the ports now labelled on their bond pads alone. The density deck
passed Activ and failed the metals as before:

.. code-block:: text

   Activ      Density % = 35.53%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 34.02%  [Min = 35.00%,  Max = 60.00%]
   fail rule/M1.j: 1
   fail rule/M1Fil.h: 14
   fail rule/M2Fil.h: 16
   fail rule/M3Fil.h: 21
   fail rule/M4Fil.h: 18
   fail rule/M5Fil.h: 12

The metal density stays open: it needs a metal fill of the project's own that
comes nearer to the wires and fills between the rails. The power check now
runs the workload's SPI clock at the signed-off period, a change outside this
record. The antenna check reads no gate area for the bond pad's pin, as for
the kit's output pads.
