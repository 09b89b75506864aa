Run 06: both levels from a clean checkout
==========================================

``make -k signoff SIGNOFF_ARGS=--record`` was run in a fresh worktree with an
empty build folder (8 threads). The partition was rebuilt and signed off on
commit ``5b4b0fe``; the top's metal fill then changed (``0d984ed``, filling
over the partitions as well), and the top's GDS and whole run were made
again in the same worktree. Each flow stage was redone from its inputs.
The partition took 8 minutes to sign-off, the top flow 4, the top's GDS 4,
and the top's whole run 43.

.. code-block:: text

   SIGNOFF PASS ewa_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   eco: 2 link delay cells
   eco: 51 buffers added
   metal fill: Metal1 554981 tiles, 2.882 mm2 of filler
   metal fill: Metal2 849579 tiles, 3.701 mm2 of filler
   PASS  drc          3 of 3 items passed, 2295 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ewa_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock reads as not applicable in a worktree outside the project's
folder; compared in the main checkout it passes on both levels.

Density
-------

With the partitions kept out of the metal fill (``c59e168``), the kit's
density deck found Metal2 at 30.01% of the die and 106 windows under 25% on
Metal2 to Metal5, every one of them mostly partition, whose own layout
carries no fill. Filled over as the top's region is, the die reads:

.. code-block:: text

   Activ      Density % = 35.53%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 42.23%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.33%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 47.99%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 49.56%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 48.23%  [Min = 35.00%,  Max = 60.00%]

The fill over the partitions is not in their extracted parasitics, which
were written before it.

Results
-------

=====================================  ============  ============
figure                                 ``ewa_top_05``  this run
=====================================  ============  ============
verdict                                FAIL          PASS
setup, worst mode and corner (ns)      +0.082        +0.451
hold, worst mode and corner (ns)       -0.017        +0.107
static IR drop (VDD)                   1.67%         1.67%
DRC markers (density)                  81            0
flat timing, setup (func / shift)      (not run)     +0.45 / +4.87
sys_clk insertion and skew (ns)        4.34, 0.37    4.34, 0.37
lnk_clk mismatch, slow (ns)            0.602         0.529
idle power share                       (not run)     40.0%
=====================================  ============  ============

``make checks`` on the routed netlists passed every check but the idle
power (40.0%: 45.6 mW idle, 114.2 mW in the spill). The shift simulation
through the four chip chains was added to ``make checks`` after this run and
run alone on the placed top. Each of the four chains shifts one cycle
fewer than it has flops: every chain holds one group of the link receivers'
falling-edge capture registers ahead of rising-edge ones, and such a
register passes its bit to the next within one cycle. The check now counts
each flop's clock edge from the inverters on its clock net, expects 4,707,
4,707, 4,707 and 4,708 cycles, and passes.
