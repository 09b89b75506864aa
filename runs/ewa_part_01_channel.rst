ewa_part run 01: empty logic channel between the link buffers
=============================================================

The first run of the partition past global placement reached global routing
with timing met at the slow corner (0.433 ns of setup slack) but with 959
tracks over the router's adjusted capacity on 313 gcell edges. Nearly all of it
was vertical demand in the 30 um strip between the west die edge and the two
link buffer memories, and at the east end of the upper memory.

.. code-block:: text

   part: 5_1_grt slow setup WNS 0.433 TNS 0.000, hold WNS 0.203 TNS 0.000 (ns)
   part: 5_1_grt fast setup WNS 2.209 TNS 0.000, hold WNS 0.099 TNS 0.000 (ns)

Overflow by region, in tracks, from the congestion report:

==================  ===========================  ========
direction           region (um)                  tracks
==================  ===========================  ========
vertical            x 0 to 100, y 400 to 500     392
vertical            x 0 to 100, y 500 to 600     349
vertical            x 0 to 100, y 300 to 400     152
vertical            x 700 to 800, y 500 to 600   55
==================  ===========================  ========

Cause
-----

The layout picture showed the channel between the two link buffer memories
almost bare. It held 160 um2 of cells after global placement, against 28,000
um2 in the first rows above the upper memory. The write and read logic of the
upper link buffer (its ``A_DIN`` drivers and ``dout`` registers) sat above that
memory, so every wire to its pins, which face the channel, ran down the west
strip or round its east end. The input registers ``rx_data`` went with them.

The macro placer of the floorplan stage, run on memories that the floorplan
generator had already fixed, added its own halo of ``MACRO_PLACE_HALO``
(20 um) as soft blockages. On the 120 um gap between the link buffers it
covered the whole channel (273.79 to 354.22 um), and global placement kept off
it. Taking the scan chains off and placing again, which was tried first, left
the registers where they were, so the chains were not the cause.

Fix
---

``MACRO_PLACE_HALO`` is 0 0 in the floorplan settings. The keep-outs stay the
generator's own hard blockages and cut rows, which global placement and the
detailed placer both honour.

=====================================  ============  ============
figure at global route                 before        after
=====================================  ============  ============
cells in the channel (um2)             160           25,605
overflow (tracks over adjusted)        959           2
slow setup WNS (ns)                    0.433         0.909
fast hold WNS (ns)                     0.099         0.100
wire length (um)                       1,555,744     1,452,276
=====================================  ============  ============

The change lies in the floorplan stage, so it reruns the flow that CI checks.
The rx1 pins on the south edge remain under the lower link buffer memory, which
fills the south-west corner, so their wires still run round it. That is left to
the floorplan generator.
