Run 17: metal-only ECO drill on release 1.3
===========================================

The drill makes a late logic fix at both levels of release 1.3 (run 15's
layouts) by metal alone, with the ECO stage of run 16, to show that the
spare modules and the metal revision serve. It is not a release: the
released RTL, benches and layouts stay as they are, and the drill's inputs
stand in ``eco/drill/``.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Level
     - RTL patch
     - Connection patch
   * - ``ewa_part``
     - ``ewa_part.rtl.patch``: a ``map_strobe`` held high is taken in its
       first cycle only (a new register ``strobe_level``, reset with its
       block, and ``strobe`` loads ``map_strobe && !strobe_level``)
     - ``ewa_part.eco``, on spare module 9_4, 25 um from the strobe
       register: its flop is ``strobe_level`` (D on the strobe register's
       data net ``net6755``, clock on leaf ``clknet_leaf_23_sys_clk``, reset
       on the module's tie-high cell), then its inverter, NAND2 and strong
       inverter form the strobe register's new data
   * - ``ewa_top``
     - ``ewa_top.rtl.patch``: metal revision 2, and the time counter
       restarts once, in the cycle after ``time_sync`` rises (a new register
       ``sync_level`` and ``sync_rise = sync_seen && !sync_level`` in place
       of ``sync_seen``)
     - ``ewa_top.eco``: the loads of revision bits 0 and 1 move to the other
       cell of their pairs; on spare module 17_13, 25 to 31 um from the time
       counter's select gates, the flop is ``sync_level`` (D on the buffered
       ``sync_seen``, clock on ``count[0]``'s leaf), and its inverter, NAND2
       and strong inverter drive ``sync_rise`` into the four gates that
       ``sync_seen`` fed; the scan chain stays on ``sync_seen``

Each level thus uses three spare gates and the spare flop, besides the tie
cells. ``eco/drill/ewa_top.tb.patch`` changes the expected ``ID`` in a copy
of the top bench to 0xE3A2, and the drill's design files
(``eco/drill/*.json``) point at the patched copies that ``make drill-part``
and ``make drill-top`` write into the build.

Stage
-----

Wall time of each step (``build/flow_*/eco/times.log``), four threads:

.. list-table::
   :header-rows: 1

   * - Step
     - ``ewa_part`` (s)
     - ``ewa_top`` (s)
   * - read, global route opened, edits, closed
     - 0.1
     - 0.7
   * - detailed route of the touched nets
     - 0.4
     - 1.5
   * - antennas, write
     - 0.1
     - 0.4
   * - final report
     - 2.2
     - 2.9
   * - extraction
     -
     - 2.4
   * - GDS merge
     - 5.8
     - 14.5
   * - partition views
     - 4.5
     -
   * - seal ring, Activ fill, metal fill, filler
     -
     - 276.0
   * - mask list
     - 35.8
     - 565.0

The partition's stage rerouted 8 nets and the top's 12, with no route or
antenna violation. These are the nets whose wires the stage destroyed. The
frozen table below counts every net whose routing changed, 9 in the
partition: the ninth, ``time_count[2]``, is a neighbour that the router
moved by one track to clear a Metal2 short beside a new via (run 20). Each level's patched RTL is resynthesised for
``files.synth`` of the drill's sign-off.

Masks
-----

``masks.txt`` of each stage, the layers whose shapes differ from the
release's GDS (polygons that differ):

.. code-block:: text

   ewa_part: Metal2 163, Via1 17, Via2 39, Metal3 49, Via3 1, Metal4 2
   ewa_top:  Metal2 835 (fill 119), Via1 107, Via2 296, Metal3 253 (fill 490),
             Via3 12, Metal4 28 (fill 267), Via4 2, Metal5 3 (fill 23)

The top's list holds its own wires, the four copies of the partition's and
the metal fill that follows them. A fix like this one orders Metal2 to
Metal5 and Via1 to Via4; no base layer (Activ, GatPoly, the contacts or
Metal1) changes, and neither does TopMetal1 or TopMetal2.

Tests
-----

``make drill-tests-rtl`` and ``make drill-tests-netlist`` run the drill's
own benches (``eco/drill/tb/``), each expected to fail on the release and
pass on the drill. The netlist runs use run 15's final netlists and the
stage's patched ones, in the four-state simulator:

.. code-block:: text

   part_netlist_base        fail  as expected   hit 0 in bucket 00fa word 1ad8455, expected bucket 00fb word 11a8455
   part_netlist_patched     pass  as expected
   top_netlist_base         fail  as expected   ID reads e3a1, expected e3a2; hit link 0 seq 68 at bucket 605.601, expected 601.820
   top_netlist_patched      pass  as expected

The RTL runs give the same verdicts on the released and patched RTL.

Sign-off
--------

``signoff run -D variant=drill --record`` of each level, the partition first
(its report is the top's block report, which ``levels`` reads), in 10 and 38
minutes:

.. code-block:: text

   SIGNOFF PASS ewa_part-drill: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ewa_top-drill: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: frozen, against the release's final DEF
   :header-rows: 1

   * - Figure
     - ``ewa_part``
     - ``ewa_top``
   * - base_layers, pins, outline
     - 0 changes each
     - 0 changes each
   * - cells added, removed, resized, moved
     - 1, 0, 0, 0
     - 1, 0, 0, 0
   * - nets rerouted
     - 9
     - 12

The one cell counted as added in each level is the spare flop, which joins
the clock tree as a new sink; base_layers finds the same cells in the same
places. ``equiv`` proves the patched layout equal to the resynthesised
patched RTL, and ``rtl`` the layout equal to that RTL.

Slack before and after, sign-off's tables (ns):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3
     - Drill
   * - ``ewa_part`` worst setup, slow / worst hold, fast
     - +0.609 / +0.052
     - +0.609 / +0.052
   * - strobe register data, setup slow / hold fast
     - +1.659 / +0.144
     - +1.406 / +0.209
   * - spare flop ``strobe_level``, setup slow / hold fast
     - (tied)
     - +1.739 / +0.080
   * - ``ewa_top`` worst setup, slow / worst hold, fast
     - +0.219 / +0.119
     - +0.219 / +0.119
   * - time counter registers, setup slow / hold fast
     - +3.784 / +0.239
     - +3.689 / +0.258
   * - spare flop ``sync_level``, setup slow / hold fast
     - (tied)
     - +6.711 / +0.318

Not run
-------

The drill's variants of the project's own checks (idle power, clock trees,
flat timing) were not run; the stage's final report and the sign-off runs
above are the only timing of the patched layouts. The drilled partition
takes a held strobe's time and rate words only where a word is on its way to
the remap when the strobe rises (the same event gate as at release), which
the drill's partition test shows with ``+idle_start``; the drill's notes say
so.
