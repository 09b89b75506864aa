ewa_part run 06: skew bound on the sys_clk tree
===============================================

The chip's sys_clk targets are 5.5 ns of insertion and 0.8 ns of skew, flat,
of which the partition's own tree may take 0.3 ns. On the routed layout of the
current RTL, the partition's flops and SRAM clock pins spread over 0.791 ns of
arrival at the slow corner (the flow's extraction, the partition alone). Flat
on the last routed chip, which holds an earlier build of the partition, its
sinks spread over 1.13 ns, while the top's own sinks lay within 0.27 ns.

Cause
-----

Arrival by group of sinks, routed, slow corner. Levels count the buffers
between a sink and its gate, or the ``sys_clk`` pin for free-running flops.

==============================  =====  ================  ================
group                           sinks  before (ns)       after (ns)
==============================  =====  ================  ================
free-running flops              413    1.833 to 1.941    1.635 to 1.729
flops behind u_gate_sorter      1904   1.795 to 1.953    1.630 to 1.713
flops behind u_gate_link0       154    1.873 to 1.947    1.638 to 1.702
flops behind u_gate_link1       154    1.860 to 1.913    1.660 to 1.722
flops behind u_gate_merge       14     1.862 to 1.866    1.689 to 1.696
u_bins SRAM                     1      1.283             1.517
u_link_buffer0 SRAM             2      1.233             1.514
u_link_buffer1 SRAM             2      1.162             1.585
==============================  =====  ================  ================

The registers themselves lay within 0.16 ns of each other, gated branches
included, so the gates' coarse balance was not what spread the arrivals. The
three SRAMs were clocked 0.5 to 0.8 ns ahead of every register. Their clock
pins hung 6 to 8 buffers below the ``sys_clk`` pin, against 17 to 18 for the
free-running flops. The tree builder was run without ``-max_skew``, and without
that bound it spends skew on timing. The bin memory's read path into
``mrg_hit_data`` was the one that gained (0.99 ns of slack with the memory
0.65 ns early). The link buffers' read paths had 1.4 ns to spare and were
clocked early all the same. The tree builder's own report showed it:

.. code-block:: text

   [INFO CTS-0901]  Latency 1190.3 - 1884.6 ps, skew 694.3 ps, largest slew at a register 85.4 ps, wire 64082 um

Fix
---

The tree is built with ``CTS_ARGS``, which adds ``-max_skew 0.2`` (ns). The
routed spread came out 0.1 ns above the tree builder's estimate, so the bound
keeps that much of the 0.3 ns share in reserve. ``CTS_ARGS`` replaces the
clustering and distance variables, so ``-sink_clustering_size 8``,
``-sink_clustering_max_diameter 60`` and ``-distance_between_buffers 160`` are
passed in it from the same variables.

.. code-block:: text

   clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 160 -max_skew 0.2
   [WARNING CTS-0912] The tree of sys_clk has a skew of 190.9 ps, and routing may add 60.9 ps. That passes -max_skew.
   [INFO CTS-0901]  Latency 1516.5 - 1707.4 ps, skew 190.9 ps, largest slew at a register 99.8 ps, wire 62238 um

``make check-sys-clock-part`` measures the spread at every flop and SRAM clock
pin on the partition's final database with the flow's parasitics, at the slow
corner, against 0.3 ns. It failed on the layout before the fix and passes on
the new one:

.. code-block:: text

   earliest 1.162 ns at u_link_buffer1.u_ram.u_macro/A_CLK
   FIGURE sys_clk_skew_ns 0.791
   skew 0.791 ns is over 0.300 ns
   FAIL

   latest 1.729 ns at idle_hold[5]$_DFF_P_/CLK
   earliest 1.514 ns at u_link_buffer0.u_ram.u_macro/B_CLK
   FIGURE sys_clk_skew_ns 0.215
   PASS

Results
-------

Both layouts were built from the same RTL. The slack is the flow's own
report, with both corners loaded and its extraction. The sign-off column is
the run below. Clock power in the flow's columns is OpenROAD's
``report_power`` at the typical corner with default activity. Sign-off's
figure comes from its simulated activity.

================================  ===========  ===========  ===========
figure                            before       after        sign-off
================================  ===========  ===========  ===========
spread of arrival, slow (ns)      0.791        0.215
insertion, slow (ns)              1.953        1.729        1.678
clock buffers                     985          786
levels from sys_clk               16 to 22     17 to 22
clock power (mW)                  5.37         7.42         7.60
clock share of power              11.7%        15.6%        37.6%
setup slack, slow (ns)            0.982        0.769        0.655
hold slack, slow (ns)             0.217        0.210        0.227
setup slack, fast (ns)            2.269        2.221        2.208
hold slack, fast (ns)             0.079        0.053        0.042
cell area (um2)                   310,975      317,157      318,099
================================  ===========  ===========  ===========

``signoff run signoff/ewa_part.toml`` passed every check but ``record``, which
fails because the figures moved beyond the tolerance of the recorded row:

.. code-block:: text

   FAIL  record       12 of 15 items passed, 0 s
           fail power_mw: 20.189, recorded as 18.293 (within 0.366)
           fail setup_slack_ns: 0.65525, recorded as 0.82596 (within 0.17)
           fail wire_length_um: 1.1161e+06, recorded as 1.0733e+06 (within 2.15e+04)
   SIGNOFF FAIL ewa_part (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults

The worst setup path at the slow corner is now ``u_merge_port.queue_count``
to ``u_directory.walk_match`` (0.655 ns), followed by the bin memory's read
path into ``mrg_hit_data`` (0.715 ns), which lost the early clock. The worst
hold end at the fast corner is still the ``rx1_data`` input into ``rx_data``
(0.042 ns).

Open points
-----------

The balanced tree costs power. The builder uses fewer but larger buffers, and
clock power rose by 38% in the flow's estimate, to 7.6 mW of 20.2 mW at
sign-off. The tree stays 17 to 22 levels deep, and the builder still warns
that two registers' clock paths differ in 21 cells (18 before), over the 16
that a strict table sign-off charges for. The clock gates sit next to their
registers, 10 to 16 levels below the pin, not at the tree's root as the
specification describes. A shallower tree with the gates near the root was not
tried here.

The flat spread across both levels was not measured, because the top has not
been rebuilt on the new views. The partition's latency fell by about 0.2 ns
(the view's mean arrival is 1.678 ns), and the top's tree must balance the
partition pins against that. ``make check-sys-clock`` should be run on the next
routed chip. The 1.13 ns seen flat came from an earlier partition layout (876
clock buffers), so how much of it the top's delivery to the four copies added
is not known.
