Metal-only ECO drill
====================

The drill shows that a late logic fix can be made on a routed release by its
metal layers alone, with the spare modules and the metal revision ties. It is
not a release. The released RTL, its benches and its layouts stay as they are,
and the drill's changes live only in this folder.

Changes
-------

Each change is an RTL patch, applied with ``patch -p1`` from the repository
root to a copy of ``rtl/``. The top's patch is applied after the partition's,
since the drilled top holds the drilled partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Patch
     - Behaviour after the drill
   * - ewa_part
     - ``ewa_part.rtl.patch``
     - A ``map_strobe`` held high for several cycles is taken in its first
       cycle only. The phase, time and rate words of that first cycle are
       captured, and those of the later cycles are ignored. Released
       behaviour: every cycle with ``map_strobe`` high is a strobe, so the
       last cycle's words are the ones kept.
   * - ewa_top
     - ``ewa_top.rtl.patch``
     - ``ID`` reads 0xE3A2 (metal revision 2). The time counter restarts
       once, in the cycle after ``time_sync`` is first captured high, and
       counts on while ``time_sync`` stays high. Released behaviour: the
       counter reads 0 for as long as ``time_sync`` is captured high.

The top of the chip never holds ``map_strobe`` high for more than one cycle,
and a ``time_sync`` pulse of one cycle behaves as before, so both changes are
invisible to the released benches.

Tests
-----

Each change has a testbench in ``tb/`` that must fail on the released design
and pass on the drilled one.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Stimulus and check
   * - ``drill_part_tb``
     - Holds ``map_strobe`` high for 120 cycles, with one set of mapping words
       in its first two cycles and another in the rest, and sends eight hits
       on both links while it is high. Every window announced and every hit
       read out must carry the bucket and phase that the first words give.
   * - ``drill_top_tb``
     - Reads ``ID`` over SPI and expects 0xE3A2. Learns the bucket offset
       from hits on all eight links, holds ``time_sync`` high for 12 edges,
       and then expects every hit at its bucket position to within 0.25
       bucket, with the epoch at the first edge that captured it high.

``make drill-tests-rtl`` builds the drilled copies of ``rtl/`` under
``build/drill_bench`` and runs both testbenches on the released and the
drilled RTL. ``make drill-tests-netlist`` runs them on netlists given as
``DRILL_PART_NETLIST_BASE``, ``DRILL_PART_NETLIST_PATCHED``,
``DRILL_TOP_NETLIST_BASE`` and ``DRILL_TOP_NETLIST_PATCHED``, in the
four-state simulator, and fails for any netlist that is not given. The top
netlist is simulated with the partition netlist of the same kind.

The partition testbench keeps a word on its way to the remap through the
first cycles of the held strobe. With ``DRILL_PART_ARGS=+idle_start`` it does
not, and the drilled partition then fails, because it loads time and rate only
while a word is on its way to the remap and sees no later strobe.
