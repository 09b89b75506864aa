Run 12 trials: the partition's idle logic
=========================================

Run 11 (``c74a7a6``) left ``check-idle-power`` at 22.7% of full load, and the
partitions' logic was the largest group between spills with 3.86 mW, 0.97 mW a
copy with no window open. The free partition trees added 2.82 mW for about
133 free sinks a copy.

Cause
-----

Run 11's idle window was read net by net for ``u_part0``: each toggling
net was traced back to the registers that drive it, and each cell's power was
given to those registers. A copy drew 0.42 mW in combinational cells:

.. code-block:: text

   source of the toggles                   uW a copy
   time_count and rate (remap multiply)        169
   strobe, strobe_delay2 (load selects)         80
   walker position and due flag                126
   phase, remap_phase (cur, stage 3)            34
   leakage                                      11

The remap's multiplier followed the mapping words at every strobe with no hit
to map. The capture registers' load select swung with the strobe through its
repair buffers although the strobe already gated their clock. The walker
stepped over the empty directory and dragged the 64-way entry multiplexers
with it. Among the registers, the partition's settings and status outputs,
the walker's 32 position registers, its copy of the next entry, the
announcement registers, the activity monitor and the closed-queue pointers
all ran on the free clock, about 2.6 uW each.

Fix
---

``909b4a0`` keeps only the walker's closed bucket (the next bucket is that
plus one, 16 registers fewer) and puts the walker, its entry copy and the
announcements behind gates of their own. The entry index is held at zero
while the directory is empty. ``a37c59b`` holds the remap's time and rate
operands at zero while the core enable is low and keeps the capture
registers' load select high while the gates work. ``68ab96a`` puts the
settings, status, monitor and queue pointer registers behind event gates.
The partition then had 17 clock gates. After the first trial, ``e6ff02e``
loads time, rate and the remap's phase copy only while a registered ``rx``
valid, a link buffer or the sorter is busy (two more gates).

Trials
------

Trial 1 was built from the RTL of ``68ab96a`` and trial 2 from that of
``e6ff02e``, each with ``make part-views`` and
``make top-final`` on 4 threads, then extracted with the sign-off command's
parasitics check and measured with ``check-idle-power`` (typical corner,
slow-corner parasitics, every pin annotated). The partition's sign-off
``slack``, ``equiv``, ``rtl``, ``crossings`` and ``structure`` checks ran on
each trial layout.

.. code-block:: text

   idle mW (spill mW)                           run 11          trial 1         trial 2
   partitions                                   3.86 (29.91)    1.47 (28.79)    1.08 (28.75)
   clock tree, sys_clk in the top, free         3.82            3.68            3.74
   link receivers                               3.10 (4.22)     3.10 (4.22)     3.15 (4.29)
   clock tree, sys_clk in the partitions, free  2.82            2.12            1.87
   top, other logic                             1.18 (2.93)     1.16 (2.88)     1.19 (2.93)
   clock tree, lnk_clk, free                    1.15            1.05            1.13
   NCO, loop and time counter                   0.86            0.86            0.87
   clock tree, out_clk, free                    0.73            0.37            0.47
   merge, bucket buffer and framer              0.65 (8.85)     0.64 (8.84)     0.64 (8.84)
   other groups                                 0.80 (28.44)    0.81 (29.60)    0.77 (29.22)
   total                                        18.97 (83.74)   15.27 (82.41)   14.93 (82.11)
   idle over full load                          22.7%           18.5%           18.2%

The other groups are the mapping broadcast, the output FIFO, the registers
and the gated trees, whose spill figures rise because the registers that left
the free clock now count there. The lnk_clk and out_clk trees changed only
because the top was laid out again, and the receivers by the workload's own variation. In trial 1 a
partition copy drew 0.37 mW of logic between spills, of which 0.15 mW was the
mapping capture registers (phase, time, rate and the remap's phase copy,
clocked at every strobe) and 0.11 mW combinational cells. In trial 2 it
draws 0.27 mW, of which 0.05 mW is the phase register that ``cur`` comes
from and 0.10 mW combinational cells, mostly the walker's and the sorter's
comparisons against the moving ``cur``.

.. code-block:: text

                                    run 11            trial 1           trial 2
   partition die area, um2          1,329,800         1,329,164         1,329,164
   partition cell area, floorplan   297,763           296,916           296,898
   partition setup slack, ns        +0.856            +0.676            +0.523
   partition hold slack, ns         +0.080            +0.052            +0.076
   top setup / hold, flow, ns       +0.376 / +0.109   +0.334 / +0.119   +0.369 / +0.123

The partition's slacks are the sign-off command's, the top's the flow's. In
trial 1 the worst setup path ran from a directory state register through the
held entry index to ``walk_match``. In trial 2 it runs from the bin memory's
output through one repair buffer with a long wire to ``mrg_hit_data``, a path
that the change did not touch, so the loss against run 11 is the placement's.
Both trials' worst hold paths end at the bin memory.

Function
--------

On the RTL of ``e6ff02e`` with the gate benches of ``6d3d08d``, ``make
bench-part``, ``make bench-part-gates``, ``make bench`` and ``make
bench-gates`` passed, and the gate benches failed as they must with the gates
held open (``+idle_gates_open``). ``signoff run --only
lock,design,bench,mutants,coverage`` passed at both levels. The partition
caught 29 of 30 mutants and 20 of 20 in control logic (survivor 6, as in
release 1.0), and the top 27 of 30 and 17 of 20 (survivors 9, 12, 27, 99, 100
and 102, which are release 1.0's 10, 12, 27, 99, 100 and 102). A first
partition run on ``68ab96a`` left mutant 94, the announcement gate without
its reset term, alive. The partition's gate bench now requires every gate
that reset opens to clock at the end of each reset, and the mutant is
caught.

.. code-block:: text

   coverage                release 1.0            e6ff02e
   partition lines         100% (327 of 327)      100% (326 of 326)
   partition branches      98.69% (151 of 153)    98.71% (153 of 155)
   top lines               97.467% (1039 of 1066) 97.465% (1038 of 1065)
   top branches            95.65% (462 of 483)    95.67% (464 of 485)

The top misses the same 27 lines as in release 1.0, and its line figure is
lower only because one covered line fewer is counted. ``check-reset-x``
passed on the RTL of ``68ab96a``.

Not run
-------

The whole sign-off was not run on either level, so gate-level simulation,
the layout, DRC, LVS, IR and the top's timing checks are unchecked for these
trials, and ``check-reset-x`` was not repeated on ``e6ff02e``. ``check-reset-x-part`` reports ``mrg_hit_data`` unknown after reset,
on release 1.0's RTL too, since that register has no reset by design.
The target of 15% is still missed by 3.2 points. The largest groups left are
the top's free sys_clk tree, the link receivers and the free partition trees,
whose power sits mostly in the buffers that lead to the clock gates.
