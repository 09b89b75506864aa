ewa_top run 04: clock gates on register enables (trial, not taken)
==================================================================

Standard-cell power in the idle window of the workload was 39.4% of the
spill's (``check-idle-power``, 44.5 mW against 112.9 mW), against the 15%
target. A power breakdown of the idle window by block and cell kind
showed where the idle power goes:

==========================================  ============  =============
part                                        idle (mW)     spill (mW)
==========================================  ============  =============
top sys_clk tree (621 leaf buffers 6.0)     10.8          13.4
partition trees, four copies                6.0           13.3
top flops with an enable (6,465)            11.8
top flops without an enable (1,812)         3.7
link receivers, eight copies                12.6          12.9
merge arbiter                               2.9           4.1
register file                               1.8           1.8
output FIFO                                 1.4           1.5
==========================================  ============  =============

Most of the top's registers load only on an enable (register file, FIFO
storage, queues, counters) and were clocked in every cycle. The trial,
on a branch of its own, let synthesis turn those enables into clock gates
(``sg13g2_slgcp_1``, at least four bits a gate), opened every such gate
with ``scan_mode`` in the scan step, timed ``scan_mode`` to sys_clk in the
top's synthesis, and built each link receiver in place so that its
enables could be gated too. A further step put the partition's datapath
gates next to its sys_clk pin ahead of the clock tree.

Results
-------

=============================================  =========  ==========  =========
run                                            idle (mW)  spill (mW)  idle share
=============================================  =========  ==========  =========
as built                                       44.5       112.9       39.4%
enable gates, few at the top                   39.5       85.8        46.0%
and ``scan_mode`` timed in the top's synthesis 38.7       78.4        49.4%
and partition gates at the tree root           39.3       80.9        48.5%
and link receivers built in place              36.2       74.9        48.3%
=============================================  =========  ==========  =========

The gates took more power from the spill than from the idle window, so the
share rose. In the last run the idle window still held 14.4 mW of clock
trees (7.5 mW of it the top's sys_clk tree, which reaches every gate and
the partition pins) and 9.2 mW of link receivers, whose lnk_clk side keeps
decoding idle frames. These two alone are 31% of that run's spill power.
Moving the partition's gates to the root gained nothing: the free part of
each partition's tree still has to reach the port registers and the merge
port, about 160 buffers a partition.

Both levels met timing in the sign-off command's slack check (partition
+0.54 ns setup, +0.06 ns hold; top +0.38 ns, +0.07 ns). The flat timing
script missed shift setup at the slow corner by 0.08 ns on sys_clk to
``out_clk_fwd``, and equivalence in the functional mode then had to hold
``scan_mode`` low as well as ``scan_en``.

Decision
--------

The trial is not taken: it makes the share worse and widens what the
equivalence checks leave out. The target is open (``signoff/pending``,
``idle_power``). With the link receivers and the loop on, as the
specification keeps them, the clock trees that reach them and the
partitions' always-on registers take more than 15% of full load whichever
registers are gated. The target needs either a full-load reference that
counts the link receivers' own share, or link receivers that stop
between spills.
