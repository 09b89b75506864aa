=====================================================
Run 16: metal-only ECO stage on release 1.2's layouts
=====================================================

The ECO stage was tried on the routed partition of release 1.2 (run 14's
build) with ``tests/cases/eco_tie_swap.eco``. The patch moves the bin
memory's ``A_BIST_ADDR[0]`` onto the tie-low cell of ``A_BIST_ADDR[1]`` and
link buffer 0's ``B_BM[2]`` onto the tie-high cell of ``A_BM[3]``, so the
logic stays as it is. The top was then run with an empty patch and the
patched partition's views, to show the merge with a patched partition. Both
ran with ``ECO_THREADS=4``.

.. list-table:: Wall time of each step (s)
   :header-rows: 1

   * - Step
     - ewa_part
     - ewa_top
   * - read, global route opened, edits
     - 0.1
     - 0.3
   * - incremental global and detailed route
     - 0.5
     - 1.2
   * - antenna check, write
     - 0.1
     - 0.3
   * - final report
     - 2.0
     - 2.7
   * - extraction with bond pads
     -
     - 2.0
   * - GDS merge
     - 4.8
     - 12.4
   * - partition views
     - 4.0
     -
   * - seal ring, Activ fill, metal fill, filler
     -
     - 242.7
   * - mask list
     - 28.8
     - 286.6

In the partition four nets were rerouted (``net2319``, ``net2349``, ``net3``
and ``net4``), with no route violation and no antenna violation, and no
cell changed. ``signoff run signoff/ewa_part.toml -D variant=eco --only
frozen,placement,routing`` passed all three checks: ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0,
``nets_rerouted`` is 4, and base layers, pins and outline show 0 changes.
Equivalence was not run.

.. list-table:: Masks that differ from the base
   :header-rows: 1

   * - Layer
     - ewa_part (polygons)
     - ewa_top (polygons)
   * - Metal2.drawing (10/0)
     - 15
     - 60
   * - Metal2.filler (10/22)
     -
     - 116
   * - Via1.drawing (19/0)
     - 2
     - 8
   * - Via2.drawing (29/0)
     - 2
     - 8
   * - Metal3.drawing (30/0)
     - 3
     - 12

The top's list is the partition's four times over, and the top's own metal
fill fills the Metal2 left free by the moved wires. Two copies of the base
partition GDS gave an empty list. ``make part-metal-eco-fails`` refused a
``resize`` line and a new net between two existing cells. The base
variants' results were compared file by file with run 14's and are
unchanged. The top's sign-off variants were only read (``signoff
validate``), and the drill variants have no inputs yet.
