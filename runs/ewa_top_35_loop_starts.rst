Run 35: starts of the tracking loop at the low ends of the rf_ref range
========================================================================

Run 23 took the edges of the rf_ref range that the loop tracks from 6
rf_ref phases at release, with the loop's registers driven directly and
``time_sync`` never pulsed. Run 35 started the whole chip in the top bench
several times in one run, as a board does: power-up, then two more starts
by ``rst_n``. After each start ``time_sync`` was pulsed; at a sys_clk of
125.0 MHz the loop registers were then written over SPI for that period
with every link disabled (``RATE_NOMINAL`` 0x51EB85, ``PHASE_OFFSET``
0xCCCCCD), and at 117.6 MHz every register kept its reset value.
``LOOP_STATUS`` was read every 3.3 us. rf_ref ran at a fixed frequency and a
random phase, and the links sent idle frames. The bench input of these runs
is not kept in the tree; the design is release 1.7's RTL.

Results
-------

A run counts when one of its three starts did not lock within 200 us; each
frequency had 24 runs.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - sys_clk
     - Runs with a start that did not lock
     - Every start locked
   * - 117.6 MHz
     - 1 of 24 at 37.1 MHz
     - 37.2, 37.3, 37.6, 38.0 and 43.9 MHz
   * - 125.0 MHz
     - 3 of 24 at 35.4 MHz, 3 at 35.6 MHz, 6 at 35.9 MHz
     - 36.3, 36.6, 37.0, 38.0, 40.0 and 42.0 MHz
   * - 133.3 MHz
     - none
     - 35.7, 36.0 and 43.9 MHz

A start that did not lock never locked afterwards. At 117.6 MHz and
37.1 MHz one start stayed unlocked for 5 ms, ``LOOP_STATUS`` reading 0xFF00
throughout, with ``RATE`` cycling between about 0x51B1xx and 0x5FA2xx,
where the ideal rate 2^24 x 37.1 / 117.6 is about 0x50BA8C. At 125.0 MHz
and 35.4 MHz the third start stayed unlocked for 5 ms with ``RATE`` cycling
between about 0x4E5Axx and 0x548Axx (ideal about 0x487FCB).

Decision
--------

The requirements ask for rf_ref at 40 MHz nominal with its drift, and the
loop locks there from every start seen, so the design stays. The clocks
table of the integration notes now gives as the tracked range only what the
loop locked in from every start, with a margin below the lowest failing
frequency: 37.5 to 44 MHz at 117.6 MHz, 37.0 to 42.1 MHz at 125.0 MHz and
35.6 to 44 MHz at 133.3 MHz. At 133.3 MHz the lower end stays at run 23's
edge, since no start failed at 35.7 MHz.

Not run
-------

Each frequency had 24 runs of three starts, which can miss a rare failure,
so the margins rest on these counts. No start was run below 35.7 MHz at
133.3 MHz. Why the loop does not pull in from some starts near the low end
was not traced.
