Runs 10 and 11: clean rebuilds with the new trees, ECOs and filler
==================================================================

Run 10 rebuilt commit ``50617db`` from a clean build folder with
``make -k signoff SIGNOFF_ARGS=--record`` on 8 threads. The partition passed
(SIGNOFF PASS, 29 checks). The top's crossings check failed:

.. code-block:: text

   FAIL  crossings    10 of 12 items passed, 242 s
   fail synchroniser/u_link_rx*.u_fifo.rd_gray: u_link_rx3.u_fifo.wr_gray[0] reaches u_part0.scan_in[0], which is no flip-flop
   fail other/u_out_phy.*: u_out_phy.*, u_part3.scan_in: matches no crossing that an earlier entry has not taken

The top's scan stitching orders each quarter of its flops by location and
ends the top's part of the chain on the last flop that is not a
synchroniser's first stage. The shorter partition tree changed the top's
placement, and chain 0 now ended on a write pointer register of link 3's
FIFO, on lnk_clk3, whose output then reached the partition's ``scan_in``.
Earlier layouts had ended chain 3 on an ``out_phy`` register, which a listed
crossing covered. The stitching now ends each chain on the last flop whose
clock net is the partition's own sys_clk net (``c74a7a6``), and the listed
crossing is gone. The run was stopped during the top's DRC.

Run 11 rebuilt ``c74a7a6`` the same way, from 20:40 to 21:38 UTC:

.. code-block:: text

   SIGNOFF PASS ewa_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ewa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan: chain 0 holds 2069 top flops (19 on the falling edge) ahead of u_part0, the last u_link_rx3/u_fifo.rd_binary\[1\]$_DFFE_PP0P_
   scan: chain 3 holds 2070 top flops (4 on the falling edge) ahead of u_part3, the last u_merge_arbiter.ann_relay_valid_q\[3\]$_SDFF_PP0_
   FIGURE sys_clk_insertion_ns 3.612
   FIGURE sys_clk_skew_ns 0.456
   FIGURE lnk_clk_data_mismatch_ns_slow 0.450
   FIGURE idle_power_pct 22.7

Every project check passed except ``check-idle-power``. Against run 09:

===================================  ===========  ===========
figure                               run 09       run 11
===================================  ===========  ===========
partition setup / hold slack, ns     0.77 / 0.06  0.86 / 0.08
top setup / hold slack, ns           0.39 / 0.11  0.38 / 0.11
sys_clk insertion / skew, flat, ns   4.24 / 0.75  3.61 / 0.46
link mismatch, slow / fast, ns       0.58 / 0.22  0.45 / 0.23
Activ density                        35.52%       37.31%
idle power, every pin annotated      23.3%        22.7%
top synthesized cells                39,311       39,194
===================================  ===========  ===========

``signoff run --release`` then ran on each level with its own output folder:

.. code-block:: text

   SIGNOFF PASS ewa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ewa_top: 31 passed; not applicable: frozen, rebuilt, faults

The releases compared their figures with run 11's record and passed it.

Not run: ``make handoff`` end to end (``make handoff-views`` wrote every view
from run 11's build, with its checks passing).
