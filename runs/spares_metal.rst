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

Sign-off
--------

Runs U1 to U12 signed off the twelve configurations with ``--record``, two at a time, on the
layouts built at ddb8b5e (base and late change) and c14cd39 (metal revision). The tops were laid
out again from the spared partitions' views, so their figures move as any new layout's do.

.. list-table::
   :header-rows: 1
   :widths: 8 28 16 18 30

   * - Run
     - Configuration
     - Verdict
     - Setup / hold (ps)
     - Frozen figures
   * - U1
     - ``kale_partition``
     - PASS (28)
     - +92.2 / +7.5
     - -
   * - U2
     - ``kale_partition_eco``
     - PASS (29)
     - +65.6 / +7.5
     - 207 added, 7 removed, 0 moved, 428 nets rerouted
   * - U3
     - ``kale_partition_metal``
     - PASS (29)
     - +92.2 / +7.4
     - 0 added, removed, resized or moved, 22 nets rerouted
   * - U4
     - ``kale_top``
     - PASS (29)
     - +91.3 / +5.7
     - -
   * - U5
     - ``kale_top_eco``
     - PASS (30)
     - +91.3 / +5.7
     - 0 added, removed or moved
   * - U6
     - ``kale_top_metal``
     - PASS (30)
     - +91.3 / +5.7
     - 0 added, removed or moved
   * - U7
     - ``kale_partition_900``
     - PASS (28)
     - +100.2 / +7.7
     - -
   * - U8
     - ``kale_partition_900_eco``
     - PASS (29)
     - +30.3 / +8.6
     - 231 added, 8 removed, 0 moved, 607 nets rerouted
   * - U9
     - ``kale_partition_900_metal``
     - PASS (29)
     - +94.8 / +8.2
     - 0 added, removed, resized or moved, 22 nets rerouted
   * - U10
     - ``kale_top_900``
     - PASS (29)
     - +3.0 / +1.1
     - -
   * - U11
     - ``kale_top_900_eco``
     - PASS (30)
     - +3.0 / +1.1
     - 0 added, removed or moved
   * - U12
     - ``kale_top_900_metal``
     - PASS (30)
     - +3.0 / +1.1
     - 0 added, removed or moved

The masks that the metal revision changes are those of M1 to M4 and V1 to V3, where the spare
pins, their new wires and the rerouted nets lie, and, on M5, M6 and V4 to V6, only the wire that
the excepted nets lost. Excerpt of U3:

::

   PASS  frozen       12 of 12 items passed, 159 s
           note: layer/V4: frozen.except allows 7 changes
           note: layer/M5: frozen.except allows 7 changes
           note: layer/V5: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  drc          3 of 3 items passed, 764 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS kale_partition_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 900 MHz late change lost margin on the spared base (U8 +30.3 ps against R4's +35.3 ps, flat
+13.2 against +14.0 ps). Its worst path is R4's, from ``u_charge.stage_reclaim_same`` through the
patch's hold compare and the rectification to ``u_loop.charge_decided_entry[23]``, and its patch
cells stand where R4 placed them. The patch's routed wires started 13.3 ps worse before its setup
repair (-93.2 against -79.9 ps), which then sized 33 patch cells (32 in R4) and reached +11.2 ps
in the flow (+12.1 ps in R4). The spares' cells and wires near the loop region are the change
between the two bases there, but which wire cost the 13 ps was not traced.

A reading of the two sign-off reports (``timing/func/SS/setup.rpt`` of U8 and of R4's
``kale_partition_900_eco``) places the 5 ps: up to ``eco__18916_`` the path arrives at the same
time in both (0.802 ns), by other branches of the patch (U8 through the base's ``_18288_`` and
``_26275_`` and the patch's ``eco__18896_`` and ``eco__18912_`` to ``eco__18915_``; R4 through
``_18281_``, ``_26255_`` and ``eco__18904_`` to ``eco__18915_``). After it, U8 arrives 4.1 ps later at the endpoint:
``eco__18943_`` and ``eco__18944_`` drive 0.8 fF more each (+2.2 and +1.4 ps), since the setup repair
sized the rectification's inverters differently (INVx5 and INVx3 in U8, INVx4 and INVx4 in R4),
and the capture clock arrives 0.9 ps earlier. The cells named stand at the same places in both
final DEFs. The loss is therefore the repair's different sizing from its worse start, and not a
wire of its own; that start was not traced to a spare.

Own checks on the same layouts (``make`` targets of ``scripts/signoff.sh`` run one by one): flat
loop +96.2, +79.6 and +96.0 ps at 800 MHz and +98.9, +13.2 and +98.9 ps at 900 MHz (base, late
change, metal); flat ports +95.4 / +7.9 and +4.2 / +3.9 ps; spare distance passed at all four
levels; equiv-eco and equiv-metal proved at both grades and equiv-metal-bad failed as it must;
scan flush of 34 chains at each top (4,706 and 4,712 shifts) and of every partition netlist, and
the reset check of every netlist, passed; SLVT 1.53% and 13.52% (800 MHz), 4.12% and 16.40% (900
MHz); ``make handoff`` gathered the three revisions' views at both grades.

Excerpts of U8 (the 900 MHz late change on the spared base) and U10 (the 900 MHz top):

::

   PASS  frozen       7 of 7 items passed, 145 s
           note: placement: frozen.except allows 8 changes
           note: clock_tree: frozen.except allows 33 changes
   PASS  slack        36 of 36 items passed, 220 s
   SIGNOFF PASS kale_partition_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed, 207 s
           note: timed by the project's Liberty views as given, not flat: kale_partition
   PASS  clocks       16 of 16 items passed, 607 s
   SIGNOFF PASS kale_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Routed pictures of the signed-off layouts: ``kale_partition_u1_routed.png`` (U1),
``kale_partition_metal_u3_routed.png`` (U3), ``kale_top_u4_routed.png`` (U4),
``kale_partition_900_u7_routed.png`` (U7) and ``kale_top_900_u10_routed.png`` (U10).

.. image:: kale_top_u4_routed.png

.. image:: kale_top_900_u10_routed.png

