Run 10 trial: ECO corners and Activ filler
==========================================

Two margins of the top were thin after run 08: the link clock-to-data
mismatch at the slow corner (0.578 ns against 0.6 ns) and the die's Activ
density (35.52% against 35%). The run started from the routed top of commit
``0831635`` and redid only the ECO stage, the final stage and the GDS.

ECO corners
-----------

The link capture and shift hold ECOs read one nominal extraction for both
corners, while the sign-off command times the slow corner with maximum RC and
the fast one with minimum RC. The kit's extraction rules are nominal only, so
the sign-off command scales their capacitance by 1.12 and 0.88 and takes each
via's resistance from the technology LEF. The flow's database held the
platform's RC settings, 2 ohm a cut on Via1 to Via4 against the LEF's 20 ohm,
and the extraction read them from there. The link ECO therefore saw every
capture register's rising data edge about 0.06 ns nearer its clock than
sign-off did, and left registers at up to 0.578 ns while aiming at 0.55 ns.

The top's extraction now restores the LEF's cut resistances (``63a41f2``),
and the ECO stage writes a slow and a fast copy of the parasitics with the
scaled capacitance. The link ECO reads the slow copy, and the hold ECO reads
both from a second extraction made after the link delay cells (``165c99b``).
On the same routes the link ECO then found 11 registers above its aim
instead of 4:

.. code-block:: text

   eco: u_link_rx5/u_capture.rise_data[3]$_DFF_P_ data -0.643 +0.147 ns against its clock, sg13g2_dlygate4sd1_1
   eco: 11 link delay cells

The rising and falling data edges of one register lie 0.70 to 0.80 ns
apart at the slow corner, so no register can be brought under about
0.40 ns. The aim of 0.55 ns left registers just under it, and a rebuild's
routes could carry them over 0.6 ns. The aim is now 0.45 ns (``6cebb9c``).
Each register above it gets the one delay cell that lowers its worse edge
most, which trades the early rising edge against the late falling edge.
37 registers got a cell, 31 of them a buf_1. The one cost seen in sign-off
is 16 ps of setup slack on a reset recovery path beside the rerouted nets
(``u_reset_ctrl.data_hold_n`` to ``u_link_rx7/u_fifo.u_rd_reset_sync.stage2``).

Activ filler
------------

The filler kept each square 1.6 um from every cell outline, via cells
included, and placed 4 um squares on one grid from the die's origin, then
1.6 um squares. Via cells hold only metal and cuts, which no filler rule
names, yet their outlines put some 3,600 holes into the room. The filler
now keeps the kit's largest filler spacing (1.1 um) from cells with device
layers only, and fills in passes of 5, 4, 3, 2, 1.6 and 1 um squares, the
kit's widest to its narrowest, 1 um apart, each pass on a grid aligned to
each piece of room that the last one left (``243b8f9``). The room grew from
1.55 to 1.69 mm2, and 84% of it now lies under a 5 um tile. Since the
squares take every size that the rules allow and follow the room's own
shape, the margin no longer rests on how one layout meets the die's grid.

.. code-block:: text

   activ fill: 5 um squares, 39240 tiles
   activ fill: 46473 tiles, 1.047 mm2 of Activ filler
   Activ      Density % = 37.31%  [Min = 35.00%,  Max = 55.00%]

The 5 um squares fill 69% of their tiles, above the 65% limit for an 800 um
window (AFil.g3), but the room is strips and channels, and no window marker
was found.

Results
-------

Mismatch from ``check-link-clock`` on the parasitics of a sign-off run
``--only timing`` of each layout (``CHECK_TOP_ROUTED`` set to that run's
folder), density from ``--only drc`` (``build/so_top_drc``, drc PASS, the
1,590 Pad.fR markers noted as before):

=======================================  =========  =========  =========
figure                                   run 08     165c99b    6cebb9c
=======================================  =========  =========  =========
clock-to-data mismatch, slow (ns)        0.578      0.535      0.448
clock-to-data mismatch, fast (ns)        0.219      0.208      0.210
lnk_clk insertion, skew, slow (ns)       2.158,     2.158,     2.158,
                                         0.394      0.394      0.394
link delay cells of the ECO              4          11         37
hold buffers of the ECO                  31         21         21
sign-off setup, worst (ns)               0.391      0.391      0.375
sign-off hold, worst (ns)                0.111      0.111      0.111
Activ density                            35.52%                37.31%
=======================================  =========  =========  =========

The sign-off timing runs (``--only timing``: parasitics, electrical, slack,
corners, constrained, clocks, exceptions, sdc) passed on all three layouts.

LVS of the new GDS, with filler now under via cells, passed
(``--only lvs``, ``build/so_top_lvs``, 26 of 26 items). Not checked here:
the whole sign-off run and the project's other checks on the new layout.
The link ECO judges the slow corner alone, and the fast corner is left to
``check-link-clock``. The figures of ``README.rst`` still show run 08.
