Run 07: where the idle power goes
=================================

``check-idle-power`` now breaks both windows down by unit and by clock tree
(``--groups``). Each standard cell's power is written by the same power run
that gives the window's total, and the groups must add up to that total
within 0.1%, or the check fails. Clock buffers are put in a tree by their
clock and called free when they draw at least 90% of their spill power
between spills. The breakdown failed as it should on a power command that
wrote no cell list. On the routed netlists and slow parasitics of run 07
(``9a4f13d``), at the typical corner:

.. code-block:: text

   group                                             idle mW  spill mW  idle/full
   link receivers                                       7.18     11.40       7.9%
   clock tree, sys_clk in the top, free                 3.90      3.90       4.3%
   partitions                                           3.86     29.94       4.2%
   clock tree, sys_clk in the partitions, free          3.38      3.38       3.7%
   clock tree, lnk_clk, free                            1.25      1.25       1.4%
   top, other logic                                     1.18      2.89       1.3%
   NCO, loop and time counter                           0.86      0.86       0.9%
   merge, bucket buffer and framer                      0.64      8.84       0.7%
   clock tree, out_clk, free                            0.59      0.59       0.6%
   mapping broadcast                                    0.30      0.30       0.3%
   output FIFO and out_phy                              0.26      1.47       0.3%
   registers, SPI and resets                            0.23      0.41       0.2%
   clock tree, sys_clk in the partitions, gated         0.00     18.80       0.0%
   clock tree, sys_clk in the top, gated                0.00      6.75       0.0%
   FIGURE idle_power_pct 25.9

The gates work: the gated sys_clk trees draw nothing between spills. What
the specification keeps running (link receivers with their lnk_clk trees,
NCO and loop, mapping broadcast, output idle words with the out_clk tree)
takes 10.4 mW, or 11.5% of full load, before any sys_clk tree is counted.
That leaves 3.2 mW of the 15% for the free sys_clk trees, the partitions'
walkers and the rest of the top, which now take 13.2 mW. Receivers stopped
between spills would by themselves leave 15.2 mW, or 16.7%.

The free sys_clk trees were read in the routed netlists of run 07. A
partition's free tree has 184 buffers (97 of them the smallest) for 133
sinks: 122 registers, 10 clock gates and an antenna diode. Its clock gates
sit 13 to 19 buffers from the partition's pin and its free registers 21,
since the tree builder balances them against the gated registers, which
lie 21 to 25 buffers deep. The top's free tree has 476 buffers for 891
sinks, with the partitions' pins 11 buffers from the pad and the top's
registers 24 to 25, to match the latency inside the partitions. The delay
that balances the gated branches therefore stands ahead of the clock gates
and runs between spills.

The target stays open in ``signoff/pending``. Closing it needs more than
more gates, and none of these was tried:

- link receivers that check the CRC once a word on a gated clock rather
  than once a byte, or that stop between spills;
- clock trees that put their balancing delay behind the clock gates, or a
  shorter tree inside the partitions, which would shorten the top's too;
- a full-load reference that counts the receivers' own share.

Not checked: the grouping of logic follows instance names, and the free or
gated call of a clock buffer follows its activity, not the netlist.
