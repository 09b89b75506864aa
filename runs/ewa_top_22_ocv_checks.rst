Run 22: clock skew, clock-to-data mismatch and idle power measured as the targets state
======================================================================================

The requirements give the clock targets at the slow corner with on-chip
variation, and idle power against full load at the same corner. The checks
read them on a weaker basis. ``check-sys-clock`` and ``check-link-clock``
took both ends of every difference as late arrivals, so the 5% derate
cancelled out, and ``check-idle-power`` used the typical corner's Liberty and
extraction.

Run 22 is a clean rebuild of commit ``229f448`` (release 1.4's layouts, ``make
top-final THREADS=4``) in a clone of its own, with the parasitics written by
``signoff run --only parasitics`` at both levels. Each check ran before and
after its change on those same files.

What the checks now read
------------------------

Each skew takes one clock pin's late arrival against another's early arrival,
under the SDC's 5% derates, and credits back the late less the early arrival
at the last pin that the two paths share, as the timer removes common-path
pessimism on its own paths. Without the credit the sys_clk skew reads
0.698 ns, which the check prints for information. A lane's mismatch is the
larger of its data late against its clock early and its clock late against
its data early, over both data edges. Clock and data come from separate pads,
so no credit applies. Idle power uses the slow corner's Liberty and its own
extraction.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, slow corner
     - Before
     - After
     - Limit
   * - sys_clk skew, chip-wide
     - 0.348 ns
     - 0.532 ns
     - 0.8 ns
   * - sys_clk skew inside the partition
     - 0.209 ns
     - 0.285 ns
     - 0.3 ns
   * - worst lnk_clk skew (link 6)
     - 0.335 ns
     - 0.410 ns
     - 0.5 ns
   * - worst lane mismatch (link 0)
     - 0.468 ns
     - 0.721 ns
     - 0.6 ns
   * - idle standard-cell power
     - 14.9% (typical)
     - 15.3% (10.114 against 66.209 mW)
     - 15%

Every link misses the mismatch target at the slow corner, from 0.608 ns
(link 3) to 0.721 ns (link 0). At the fast corner every link passes (worst
mismatch 0.325 ns, skew 0.191 ns). With on-chip variation a capture
register's data window, from its rising edge taken early to its falling edge
taken late, and its clock window together span 1.12 to 1.29 ns at the slow
corner, because the input pad's rise and fall delays differ by about 0.55 ns
and both paths carry about 2 ns of insertion. No delay cell can bring a
register below half of that, 0.56 to 0.64 ns, and 12 to 20 of the 64
registers have a floor over 0.6 ns. Meeting the target needs a narrower
window, for example far less clock insertion with less data delay.

Idle power rose by 0.4 points. Both windows fall by about 18% at 1.08 V,
and the cells' leakage rises 4.4 times (28 to 123 uW), which is small against
the clock trees. The partitions grew most (1.29 to 1.40 points of full
load), then the top's other logic (0.08), the receivers (0.05), the top's
free sys_clk tree and the loop (0.04 each).

Layout scripts
--------------

The link delay placement now centres the middle of each register's data
window with on-chip variation on the middle of its clock window, reading the
slow corner's arrivals, and the link ECO stage judges each lane as the check
does. Its aim stays 0.45 ns, which lies below every register's floor, so the
stage brings each register as near the middle of its window as one delay cell
allows. A trial on run 22's layout from global route gave a worst mismatch of
0.688 ns (0.615 to 0.688 ns by link) against 0.721 ns, with skew and the fast
corner unchanged.

Checks of the checks
--------------------

``check-sys-clock-fails`` and ``check-link-clock-fails`` are new. The first
gives one leaf buffer of the sys_clk tree 1.5 ns and sees the skew refused
(1.954 ns). The second gives a branch of link 0's tree 1.5 ns (skew 1.481 ns
refused) and link 0's clock pad no early delay on its falling edge (mismatch
1.333 ns refused, where the old script passed it at 0.468 ns). Not checked:
``check-idle-power-fails`` does not test which corner is read.
