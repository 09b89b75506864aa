Speed grade study: sys_clk at 8.0 and 7.5 ns
============================================

Release 1.3 ran at 8.0 ns (run 18) and 7.5 ns (run 19) through placement,
clock trees and global route, with nothing changed but the sys_clk period of
the function mode (``flow/study.mk``; records ``ewa_part_18_study_8p0``,
``ewa_top_18_study_8p0``, ``ewa_part_19_study_7p5``,
``ewa_top_19_study_7p5``). Neither period has a failing endpoint in the
function mode at global route. This record projects each class to sign-off,
sets the floors, and recommends the grade. Nothing here is applied.

The reference is a clean build of ``15ee3c7`` at 8.5 ns that ran beside the
study in a separate clone, with its whole sign-off run: both levels give
SIGNOFF PASS (``ewa_part`` 30 checks, ``ewa_top`` 31). Its flow reports read
+0.695 and +0.198 ns of setup at global route and +0.705 and +0.229 ns on the
final layouts with the flow's extraction; sign-off reads +0.609 and +0.219
ns.

Projection to sign-off
----------------------

The study stops before detailed routing, so each class's 7.5 and 8.0 ns
global route figure is moved by the change that the same class saw at 8.5 ns
between the release build's global route and its sign-off extraction (both
from ``flow/study_paths.tcl``). These are estimates from one build, and the
change differs by class from -0.140 to +0.053 ns.

.. list-table:: Worst setup slack at the slow corner, ns
   :header-rows: 1
   :widths: 30 12 12 12 12 12 12

   * - Class
     - 8.5 route to sign-off
     - 8.0 global route
     - 8.0 projected
     - 7.5 global route
     - 7.5 projected
     - floor
   * - top: loop rate-gate enable
     - -0.019
     - +0.415
     - +0.40
     - +0.005
     - **-0.01**
     -
   * - top: bucket bank read (1P)
     - -0.101
     - +0.466
     - +0.37
     - +0.072
     - **-0.03**
     - 7.36 to 7.54 ns
   * - partition: link buffer read (2P)
     - -0.018
     - +0.485
     - +0.47
     - +0.080
     - +0.06
     - 7.50 to 7.52 ns
   * - partition: sorter write stage
     - not within 1 ns
     - over +1.0
     -
     - +0.137
     - about +0.05 (directory's change)
     -
   * - top: merge requests (closed-through bucket)
     - +0.046
     - +0.455
     - +0.50
     - +0.198
     - +0.24
     -
   * - partition: bin memory read (1P)
     - -0.140
     - +0.519
     - +0.38
     - +0.270
     - +0.13
     - 7.32 to 7.47 ns
   * - partition: directory
     - -0.087
     - +0.585
     - +0.50
     - +0.408
     - +0.32
     -
   * - partition: remap multiply
     - +0.033
     - +0.600
     - +0.63
     - +0.415
     - +0.45
     -
   * - partition: port budgets
     - -0.072
     - +0.669
     - +0.60
     - +0.472
     - +0.40
     -
   * - partition: clock-gate enables
     - +0.053
     - +0.714
     - +0.77
     - +0.626
     - +0.68
     -
   * - flat: paths across the partition edge
     - -0.662 (into), -0.142 (out)
     - +1.665, +1.634
     - +1.00, +1.49
     - +1.802, +1.022
     - +1.14, +0.88
     -

The output data (out_clk_fwd, +0.132 ns at 7.5) and the link capture ports
(lnk_clk, +0.475 ns) do not depend on sys_clk. Hold at the fast corner stays
at +0.09 to +0.12 ns at both periods, as at 8.5 ns (+0.052 after sign-off's
extraction in the partition). Scan shift at 40 ns keeps its setup; shift hold
fails at one scan link of the 8.0 ns top (-0.049 ns), before the routed
layout's shift hold repair that the release flow runs.

Floors
------

A read's floor is the macro's clock to DOUT from the slow Liberty at the
path's clock slew and load, times 1.05, plus the capture flop's setup and
0.25 ns of uncertainty. The kit's tables give 6.40 to 6.47 ns for the 1P
macro and 6.60 to 6.61 ns for the 2P macro at the loads seen (0.006 to 0.024
pF), so:

.. code-block:: text

   2P link buffer, 7.5 ns run   6.597 x 1.05 + 0.324 + 0.25 = 7.500 ns
   1P bin memory,  7.5 ns run   6.419 x 1.05 + 0.325 + 0.25 = 7.315 ns
   1P bucket bank, 7.5 ns run   6.467 x 1.05 + 0.322 + 0.25 = 7.363 ns

Each DOUT already goes straight into a register, so below about 7.5 ns the
link buffer read cannot meet with balanced clocks. Going below it would take
useful skew larger than the partition's 0.3 ns share of the chip's skew (0.28
ns is already used at 7.5), or reads that take two cycles, which change the
one-read-a-cycle property that the link buffers and the merge's 117.6
Mhits/s rest on and would need the architecture's review. Neither is
justified by this study, so no shorter period was run.

Recommendation
--------------

**The grade's period is 7.5 ns (133.3 MHz).** It is the shortest period at
which every class either meets with projected margin or has a change that is
justified below. At 8.0 ns no class needs a change (projected +0.37 ns or
more), which makes 8.0 ns the fallback if the routed 7.5 ns build misses.

.. list-table:: Changes for 7.5 ns
   :header-rows: 1
   :widths: 18 12 34 36

   * - Class
     - Kind
     - Change
     - Cost
   * - loop rate-gate enable
     - RTL
     - Open ``u_gate_rate`` from registered events rather than from the rate
       sum's compare: ``integral_valid`` (the proportional term loaded), the
       same delayed one cycle (the integrator loaded), and a strobe from the
       register file for each write of RATE_NOMINAL, with the reset. The
       enable then comes from a register through one OR gate, and the
       register loads the same values on the same edges, so a
       sequential equivalence check of the two versions of
       ``loop_filter`` can show the outputs unchanged.
     - 2 scan flops and an OR4, about 142 um2; no added cycle (the loop
       keeps 5 to 7 cycles from the rf_ref edge to the new rate); the gate
       opens on two edges a stamp, on which the rate changes anyway while the
       loop tracks, estimated under 0.01 mW between spills
   * - bucket bank read
     - clock tree, floorplan
     - Clock the four banks no later than ``u_bucket_buffer.dout_q`` (they
       lag by 0.25 ns now), by hanging their clock pins on the capture
       registers' branch; place the ``dout_q`` registers at each bank's pin
       edge in the channel between the bank rows, so that DOUT drives one
       flop (0.006 pF) without the 0.14 ns of repeaters.
     - about 4 clock buffers, some 100 um2, and 2 repeaters fewer per bit;
       no added cycle; no idle cost, as the banks' branch sits behind the
       merge datapath's gate. The banks' input paths lose what their clock
       gains and must be checked.
   * - link buffer read
     - clock tree, only if the routed build reads under +0.05 ns
     - Clock both link buffers about 0.1 ns ahead of their ``dout``
       registers by a leaf buffer on the registers' branch.
     - 2 clock buffers a partition; no added cycle; the partition's spread
       rises to about 0.38 ns, so its share of the chip's 0.8 ns moves from
       0.3 to 0.4 ns (the chip-wide figure was 0.51 ns flat at 7.5)
   * - sorter write stage
     - RTL, only if the routed build reads negative
     - A copy of the 6 directory index bits of ``w_bucket`` for the lookup
       decode, which now drives a 0.098 pF net through buf_1 repeaters.
     - 6 scan flops, about 380 um2; no added cycle; behind the sorter's gate,
       no idle cost
   * - every class
     - constraints and settings
     - ``set period 7.5`` and ``set sys_period 7.5`` in the function SDCs
       (port budgets and crossing bounds follow), the sign-off limits'
       period, and the checks and benches at 7.5 ns (``+period_ns``, the
       four-state reset check). The reset values RATE_NOMINAL and
       PHASE_OFFSET become 24'h4CD1B7 and 24'hC00C4A, the values that the
       interface notes give for 133.3 MHz, or the board writes them.
     - no cells

Timestamps are in sys_clk periods at the link interface, so the front ends
must count at the same 7.5 ns; that condition lies outside the chip.

Size, outline and idle power
----------------------------

At global route the 7.5 ns layouts hold 389 more cells a partition (19,535,
+2.0%, +675 um2) and 1,005 more at the top (54,942, +1.9%, +8,832 um2), 2,561
in the chip (+2.0%), most of them repair buffers. The changes above add fewer
than 50 cells to the chip. The top's die stays 4 x 4 mm, as the pad ring sets
it. The floorplan generator drew the partition one site narrower at both
periods (1,328,544 against 1,329,164 um2), since synthesis at the shorter
period gave slightly less area; fixing the outline to the release's would keep
the die area and the top's channels exactly, and either meets the 1,330,000
um2 goal.

Idle power was not measured. Splitting release 1.3's totals (12.18 against
81.76 mW) as the group listing of run 12's trial I5 splits its own, about 3.7
mW of the idle figure (lnk_clk trees and receivers, out_clk tree, output FIFO)
does not follow sys_clk, while about 8.5 mW does. In a spill, about 7.6 mW is
on the link and output clocks, 35.7 mW is clock trees and free logic that
follow sys_clk, and 38.5 mW is the partitions' and the merge's datapaths,
whose flops' clock pins follow sys_clk while their data follows the hit rate.
At 7.5 ns (x 1.133) the idle figure becomes about 13.3 mW and the share about
14.6% if the datapaths' power is 85% clock pins (a flop on a running clock
draws about 2.6 uW there, and a partition has about 2,400 gated flops),
between 14.5% and 15.4% at the extremes. The target of 15% is therefore
expected to hold, since a larger part of the idle power than of the full load
does not follow sys_clk, but by a margin of the order of the estimate's
spread; ``check-idle-power`` on the routed 7.5 ns layouts, with the workload
at 7.5 ns, decides it.

Not run
-------

Detailed routing, antenna repair, the link capture and shift hold ECOs,
fill, extraction, the GDS, sign-off, DRC and LVS, the project's checks (idle
power, clock insertion and skew on routed layouts, link clocks, scan shift,
four-state reset), the gate-level benches and equivalence were not run at
either period (the RTL benches pass at 8.0 and 7.5 ns, run 21). No period between 7.5 and 8.0 ns, and none below 7.5 ns, was
run. The projections rest on one release build's change from global route to
sign-off.
