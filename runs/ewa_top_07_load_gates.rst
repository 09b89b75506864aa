Run 07: clock gates on register groups that load on an event
===============================================================

``check-idle-power`` read 40.0% of full load after run 06, against the 15%
target. A power breakdown of the idle window by block, made on the routed
netlists with the simulation of the same netlists, showed that most of
the top's sys_clk registers and many of the partitions' free registers
hold their value in the idle window but were clocked in every cycle:
FIFO storage, the register file, the arbiter's announcement queues and
relay words, the partitions' link word registers, mapping captures, hit
output register and closed queue. Unlike the enable gates of run 04, which
were inferred on every enable, each of these groups got one gate in the
RTL that opens in exactly the cycles in which the group loads (the list
stands in the specification under Idle power).

The change is an RTL change after freeze, made for the figure of this
check. The bench, mutants and coverage passed on both levels before the
layout was rebuilt.

Results
-------

Trial layouts from the flows of each commit, the workload simulated on
their routed netlists (``check-idle-power`` with the flow's own extraction):

=============================================  =========  ==========  ==========
commit                                         idle (mW)  spill (mW)  idle share
=============================================  =========  ==========  ==========
``59f8740`` (run 06, from its sign-off run)    45.6       114.2       40.0%
``b386b3d``, load gates                        26.4       90.5        29.2%
``2e0f56c``, receiver word gate, CRC byte      23.3       90.4        25.8%
=============================================  =========  ==========  ==========

``2e0f56c`` also held the CRC network's byte at zero between the bytes
that it checks. Its routed top then failed the sign-off command's ``rtl``
check: 28 CRC registers were left undecided by the proof. Two more faults
showed in the same checks. The clock mux join had hung the out_clk mux's
test input on a gated sys_clk net, since the output FIFO's write side had
moved behind its storage gate and no ungated net lay within 400 um, and
``rtl`` and ``equiv`` then saw 91 out_clk registers on another clock. The
partition's link word array, written on two gated clocks, stayed an
unmapped memory in the command's read of the RTL. ``940cb06`` split the
array, and ``9a4f13d`` took the CRC byte back to the byte window and made
the join take the nearest ungated net when none lies within 400 um.

Where the idle power of ``2e0f56c`` goes, by a breakdown of the same
windows by instance name (typical corner, share of the spill's 90.3 mW):

==========================================  =========  ==========  ==========
part                                        idle (mW)  spill (mW)  of spill
==========================================  =========  ==========  ==========
link receivers with their lnk_clk trees     8.42       12.58       9.3%
top sys_clk tree                            3.81       3.81        4.2%
partition free sys_clk trees                3.08       3.08        3.4%
top registers                               2.27       11.82       2.5%
partition registers                         2.15       25.83       2.4%
partition logic                             1.65       3.95        1.8%
top logic                                   1.09       2.78        1.2%
other clock trees                           0.85       26.43       0.9%
==========================================  =========  ==========  ==========

The link receivers decode every idle frame at 50 MHz on eight links (byte
window, CRC register and network, frame state), and alone take 9.3% of
full load. With the two free sys_clk trees, which reach the loop, NCO,
walkers, announcement pointers and every clock gate, the units that the
specification keeps running take 16.9% of full load before any of their
registers is counted. The target therefore stays open: it needs link
receivers that stop between spills, or a full-load reference that counts
the receivers' own share.

Not checked here: the breakdown's groups were formed from instance names,
and the trial layouts' power used the flow's extraction; the sign-off
figure comes from the clean run below.

Sign-off of ``9a4f13d``
-----------------------

``make -k signoff SIGNOFF_ARGS=--record`` was run in a fresh worktree
beside the project's folder with an empty build folder, first on
``2e0f56c``: the partition failed ``rtl`` (the unmapped memory above), so
the top was not run. After the fixes the partition was rebuilt and signed
off on ``940cb06`` and the top on ``9a4f13d``. A stopped top run had
emptied the partition's folder on the way, and the top's ``levels``, ``lvs``
and ``drc`` then failed: with no partition run to show it clean, the decks
read the partition's own SRAM inside it, whose pin shapes in mirrored
subcells lie 1 nm off the 5 nm grid (2,048 markers). The partition's whole
run was repeated unchanged and the top's run made again.

.. code-block:: text

   SIGNOFF PASS ewa_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  lvs          26 of 26 items passed, 1894 s
   PASS  drc          3 of 3 items passed, 2293 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ewa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   Activ      Density % = 35.52%  [Min = 35.00%,  Max = 55.00%]

``make checks`` on the same layouts:

.. code-block:: text

   FIGURE sys_clk_insertion_ns 4.237
   FIGURE sys_clk_skew_ns 0.752
   FIGURE lnk_clk_skew_ns_slow 0.394
   FIGURE lnk_clk_data_mismatch_ns_slow 0.578
   spill: standard cells 91.118 mW
   idle: standard cells 23.636 mW
   FIGURE idle_power_pct 25.9

=================================  ================  ================
figure                             ``ewa_top_06``    this run
=================================  ================  ================
partition setup, hold (ns)         +0.655, +0.042    +0.765, +0.059
top setup, hold (ns)               +0.451, +0.107    +0.391, +0.111
flat timing, setup (func / shift)  +0.45 / +4.87     +0.39 / +5.36
sys_clk insertion and skew (ns)    4.34, 0.37        4.24, 0.75
lnk_clk insertion, skew, mismatch  1.77, 0.27, 0.53  2.16, 0.39, 0.58
static IR drop, top (VDD)          1.67%             1.33%
idle power share                   40.0%             25.9%
=================================  ================  ================

The skew rose from 0.37 to 0.75 ns, within its 0.8 ns. The earliest
sys_clk pin is now a partition's link buffer SRAM (3.49 ns) and the latest
is in the top's arbiter (4.24 ns). The register groups' clock gates are the
change between the runs; the tree was not analysed further in this run.
