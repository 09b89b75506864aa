First synthesis and directory depth
===================================

Both levels were synthesized at 8.5 ns from the full RTL, with every unit and all 16 SRAMs,
before any layout work. The counts decide ``DIR_DEPTH``, which the plan allows from 16 to 64.

Counts
------

============  =========  =========  ======================================
level         planned    counted    note
============  =========  =========  ======================================
``ewa_part``  13,500     14,923     2,639 registers, 3 SRAMs
``ewa_top``   20,000     38,959     8,277 registers, 4 SRAMs, 124 pads
chip          74,000     98,651     four partitions and the top
============  =========  =========  ======================================

The partition count is from the synthesis run of the partition flow (commit ``a1ff7d2``), the
top count from the top flow's synthesis with the partition as a black box (commit ``1819364``).
Neither count includes tie cells, which the floorplan adds one a tied pin.

Choice of depth
---------------

The lateness budget of the specification (section Windows) needs a close age of 62 buckets
at a full link, and the directory must hold every accepted age from -2 to 61, so 64 entries is
the only depth in the accepted range that closes the budget. A smaller depth would bring the
partition nearer its planned count (each halving saves about 430 directory flops) but would
drop the oldest hits of every full frame as late. ``DIR_DEPTH`` is therefore 64, and the
partition is 11% over its planned count.

The top is nearly twice its plan. The link receivers are the main reason: each takes about
1,550 cells against 750 planned (its 4-entry FIFO of 34-bit words, the CRC and the frame
parser), and the register file holds 34 counters of 16 bits with their read multiplexer
(about 4,000 cells). The 64-entry boundary FIFO adds about 1,900 flops. No function was cut
or padded to reach a count. Both levels stay within their limits' ceilings (30,000 and
40,000 cells).
