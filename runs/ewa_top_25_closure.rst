Runs 25 to 32: release 1.5 closed at the top
===============================================

Run 24 left the top with two failed sign-off checks and three missed project
targets. Runs 25 to 31 rebuilt the top alone in run 24's build, with the
partition's layout, views and sign-off run unchanged, and judged each layout
by ``signoff run --only slack,electrical`` with its own ``--out`` and by the
project's clock and power checks on that run's export. Run 32 is the whole
top sign-off of the result, with ``make checks`` on it. Every top flow ran
with ``THREADS=6 TOP_THREADS=6`` and took 1 to 3 minutes from synthesis.

Shift setup on scan_en
----------------------

The functional constraints hold ``scan_en`` still, so the repair at placement
buffers its tree for slew and load alone, and nothing timed it until
sign-off. On run 24's layout the path into link 5's falling-edge capture
registers, which take ``scan_en`` in half a shift period, ran through 68
buffers and inverters, four of them 1x and 2x inverters into 116 to 166 fF
that took 0.59 to 0.93 ns each.

Run 25 repaired setup under the shift constraints with the router's own
repair, limited to failing paths, behind the clock trees. It sized 15 cells
and passed (+0.396 ns). On run 26's trees the same repair judged the change
not worth its area and left the path 1.99 ns short, so the repair was
replaced by a plain pass in ``flow/ewa_top/shift_hold.tcl``: every buffer or
inverter on a shift path within 0.5 ns of failing that takes over 0.2 ns
gets the next drive strength, pass by pass. On run 27 two passes sized 39
cells and the shift slack at placement went from -2.004 to +0.651 ns.

Link capture branches and lane delays
-------------------------------------

Link 3's skew of 0.542 ns came from its falling-edge capture registers,
which hang straight from the clock mux and so arrived 0.38 to 0.44 ns ahead
of the rest of the receiver, whose tree sat within 0.05 ns. Run 26 moves each
falling-edge branch down its old path to the net whose arrival lies nearest
the median of the link's other registers. Link 6's branch then put 11 loads
on one buffer against the fanout limit of 8 (``electrical`` failed), so run
27 skips nets that are full.

The lane ECO gave each capture register one delay cell from a fixed table
of delays and could only add delay. It now times the register with each
cell that feeds it alone at every size, then with one more cell at the
register, and runs twice, the second on a fresh extraction. Run 29 let it
use 8x and 16x buffers, whose input load moved the shared lane nets and whose
width moved them on legalisation, and link 3 read 0.709 ns; run 30 keeps to
1x to 4x buffers and the three delay cells. Run 31's layout stopped one
register of link 2 at 0.600 ns where no single change helped, and the search
now also tries two cells changed at once.

Idle power
----------

On run 30 the idle share read 15.3%, as on run 24, with the top's free
sys_clk tree at 2.16 mW and the free out_clk tree at 0.82 mW. Both trees were
built mostly of 16x buffers. Run 31 built every top tree of buffers up to
the 8x size (``tools/top.mk``). The free out_clk tree fell to 0.32 mW and the
top's free sys_clk tree to 1.90 mW, and idle power read 14.0%. The slower
sys_clk tree takes insertion from 3.54 to 4.55 ns and skew with on-chip
variation from 0.62 to 0.73 ns, within 5.5 and 0.8 ns.

.. list-table::
   :header-rows: 1
   :widths: 8 32 20 20 20

   * - Run
     - Change
     - Shift setup, slow
     - lnk_clk skew, mismatch
     - Idle power
   * - 24
     - release 1.5 as run
     - -1.270 ns
     - 0.160-0.542, 0.616-0.683 ns
     - 15.2% (rerun of the check)
   * - 25
     - router's shift setup repair
     - +0.396 ns
     - as run 24
     - 15.3%
   * - 26
     - capture branches at the median depth
     - -1.794 ns; fanout 11
     - 0.091-0.249, 0.564-0.629 ns
     - not run
   * - 27
     - own sizing pass, fanout guard
     - met (+0.417 ns worst of both modes)
     - 0.123-0.283, 0.565-0.626 ns
     - not run
   * - 28
     - lane ECO sizes its new cell by timing
     - met
     - 0.541-0.616 ns
     - not run
   * - 29
     - feed cells resized, 8x and 16x allowed
     - met
     - 0.545-0.709 ns
     - not run
   * - 30
     - 1x to 4x buffers only, two passes
     - met
     - 0.123-0.283, 0.545-0.600 ns
     - 15.3%
   * - 31
     - tree buffers up to 8x; two-cell steps
     - met
     - 0.086-0.295, 0.556-0.600 ns
     - 14.0% (before the two-cell steps)

Run 32
------

Run 32 rebuilt the top at ``2b79e51`` in run 24's build (the partition's
layout, views and run 24 sign-off run unchanged, its inputs being the same)
and ran the top's whole sign-off with ``--record`` at ``ebd0ee3``, whose
changes after ``2b79e51`` are the top bench's lateness expectations and the
pending list. ``make -k checks`` followed on both levels' sign-off runs, and
``signoff run --release`` ran at each level with an ``--out`` of its own.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 830 s
   PASS  gatesim      24 of 24 items passed, 1382 s
   PASS  mutants      2 of 2 items passed, 1676 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2718 s
   SIGNOFF PASS ewa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   checks: every project check passed on these sign-off runs
   SIGNOFF PASS ewa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ewa_top: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow corner with on-chip variation unless stated
     - Run 24
     - Run 32
   * - top setup, worst of both modes
     - -1.270 ns (shift)
     - +0.359 ns (func); shift +3.758 ns
   * - top hold
     - +0.096 ns
     - +0.112 ns (fast)
   * - flat setup, func and shift
     - +0.393 and -1.271 ns
     - +0.358 and +3.762 ns; hold +0.061 ns (fast)
   * - sys_clk insertion, skew
     - 3.526, 0.605 ns
     - 4.545, 0.732 ns
   * - lnk_clk insertion, skew, mismatch
     - 2.226, 0.160-0.542, 0.616-0.683 ns
     - 1.825, 0.086-0.295, 0.556-0.600 ns (link 2: 0.59984 ns)
   * - lnk_clk at fast
     - 0.877, 0.240, 0.314 ns
     - 0.743, 0.126, 0.260 ns
   * - idle standard-cell power
     - 15.2% (10.29 against 67.47 mW)
     - 14.0% (9.433 against 67.172 mW)
   * - placed top cells
     - 54,905
     - 53,844
   * - IR drop, VDD and VSS
     - 1.35%, 0.71%
     - 1.34%, 0.70%

Link 2's worst register stands 0.16 ps under the mismatch target, so that
target is met with no margin; its lane has one cell of its own, the largest
delay cell, and no change of one or two sizes centres it further. Run 24's
record gave idle power as not measured; the check's rerun at the end of that
run read 15.2%, which the table uses.

Not run: ``make handoff`` and the stricter antenna deck. The layouts of runs
25 to 31 were judged by the quick runs above and are not kept.

The sealed GDS stage hashed only its fill scripts, so run 25's new final GDS
had left run 24's sealed GDS in place; its stamp now holds the final GDS too.
