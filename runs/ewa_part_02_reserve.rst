ewa_part run 02: routing reserve kept to the rows
=================================================

With the channel in use, global routing ended with 2 to 6 tracks over the
adjusted capacity, depending on the round of repair. The tightest gcells lay in
the keep-out at the north-east corner of the upper link buffer memory, at x 705
to 735 um and y 561 to 590 um, where the wires between the channel and the
logic above pass the memory's end.

Cause
-----

The reserve on Metal2 (0.65) and Metal3 (0.5) is there for pin access where
cells stand. It was set on the whole layer, so it also cut the keep-outs round
the memories and the die margin, which hold no cells and no pins, and where the
passing wires have to go.

Fix
---

The global route hook cuts every layer by 0.15 and adds the pin-access reserve
on the rows alone, as region adjustments over the row spans found by query.
This moved the overflow out of the keep-outs but did not lower it. After the
repairs at global route, 3 tracks remained over the adjusted capacity, one each
on three gcell edges of Metal2 in the densest directory logic (x 777 to 821 um,
y 604 to 763 um), with free tracks on each. Detailed routing was started on
that result and reached 0 violations in its fifth iteration. The router
repaired 17 antenna violations with jumpers, and the final antenna check found
none.

.. code-block:: text

   part: 5_1_grt slow setup WNS 0.913 TNS 0.000, hold WNS 0.258 TNS 0.000 (ns)
   part: 6_final slow setup WNS 0.903 TNS 0.000, hold WNS 0.191 TNS 0.000 (ns)
   part: 6_final fast setup WNS 2.262 TNS 0.000, hold WNS 0.056 TNS 0.000 (ns)
   part: 6_final 18500 cells, 310201 um2 of cells

=====================================  ==============  ==============
figure                                 layer reserve   row reserve
=====================================  ==============  ==============
overflow after repair (tracks)         2               3
overflow, first full route (tracks)    6               5
slow setup WNS at global route (ns)    0.909           0.913
detailed route violations              not run         0
=====================================  ==============  ==============

The residual overflow lies under the reserve, not under the real track count,
which is why detailed routing was started on it, and the detailed router
cleared the layout. The final
figures come from the flow's own extraction with both corners loaded, and the
sign-off run of record 03 confirms them.
