Idle power of release 1.0, cell by cell
=======================================

Release 1.0 (``c74a7a6``, run 11) draws 22.7% of full load between spills
against the 15% that the requirements allow. This record lists where that
power goes in run 11's routed layouts, so that the attempts that follow act on
the largest causes first. No layout was changed for it.

Method
------

``check-idle-power`` now reads the typical corner's own extraction, which the
sign-off run writes next to the slow and fast ones, and each instance file
carries the toggle rate of the cell's output. On run 11's layouts:

.. code-block:: text

   parasitics          idle mW   spill mW   idle/full
   slow (as released)   18.98      83.74      22.7%
   typical              18.54      82.37      22.5%

Figures below are on the typical parasitics, from ``make check-idle-power``
followed by ``make power-listing`` (``checks/power_listing.py``). The toggle
rate is in cycles per second, so a free clock net reads 117.65 MHz. A cell
that draws as much between spills as in a spill is called steady.

Largest cells
-------------

In one partition (``u_part0``), the first 23 places are clock buffers of the
free tree, three of them ``sg13g2_buf_16`` near the pin. The first registers
are the strobe delay and the directory's walker, which step every few cycles
with no window open:

.. code-block:: text

   cell                                          master            MHz  idle uW  spill uW
   u_part0/clkbuf_1_1_0_sys_clk                  sg13g2_buf_16  117.65    37.17     37.17
   u_part0/clkbuf_1_0__f_sys_clk                 sg13g2_buf_16  117.65    33.78     33.78
   u_part0/clkbuf_leaf_0_sys_clk                 sg13g2_inv_8   117.65    25.37     25.37
   u_part0/clkbuf_0_sys_clk                      sg13g2_inv_8   117.65    20.85     20.85
   u_part0/clkbuf_5_0_0_sys_clk                  sg13g2_buf_8   117.65    20.48     20.48
   ...
   u_part0/strobe_delay2$_SDFF_PP0_              sg13g2_sdfrbpq_1 29.50     6.87      7.24
   u_part0/u_directory.walk_due$_SDFFE_PP0P_     sg13g2_sdfrbpq_2 29.50     6.60      6.65
   u_part0/u_directory.closed_bucket[0]$_SDFFE.. sg13g2_sdfrbpq_1 20.00     5.41      5.41

In the top, the 30 largest cells are all clock buffers, 22 of them of the
free ``sys_clk`` tree (``sg13g2_buf_16`` and ``buf_8`` at 24 to 41 uW) and 8 of
the ``out_clk`` tree. The first logic cells are repair inverters at 29.4 MHz,
a quarter of the clock.

By unit
-------

.. code-block:: text

   u_part0                          cells  idle mW  spill mW
   clock tree, free                   141    0.683     0.683
   partition level, steady           4129    0.507     0.494
   u_directory, steady                259    0.170     0.172
   partition level, busy in spills  10358    0.136     0.773
   u_activity_monitor, steady          13    0.030     0.031
   u_remap, busy in spills            207    0.026     0.668
   u_merge_port, steady                19    0.010     0.011

   top                              cells  idle mW  spill mW
   clock trees, free                  977    5.547     5.547
   top level, steady                12677    1.506     1.355
   u_merge_arbiter, steady            406    0.548     0.551
   u_loop_filter, steady              154    0.478     0.479
   u_map_broadcast, steady             89    0.305     0.306
   u_nco, steady                       47    0.211     0.210
   u_link_rx*_u_frame, steady     8 x  65    1.021     1.001
   u_phase_detector, steady            33    0.121     0.121
   u_regfile, steady                  496    0.101     0.102
   u_spi_slave, steady                 94    0.064     0.064

A flip-flop on a free clock draws about 2.6 uW from its clock pin alone. In
each partition about 240 flops at the partition's own level and the
directory's walker run on the free clock, and 0.5 mW of logic at that level
toggles as much between spills as in a spill.

The top's free sys_clk tree
---------------------------

The tree has 502 buffers for 891 sinks, 846 of them flops of the top, and is
23 levels deep. The four partitions' clock pins sit at level 13. The top's own
registers sit at levels 22 and 23, since the tree builder balances them
against the partitions' internal latency by delay at every branch:

.. code-block:: text

   levels   buffers  idle mW
   0 to 12       56     0.78   trunk to the partitions and the top's regions
   13 to 20     156     1.84   balancing delay on the way to the top's registers
   21 to 22     290     1.25   leaves, 1 to 4 sinks each at an 84 ps slew aim

The leaves drive 1 to 4 sinks each, as the tree builder aims at an 84 ps slew
at the registers, well under the specification's 150 ps at the typical
corner.

Floor
-----

Between spills the specification keeps running the receivers' lnk_clk side
with its trees, the NCO, loop filter, phase detector and time counter, the
mapping broadcast and the output's idle words. Their figures in run 11, and
the least clock trunk that reaches them:

.. code-block:: text

   lnk_clk trees                                 1.13 mW
   receivers' capture and frame logic (lnk_clk)  about 2.8 mW as built
   NCO, loop filter, phase detector, counter     0.86 + 0.12 mW
   mapping broadcast                             0.30 mW
   out_clk tree and idle words                   0.71 + about 0.1 mW
   top sys_clk trunk, levels 0 to 12             0.78 mW
   partitions' trunks to their clock gates       4 x 0.10 mW
   total                                         about 7.2 mW, 8.8% of full load

So the floor does not bound the target. It leaves about 11.3 mW that the
specification does not require between spills, in this order: the top's
balancing delay and leaves (3.1 mW), the partitions' free trees and steady
logic (4 x 1.2 mW), the receivers' work on idle frames beyond recognizing
them, and the top's steady logic (1.5 mW) and free registers of the merge
arbiter (0.55 mW).
