ewa_top run 02: link capture branches, shift hold and the clock mux copies
==========================================================================

The layout of record 01 met functional timing, but the project's link clock
check and the sign-off run found three faults.

Link capture
------------

The input pads delay a falling edge about 0.6 ns more than a rising one, on
the link clock and on its data alike (0.107 against 0.692 ns for the clock pad
at the slow corner). The falling-edge capture registers take the falling pad
edge, so they came 0.7 ns after the rest of their receiver, and a rising data
edge reached the capture registers 0.8 to 1.1 ns before their clock:

.. code-block:: text

   lnk_clk7: insertion 1.926 ns, skew 0.703 ns over 244 registers, mismatch 0.880 ns
   FIGURE lnk_clk_skew_ns_slow 0.730
   FIGURE lnk_clk_data_mismatch_ns_slow 1.091

``flow/ewa_top/link_capture.tcl`` runs after the trees are built. It takes
each falling-edge branch straight from its clock mux, on the net of the same
polarity nearest the mux, which brings those registers 0.2 to 0.4 ns earlier
and within 0.3 ns of the rest of their receiver. ``link_delay.tcl`` then
times each capture register on the global routes and puts delay cells on its
data, in rounds with an incremental global route after each, until the middle
of the rising and falling data arrivals lies within 0.13 ns (half the
smallest cell, 0.26 ns) of the clock. Three earlier tries each left some
links outside 0.6 ns: a fixed cell for each edge (links 2 to 4, whose rising
trees are 0.3 to 0.4 ns deeper, at 0.86 ns), and the same adaptive choice on
placement wires at the tree step, aimed 0.25 and 0.3 ns ahead (0.66 and
0.73 ns), because the offset moved by 0 to 0.35 ns from the placement
estimate to the extracted layout, depending on the register.

Shift hold and the clock mux copies
-----------------------------------

In shift the crossings between the clocks' trees become paths of one clock,
which the flow's repair, reading the functional constraints alone, left open:
three scan data inputs missed hold by 0.024 ns at the fast corner. A pass of
hold repair under the shift constraints follows the tree
(``flow/ewa_top/shift_hold.tcl``), now with a margin of 0.15 ns. The tree
builder had copied the SPI clock mux while its test input was off, so the 57
SPI registers had no clock in shift; the tree is now built with
``-no_gate_clones``.

Results
-------

.. code-block:: text

   top: 3_place slow setup WNS -2.461 TNS -25.758, hold WNS -0.503 TNS -46.156 (ns)
   top: 4_cts slow setup WNS 0.256 TNS 0.000, hold WNS 0.362 TNS 0.000 (ns)
   top: 5_1_grt slow setup WNS 0.172 TNS 0.000, hold WNS 0.315 TNS 0.000 (ns)
   top: 6_final slow setup WNS 0.343 TNS 0.000, hold WNS 0.306 TNS 0.000 (ns)
   top: 6_final fast setup WNS 0.877 TNS 0.000, hold WNS 0.130 TNS 0.000 (ns)
   top: 6_final 47751 cells, 884916 um2 of cells
   link capture: round 0, 64 delay cells
   link capture: round 1, 28 delay cells
   link capture: round 2, 2 delay cells
   FIGURE lnk_clk_insertion_ns_slow 1.873
   FIGURE lnk_clk_skew_ns_slow 0.221
   FIGURE lnk_clk_data_mismatch_ns_slow 0.567
   FIGURE lnk_clk_data_mismatch_ns_fast 0.230

======================================  ==============  ==============
figure                                  record 01       record 02
======================================  ==============  ==============
lnk_clk insertion, slow (ns)            2.125           1.873
lnk_clk skew a link, slow (ns)          0.730           0.221
clock-to-data mismatch, slow (ns)       1.091           0.567
clock-to-data mismatch, fast (ns)       0.457           0.230
sign-off setup, worst (ns)              0.456           0.269
sign-off hold, worst (ns)               -0.024          0.068
registers without a clock in shift      57              0
======================================  ==============  ==============

The sign-off run (``--only slack,electrical,sdc,constrained,exceptions``,
``build/signoff_top_timing``) passed all five groups, and a run of the
crossings check with the new ``[[crossing]]`` entries passed too:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 90 s
   PASS  electrical   19 of 19 items passed, 90 s
   PASS  constrained  19 of 19 items passed, 274 s
   PASS  exceptions   3 of 3 items passed, 274 s
   PASS  sdc          31 of 31 items passed, 274 s
   figures: period_ns=8.5 setup_slack_ns=0.26892 hold_slack_ns=0.067604
   PASS  crossings    12 of 12 items passed, 30 s

The worst setup is in the functional mode at the slow corner and the worst
hold in shift at the fast corner (0.068 ns). The scan outputs' setup
exception now stands only once the scan flops are in the netlist, because
the early run on the synthesized netlist, where the outputs are tied low,
failed it as matching no path.

The link figures come from the project's link clock check on the flow's own
extraction (one set of rules for both corners), with the partitions' routed
netlists and parasitics, not from sign-off's parasitics. The sys_clk figures
from the same netlists are 3.92 ns insertion and 1.13 ns skew at the slow
corner (1.71 and 0.45 ns at the fast one). The top's own registers and bucket
banks lie within 0.27 ns of each other (3.55 to 3.81 ns); the rest is the
partition, whose own tree spreads from 2.79 ns at its link buffers' clock pins
to 3.92 ns, against its 0.3 ns share. The project's sys_clk check reads 52 ns there because it takes every
register on the sys_clk network, the SPI registers behind their mux's test
input included, and these report the arrival of their own clock's falling
edge.

Not run: the grid, IR drop, DRC (the router's own check found no violation),
LVS, the antenna deck, power and the project's flat timing script. The three
crossings of scheme ``other`` are listed with their reasons and not verified.
