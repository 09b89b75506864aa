Run 12 trials: the top's free sys_clk tree
==========================================

The listing of release 1.0 (``runs/ewa_top_12_power_listing.rst``) put the
top's free sys_clk tree at 3.69 mW between spills on the typical
parasitics: 502 buffers for 891 sinks, 23 levels, with the top's registers
at levels 22 and 23 behind 156 balancing buffers (1.84 mW) and 290 leaves
that drive 1 to 4 sinks each (1.25 mW), since the tree builder aimed at an
84 ps slew at the registers.

Cause
-----

Three things set the tree's size: the slew that the tree builder aims at in
its leaves, the delay that it adds on the way to the top's registers to match
the partitions' internal latency, and the number of free sinks. Only 13 of
the tree's buffers lead to clock gates alone (0.13 mW), so moving the top's
gates towards the root would buy little. The free flops of the top, each
about 6 uW with its share of the tree, are the lever that the RTL attempts
take up (``runs/ewa_top_12_receiver_idle.rst`` and the register gates of the
loop, mapping, merge arbiter and register file). The trials below take the
first two.

Trials
------

Each trial built the top from synthesis to the flow's final database on 4
threads, on release 1.0's RTL with release 1.0's partition unless named,
and was measured with the sign-off command's parasitics at the typical
corner and ``make check-idle-power`` (every pin annotated). The clock
figures come from ``make check-sys-clock check-link-clock`` and from
``signoff run signoff/ewa_top.toml --only slack,clocks,electrical``.

1. T1: the tree builder aims at 0.15 ns at the registers (``-max_slew 0.15``
   in the top's tree options), still under the specification's clock slew.
2. T2: delay cells in the tree builder's buffer list, so that balancing
   delay takes fewer stages.
3. T3: as T1 at 0.19 ns.
4. T4: T1 with the partition's tree also at 0.15 ns.

.. code-block:: text

   trial  top free sys_clk tree  idle mW  spill mW  idle/full  verdict
   1.0            3.69 mW         18.54    82.37     22.5%     release 1.0
   T1             2.96 mW         17.44    79.62     21.9%     kept
   T2     not measured: sys_clk insertion spread from 3.8 to 5.3 ns   dropped
   T3             lower           about 21.7%                  dropped
   T4     partitions' trees smaller    17.13    73.65     23.3%     dropped

T1 keeps the clocks within the specification's limits:

.. code-block:: text

   sys_clk insertion 4.237 ns, flat skew 0.535 ns
   lnk_clk slow: insertion 1.967 ns, skew 0.250 ns, mismatch 0.436 ns
   lnk_clk fast: insertion 0.773 ns, skew 0.107 ns, mismatch 0.207 ns
   top slack: setup +0.155 ns, hold +0.104 ns
   sign-off --only slack,clocks,electrical: PASS

T3 took the skew within one link to 0.639 ns, over the 0.5 ns limit, and
left a fanout of 9 on ``u_lnk_clk_mux_5``, over the cells' limit of 8. T2's
delay cells spread the registers' insertion delay from 3.8 to 5.3 ns, so the
skew limit could not hold. T4 saved 0.31 mW between spills, but the
partitions' gated trees shrank more, so the full-load reference fell by 6 mW
and the share rose: a saving that also lowers the spill raises the figure.

The top's tree options keep ``-max_slew 0.15`` (``f6853d5``); the
partition's stay as released.

The layouts of these trials were not kept: they were built on a machine
that has since been replaced, and the figures above are those recorded at
the time. The flow is deterministic at a pinned thread count, so T1 can be
rebuilt from ``f6853d5``.
