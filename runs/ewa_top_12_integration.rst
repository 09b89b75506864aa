Run 12 trials: the attempts together, and the clock mux feeds
==============================================================

The attempts of run 12 were first judged one at a time on trial layouts of
release 1.0: the partition's idle logic (``runs/ewa_top_12_partition_idle.rst``),
the link receivers (``runs/ewa_top_12_receiver_idle.rst``), the top's clock tree
(``runs/ewa_top_12_tree_trials.rst``) and, in commits ``8aa97ba``, ``b442d7f``
and ``cae3f07``, event gates on the loop's, the mapping's, the merge arbiter's
and the register file's registers. That last trial (merge1, typical
parasitics) took the chip from 18.54 to 17.28 mW between spills, 22.5% to
21.3% of full load: NCO, loop and time counter 0.86 to 0.69 mW, mapping
broadcast 0.30 to 0.14 mW, merge, bucket buffer and framer 0.65 to 0.29 mW,
registers, SPI and resets 0.22 to 0.09 mW, and the top's free sys_clk tree
3.69 to 3.01 mW.

This record follows the trials of all of them together. Each trial built the
partition (``make part-final part-views``, 4 threads) and the top (``make
top-final``, 4 threads), extracted both with the sign-off command's
parasitics check and ran ``make check-idle-power`` on the typical corner's
extraction, every pin annotated, then ``make check-sys-clock
check-link-clock`` and ``signoff run signoff/ewa_top.toml --only
slack,clocks,electrical`` (with ``equiv,rtl,structure,crossings`` in I4 and
I5).

Trials
------

1. I1, ``632acd8``: the partition's, the receivers' and the register gates'
   RTL with the top's tree aiming at 0.15 ns (``f6853d5``).
2. I2, ``1e0d00c``: the tree builder's default slew aim again, and each clock
   mux's test input fed by an ``sg13g2_buf_8`` of its own from the sys_clk
   net whose arrival fits best.
3. I3: as I2, with the nearest net within 0.3 ns of the target.
4. I4: as I3, with a clock gate opened by the mux's select ahead of each
   feed.
5. I5, ``2e98abc``: as I3, with ``sg13g2_buf_4`` feeds, a tolerance of
   0.5 ns, and the FIFOs' read pointers behind a read gate (``17d2777``).

.. code-block:: text

   trial  idle mW  spill mW  idle/full  verdict
   I1      10.917   77.615     14.1%    clocks, electrical fail
   I2      12.252   80.250     15.3%    clocks pass; feeds 0.30 mW
   I3      12.075   80.078     15.1%    clocks pass; feeds 0.21 mW
   I4      11.851   79.839     14.8%    equiv and rtl fail
   I5      11.857   80.348     14.8%    kept

I1 failed four items. Link 0's tree reached a skew of 0.555 ns at the slow
corner, over 0.5 ns: its latest registers, the FIFO storage and the CRC
register behind their gates, arrived at 2.31 ns and the falling-edge capture
registers, taken straight from the mux, at 1.76 ns. Link 5's clock mux drove
9 loads, one over the cells' limit. Link 7's mux had its test input hung on
a leaf net 320 um away and 1.1 ns after its target, since no net within
400 um came closer: the shift mode's port skew rose to 1.434 ns against
1.2, and the leaf's other registers (link 7's FIFO read pointers) saw a
226 ps clock slew at the typical corner against 150 ps. The first two come
from the slew aim, which ``1d89a47`` takes back. The other two come from
the joining of the test inputs, which ``1e0d00c`` changes: a buffer of its
own, placed at the chosen net's driver, drives the wire to each mux.

I2 fed the muxes from nets up to 2.7 mm away, chosen by arrival alone; the
eleven feeds drew 0.30 mW between spills and in the spill alike, since the
test input toggles with sys_clk in every mode. I3 took the nearest net
within 0.3 ns and the feeds drew 0.21 mW. I4 stopped the feeds in functional
mode with a clock gate opened by the mux's select, which took the feeds'
power away (14.8%), but the sign-off command's ``equiv`` and ``rtl`` checks
found 2,124 registers' clocks and the forwarded clock output to differ from
the RTL's, so it was dropped. I5 takes the nearest net within 0.5 ns, where
the shift mode's port skew still has room (a mux 1.1 ns late gave 1.43 ns,
so about 0.35 ns comes on top of the lateness), and a smaller feed: the
feeds' wires are 23 to 383 um long.

I5 also moves the FIFOs' read pointers behind a read gate each: 48 flops of
the link FIFOs' sys_clk side and 10 of the output FIFO's out_clk side.

Breakdown before and after
--------------------------

Release 1.0's figures are run 11's groups from ``check-idle-power`` as
released, on the slow corner's parasitics; its total on the typical corner's own parasitics was
18.54 mW against 82.37 mW (22.5%). I5's are on the typical parasitics.

.. code-block:: text

   idle mW (spill mW)                           run 11          I5
   clock tree, sys_clk in the top, free         3.82            2.68
   clock tree, sys_clk in the partitions, free  2.82            1.80
   link receivers                               3.10 (4.22)     1.66 (4.29)
   clock tree, lnk_clk, free                    1.15            1.25
   top, other logic                             1.18 (2.93)     1.24 (2.97)
   partitions                                   3.86 (29.91)    1.06 (28.59)
   clock tree, out_clk, free                    0.73            0.71
   NCO, loop and time counter                   0.86            0.69
   merge, bucket buffer and framer              0.65 (8.85)     0.30 (8.64)
   output FIFO and out_phy                                      0.24 (1.49)
   mapping broadcast                            0.31            0.14
   registers, SPI and resets                                    0.09 (0.35)
   gated trees (spill only)                                     (26.75)
   total                                        18.98 (83.74)   11.86 (80.35)
   idle over full load                          22.7%           14.8%

The top's other logic holds the eleven feeds (about 0.1 mW in I5). The
lnk_clk trees grew by 0.1 mW, as the receivers' CRC registers now sit
behind a gate of their own in each tree.

Clocks and timing
-----------------

.. code-block:: text

   trial  sys_clk ins./skew  lnk_clk slow ins./skew/mismatch  top setup/hold (sign-off, ns)
   I1     3.467 / 0.528      2.274 / 0.555 / 0.444             +0.337 / +0.096
   I2     3.553 / 0.529      2.235 / 0.475 / 0.438             +0.365 / +0.106
   I3     3.473 / 0.462      2.240 / 0.481 / 0.439             +0.383 / +0.093
   I4     3.460 / 0.451      2.242 / 0.485 / 0.464             +0.366 / +0.109
   I5     3.458 / 0.485      2.098 / 0.425 / 0.450             +0.283 / +0.101

At the fast corner I5's link clocks stand at 0.858, 0.197 and 0.191 ns.
The partition of these trials has a die of 1,329,164 um2. These figures come
from trial layouts, not from a whole sign-off run; the release's own run
follows in ``runs/ewa_top_13_release.rst``.

Function
--------

On ``17d2777`` and the gate bench of the commit after it, ``make bench``,
``make bench-gates``, ``make bench-part`` and ``make bench-part-gates``
passed, and ``signoff run --only lock,design,bench,mutants,coverage`` passed
at both levels. The gate bench now watches 137 gates and sends a bad idle
frame on link 2. Its check on the merge monitor's gate, which must stay open
for the hang-over each time it opens, was seen to fail with the hang-over
tied off (``holding`` held at 0: a gate open for 36 cycles).
