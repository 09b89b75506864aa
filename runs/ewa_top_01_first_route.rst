ewa_top run 01: from global placement to a routed top
=====================================================

The top was taken from global placement through repair, clock trees, global
and detailed routing to GDS for the first time, on the routed partition's
views (LEF, GDS and a Liberty model for each corner) in place of the
provisional abstract. The partition is now 1028.16 x 1292.76 um, so P3's east
side lies at 3624 um and overlaps the south end of the east output strip.

Channel mouth
-------------

At global placement the trial route put 146 nets across the P0/P1 channel at
x = 1355 um, 104% of its 140 tracks. Besides the 79 ``map_`` nets of P1, which
leave its north edge into the channel, about 55 were buffer nets of the
``scan_en`` and datapath reset trees running west to receivers 1 and 2.

Two causes stood behind them. Synthesis buffers its high-fanout nets without
knowing where the loads will stand. And the receivers' strips are exclusive
fences, so every buffer that the placer, the repairs or the tree builder adds
is kept outside them: the trees into the west strips were built at the east
mouth of the channel and their wires ran through it. A trial that put the new
buffers into the fence of their loads moved them by up to 1 mm in
legalisation and left a reset path of 13.3 ns through 50 buffers, and the
regions' inclusive type is kept as exclusive by the legaliser.

The fix takes the synthesis buffers out at the floorplan
(``REMOVE_ABC_BUFFERS = 1``) and releases the fences once global placement
has put each receiver beside its pads (``flow/ewa_top/repair.tcl``), so that
the repair builds each tree from its loads' places. ``scan_en`` and
``scan_mode`` get their trees there as well, because the stock repair leaves
the nets of ports under case analysis unbuffered. After the tree and the
repairs the channel script counts at most 104 nets across the P0/P1 channel
(74%), 106 across P1/P2 (87%) and 99 across P2/P3 (81%); at global placement,
before the fences are released, it still counts 154 (110%). Its remaining overflow lay in the north
ends of the P1/P2 and P2/P3 channels (28 of 26 tracks on Metal2 and Metal4),
where P1's and P2's ``mrg_``, ``cfg_`` and ``sts_`` pins leave northwards.
That came from the 0.15 reserve, which the channels don't need since they hold
no cells; the platform's 0.05 removed it.

sys_clk tree
------------

The tree builder took sys_clk through the test input of every clock mux and
built one tree of 53 to 56 levels over all domains: 3.1 to 9.3 ns with the
muxes, and 4.8 to 6.8 ns with a distance of 160 um between buffers. The link
receivers' trees were part of it, with 1.6 to 2.5 mm of wire each. The test
inputs now leave the sys_clk net while the trees are built
(``clock_mux_split.tcl``) and are joined afterwards to the sys_clk tree net
whose arrival best matches the mean of the sys_clk registers less the
receiver's own tree (``clock_mux_join.tcl``). Without the distance setting and
with ``-max_skew 0.4`` the tree became:

.. code-block:: text

   top sys_clk           6169  min 4.137  max 4.543
   u_bucket0..3          4.006 to 4.016
   u_part0..3 sys_clk    2.199 to 2.270   (Liberty tree 1.14 to 1.88 inside)
   lnk_clk0..7           1.20 to 1.50 at the rising-edge registers

These are estimates on placement wires at the slow corner with OCV.

Constraints
-----------

``time_sync`` is timed at the pins, 5.0 to 7.0 ns after the sys_clk rise, and
its capture register is fenced beside its pad. The scan outputs carry nothing
in the functional mode: their setup check is dropped there (hold stays), since
P1's chain runs about 4 mm to its north pad through an Out4mA pad (arrival
9.7 ns against 8.25). In shift the tester changes the inputs a quarter
period after the rise, which was the maximum and is now the minimum too; with
0 ns the scan enable missed hold at all 5839 scan flops by up to 1.6 ns.

Results
-------

.. code-block:: text

   top: 3_place slow setup WNS -1.562 TNS -15.267, hold WNS -0.498 TNS -46.928 (ns)
   top: 4_cts slow setup WNS 0.220 TNS 0.000, hold WNS 0.228 TNS 0.000 (ns)
   top: 5_1_grt slow setup WNS 0.551 TNS 0.000, hold WNS 0.226 TNS 0.000 (ns)
   top: 6_final slow setup WNS 0.515 TNS 0.000, hold WNS 0.203 TNS 0.000 (ns)
   top: 6_final fast setup WNS 0.968 TNS 0.000, hold WNS 0.074 TNS 0.000 (ns)
   [INFO DRT-0199]   Number of violations = 0.

=====================================  ==============  ==============
figure                                 before          after
=====================================  ==============  ==============
nets across the P0/P1 channel          146 (104%)      104 (74%)
global route overflow (tracks)         not run         0
sys_clk latency, top registers (ns)    3.1 to 9.3      4.1 to 4.5
slow setup WNS at global route (ns)    -8.29 (placed)  0.551
detailed route violations              not run         0
=====================================  ==============  ==============

The sign-off run (``--only slack,electrical,sdc,constrained,exceptions``)
passed electrical and exceptions. It failed slack on three scan data inputs
in shift at the fast corner (-0.024 ns), sdc on ports without a
``[[timing.port]]`` entry (scan and SPI inputs, scan output loads, every port
in shift), and constrained on the 57 SPI registers, which had no clock in
shift: the tree builder had copied the SPI clock mux while its test input was
off, and the copies never got it. Record 02 takes these up.

Not run here: the crossings, the grid, IR drop, DRC and LVS, and the project's
flat timing. Figures rest on the partition's routed views as given; the
partition's timing model is not flat timing.
