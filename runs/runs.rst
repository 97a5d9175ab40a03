Runs
====

One row for each run that decided something. Slack is setup slack at SS (0.63 V, 100 C) in
``func`` with ideal clocks and placement parasitics, as the router's timer gives it, until a
clock tree exists. Hold is not analysed before the clock tree. For routed runs, slack and hold are
sign-off's, on its own extraction (hold at FF), and DRC counts the router checker's markers. Cells count standard cells
without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 6 14 9 14 9 9 8 10 7 14 8

   * - Run
     - Level and change
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - P1
     - partition, first synthesis
     - aeb4d70
     - synthesis
     - -42
     - -708
     - not run
     - not run
     - not run
     - 33,332 cells, 6,979 um2
     - `Estimator area`_
   * - P2
     - partition, estimator sweep, 12 per port
     - f1fda56
     - synthesis
     - -68
     - -61,912
     - not run
     - not run
     - not run
     - 15,891 cells, 5,445 um2
     - `Estimator area`_
   * - P3
     - partition, RVT logic, no repair
     - f1fda56
     - detailed placement
     - -31.0
     - -41.8
     - not run
     - not run
     - not run
     - 17,052 cells
     - `Partition placement`_
   * - P4
     - partition, LVT and SLVT, repair with 40 ps margin
     - 9dc6a7f
     - detailed placement
     - +111.4
     - 0
     - not run
     - not run
     - not run
     - 17,130 cells
     - `Partition placement`_
   * - P5
     - partition, regions hold their own logic
     - a9051fc
     - global route
     - +117.8
     - 0
     - not run
     - 63 tracks
     - not run
     - 17,056 cells, die 111.24 x 111.24 um
     - `Partition congestion`_
   * - P6
     - partition, clock tree with the memories on leaf nets
     - not committed
     - clock tree
     - +33.6
     - 0
     - -166.9 ps before repair
     - not run
     - not run
     - 26,328 cells
     - `Partition routing`_
   * - P7
     - partition, memory clock buffers, delay cells for hold, routed
     - not committed
     - final database and GDS
     - +121.4
     - 0
     - -2.5 ps at FF
     - 560 tracks
     - 895 markers
     - 24,315 cells, 56.2%
     - `Partition routing`_
   * - P8
     - partition, input buffers, hold margin 10 ps and slew repair
     - 980b40e
     - final database, GDS and views
     - +116.7
     - 0
     - -3.8 ps at FF
     - 567 tracks
     - 896 markers
     - 25,115 cells, 56.5%
     - `Partition routing`_
   * - P9a
     - partition, clock leaves held to 20 um
     - not committed
     - global route
     - -4.5 (flow)
     - not measured
     - -73 ps after repair (flow)
     - 1,947 tracks
     - not run
     - 1,120 clock buffers
     - `Partition routing repair`_
   * - P9
     - partition, macros clear of M5 tracks, leaf buffers at their loads, hold on extracted routes
     - bb51722
     - final database, GDS and views
     - +115.3
     - 0
     - +7.3 ps at FF
     - 779 tracks
     - 0 markers
     - 25,396 cells, 56.7%
     - `Partition routing repair`_
   * - T1
     - top, partitions as hardened blocks
     - a9051fc
     - detailed placement
     - +120.2
     - 0
     - not run
     - not run
     - not run
     - 12,657 cells, die 491.78 x 254.61 um
     - `Top placement`_
   * - P10
     - partition, scan outputs buffered after stitching
     - 91fbfa0
     - GDS, views, whole sign-off run (SIGNOFF PASS)
     - +104.2
     - 0
     - +6.9
     - 0
     - 12 (macro pairs, passed by sign-off)
     - 4,088 um2 cell area
     - `Top clock tree and routing`_
   * - T2
     - top, clock tree with the partition trunk
     - e605233
     - detailed routing (failed)
     - +106.6 after the tree
     - 0
     - +5.2 after the tree
     - 41,226
     - 69,329
     - 25,962 cells after global-route repair
     - `Top clock tree and routing`_
   * - T3
     - top, soft blockage over the central channel
     - 7571df0
     - global routing
     - +106.6 after the tree
     - 0
     - +5.5 after the tree
     - 28,188
     - not run
     - not counted
     - `Top clock tree and routing`_
   * - P11
     - partition, rebuilt on a new machine, unchanged
     - a793dbf
     - GDS, views, whole sign-off run (SIGNOFF PASS)
     - +104.2
     - 0
     - +6.9
     - 0
     - 0
     - 25,665 cells, 4,088 um2
     - `Top routing closure and sign-off`_
   * - T4
     - top, channels limited during global placement, no crosstalk cures
     - a793dbf
     - final database and GDS, whole sign-off run (ir failed)
     - +95.9
     - 0
     - +8.3
     - 795
     - 0
     - 17,615 cells
     - `Top routing closure and sign-off`_
   * - T5
     - top, M7 supply straps every 3.2 um
     - 65b6353
     - final database, GDS and views, whole sign-off run (SIGNOFF PASS)
     - +76.2
     - 0
     - +6.6
     - 3,104
     - 0
     - 17,640 cells, 2,181 um2
     - `Top routing closure and sign-off`_
   * - P12
     - partition, scan chains by clock leaf
     - 77dc5e1
     - final database, GDS and views, whole sign-off run (SIGNOFF PASS)
     - +94.3
     - 0
     - +9.1
     - 269
     - 0
     - 20,453 cells, 3,736 um2
     - `Scan order`_
   * - E1
     - partition, late change on P12's database
     - 77dc5e1
     - final database, GDS and views, whole sign-off run (SIGNOFF OPEN, 330 cells added)
     - +55.1
     - 0
     - +8.8
     - not run
     - 0
     - 20,779 cells, 3,772 um2
     - `Late change`_
   * - T6
     - top, with P12's views
     - 1765271
     - final database, GDS and views, whole sign-off run (28 passed, levels failed on a restreamed partition GDS)
     - +87.2
     - 0
     - +6.8
     - 1,841
     - 0
     - 17,216 cells
     - `Scan order`_
   * - E2
     - top of the late change: T6's layout with E1
     - 029bab5
     - GDS and views, whole sign-off run (29 passed, levels failed: E1's run on the partition GDS had not ended)
     - +87.2
     - 0
     - +6.8
     - as T6
     - 0
     - as T6
     - `Late change`_
   * - P13
     - partition, P12's layout rebuilt from a clean checkout
     - f2d06ff
     - final database, GDS and views, whole sign-off run in make signoff (SIGNOFF PASS)
     - +94.3
     - 0
     - +9.1
     - 269
     - 0
     - 20,453 cells, 3,736 um2
     - `Scan order`_
   * - E3
     - partition, late change (second version) on P13's database
     - f2d06ff
     - final database, GDS and views, whole sign-off run in make signoff (SIGNOFF PASS)
     - +43.7
     - 0
     - +9.1
     - not run
     - 0
     - 20,648 cells, 3,761 um2, 198 added
     - `Late change`_
   * - T7
     - top, T6's layout with P13's views
     - f2d06ff
     - final database, GDS and views, whole sign-off run in make signoff (SIGNOFF PASS)
     - +87.2
     - 0
     - +6.8
     - as T6
     - 0
     - 17,216 cells
     - `Scan order`_
   * - E4
     - top of the late change: T7's layout with E3
     - f2d06ff
     - GDS and views, whole sign-off run in make signoff (SIGNOFF PASS)
     - +87.2
     - 0
     - +6.8
     - as T6
     - 0
     - as T7
     - `Late change`_
   * - G0
     - partition, late change and top of release 1.0, timed at 1.111 ns
     - f2d06ff layouts
     - timing only (``flow/grade_timing.tcl``)
     - -54.5, -116.5, -45.0
     - -893.0, -6,518.5, -717.9
     - not run
     - as P13, E3, T7
     - as P13, E3, T7
     - as P13, E3, T7
     - `900 MHz grade`_
   * - K1
     - 900 MHz partition and top, first layouts
     - 11ef45b
     - final database; top: sign-off slack check
     - partition +98.7 (flow); top -10.8
     - top 107 endpoints
     - top -3.3
     - 464
     - 12
     - partition 20,178 cells
     - `900 MHz grade`_
   * - K9
     - 900 MHz top, delay cells traded for setup on the routed database
     - ab32587
     - sign-off slack check
     - +1.9
     - 0
     - +2.5
     - as K8
     - 0
     - 31 cells traded
     - `900 MHz grade`_
   * - L2
     - late change at 900 MHz, two points at the loan fits
     - 8ed5d64
     - final database
     - -149.0 (flow)
     - not run
     - +10.1 (flow)
     - not run
     - not run
     - 191 cells and 16 flops added
     - `Late change at 900 MHz`_
   * - L0
     - late change on the 1.0 base, two points at the loan fits (trial)
     - c522a4d
     - final database
     - -214.6 (flow, 1.25 ns)
     - not run
     - not run
     - not run
     - not run
     - 207 cells and 16 flops added
     - `Late change at 900 MHz`_
   * - P14
     - partition, 800 MHz, flow changes of the 900 MHz grade
     - 68fcee8
     - final database, GDS and views, whole sign-off run in make signoff (SIGNOFF PASS)
     - +92.2
     - 0
     - +8.0
     - 176
     - 0
     - 19,311 cells, 3,654 um2
     - `900 MHz grade`_
   * - T8
     - top, 800 MHz, with P14's views
     - 68fcee8
     - final database, GDS and views, whole sign-off run in make signoff (SIGNOFF PASS)
     - +107.2
     - 0
     - +5.4
     - 1,773
     - 0
     - 17,165 cells, 2,161 um2
     - `900 MHz grade`_
   * - E5
     - partition, 800 MHz late change on P14's database, patch net names fixed
     - 03cc7fb
     - final database, GDS and views, whole sign-off run (SIGNOFF PASS)
     - +57.7
     - 0
     - +8.0
     - not run
     - 0
     - 19,508 cells, 3,678 um2, 199 added
     - `900 MHz grade`_
   * - E6
     - top, 800 MHz late change: T8's layout with E5
     - 03cc7fb
     - GDS and views, whole sign-off run (SIGNOFF PASS)
     - +107.2
     - 0
     - +5.4
     - as T8
     - 0
     - as T8
     - `900 MHz grade`_
   * - N1
     - 900 MHz partition
     - ef5b69e
     - final database, GDS and views, whole sign-off run (24 passed, bench's exhaustion run failed)
     - +100.5
     - 0
     - +8.7
     - 420
     - 0
     - 19,562 cells, 3,683 um2
     - `900 MHz grade`_
   * - N2
     - 900 MHz top, with N1's views
     - ef5b69e
     - final database, GDS and views; whole sign-off run killed for memory, run again alone (SIGNOFF FAIL, 23 passed)
     - -9.4
     - 21 endpoints
     - -1.5
     - 1,763
     - 0
     - 285 delay cells traded
     - `900 MHz grade`_
   * - N3
     - 900 MHz late change on N1's database
     - ef5b69e
     - final database, GDS and views, whole sign-off run (SIGNOFF FAIL)
     - -156.5
     - 131 endpoints
     - +7.7
     - not run
     - 0
     - 19,771 cells, 211 added
     - `Late change at 900 MHz`_
   * - N4
     - 900 MHz late change's top: N2's layout with N3
     - ef5b69e
     - whole sign-off run stopped after 931 s for memory
     - -9.4
     - 21 endpoints
     - -1.5
     - as N2
     - not run
     - as N2
     - `900 MHz grade`_
   * - K10
     - 900 MHz top, trunk of BUFx12f every 120 um, top synthesized with the partition's view
     - 7b7cf07 and the trunk change
     - final database; sign-off slack and clocks checks
     - -0.8
     - 3 endpoints
     - +3.2
     - not read
     - not run
     - far partitions at 298.4 ps (placement)
     - `900 MHz grade`_
   * - K11
     - 900 MHz top, trunk of BUFx16f every 180 um
     - 5d85e81
     - final database; sign-off slack and clocks checks
     - +4.2
     - 0
     - +1.4
     - not read
     - not run
     - far partitions at 282.3 ps (routed)
     - `900 MHz grade`_
   * - K12
     - 900 MHz top, trunk of BUFx24 every 240 um
     - 7b7cf07 and the trunk change
     - clock tree
     - not routed
     - not run
     - not run
     - not run
     - not run
     - far partitions at 302.6 ps (placement)
     - `900 MHz grade`_
   * - R2
     - 800 MHz, release bars on the layouts of P14, T8, E5 and E6
     - 7b7cf07
     - whole sign-off runs with ``--release`` in make signoff on a clean checkout
     - as P14, T8, E5
     - 0
     - as P14, T8, E5
     - as P14, T8
     - as P14, T8, E5
     - as P14, T8, E5
     - below, below
   * - N5
     - 900 MHz partition
     - a0465d8
     - final database, GDS and views, whole sign-off run (SIGNOFF OPEN, 24 passed)
     - +100.5
     - 0
     - +8.7
     - 420
     - 0
     - 19,562 cells, 3,683 um2
     - `900 MHz grade`_
   * - N6
     - 900 MHz top, K11's trunk, with N5's views
     - a0465d8
     - final database, GDS and views, whole sign-off run (SIGNOFF OPEN, 24 passed)
     - +4.2
     - 0
     - +1.4
     - not read
     - 0
     - 17,420 cells, 18.15% SLVT
     - `900 MHz grade`_
   * - N7
     - 900 MHz late change on N5's database
     - a0465d8
     - final database, GDS and views, whole sign-off run (SIGNOFF OPEN, 24 passed)
     - -156.5
     - 131 endpoints
     - +7.7
     - not run
     - 0
     - 19,771 cells, 211 added, 2 removed
     - `Late change at 900 MHz`_
   * - N8
     - 900 MHz late change's top: N6's layout with N7
     - a0465d8
     - whole sign-off run (SIGNOFF FAIL, 24 passed; min_period of the patched partition)
     - +4.2 (top paths)
     - 0
     - +1.4
     - as N6
     - 0
     - as N6
     - `900 MHz grade`_
   * - M5
     - 900 MHz late change, hold term from registers, signs kept apart
     - trial, flow of d22a142
     - final report
     - -119.0
     - -
     - not read
     - not read
     - not read
     - 329 added (over the limit)
     - `Late change at 900 MHz`_
   * - M9
     - 900 MHz late change, M8 with the RTL's hold term joined
     - trial, flow of d22a142
     - final report
     - -48.2
     - -
     - not read
     - not read
     - not read
     - 312 added (over the limit)
     - `Late change at 900 MHz`_
   * - M10
     - 900 MHz late change, set compare on the decision register
     - b4da7dd
     - final report
     - +14.0
     - 0
     - +9.6
     - not read
     - not read
     - 230 added, 7 removed
     - `Late change at 900 MHz`_
   * - M11
     - 800 MHz late change, M10's patch on P14's database
     - b4da7dd
     - final report
     - +50.9 (loop +89.3)
     - 0
     - +8.3
     - not read
     - not read
     - 203 added, 6 removed
     - `Late change`_
   * - B1
     - 900 MHz base with a free site beside each loop gate
     - trial on b4da7dd
     - final report of the base; patch not built
     - loop +78.0
     - 0
     - not read
     - not read
     - not read
     - base loop -20.9 ps against N5
     - `Late change at 900 MHz`_
   * - Q1
     - 800 MHz partition, P14's layout, restated exhaustion check
     - d22a142
     - whole sign-off run (SIGNOFF PASS, 29 passed)
     - +92.2
     - 0
     - +8.0
     - as P14
     - 0
     - 19,311 cells
     - below
   * - Q2
     - 800 MHz top, T8's layout, with Q1
     - d22a142
     - whole sign-off run (SIGNOFF PASS, 30 passed)
     - +107.2
     - 0
     - +5.4
     - as T8
     - 0
     - 17,165 cells
     - below
   * - Q3
     - 900 MHz partition, N5's layout
     - 81422d8
     - whole sign-off run (SIGNOFF PASS, 28 passed)
     - +100.5
     - 0
     - +8.7
     - as N5
     - 0
     - 19,562 cells
     - `900 MHz grade`_
   * - Q4
     - 900 MHz late change on Q3's database (M10's layout)
     - 81422d8
     - whole sign-off run (SIGNOFF PASS, 29 passed)
     - +35.3
     - 0
     - +8.7
     - not read
     - 0
     - 19,786 cells, 232 added, 0 moved
     - `Late change at 900 MHz`_
   * - Q5
     - 900 MHz top, N6's layout, with Q3's views
     - 81422d8
     - whole sign-off run (SIGNOFF PASS, 29 passed)
     - +4.2
     - 0
     - +1.4
     - as N6
     - 0
     - 17,420 cells, 18.15% SLVT
     - `900 MHz grade`_
   * - Q6
     - 900 MHz late change's top: Q5's layout with Q4
     - 81422d8
     - whole sign-off run (SIGNOFF PASS, 30 passed)
     - +4.2 (partition minimum period +14.0)
     - 0
     - +1.4
     - as N6
     - 0
     - as Q5
     - `Late change at 900 MHz`_
   * - Q7
     - 800 MHz late change, M11's layout
     - b4da7dd
     - whole sign-off run (SIGNOFF PASS, 29 passed)
     - +64.0
     - 0
     - +6.8
     - not read
     - 0
     - 19,509 cells, 205 added, 0 moved
     - `Late change`_
   * - Q8
     - 800 MHz late change's top: T8's layout with Q7
     - b4da7dd
     - whole sign-off run (SIGNOFF PASS, 30 passed)
     - +107.2
     - 0
     - +5.4
     - as T8
     - 0
     - as T8
     - `Late change`_
   * - R3
     - release 1.1, 800 MHz: P14's and T8's layouts, the late change of Q7 and Q8
     - 6bfee8f
     - whole sign-off runs with ``--release`` in make signoff on a clean checkout (SIGNOFF PASS in all four)
     - +92.2, +64.0 (late change), +107.2 (top)
     - 0
     - +8.0, +6.8, +5.4
     - as P14, Q7, T8
     - 0
     - as Q1, Q7, Q2
     - below
   * - R4
     - release 1.1, 900 MHz: the layouts of Q3 to Q6
     - 6bfee8f
     - whole sign-off runs with ``--release`` in make signoff on the same checkout (SIGNOFF PASS in all four)
     - +100.5, +35.3 (late change), +4.2 (top)
     - 0
     - +8.7, +8.7, +1.4
     - as N5, Q4, N6
     - 0
     - as Q3, Q4, Q5
     - below
   * - U1 to U3
     - 800 MHz partition with spares: base, late change rebuilt on it, metal revision
     - ddb8b5e, c14cd39
     - whole sign-off runs with ``--record`` (SIGNOFF PASS in all three)
     - +92.2, +65.6 (late change), +92.2 (metal)
     - 0
     - +7.5, +7.5, +7.4
     - 0
     - 0
     - 19,311 cells and 324 spares; late change 207 added; metal 0 added, 22 nets rerouted
     - `Spare cells and the fix in metal`_
   * - U4 to U6
     - 800 MHz top with spares, synthesized and laid out again from the spared partition's view; its late change and metal tops
     - ddb8b5e, c14cd39
     - whole sign-off runs with ``--record`` (SIGNOFF PASS in all three)
     - +91.3 (top)
     - 0
     - +5.7
     - 0
     - 0
     - 16,925 cells and 1,224 spares
     - `Spare cells and the fix in metal`_
   * - U7 to U9
     - 900 MHz partition with spares: base, late change, metal revision
     - ddb8b5e, c14cd39
     - whole sign-off runs with ``--record`` (SIGNOFF PASS in all three)
     - +100.2, +30.3 (late change), +94.8 (metal)
     - 0
     - +7.7, +8.6, +8.2
     - 0
     - 0
     - 19,562 cells and 312 spares; late change 231 added; metal 0 added, 22 nets rerouted
     - `Spare cells and the fix in metal`_
   * - U10 to U12
     - 900 MHz top with spares, laid out again; its late change and metal tops
     - ddb8b5e, c14cd39
     - whole sign-off runs with ``--record`` (SIGNOFF PASS in all three)
     - +3.0 (top)
     - 0
     - +1.1
     - 0
     - 0
     - 16,674 cells and 1,236 spares
     - `Spare cells and the fix in metal`_
   * - R5
     - release 1.2, 800 MHz: the layouts of U1 to U6
     - 7f68537
     - whole sign-off runs with ``--release`` in make signoff on a clean checkout (SIGNOFF PASS in all six)
     - +92.2, +65.6 (late change), +92.2 (metal), +91.3 (top)
     - 0
     - +7.5, +7.5, +7.4, +5.7
     - as U1 to U6
     - 0
     - as U1 to U6
     - `Release 1.2, runs R5 and R6`_
   * - R6
     - release 1.2, 900 MHz: the layouts of U7 to U12
     - 7f68537
     - whole sign-off runs with ``--release`` in make signoff on a clean checkout (SIGNOFF PASS in all six)
     - +100.2, +30.3 (late change), +94.8 (metal), +3.0 (top)
     - 0
     - +7.7, +8.6, +8.2, +1.1
     - as U7 to U12
     - 0
     - as U7 to U12
     - `Release 1.2, runs R5 and R6`_
   * - V1
     - repaired RTL, 800 MHz: partitions rebuilt byte for byte, top laid out again
     - f2acdfb to 59810ae
     - sign-off runs with ``--record`` on one clean clone: the partition and the top of all three
       revisions PASS
     - +92.2, +65.6 (late change), +92.2 (metal), +78.4 (each top)
     - 0
     - +7.5, +7.5, +7.4, +4.4 (each top)
     - 0
     - 0
     - top 19,218 placed cells, 98 spare groups
     - `Repairs after release 1.2`_
   * - V2
     - repaired RTL, 900 MHz: partitions rebuilt byte for byte, top laid out again with more hold
       margin at the first column's admission registers
     - d0e604d to 59810ae
     - sign-off runs with ``--record``: the partition and the top of all three revisions PASS
     - +100.2, +30.3 (late change), +94.8 (metal), +2.8 (each top)
     - 0
     - +7.7, +8.6, +8.2, +4.8 (top), +4.3 (late change's top), +4.8 (metal top)
     - 0
     - 0
     - top 98 spare groups
     - `Repairs after release 1.2`_
   * - R7
     - release run of the repaired design, 800 MHz: the layouts of V1
     - 99aa034
     - whole sign-off runs with ``--release`` in make signoff on a clean checkout (SIGNOFF PASS in all six)
     - +92.2, +65.6 (late change), +92.2 (metal), +78.4 (each top)
     - 0
     - +7.5, +7.5, +7.4, +4.4 (each top)
     - as V1
     - 0
     - as V1
     - `Repairs after release 1.2`_
   * - W1
     - pool size checks (RP-4), 800 MHz: partitions rebuilt byte for byte, top laid out again
     - 5eea8ce
     - sign-off runs with ``--record``: all six configurations PASS (the late change's and metal
       tops in a second run)
     - +92.2, +65.6 (late change), +92.2 (metal), +30.8 (each top)
     - 0
     - +7.5, +7.5, +7.4, +7.7 (each top)
     - 0
     - 0
     - top 20,341 placed cells, 100 spare groups
     - `Pool size checks`_
   * - W2
     - pool size checks (RP-4), 900 MHz: partitions rebuilt byte for byte, top laid out again
     - 5eea8ce
     - sign-off runs with ``--record``: all six configurations PASS (the base and metal tops in
       a second run)
     - +100.2, +30.3 (late change), +94.8 (metal), +0.7 (each top)
     - 0
     - +7.7, +8.6, +8.2, +2.9 (each top)
     - 0
     - 0
     - top 101 spare groups
     - `Pool size checks`_
   * - R8
     - release run of the design with the pool size checks, 800 MHz: the layouts of W1
     - c12b4c0
     - whole sign-off runs with ``--release`` in make signoff on a clean checkout (SIGNOFF PASS
       in all six; the lock check not applicable in the first four)
     - +92.2, +65.6 (late change), +92.2 (metal), +30.8 (each top)
     - 0
     - +7.5, +7.5, +7.4, +7.7 (each top)
     - 0
     - 0
     - as W1
     - `Pool size checks`_
   * - R9
     - release run after the pool size writes at the edge of a grant and the tops' fault check,
       800 MHz: the layouts of W1
     - 2e9f125
     - whole sign-off runs with ``--release`` in make signoff on a clean checkout (SIGNOFF PASS
       in all six, with the lock check and the tops' fault check)
     - +92.2, +65.6 (late change), +92.2 (metal), +30.8 (each top)
     - 0
     - +7.5, +7.5, +7.4, +7.7 (each top)
     - 0
     - 0
     - as W1
     - `Bench mutants`_
   * - R10
     - release run after the pool size writes at the edge of a grant and the tops' fault check,
       900 MHz: the layouts of W2
     - ff67c2d
     - whole sign-off runs with ``--release`` in make signoff on a clean checkout (SIGNOFF PASS
       in all six, with the lock check and the tops' fault check)
     - +100.2, +30.3 (late change), +94.8 (metal), +0.7 (each top)
     - 0
     - +7.7, +8.6, +8.2, +2.9 (each top)
     - 0
     - 0
     - as W2
     - `Bench mutants`_

Synthesis slack (P1, P2) is the synthesis timer's estimate before placement buffering, and P2's
figure is dominated by the estimators' shared write value, which drives 48 registers unbuffered.

.. _Estimator area: estimator_area.rst
.. _Partition placement: partition_placement.rst
.. _Partition congestion: partition_congestion.rst
.. _Top placement: top_placement.rst
.. _Top clock tree and routing: top_routing.rst
.. _Partition routing: partition_routing.rst
.. _Partition routing repair: partition_route_repair.rst
.. _Top routing closure and sign-off: top_signoff.rst
.. _Scan order: scan_order.rst
.. _Late change: late_change.rst
.. _Repairs after release 1.2: repairs.rst
.. _900 MHz grade: grade_900.rst
.. _Late change at 900 MHz: late_change_900.rst
.. _Spare cells and the fix in metal: spares_metal.rst
.. _Pool size checks: refill_stop.rst

The first sign-off run of the routed partition (P8) is recorded in `Partition sign-off, first run`_.

.. _Partition sign-off, first run: partition_signoff_1.rst

Bench and mutant runs are recorded in `Bench races`_ and `Bench mutants`_.

``signoff.csv`` is written by the sign-off command (``signoff run ... --record``) and holds the
figures of the last recorded whole run of each configuration: P14 and T8 in one
``SIGNOFF_ARGS=--record make signoff`` on a clean checkout at 68fcee8, E5 and E6 on that checkout
at 03cc7fb, and N5 to N8 in ``GRADE=900`` at a0465d8. Release 1.0's figures (P13, T7, E3, E4 at
f2d06ff) are in the file's history at 7d2eb6a.

Verdicts of the 800 MHz grade after the 900 MHz grade's flow changes (P14 and T8 in one make
signoff on a clean checkout at 68fcee8, E5 and E6 on that checkout at 03cc7fb; pictures
``kale_partition_p14_routed.png`` and ``kale_top_t8_routed.png``):

.. code-block:: text

   SIGNOFF PASS kale_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kale_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The first run of E5 on that checkout failed (parasitics, and every check that reads the netlist):
the patch named an inverter and its output net alike, which the netlist readers refused. Fixed in
6a57d31, and E5 and E6 were run again. Every own check of both revisions passed.

Release run R1: ``SIGNOFF_ARGS=--release make signoff`` on a clean checkout at 7d2eb6a, whose
layouts and figures are those of f2d06ff (the commits between change runs/ only). Verdicts:

.. code-block:: text

   SIGNOFF PASS kale_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kale_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed in all four (every main figure within 2% of ``signoff.csv``), and the
run ended "signoff: no failures" after every own check of both revisions (70 minutes).

Release bars on the 800 MHz grade, run R2: ``SIGNOFF_ARGS=--release make signoff`` on a clean
checkout at 7b7cf07, whose layouts reproduced P14, T8, E5 and E6 (the record check passed in all
four). A first try with ``--release --record`` was refused by the command, which writes the record
only in a run of its own. The first ``kale_top_eco`` run was killed by the machine for memory
during its DRC, while four sign-off runs and CI shared the machine; it was run again alone on the
same checkout, and its IR split (``make ir-split`` on the late change) was run again after it.
Verdicts:

.. code-block:: text

   SIGNOFF PASS kale_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kale_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every own check of both revisions passed: flat loop +96.1 ps (base) and +32.8 ps (late change),
ports +102.1 / +8.1 ps, IR split 1.18% in both revisions, scan flush and reset check at both
levels, the proof of the patched layout. The 800 MHz top built at a0465d8, after the 900 MHz
trunk change, has the same final DEF as at 7b7cf07.

.. _Bench races: bench_races.rst
.. _Bench mutants: bench_mutants.rst

Sign-off with the restated exhaustion check and the late change's second structure, runs Q1 to Q8,
each on a clean checkout: Q1 and Q2 (``signoff run`` of each 800 MHz base level at d22a142), Q3 to
Q6 (``GRADE=900 SIGNOFF_ARGS=--record make signoff`` at 81422d8, which ended "signoff: no
failures" after every own check), Q7 and Q8 (``signoff run ... --record`` of each 800 MHz
late-change level at b4da7dd, with the late change's own checks: flat loop +81.5 ps, ports
+102.0 / +8.1 ps, the proof of the patched layout, scan flush, reset check, cells and IR split
passed). The first run of Q7 was killed by the machine for memory while four sign-off runs shared
it, and was run again with ``-j 4``. Verdicts:

.. code-block:: text

   SIGNOFF PASS kale_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kale_partition_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_partition_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kale_top_900_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS kale_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Q1 and Q2 ran without ``--record``, and their record check passed (the base layouts are P14's and
T8's). The release bars (``--release``) were not run on these checkouts.

Release 1.1, runs R3 and R4
---------------------------

One clean checkout at 6bfee8f, with an empty build folder, ran ``SIGNOFF_ARGS=--release make
signoff`` (R3, 800 MHz) and then ``GRADE=900 SIGNOFF_ARGS=--release make signoff`` (R4), one after
the other, so that no more than two sign-off runs shared the machine. Each rebuilt both revisions
of both levels from the committed files, ran the whole sign-off command with the release bars on
the four configurations of its grade and then every own check. Both ended "signoff: no failures"
(R3 in 67 minutes, R4 in 61 minutes). The record check passed in all eight runs (every main figure
within 2% of ``signoff.csv``). The layouts are those of the runs named in the table above: on the
release checkout, ``make routed-picture-LEVEL`` (and ``make GRADE=900 routed-picture-LEVEL_900``)
drew each level's picture from the release runs' final DEF, and all six are byte for byte the
committed ``kale_partition_p14_routed.png``, ``kale_top_t8_routed.png``,
``kale_partition_eco_routed.png`` (Q7), ``kale_partition_900_routed.png`` (N5's layout),
``kale_top_900_routed.png`` (N6) and ``kale_partition_900_eco_routed.png`` (Q4), which therefore
show the release's layouts. Verdicts:

.. code-block:: text

   SIGNOFF PASS kale_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kale_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS kale_partition_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kale_top_900_eco: 31 passed; not applicable: antenna, rebuilt, faults

Excerpts of R3's ``kale_partition`` and R4's ``kale_partition_900`` runs:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 184 s
   PASS  slack        36 of 36 items passed, 223 s
   PASS  bench        13 of 13 items passed, 230 s
   PASS  drc          3 of 3 items passed, 575 s
   PASS  clocks       10 of 10 items passed, 883 s
   PASS  mutants      2 of 2 items passed, 1031 s
   PASS  ir           2 of 2 items passed, 1165 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kale_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lvs          7 of 7 items passed, 154 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  bench        13 of 13 items passed, 340 s
   PASS  drc          3 of 3 items passed, 531 s
   PASS  mutants      2 of 2 items passed, 921 s
   PASS  clocks       10 of 10 items passed, 1001 s
   PASS  ir           2 of 2 items passed, 1091 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kale_partition_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpt of R3's ``kale_top_eco`` run (the late change's top, frozen against the base):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 138 s
   PASS  slack        42 of 42 items passed, 146 s
   PASS  bench        16 of 16 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 901 s
   PASS  ir           2 of 2 items passed, 909 s
   PASS  mutants      2 of 2 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 2460 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kale_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Excerpt of R4's ``kale_top_900_eco`` run:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 119 s
   PASS  slack        42 of 42 items passed, 127 s
   PASS  bench        16 of 16 items passed, 265 s
   PASS  lvs          7 of 7 items passed, 700 s
   PASS  ir           2 of 2 items passed, 746 s
   PASS  mutants      2 of 2 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 2200 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kale_top_900_eco: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off's slack in R3: partition +92.2 / +8.0 ps, late change's partition +64.0 / +6.8 ps, top
+107.2 / +5.4 ps in both revisions, as in Q1, Q7 and Q2. In R4: partition +100.5 / +8.7 ps, late
change's partition +35.3 / +8.7 ps, top +4.2 / +1.4 ps in both revisions, as in Q3 to Q6. Power
56.5 and 63.4 mW a partition, 456.4 and 511.5 mW at the top.

Excerpts of R6's ``kale_partition_900_eco`` (the late change, frozen against the spared base)
and ``kale_top_900`` runs:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 144 s
           note: placement: frozen.except allows 8 changes
           note: clock_tree: frozen.except allows 33 changes
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  slack        36 of 36 items passed, 209 s
   PASS  drc          3 of 3 items passed, 480 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kale_partition_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  slack        42 of 42 items passed, 224 s
   PASS  drc          3 of 3 items passed, 2189 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kale_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks of the two runs (``build/signoff_steps`` and ``build/signoff_steps_900``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - R3, 800 MHz
     - R4, 900 MHz
   * - Flat loop, base / late change
     - +96.1 / +81.5 ps (3,176 / 3,296 pins)
     - +98.9 / +14.0 ps (3,176 / 3,296 pins)
   * - Flat ports, setup / hold
     - +102.1 / +8.1 ps (late change +102.0 / +8.1)
     - +4.7 / +4.3 ps in both revisions
   * - SLVT share, partition / top / patched partition
     - 1.56% / 14.05% / 1.59%
     - 4.18% / 18.15% / 4.40%
   * - Partition view's minimum period at the slow corner, base / late change
     - 1,170.79 / 1,199.14 ps
     - 1,013.31 / 1,096.98 ps
   * - Scan flush at the top, both revisions
     - 34 chains, 4,506 shifts
     - 34 chains, 4,506 shifts
   * - IR split, reset check, proof of the patched layout, floorplan, cells, hand-off views
     - passed
     - passed, and each level's floorplan equal to the 800 MHz one
   * - Mutants caught, partition / top (base)
     - 96.7% and 85.0% / 96.7% and 90.0%
     - 96.7% and 85.0% / 96.7% and 90.0%
   * - Mutants caught, partition / top (late change)
     - 93.3% and 85.0% / 100% and 90.0%
     - 93.3% and 85.0% / 100% and 90.0%

Release 1.2, runs R5 and R6
---------------------------

R5 is ``SIGNOFF_ARGS=--release make signoff`` and R6 ``GRADE=900 SIGNOFF_ARGS=--release make
signoff``, each on its own clean checkout of 7f68537 with an empty build folder. Each rebuilt the
three revisions of both levels from the committed files, ran the whole sign-off command with the
release bars on the six configurations of its grade, and then every own check and the hand-off
views. The sign-off runs take the machine-wide slots of ``scripts/signoff.sh``, one partition and
one top at a time, so that no more than two sign-off runs and one top shared the machine when two
grades ran side by side. The record check passed in all twelve runs (every main figure within 2%
of ``signoff.csv``, which U1 to U12 recorded), and every figure of R5's reports equals U1 to U6's.

How the runs went:

- A first try at 7e5ed19 (both grades side by side) was stopped after 55 minutes: on a clean
  checkout ``make metal`` had not made the patched sources and their synthesized netlist that
  the metal configurations read, and ``kale_partition_metal`` gave SIGNOFF FAIL on missing files
  (``build/metal/src/rtl/kale_pkg.sv``, ``build/kale_partition_metal/1_synth.v``). U3 and U9 had
  found them, made earlier by CI's steps in the same build folder. 7f68537 makes both in the
  build step of the metal revision.
- R5 and a first try of R6 then started together at 21:36. R5 ran for 117 minutes: its six
  sign-off runs gave SIGNOFF PASS and every own check passed, but its last step, ``make
  handoff``, stopped on "No space left on device": the machine's disk had filled up with the
  build folders of earlier runs. Once those were removed, ``make handoff`` ran again on R5's
  checkout and passed in 3 s (its views are those listed in the integration notes).
- The first try of R6 lost its three top sign-offs to the same full disk (its three partitions
  had given SIGNOFF PASS). R6 is the second try, from a new clean checkout of 7f68537 started at
  23:42, alone on the machine. It ran for 117 minutes and ended "signoff: no failures": SIGNOFF
  PASS on all six configurations, every own check and the hand-off views. Every figure of R6's
  reports equals U7 to U12's.

CI (``.ci/run``) on a clean clone of 7f68537, with an empty HOME and beside R6's last top
sign-off, gave 36 passed, 0 failed in 1,965 s. A trial before it, started with the whole
environment cleared, failed 17 steps on the unset ``FLOW_HOME`` that this machine sets; it is not
counted.

The layouts are those of U1 to U12. Every final DEF that R5 and R6 built (``kale_partition``,
``kale_top``, ``kale_partition_eco``, ``kale_partition_metal`` and their ``_900`` twins; the
late-change and metal tops read the base top's) is byte for byte the one that U1 to U12 signed
off, and so are the 800 MHz partition's ``10_hold.def`` and ``11_spares.def``. Their GDS files
differ only in the date records of the library and its cells. Stages up to the hold repair of U1
to U12 had come from release 1.1's databases; R5 and R6 show that a clean build reproduces them.
On R5's checkout, ``make routed-picture-LEVEL`` drew ``kale_partition_u1_routed.png``,
``kale_top_u4_routed.png`` and ``kale_partition_metal_u3_routed.png`` again byte for byte, and on
R6's, ``make GRADE=900 routed-picture-LEVEL_900`` drew ``kale_partition_900_u7_routed.png`` and
``kale_top_900_u10_routed.png``; the committed pictures therefore show the release's layouts.

Verdicts:

.. code-block:: text

   SIGNOFF PASS kale_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kale_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS kale_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS kale_partition_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_900_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kale_top_900_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS kale_top_900_metal: 31 passed; not applicable: antenna, rebuilt, faults

Excerpts of R5's ``kale_partition_metal`` and ``kale_top_metal`` runs:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 165 s
           note: layer/V4: frozen.except allows 7 changes
           note: layer/M5: frozen.except allows 7 changes
           note: layer/V5: frozen.except allows 5 changes
           note: layer/M6: frozen.except allows 5 changes
   PASS  slack        36 of 36 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  bench        14 of 14 items passed, 398 s
   PASS  drc          3 of 3 items passed, 556 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kale_partition_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 128 s
   PASS  slack        42 of 42 items passed, 148 s
   PASS  bench        15 of 15 items passed, 316 s
   PASS  drc          3 of 3 items passed, 1502 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kale_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

Own checks of the two runs (``build/signoff_steps`` and ``build/signoff_steps_900``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - R5, 800 MHz
     - R6, 900 MHz
   * - Flat loop, base / late change / metal
     - +96.2 / +79.6 / +96.0 ps (3,176 / 3,296 / 3,176 pins)
     - +98.9 / +13.2 / +98.9 ps (3,176 / 3,296 / 3,176 pins)
   * - Flat ports, setup / hold
     - +95.4 / +7.9 ps in all three revisions
     - +4.2 / +3.9 ps in all three revisions
   * - SLVT share, partition / top / patched partition
     - 1.53% / 13.52% / 1.57%
     - 4.12% / 16.40% / 4.32%
   * - Spare distance, partition / top (outside / inside the keep-out areas)
     - 14.8 / 17.3 um; 14.9 / 12.7 um
     - 14.5 / 17.9 um; 12.9 / 12.7 um
   * - Scan flush, partition (base / late change / metal) and top
     - 2,930 / 2,962 / 2,930 shifts (4 chains); 34 chains, 4,706 shifts
     - 2,926 / 2,988 / 2,926 shifts (4 chains); 34 chains, 4,712 shifts
   * - Proofs of the patched layouts (late change, metal) and the metal's bad case
     - proved, proved; the bad case failed as it must
     - proved, proved; the bad case failed as it must
   * - IR split, reset check, floorplan, cells, hand-off views
     - passed (IR 0.49% + 0.69% = 1.18%; hand-off views on the second run of the step)
     - passed (IR 1.31% in all; each level's floorplan equal to the 800 MHz one)
