Partition routing repair
========================

Run P9 takes the partition through every stage again, from the floorplan to the views, with three
changes to the flow: the macros are placed clear of the M5 tracks, leaf clock buffers are moved to
their registers, and hold is repaired once more on the extracted routes. Every stage was rebuilt,
since the floorplan changed. Sign-off ran as ``signoff run signoff/kale_partition.toml --only
slack,electrical,clocks,placement,routing,macros,grid -j 4`` with its own output folder.

Macro pins and M5 tracks
------------------------

P8's 896 markers and six M5 shorts all lay at x = 55.5 um, the pin edge of the middle pair's
mirrored ledgers. The register file's 24 nm pins end 24 nm from its own M4 supply bars, and at
that x an M5 track crossed every pin, so the via that the router dropped there reached the bar
ends. The west pair, whose pins began 18 and 20 nm past an M5 track, had none.

A site moves a macro by 6 nm against the 48 nm M5 pitch, so eight sites reach every offset. The
floorplan now reads the M5 track grid and moves each macro by whole sites until its pins begin
18 nm past a track (20 nm for the mirrored copies, which stand 8.37 um further on). The middle pair
moved 0.108 um west and the table 0.216 um west:

::

   u_charge_ledger_c_0.u_macro at 38.718 66.960 R0, pins 0.018 um past an M5 track
   u_charge_ledger_c_1.u_macro at 47.088 66.960 MY, pins 0.020 um past an M5 track
   u_table.u_macro at 66.366 58.320 R0, pins 0.018 um past an M5 track

Detailed routing then leaves 12 markers of its own, all between the obstructions of the two
macros of a pair, which stand 10 nm apart on M1 to M3 (P8 had the same 12). Sign-off's routing
check counts none of them and finds no short.

Clock slew
----------

P8's clock pins reached 63.1 ps at TT against the limit of 60. Behind a clock gate, the tree
builder leaves the leaf buffer beside the gate: estimator 39's source map stands in a column of
40 um along the east edge, and its leaf buffer stood 35 um west of it. The tree now aims at 40 ps
(from 50), and every leaf buffer more than 10 um from the middle of its loads is moved there before
the repairs (379 of 517 leaves).

A first try that also held each leaf cluster to 20 um doubled the tree to 1,120 buffers, raised
the global-route overflow from 581 to 1,529 tracks, and left hold at -73 ps after repair at global
route. It was not kept. A span of 40 um was no better than none (worst register slew 58.5 ps, setup
+51.7 ps at global route).

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Worst register slew at TT, global-route estimate (ps)
     - Registers over 60 ps
     - Overflow after repair (tracks)
   * - P8, aim 50 ps
     - 589
     - 65.3
     - 51
     - 567
   * - aim 40 ps, leaves within 20 um
     - 1,120
     - not measured
     - not measured
     - 1,947
   * - P9, aim 40 ps, leaf buffers moved
     - 719
     - 57.2
     - 0
     - 779

On P9's own extraction the worst register clock pin sees 56.9 ps at TT.

Hold on extracted routes
------------------------

P8 missed hold at FF by 3.8 ps on ``scan_in[2]`` to ``u_config.cfg_rdata[12]`` SI, which the
flow had at +6.5 ps on global-route estimates. The port budgets count from the register whose clock
arrives nearest the mean, and the constraints pick that register when they are read, which the flow
did before any wire was known. Sign-off picks it on extracted wires, and its register arrived 8 ps
earlier at FF (138.7 ps against 147.0). On P8's routes with the flow's extraction, the path read
+4.5 ps with the flow's choice of register and -2.5 ps with the constraints read again on the
extracted wires, against sign-off's -3.8 ps.

A new stage after detailed routing (``make hold-kale_partition``) extracts the routes in a session
of its own, since extraction drops the router's patches, reads the SPEF at both corners, reads the
constraints again, and repairs hold to 8 ps with delay cells only. Every other cell is locked, so
only the nets of the new cells are routed again. In P9 it added 2 cells and rerouted 4 nets:

::

   worst slack min 5.86
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   hold cells added on the routed database: 2
   nets routed anew: 4

The final stage and the views now time the extracted wires through a SPEF file as well. The timer
sees an extraction only after ``read_spef``, so P8's views, once extraction had passed, would have
carried no wire delay at all.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Clock slew TT (ps)
     - Router markers
     - Shorts
     - Cells
   * - P8
     - +116.7
     - -3.8
     - 63.1
     - 896
     - 6
     - 25,115, 56.5%
   * - P9
     - +115.3
     - +7.3
     - 55.9
     - 0
     - 0
     - 25,396, 57%

Slack and slew of P9 are sign-off's, on its own extraction at each corner; router markers are the
sign-off routing check's. The loop's setup slack on the flow's extraction is +121.2 ps over 397
decision registers.

Sign-off passed placement, grid and macros. Routing, slack and clocks passed every item but their
pending rows, which the fixes have made void (clock skew 78 ps, port skew 42.6 ps, latency 272 ps at
SS). Electrical failed a new item:

::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2]

The chains are stitched by location, and with the new placement chains 0 and 2 end on flops whose
QN also drives logic (``cfg_wdata_q[23]``, ``u_reclaim.stage_data[13]``), so the port shares the net
with that logic. The clock tree stage buffers inputs only; the outputs need the same buffer. This is
the next change, and it was not run.

Not run: the top, drc, lvs, antenna, power, ir and the function and logic groups.

.. image:: kale_partition_routed.png
