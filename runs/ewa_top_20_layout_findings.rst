Run 20: release 1.3 rebuilt, the extra rules' markers traced and the stricter antenna deck
==========================================================================================

Run 20 is a clean rebuild of commit ``15ee3c7`` (release 1.3's layouts) with
``make -k signoff THREADS=4``, in a clone of its own. Both levels pass and so
does every project check, as in run 15:

.. code-block:: text

   SIGNOFF PASS ewa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ewa_top: 31 passed; not applicable: frozen, rebuilt, faults
   checks: every project check passed on these sign-off runs

Its layouts served the three findings below and the 8.5 ns reference of the
speed grade study (``runs/study_grade.rst``).

Extra rules: minimum metal area markers
---------------------------------------

``signoff run signoff/ewa_top.toml -D variant=extra --only drc`` passed in
107 minutes, and the partition's run in 23 minutes with no marker in any
report. The top's raw report holds the markers of run 15 again:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6436 s
           note: black boxes, not checked inside: ewa_part (passed in build/signoff/ewa_part/report.json)
   extra5.log:  Rule M2.d: 1616 error(s)
                Rule M3.d: 125 error(s)
                Rule M4.d: 27 error(s)

The markers were traced with KLayout scripts against the top's final GDS
(``ewa_top.gds``, with seal ring, fill and filler, the file that a foundry
takes), the partition's own GDS and the copy of the die that the check reads
(``drc/checked.gds`` of the run).

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - Rule
     - Count (P0, P1, P2, P3)
     - Place
     - Cause
   * - M2.d
     - 1,616 (411, 387, 407, 411)
     - inside the partition outlines, at least 14.5 um from their edges,
       none inside an SRAM
     - the check's view of the partition as a black box
   * - M3.d
     - 125 (33, 27, 34, 31)
     - as M2.d
     - as M2.d
   * - M4.d
     - 27 (9, 5, 8, 5)
     - as M2.d
     - as M2.d

No marker lies outside a partition. The six that run 15's record placed
near the pad ring lie in P3, 19.7 to 43.2 um inside its east edge, and
share the cause of the rest.

* A flat scan of merged Metal2, Metal3 and Metal4 over the whole final GDS
  finds no piece under the rules' minimum areas (0.144 um2 on Metal2).
  Neither does the same scan of the partition's GDS.
* Under each marker the final GDS holds one merged shape of 0.1449 um2
  (1,514 markers), 0.1459 to 0.1517 um2 (44) or at least 0.16 um2 (210): a
  wire of ``ewa_part`` joined to the pad of a via cell (``VIA_Via1_YY``,
  ``VIA_Via2_YX``, ``VIA_Via3_XY`` and others), and for 11 Metal2 markers an
  SRAM pin too. The partition's own GDS gives the same areas at all 1,768
  places, and the partition cell in the top's GDS equals it on every layer.
* The check's copy of the die keeps the top's own metal whole but only part
  of each partition's (in P1, 75% of the Metal2 area, 73% of Metal3, 90% of
  Metal4 and none of Via1). A wire there may lack the via pad that it joins
  in the real layout. The same scan of that copy finds exactly 1,768 pieces
  under the minimum area, one at each marker. For example, M2.d at
  (702.795, 761.925; 702.995, 762.445) is a 0.104 um2 wire of ``ewa_part``,
  which in the final GDS merges with its via pad into 0.1449 um2.
* Tiling plays no part: no marker repeats, and the tiled part of the deck
  holds width, space and enclosure checks only.

The markers therefore lie neither in the project's layout nor in a kit cell.
They come from the way the check sees a partition, as a black box of which
only part of the metal is kept, and the command does not count them. The
partition's own extra-rules run judges that metal whole and is clean, so
nothing in the flow needs a fix. Most of these shapes are the router's
minimum-area patches of 0.1449 um2, legal by 0.0009 um2.

The main deck's raw report (``back.lyrdb``) of run 15 and of this run holds
markers of the same kind: 16 of M2.a and 35 of M2.b, all inside the
partitions, beside the 1,590 Pad.fR markers where a bond pad meets its I/O
cell that the command notes. A plain width (0.20 um) and space (0.21 um)
check of merged Metal2 fires at all 51 places in the check's copy and at
none in the final GDS.

Stricter antenna deck
---------------------

The kit's ``antenna.drc`` was copied outside the repository with the
stricter counting that the sign-off notes give (a gate whose driver joins
it only through a higher metal counts as undriven) and run with KLayout on
each level's final GDS. The copy was first run on two small layouts: an
inverter gate on a 40 x 40 um Metal2 plate joined to a driver only through
Metal3 fires Ant.b in the stricter copy (12 markers) and passes the kit's
deck, and the same plate with no driver fires both.

.. list-table::
   :header-rows: 1

   * - Level
     - GDS
     - Time
     - Markers
   * - ``ewa_part``
     - ``6_final.gds``
     - 5 minutes
     - 0
   * - ``ewa_top``
     - ``ewa_top.gds``, with the four partitions
     - 52 minutes (4.2 GB)
     - 0

Nothing fires at either level, so there is nothing to fix or list. A
second copy with the bar lowered to 100 shows the margin: the highest ratio
is 199.8 at the top (``u_bucket_buffer.dout_q[112]``, 165.6 of it on
Metal3), 196.5 in the partition and 192.7 on a net across the partition's
edge (``rx1_data[26]``), against the limit of 200. Metal that a later ECO
adds can therefore cross the limit unseen by the ECO stage's own antenna
check, so the stricter copy is to be run again after any ECO. The
partition's flow puts an antenna diode beside each of its inputs, since the
top's wires reach them through an abstract without antenna values.

Drill: 8 or 9 rerouted nets
---------------------------

``make drill-part THREADS=4`` on this build gave run 17's stage again, with
``eco: nets rerouted 8`` (the nets whose wires ``flow/eco.tcl`` destroys),
and ``signoff run signoff/ewa_part.toml -D variant=drill --only frozen``
gave ``nets_rerouted`` 9 (every net whose routing in the drill's final DEF
differs from the release's). A comparison of the two DEFs' NETS sections
finds the ninth:

.. list-table::
   :header-rows: 1

   * - Net
     - Segments before / after
     - Destroyed by the ECO stage
   * - ``clknet_leaf_23_sys_clk``, ``net6755``, ``spare_9_4_low``
     - 16 / 22, 4 / 12, 78 / 53
     - yes (pins changed)
   * - ``strobe_first``, ``strobe_first_n``, ``strobe_level``,
       ``strobe_level_high``, ``strobe_level_n``
     - new nets, 7 each
     - yes
   * - ``time_count[2]``
     - 26 / 30
     - no

``time_count[2]``'s vertical Metal2 wire at x = 574.56 um jogs one track
east between y = 1219.26 and 1220.94 um, beside the new Via1 of
``strobe_level``: the router's first pass left one Metal2 short there and
its second pass cleared it by moving this neighbour. So run 17's text counts
what the ECO stage rerouted and its frozen table what changed, the
neighbour included.

Not run
-------

``make drill-top``, the drill's whole sign-off and the stricter deck or the
extra rules on the drill's layouts were not run. The analysis scripts ran
once each and are not kept in the repository. The check's choice of which
partition metal it keeps was not examined beyond the figures above.
