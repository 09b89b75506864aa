Run 10 trials: idle power measured again, shorter partition trees, gates at the clock pin
=========================================================================================

Run 09 (``0831635``) signed both levels off again and left ``check-idle-power``
at 25.9% of full load against 15%. Its breakdown put 7.2 mW between spills in
the link receivers, the largest group. Reading that figure showed that it was
not measured.

Receivers' activity
-------------------

The top's netlist keeps the receivers and ``out_phy`` as modules and names
their cells ``\u_link_rx0/u_frame.window[3]...``. The power tool's dump reader
splits such a name at the slash and matched none of them:

.. code-block:: text

   Annotated 396933 pin activities.
   vcd         396930
   unannotated 42433

Every unannotated pin was in ``u_link_rx*`` (41,785) or ``u_out_phy`` (648),
so the receivers' power came from estimated toggle rates, and it moved from
7.1 to 9.3 mW between trial layouts whose receivers were the same. The check
now simulates the workload and measures power on copies of the top's netlist
and parasitics with the slash in those names turned into an underscore
(``checks/flat_names.py``), and fails when any pin has no activity from the
dump. On run 09's signed-off layouts:

.. code-block:: text

   run 09, as first measured     idle 23.64 mW  spill 91.12 mW  25.9%
   run 09, every pin annotated   idle 19.55 mW  spill 83.94 mW  23.3%
   link receivers                idle  3.10 mW  (7.18 before)

The target stays missed. What remains between spills, on run 09 with every
pin annotated:

.. code-block:: text

   group                                             idle mW  spill mW  idle/full
   clock tree, sys_clk in the top, free                 3.90      3.90       4.6%
   partitions                                           3.86     29.94       4.6%
   clock tree, sys_clk in the partitions, free          3.38      3.38       4.0%
   link receivers                                       3.10      4.22       3.7%
   clock tree, lnk_clk, free                            1.25      1.25       1.5%
   top, other logic                                     1.18      2.89       1.4%
   NCO, loop and time counter                           0.86      0.86       1.0%

Attempts on the clock trees
---------------------------

Both attempts were judged on trial layouts (the flow's own extraction, 4
threads), with the workload's activity, before a whole run.

1. No repeater distance in the partition's tree. ``-distance_between_buffers
   160``, the least that the tree builder takes, made the tree 21 to 25
   buffers deep for 2,644 sinks. Without it the tree is 7 to 9 deep.
2. The partition's ten clock gates placed next to its ``sys_clk`` pin after
   global placement (``flow/ewa_part/clock_gates.tcl``, gates found by their
   cell), so that the free tree is the stub to the gates and the branch of the
   registers that run between spills.

.. code-block:: text

                                  run 09     trial 1    trial 2
   partition tree depth           21-25      7-9        9-11
   partition latency, ns          1.76-1.91  1.28-1.46  1.23-1.38
   partition clock buffers        821        626        765
   sys_clk insertion, flat, ns    4.04       3.26       3.34
   sys_clk skew, flat, ns         0.75       0.44       0.54
   free sys_clk tree, top, mW     3.90       3.67       3.67
   free sys_clk trees, parts, mW  3.38       3.09       2.76
   partition slack at CTS, ns     +0.75      +0.83      +0.79

Trial 1 was measured with every pin annotated (22.7%, idle 18.93 mW, spill
83.35 mW). Trial 2 was measured before that correction, so only its clock
tree groups are given. Together the two remove about 0.9 mW between spills,
or about one point of full load. The flat skew falls from 0.75 to about
0.5 ns, which restores the margin under 0.8 ns that the register groups'
gates had taken. Both are kept.

The free trees stay large because the trunk that reaches the gates and the
free registers spans the partition, and the top's free tree reaches the four
partition pins and the receivers across the die, balanced to the partitions'
latency within the chip's 0.8 ns skew. A further tenth of the target would
need the receivers to check the CRC once a word rather than once a byte
(their CRC register and logic draw about 1.1 mW), which is an RTL change to a
verified receiver. An isolation of the CRC's input byte between frames was
tried in RTL and synthesis removed it, since the register takes the result
only in the bytes that it isolates; the synthesized netlist was identical.

The figure of the chosen design is that of run 10 (README).

Not checked: trial 2's receivers with every pin annotated; the trials' power
with the sign-off command's parasitics.
