Run 12 trial: the partition's idle logic
========================================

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
The partition now has 17 clock gates.

Trial
-----

The trial was built from the RTL of ``68ab96a`` with ``make part-views`` and
``make top-final`` on 4 threads, then extracted with the sign-off command's
parasitics check and measured with ``check-idle-power`` (typical corner,
slow-corner parasitics, every pin annotated). The partition's sign-off
``slack``, ``equiv``, ``rtl``, ``crossings`` and ``structure`` checks ran on
the trial layout.

.. code-block:: text

   group                                        run 11 idle  trial idle  run 11 spill  trial spill
   partitions                                          3.86        1.47         29.91        28.79
   clock tree, sys_clk in the top, free                3.82        3.68          3.82         3.68
   link receivers                                      3.10        3.10          4.22         4.22
   clock tree, sys_clk in the partitions, free         2.82        2.12          2.82         2.12
   top, other logic                                    1.18        1.16          2.93         2.88
   clock tree, lnk_clk, free                           1.15        1.05          1.15         1.05
   NCO, loop and time counter                          0.86        0.86          0.86         0.86
   clock tree, out_clk, free                           0.73        0.37          0.73         0.37
   merge, bucket buffer and framer                     0.65        0.64          8.85         8.84
   other groups                                        0.80        0.81         28.44        29.60
   total, mW                                          18.97       15.27         83.74        82.41
   idle over full load                                22.7%       18.5%

The other groups are the mapping broadcast, the output FIFO, the registers
and the gated trees, whose spill figures rise because the registers that left
the free clock now count there. The lnk_clk and out_clk trees changed only
because the top was laid out again. A partition copy now draws 0.37 mW of logic between spills, of which
0.15 mW is the mapping capture registers (phase, time, rate and the remap's
phase copy, clocked at every strobe) and 0.11 mW combinational cells.

.. code-block:: text

                                    run 11      trial
   partition die area, um2          1,329,800   1,329,164
   partition cell area, floorplan   297,763     296,916
   partition setup slack, ns        +0.856      +0.676
   partition hold slack, ns         +0.080      +0.052
   top setup / hold, flow, ns       +0.376 / +0.109   +0.334 / +0.119

The partition's worst setup path now runs from a directory state register
through the held entry index to ``walk_match``. Its worst hold path, into the
bin memory, is not one that the change touched.

Function
--------

``make bench-part``, ``make bench-part-gates`` and ``make bench`` passed.
``signoff run --only lock,design,bench,mutants,coverage`` passed at both
levels. The partition caught 29 of 30 mutants and 20 of 20 in control logic
(survivor 6, as in release 1.0) and the top 27 of 30 and 17 of 20 (survivors
9, 12, 27, 99, 100 and 102, which are release 1.0's 10, 12, 27, 99, 100 and
102). A first partition run left mutant 94, the announcement gate without
its reset term, alive. The partition's gate bench now requires every gate
that reset opens to clock at the end of each reset, and the mutant is caught.
Coverage is unchanged: partition lines 100% and branches 98.7%, top lines
97.46% (1,036 of 1,063, the same 27 lines missed as in release 1.0) and
branches 95.65%. ``check-reset-x`` passed on the RTL.

Not run
-------

The whole sign-off was not run on either level, so gate-level simulation,
the layout, DRC, LVS, IR and the top's timing checks are unchecked for this
trial. ``check-reset-x-part`` reports ``mrg_hit_data`` unknown after reset,
on release 1.0's RTL too, since that register has no reset by design.
The target of 15% is still missed by 3.5 points. The largest groups left are
the top's free sys_clk tree, the link receivers and the free partition trees,
whose power sits mostly in the buffers that lead to the clock gates.
