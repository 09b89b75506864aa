Run 12 trials: link receivers and mapping words between spills
================================================================

Run 11 (``c74a7a6``) left ``check-idle-power`` at 22.7% of full load, and the
link receivers drew 3.10 mW of its 18.98 mW between spills. Each receiver
checked every idle frame through its CRC network, one byte a cycle, and its
CRC register, byte window and sys side ran on free clocks:

.. code-block:: text

   run 11, one receiver, idle     mW
   u_frame.window (32)            0.096
   u_frame.crc (32)               0.069
   combinational cells            0.088
   u_sys (10 free registers)      0.025
   receiver in all                0.397

Three trial layouts of the top followed, each built with ``make top-final``
on 4 threads and measured with the sign-off command's parasitics (typical
corner, every pin annotated). The partition was not rebuilt.

1. Trial link1 (``5a90036``). An idle frame (header 32'hBC00_0000) is known
   at its header, and its CRC word is compared byte by byte with its fixed
   value 32'hF900_5F3B. The CRC register sits behind its own gate, with its
   byte input held at zero while shut, the byte window is gated through an
   idle frame's CRC word while locked, and the sys side runs only while its
   FIFO holds a word or a frame is open.
2. Trial link2 (``8df0239`` with link1's window gate). The mapping words, the
   arbiter's current bucket and its closed-bucket input registers are
   clocked only when they load.
3. Trial link3 (``268abfb``). The byte window holds through an enable instead
   of its gate.

.. code-block:: text

   group, idle mW                  run 11   link1    link2    link3
   link receivers                   3.10     1.60     1.60     1.78
   clock tree, lnk_clk, free        1.15     1.02     0.98     1.14
   clock tree, lnk_clk, gated       0.00     0.13     0.15     0.00
   clock tree, sys_clk top, free    3.82     3.40     3.37     3.33
   clock tree, out_clk, free        0.73     0.61     0.63     0.62
   mapping broadcast                0.31     0.29     0.17     0.17
   merge, buffer and framer         0.65     0.64     0.52     0.52
   top, other logic                 1.18     1.17     1.12     1.11
   idle, standard cells            18.98    16.91    16.58    16.71
   spill, standard cells           83.74    83.33    83.45    83.26
   idle share                      22.7%    20.3%    19.9%    20.1%

Trial link2 failed the link clock check at the slow corner:

.. code-block:: text

   lnk_clk6: insertion 2.223 ns, skew 0.546 ns over 246 registers, mismatch 0.458 ns
   FIGURE lnk_clk_skew_ns_slow 0.546
   FAIL

Its latest sinks were link 6's gated window registers at 2.26 ns, its
earliest the falling-edge capture registers at 1.71 ns, which the link
capture stage takes straight from the clock mux. Trial link1 had passed with
the same receivers at 0.493 ns, so the margin was gone either way. Trial
link3 keeps the window on the ungated clock and gives up 0.13 mW:

.. code-block:: text

   trial   insertion  skew    mismatch (slow, ns)   top setup  top hold (ns)
   link1   2.220      0.493   0.445                 +0.350     +0.123
   link2   2.234      0.546   0.458                 +0.312     +0.132
   link3   2.173      0.445   0.464                 +0.323     +0.119

Top slacks are the flow's final report (slow setup, fast hold). The design
keeps trial link3. The free sys_clk tree of the top also fell from 3.82 to
3.33 mW, partly because the receivers' sys sides and the mapping words left
it. The out_clk tree, which no change touched, fell by 0.11 mW too, so each
layout's trees differ from run 11's by about a tenth of a milliwatt.

What remains between spills on trial link3: the partitions' logic
(3.86 mW), the top's free sys_clk tree (3.33), the partitions' free trees
(2.82), the receivers (1.78, most of it the byte window, capture and FIFO
synchronisers), the free lnk_clk trees (1.14) and the NCO, loop and time
counter (0.86). The target of 15% needs about 4.2 mW more.

Not run on the trials: the whole sign-off, the sign-off's timing and
crossing checks, the partition sign-off (the partition did not change) and a
receiver CRC check once a word, which would lower spill power only.
