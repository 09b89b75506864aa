ewa_top run 05: first whole sign-off of the top, and its fixes
==============================================================

The partition's whole run passed every check on the committed GDS
(``signoff run signoff/ewa_part.toml --record``, SIGNOFF PASS), so the top
could be run whole for the first time (``build/signoff/ewa_top``, commit
``a04081b``). It took 39 minutes, most of them in DRC and LVS.

.. code-block:: text

   FAIL  crossings    10 of 12 items passed
   FAIL  slack        40 of 42 items passed
   FAIL  gatesim      0 of 24 items passed
   FAIL  equiv        5 of 6 items passed
   FAIL  rtl          4 of 6 items passed
   OPEN  drc          3 of 9 items passed
   PASS  levels       (partition run says PASS on the same GDS and RTL)
   SIGNOFF FAIL ewa_top (not signed off): 23 passed; failed: gatesim, equiv,
   rtl, crossings, slack, levels, record; open: drc

``levels`` and ``record`` failed only because their pending rows had nothing
left to cover. Every other check that had never run on the top (bench,
coverage, mutants, size, structure, corners, parasitics, clocks, macros,
power, ir, lvs, goals) passed.

Findings and fixes
------------------

gatesim
   Every netlist run stopped in the first sys_clk cycle on an assertion in the
   partition's RTL (``window_directory.sv``, ``lookup_current``). At the top
   the partitions run as RTL behind the synthesized top, all registers start
   at random values, and the partitions' reset comes through two plain
   registers after the reset synchroniser, so it reads as released for the
   first two cycles. The bench now turns assertions off at the start of each
   chip reset and on after 150 ns of reset. 24 of 24 pass.

equiv and rtl
   The chip's scan stitching rewires the partitions' ``scan_in`` pins, which
   then differed from the RTL at the macro inputs (8 of 1,316). They carry
   nothing with ``scan_en`` at 0, so the ``[[inserted]]`` entry holds them at 0
   as it holds ``scan_en``. With that, the 20 loop filter registers that had
   been undecided beside the differences were proved too: 6 of 6 each.

crossings
   The stitching by location now ends chain 3's top segment on
   ``u_out_phy.word_q[15]`` instead of ``data_q[31]``, so the chain's entry
   into partition 3 names any ``u_out_phy`` register.

slack
   Shift hold missed by 17 ps at typical and fast, on one scan hop from
   ``u_link_rx7``'s sys side into its FIFO, where the routed sys_clk and lnk_clk
   trees took 0.17 ns of the 0.15 ns margin that the repair after the tree
   had left. A margin of 0.25 ns there added 8,440 hold buffers (9,616 shift
   endpoints under it), so the margin stays and a new ECO stage repairs the
   rest on the routed database with its extracted parasitics: placed cells
   locked, 51 buffers for 2 endpoints, their nets routed again without
   violations.

The clean rebuild (``make signoff`` from a fresh worktree) then showed three
faults of the project's own checks and one of the configuration:

link clock-to-data mismatch
   0.602 ns at slow on link 5's rising-edge capture of lanes 20 and 21,
   against 0.6 ns: the delay cells are chosen on the global routes, and the
   extracted layout moved those clocks by 0.06 ns. A second ECO pass, ahead
   of the hold pass, gives each capture register whose data edge lies over
   0.55 ns from its clock one more delay cell (2 buffers). Mismatch 0.529 ns
   at slow, 0.202 ns at fast.

pad library
   The ``[[macro]]`` entry of the pad cells named no Liberty, so the timer read
   the platform's 1.35 V core pad library after each corner's 1.08 V one and
   timed every pad with it: sys_clk's input pad took 0.54 ns at slow where
   the 1.08 V tables give 0.82 ns. The flat timing script, which reads the
   1.08 V tables, missed shift setup on ``out_clk_fwd`` by 0.64 ns where the
   sign-off command had passed it by 0.08 ns. The entry now names the kit's
   pad library of each corner. The tester strobes only the scan outputs in
   shift, so the functional outputs are held to the period there instead of a
   quarter of it.

channel check
   From a clean checkout the check looked for the partition's LEF in places
   that only older builds had filled. It reads the view step's LEF now, and
   its refusal run reads an outline in ``tests/cases`` so that it fails on
   the channel and not on a missing file.

==============================  ===============  ===============
figure                          first whole run  after the fixes
==============================  ===============  ===============
gatesim                         0 of 24          24 of 24
shift hold, fast (ns)           -0.017           +0.107
link mismatch, slow (ns)        0.602            0.529
pad p2c delay at slow (ns)      0.54 (1.35 V)    0.82 (1.08 V)
==============================  ===============  ===============

Metal density stayed open in this run; see the README for the run that
carries the project's metal fill.
