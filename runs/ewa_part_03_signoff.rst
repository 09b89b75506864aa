ewa_part run 03: sign-off of the routed partition
=================================================

The routed partition of records 01 and 02 was signed off with one whole run of
``signoff run signoff/ewa_part.toml``. It took 11 minutes 42 seconds. Every
check passed but ``record``.

A partial run on the same layout first failed ``structure``, ``crossings``
and ``parasitics``. The scan_en buffer tree of the scan hook gave each buffer
and the net that it drives the same name, so the Verilog written from the
layout declared a wire and a cell under one name, which the netlist reader
refuses, and the 373 nets of the tree lost their parasitics by the same clash.
The nets are now named ``scan_en_LEVEL_INDEX``, and the buffers keep their
``scan_en_tree_LEVEL_INDEX`` names.

.. code-block:: text

   ERROR structure    0 of 1 items passed, 6 s
   FAIL  parasitics   0 of 3 items passed, 38 s
           fail slow_1p08V_125C: 373 of 18760 loaded nets have no or partial parasitics (unrouted or open?): scan_en_tree_0_0, ...

==========================  ===============  =======================
check                       same names       nets renamed
==========================  ===============  =======================
structure                   error            6 of 6
crossings                   error            2 of 2
parasitics                  373 nets open    3 of 3
==========================  ===============  =======================

Results
-------

==================================  ================
figure                              sign-off value
==================================  ================
setup slack, slow (ns)              0.907
setup slack, fast (ns)              2.284
hold slack, slow (ns)               0.205
hold slack, fast (ns)               0.058
clock latency, slow (ns)            1.965
clock skew at registers (ns)        0.144
port skew (ns)                      0.080
placed cells                        18,673
cell area (um2)                     311,142
utilisation (%)                     59.0
router violations                   0
DRC markers                         0
static IR drop (%)                  0.05
power (mW)                          17.8
==================================  ================

The tree builder's own report gives 682 ps of skew, but that counts the
memories' clock pins. The registers' arrivals spread by 0.144 ns.

What failed or went unchecked
-----------------------------

``record`` failed because runs/signoff.csv holds no row for ewa_part:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ewa_part: run once with --record, and commit it

Sign-off checked no metal density (``[decks] density`` is off), and the
memories are black boxes in DRC and LVS. The static IR drop is taken with the
supplies ideal at the 13 TopMetal1 pin shapes of each net, so the top's share
of the drop is not in it. The multicycle paths on the mapping words rest on the
bench's assertion. Of the 8,771 compare points of ``rtl``, 66 in the remap
multiplier rest on 20,000 random cycles. The partition's timing views were
written but not yet read by the top.
