Run 38: starts of the tracking loop across the whole rf_ref range
=================================================================

Run 35 took three starts a run at the low ends of the rf_ref range only.
Run 38 took them at every 0.1 MHz step of the range that the integration
notes' clocks table then gave (37.5 to 44 MHz at a sys_clk of 117.6 MHz,
37.0 to 42.1 MHz at 125.0 MHz, 35.6 to 44 MHz at 133.3 MHz), on the RTL
that is unchanged since ``bee7d45`` (releases 1.8 and 1.9).

Each run made three starts: power-up, then two more by ``rst_n`` (low for
200 ns). After each start ``time_sync`` was pulsed 24 to 424 cycles after
the release. ``LINK_ENABLE`` was then written to 0x0000, the loop registers
of Newquay-EWA interface, section sys_clk frequency, were written over SPI
(``RATE_NOMINAL`` 0x51_EB85 and ``PHASE_OFFSET`` 0xCC_CCCD at 125.0 MHz,
0x4C_D1B7 and 0xC0_0C4A at 133.3 MHz; at 117.6 MHz the reset values were
kept), and ``LINK_ENABLE`` was written to 0x00FF. ``LOOP_STATUS`` was read
until bit 0 was set (60 reads at most), then ``BUCKET`` and ``LOOP_STATUS``
were read 8 times, 5 us apart. rf_ref ran at a fixed frequency with a random
phase, and the links sent idle frames. A start failed if the loop did not
lock, if ``LOOP_STATUS[0]`` read 0 in any of the 8 reads, or if ``BUCKET``
moved by 4 buckets or more against rf_ref over those 35 us. Some runs used
the integration notes' own order (loop registers written before
``time_sync``) and showed the same failures. The bench input of these runs
is not kept in the tree, and they were not made again in it.

Results
-------

Runs with a failed start, 12 runs at each step unless stated:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - sys_clk
     - Steps with a failed start
     - More runs
   * - 117.6 MHz
     - none from 37.5 to 43.95 MHz
     - 24 more at each step: none
   * - 125.0 MHz
     - 37.1 MHz 2 (before: 37.05 MHz 2 of 36, 37.1 MHz 4 of 24)
     - 24 more at each step from 37.4 to 42.1 MHz: none
   * - 133.3 MHz
     - 35.9 MHz 2, 36.2 MHz 3, 36.3 MHz 10, 36.4 MHz 9, 36.5 MHz 12,
       36.6 MHz 2, 40.4 MHz 1, 41.1 MHz 1, 41.4 MHz 6, 41.7 MHz 12,
       41.8 MHz 4, 41.9 to 43.0 MHz 12 at each step, 43.3 MHz 11,
       43.4 MHz 8, 43.5 MHz 12, 43.6 MHz 1, 43.8 MHz 4, 43.95 MHz 8
     - 24 more at each step from 36.9 to 40.1 MHz: 37.3 MHz 2; 48 more at
       40.4 MHz in the integration notes' order: 2

48 runs at each 0.1 MHz step from 39.8 to 40.3 MHz at 125.0 and 133.3 MHz,
and at 40.0 MHz at 117.6 MHz, had no failed start.

Two kinds of failure were seen. Some starts never locked. Others showed
``LOOP_STATUS[0]`` set while the NCO slipped whole buckets against rf_ref,
so that hits would be placed in wrong buckets under a status of lock:

- 133.3 MHz, rf_ref 40.4 MHz, second start: ``LOOP_STATUS[0]`` read 1 in
  all 8 reads, while ``BUCKET`` fell 598 buckets behind rf_ref over the
  35 us (about 85 buckets every 21 us). ``RATE`` swung between 0x3E_81ED
  and 0x4C_3C0F (ideal about 0x4D_916B), and ``PHASE_ERROR`` reached
  0.4 bucket.
- 133.3 MHz, rf_ref 36.5 MHz: 22 of 24 runs had a failed start.
  ``BUCKET`` ran 16% fast while ``LOOP_STATUS[0]`` read 1, with ``RATE``
  between 0x4A_0618 and 0x59_F758 (ideal about 0x46_14FA). In the
  integration notes' order, 24 of 24 runs had a start that never locked.

Decision
--------

The requirements rate sys_clk at 117.6 MHz, where the whole range locked
from every start, and ask for rf_ref at 40 MHz nominal, which locked from
every start at all three periods, so the design stays. The clocks table now
gives as locked from any start 37.5 to 44 MHz at 117.6 MHz and 37.5 to
42.1 MHz at 125.0 MHz, and at 133.3 MHz only 39.8 to 40.3 MHz, the steps
with 48 runs and no failure. The specification's Lateness budget table takes
these ends as its columns: at 133.3 MHz 5.04 buckets at 39.8 MHz and
4.56 at 40.3 MHz; at 125.0 MHz 5.06 at 37.5 MHz. Its 40 MHz figure at
133.3 MHz is now 4.87 buckets, the formula's value with the worst single
hit of the Tracking loop section (the table gave 4.88).

Not run
-------

Why the loop slips under a status of lock, or does not pull in, at
133.3 MHz away from 40 MHz was not traced. The counts are of 12 to 48 runs
a step and can miss a rare failure. No start of this run lay outside the
ranges then stated.
