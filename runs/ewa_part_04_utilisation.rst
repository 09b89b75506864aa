ewa_part run 04: starting utilisation and sign-off pass
=======================================================

The partition of run 03 started at 58.2% utilisation, against the 53% of the
requirements. The floorplan script had sized the core from the synthesized
netlist, but the floorplan stage then swaps 2,639 flops for their scan twins
and adds one tie cell for each of 3,271 tied pins. The script now counts both
before it derives the core (38,306 um2 of scan growth, 19,400 um2 of tie
cells), and the utilisation check takes the specification's definition,
standard cells and macros over the core at the floorplan, within one point.

.. code-block:: text

   floorplan: scan flops add 38306 um2, tie cells 19400 um2
   floorplan: cells 297378 um2, memories 381020 um2, die 1028.16 x 1292.76 um
   FIGURE part_utilisation 53.3
   PASS

The whole sign-off run on this layout (commit ``6d44b86``) passed every check
and recorded its figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 67 s
   PASS  mutants      2 of 2 items passed, 221 s
   PASS  rtl          7 of 7 items passed, 301 s
   PASS  lvs          11 of 11 items passed, 330 s
   PASS  drc          3 of 3 items passed, 689 s
   SIGNOFF PASS ewa_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

====================  ==============  ==============
figure                run 03          run 04
====================  ==============  ==============
die (um)              984 x 1240      1028 x 1293
utilisation           58.2%           53.3%
setup slack, slow     0.907 ns        0.826 ns
hold slack            0.058 ns        0.063 ns
power                 17.8 mW         18.3 mW
====================  ==============  ==============

The ``rtl`` check rests 65 of 8,771 compare points, all in the remap
multiplier's partial products, on 20,000 random cycles rather than a proof.
Metal density is not judged at this level, and the SRAMs are black boxes in
DRC and LVS.
