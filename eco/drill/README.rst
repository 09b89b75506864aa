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
