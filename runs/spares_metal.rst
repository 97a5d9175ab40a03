Spare cells and the fix in metal
================================

Release 1.2 puts spare cells into every base layout of both grades and makes a first fix in metal
alone, ``UNDERFLOW`` cleared by a register write (specification, section Spare cells and the fix
in metal). The base databases up to the routed hold repair are those of release 1.1 (runs R3 and
R4 at 6bfee8f), since the spare stage runs after that repair. The views of the partitions with
spares differ from release 1.1's in the last digits of a few arcs, so each top was synthesized and
laid out again from them. Every figure below is from the layouts built at ddb8b5e and c14cd39 (the
spare stage and the late change as at ddb8b5e, the metal stage as at c14cd39), signed off in runs
U1 to U12.

Spare stage
-----------

The first versions of the stage were run on the release 1.1 databases and read at the flow's
final timing, at sign-off's netlist and parasitic checks and at the 900 MHz top's ports:

- A spare tie cell and its net had one name (``spare_00_high``), which sign-off's netlist reader
  refused, and its parasitics check then found 52 nets without parasitics. The tie cells are now
  ``spare_NN_tie_high`` and ``spare_NN_tie_low``, on nets ``spare_NN_high`` and ``spare_NN_low``.
- A spare flop joined behind a flop whose next scan flop was on another leaf, and the shift path
  from the spare, whose output drives nothing else, met hold by 5.3 ps at FF against 8.1 ps before
  (800 MHz partition, ``spare_12_flop`` on ``clknet_leaf_65_clk_core`` to a flop on leaf 63). A
  spare now follows a flop whose next scan flop is on the same leaf where one lies within 15 um.
- At the 900 MHz top the flow's final setup fell from +5.0 to -4.3 ps in the spare stage alone, at
  ``verdict_tag[61]``. The spare flop of group 91 followed that output register from 57 um away,
  so the register's output net took the spare's scan input and 57 um of wire, and its arrival at
  the port moved from 705.9 to 793.2 ps. Six spares with long clock wires on that register's leaf
  added to it. A spare now follows no output register and no admission register, and sits beside
  the flop it follows, and a leaf is passed over for one 10 um further for each spare it has.
  After that change the spare stage moves the 900 MHz top's worst setup from +5.00 to +4.74 ps and
  its worst hold from +3.94 to +4.04 ps in the flow's timing on extracted wires.
- The scan join's repeaters lacked ``CKINVDCx16``, which a chain of the 900 MHz top passes, and
  the chain through a spare seemed to reach no scan output. It is a repeater now.

.. list-table:: Spare groups in the signed-off layouts
   :header-rows: 1
   :widths: 22 12 14 26 26

   * - Level
     - Groups
     - Spare cells
     - Largest distance outside the loop region and admission rows (limit 15 um)
     - Largest distance inside them (limit 20 um)
   * - ``kale_partition``
     - 27
     - 324 (1.68% of 19,311)
     - 14.8 um
     - 17.3 um
   * - ``kale_partition_900``
     - 26
     - 312 (1.59% of 19,562)
     - 14.5 um
     - 17.9 um
   * - ``kale_top``
     - 102
     - 1,224 (7.23% of 16,925)
     - 14.9 um
     - 12.7 um
   * - ``kale_top_900``
     - 103
     - 1,236 (7.41% of 16,674)
     - 12.9 um
     - 12.7 um

In each partition 24 groups stand on the grid, and 3 (800 MHz) and 2 (900 MHz) were added at
cells that the grid left further than 15 um from a spare. At each top 97 stand on the lines along
the strips and channels, with 5 and 6 added. A spare flop lies up to 52 um from its group's point
in the partitions, and up to 135 um (800 MHz) and 85 um (900 MHz) at the tops, where the nearest
flop that it may follow is that far: the south strip holds reclaim port registers and the north
strip admission registers. ``make spare-distance-bad`` removes the group that the
most cells lie nearest to (group 9 of the placed 800 MHz partition, 1,736 cells) and fails on
201 cells further than 15 um, the furthest 18.5 um.

The placements of the 800 MHz partition and top with their spares in red (``make
spares-picture-LEVEL``):

.. image:: kale_partition_spares.png

.. image:: kale_top_spares.png

The fix in metal
----------------

``flow/metal_patch.py`` found one net of each base netlist that decodes 0xF06, with the address
registers alone (``_10396_`` at 800 MHz and ``_10107_`` at 900 MHz, each the complement), and
17 and 19 reset pins inside the logic that feeds the counter alone (1 and 3 of them on the
inverted reset). It mapped the fix to 8 and 9 spare cells. The patched layouts were proved equal
to the synthesis of the patched RTL (``make equiv-metal``, EQUIVALENT at both grades), and the
same proof fails with the spare NAND that forms the clear turned into a NOR (``make
equiv-metal-bad``, NOT-EQUIVALENT, exit 1).

Routing. Routed anew on M2 to M4 with every other net held as a special net, the 800 MHz fix
left 4 violations beside group 11's cells in the first try, whose spares the second try passed
over and which then routed clean. The 900 MHz fix routed clean in the first try. A net of the fix
whose old wire reached M5 or M6 loses it: 7 nets at 800 MHz and 4 at 900 MHz, named in the frozen
check's exceptions. The first sign-off of ``kale_partition_metal``, before the exceptions, failed
on them alone:

::

   fail layer/V4: 7 changes: _05642_ (VIA45 gone from 10.908 89.82), _10396_ (VIA45 gone from 68.172 50.7), ...
   fail layer/V5: 5 changes: _05642_ (VIA56 gone from 10.908 89.872), _16963_ (VIA56 gone from 9.516 82.064), ...

Keeping the old wires of the fix's nets was tried twice and dropped. Left as ordinary wire, the
router completed them with new wire on M5 to M7 (a VIA45 of ``_05642_`` and VIA67s of
``_06780_`` and ``_10071_``, and two nets above M6, which sign-off's routing check failed). Held
as special wire of their own nets, they shut in 21 pins of those nets that the router then could
not reach.

The 800 MHz metal partition, with the 8 spares that the fix connects in green:

.. image:: kale_partition_metal_spares.png
