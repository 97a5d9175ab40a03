Partition routing
=================

Runs P6 to P8 take P5's placed partition through the clock tree, global and detailed routing,
fill, GDS and the hand-off views (``make cts-kale_partition groute-kale_partition
route-kale_partition final-kale_partition gds-kale_partition abstract``), each stage at 4
threads. Sign-off ran as ``signoff run signoff/kale_partition.toml --only
slack,electrical,clocks,placement,routing,macros,grid -j 4`` with its own output folder for each
run. The whole flow from the floorplan to the views takes about 3 minutes, sign-off 8.5.

Clock tree
----------

P6 built the tree with the memories' clock pins left on ``clk_core``. The tree builder gave the
ledgers and the table their own branch, and once their pins were moved onto the nearest leaf
nets, each leaf carried up to four 25 fF macro pins and the macros were clocked 100 ps after the
latest register:

::

   432.86 network latency u_charge_ledger_r_0.u_macro/rclk
   worst slack min -166.87
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3389 buffers

Fix (P7): the macros' clock pins are taken off before the tree, and each macro gets a BUFx12f of
its own beside its pins, fed from the branch of the nearest ungated leaf. Clock wires are
estimated on M5 (``set_wire_rc -clock -layer M5``). The skew bound is 60 ps; the tree builder
reported that 25 ps was out of reach. Nearly all remaining hold misses were scan shift paths,
QN to SI between neighbours (3,824 of 4,038 ends below 10 ps), so hold repair may use the kit's
HB delay cells, and keeps 5 ps in the clock tree stage.

The tree has 589 buffers, 417 of them leaves, and the tree builder's own figures are a latency
of 248 to 310 ps and a skew of 62 ps at SS. After repair the timer gives, derates included:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register latency (ps)
     - Skew (ps)
   * - SS
     - 216 to 328
     - 111
   * - FF
     - 124 to 192
     - 68

``scan_en`` reaches its 5,791 loads through the 456 buffers of the placement's repair.

Sign-off's clocks check passed on P7: latency 269 ps at SS, skew 75 ps, port skew 36 ps, clock
slew 58.2 ps at TT against the limit of 60.

Routing
-------

Global routing after the tree overflows by 560 tracks on 473 gcell edges, all with free tracks
under the 25% kept for detailed routing, against P5's 63. The added 4,600 hold cells and 600
clock buffers account for it. The tightest area is at (75, 55) um, at the west edge of the
estimator region, at 113%.

Detailed routing ends in 30 s, and the count stops falling at about 890 markers:

::

   [WARNING DRT-9910] 893 violations are left after 9 rounds; this layout does not close.
   Violations left: 464 Metal Spacing on M4, 187 Lef58SpacingEndOfLine on M4, 92 Lef58EolKeepOut on M4,
   91 Corner Spacing on M4, 28 Lef58EolKeepOut on M5, 7 Lef58SpacingEndOfLine on M5, 6 Short on M5
     32 at ( 55.46 14.59 ) - ( 55.56 15.81 ): pins or wires hemmed in by obstructions or supply wires

Of the 893 markers, 834 on M4 and 45 on M5 lie at x = 55.5 um, the pin edge of the two mirrored
ledgers of the middle pair (``u_charge_ledger_c_1``, ``u_reclaim_ledger_r_1``, both at x =
47.196). The register file's pins are 24 nm squares at its edge, 24 nm from the ends of its own M4
supply bars. At this x an M5 track falls inside every pin, and the router's M4 via enclosure there
reaches the bar ends. The other mirrored pair, at x = 19.44, has no M5 track inside its pins and
no markers. Moving the M5 supply straps away from the pin edge (offset 1.99 in place of 0.3) left
1,084 markers at the same place, so the straps are not the cause; the change was taken back.
The six shorts, on M5 at the same x, also stop the flow's own extraction (RCX-0577), so the
final stage and the views fall back to global-route estimates and say so in their logs.

Sign-off findings and fixes
---------------------------

P7's sign-off run failed hold at FF by 2.5 ps on four input-port paths, found one delay cell
over the slew limit, and 19 inputs that met logic with no buffer:

::

   fail hold/func/FF: -0.002467 ns (at least 0), reclaim_queue[5] to reclaim_queue_q[5]$_DFF_P_/D; 4 of 12303 endpoints miss
   fail slew/func/SS: 1 pins over; worst hold4070/Y 0.3438 ns (at most 0.32)
   fail port_buffers: 19 ports meet logic with no buffer or pad between: cfg_valid, charge_valid, pool_refill[0] ...

Fix (P8): the clock tree stage buffers every input (242 BUFx2), and the global route stage
repairs hold with a 10 ps margin, then slew, then hold again.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow (tracks)
     - Router markers
     - Cells
   * - P5, placed
     - +117.8
     - not run
     - 63
     - not run
     - 17,056
   * - P7, routed
     - +121.4
     - -2.5
     - 560
     - 895
     - 24,315
   * - P8, routed
     - +116.7
     - -3.8
     - 567
     - 896
     - 25,115, 56.5%

Slack figures of P7 and P8 are sign-off's, on its own extraction at each corner. The loop's setup
slack on global-route estimates is +91.0 ps over 397 decision registers.

P8 passed electrical, but left one hold miss at FF, an input path into a scan flop that the flow's
estimate had at +6.5 ps:

::

   fail hold/func/FF: -0.00383 ns (at least 0), scan_in[2] to u_config.cfg_rdata[12]$_DFF_P_/SI; 1 of 12303 endpoints miss
   fail slew/func/TT: 63.123 ps (at most 60), u_estimators.gen_estimator[39].source_map[28]$_SDFF_PP0_/CLK; 13 of 5774 pins over

P7's clock slew of 58.2 ps grew to 63.1 ps in P8, whose repairs moved cells under the estimator
tree's leaves. The tree aims at 50 ps at SS, which gives about 60 at TT; a lower aim is the next
step, and a hold repair on extracted wires after detailed routing the one after it.

Not run: drc, lvs, antenna, power, ir and the function and logic groups. The final netlist is
not yet proved equal to the RTL; repair rebuilt about 100 cones of logic after the tree.

.. _Runs: runs.rst

.. image:: kale_partition_routed.png
