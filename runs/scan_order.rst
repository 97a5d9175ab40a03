Scan chains in clock tree order
===============================

The stitch joins scan flops into chains by location, band by band, before there is a clock tree.
Neighbours in a chain then sit on different clock leaves, and the shift path from one flop's QN
to the next flop's SI is short while the two clock edges can be far apart. In the partition
4,940 of the 5,770 links between two flops changed leaf, and hold repair at the clock tree stage
took 4,627 delay cells, 3,842 of which padded shift paths. By the end of the flow the partition
held 7,021 hold cells, 6,041 of them on shift paths, over a quarter of its 25,665 cells.

Fix
---

The clock tree stage now orders the chains along the tree before any repair
(``flow/scan_order.tcl``, sourced by ``flow/clock_tree.tcl``). A depth-first walk from the clock
port lists each net's scan flops, nearest neighbour after nearest neighbour, and then the subtrees
of its buffers and clock gates, nearest first, so that the flops of one leaf follow each other and
sibling leaves come next to each other. Leaves behind clock gates are treated like any other. Each
domain's list is cut into its chains. Every chain keeps its scan ports, its length and its first
flop, so the chain record written at the stitch stays true for the stitched netlist as well (its
last flop is the only field that changes). The pieces go to the chains in the way that gives the
shortest wires from the first flops and to the scan output buffers, and a chain never ends on a
synchronizer's first stage. Every SI then hangs directly on the previous flop's QN net, the
repeaters that placement repair had put into the old links are removed (4 in the partition, 318
at the top), and ``scan_chains.txt`` is written again.

::

   chain 0: 1444 flops in clk_core, leaf changes 128 (stitched 1291), wire 5874 um (stitched 6097 um)
   chain 1: 1443 flops in clk_core, leaf changes 125 (stitched 1197), wire 7042 um (stitched 6973 um)
   chain 2: 1444 flops in clk_core, leaf changes 134 (stitched 1093), wire 5525 um (stitched 5581 um)
   chain 3: 1443 flops in clk_core, leaf changes 101 (stitched 1359), wire 5499 um (stitched 6723 um)
   hold cells: 76 scan shift, 337 ports, 554 functional, 967 in all

At the top the core chain changes leaf 127 times instead of 1,065, and its wire falls from
41,267 um to 7,371 um, since the single band of the stitch ran across the whole die. The top's
hold cells were never mostly on shift paths, though: after its tree it held 98 on shift paths
(partition scan inputs included), 758 on port paths and 855 on functional paths.

A hold cell is counted by the ends that its output reaches through other buffers, inverters and
delay cells: a shift path if it reaches an SI pin or a partition's scan input, a port path if it
comes from an input port or reaches an output port, and a functional path otherwise
(``flow/hold_cells.tcl``, in the clock tree log and as ``make hold-cells-LEVEL``). In the
partition the functional count grows from 554 to 1,117 at the end. It is not a change of class,
since only 41 of the 6,041 shift cells before also reached other pins. A likely cause, not
verified, is that the delay cells on the old links loaded the QN nets and so slowed the functional
paths from the same flops.

Clock skew
----------

At SS with derates the partition's registers spanned 214.3 ps (``u_config.boost[1]``) to 347.8 ps
(``u_estimators.gen_estimator[36].average[0]``) on the final extraction, 133.6 ps. The late end is
the estimators: their 4,176 registers behind clock gates averaged 314.5 ps against 274 to 276 ps
for the other registers, and the east half, where they stand, reached 338 to 348 ps against 291 to
299 ps in the west half. The memory clock pins (268 to 313 ps) lie inside the registers' range.
The clock gates' own clock pins arrive at 121 to 196 ps, as they should, and the pair that
``report_clock_skew`` prints (a register against a clock gate) is a gating check, not skew
between registers.

The cause lay in the flow. The stage moves every leaf buffer more than 10 um from the middle of
its loads to that middle, but the estimators' registers stand in a placement region that admits
its own cells alone, and legalization took their leaf buffers back out by up to 55 um: 357 of 511
leaves stayed more than 10 um from their loads, the estimators' leaves 26.5 um on average and
68 um at worst. A moved leaf buffer now joins its loads' group (368 of the 370 moved), and 5
leaves stay more than 10 um away. The spread falls to 117.2 ps (211.1 to 328.3 ps), and sign-off's
clock skew from 78.6 ps to 66.1 ps, its clock slew at TT from 53.4 ps to 32.5 ps. The estimators
behind their clock gates are still the latest registers.

Late flops in a chain
---------------------

``flow/scan_join.tcl`` holds ``scan_join FLOP CHAINS_FILE`` for the late change: it puts a new
scan flop right behind the nearest chained flop on its own clock leaf net. Where delay cells or
buffers between that flop and the next scan input serve the chain alone, they move behind the new
flop, so the leaf change keeps its padding. Repeaters left without a load are removed, the chain's
line in the record gets its new length, inversion and last flop, and the nets to route again are
returned. On the final partition database a script added two spare flops, one behind a flop whose
shift path leaves its leaf through a delay cell and one behind the last flop of chain 0, and the
scan flush passed on the netlist it wrote (lengths 1,445, 1,443, 1,445 and 1,443).

Results
-------

Before is the flow as it stood, whose partition DEF is bit for bit the one that run P11 signed
off. After is this flow. The top was built twice after: once from the same synthesized netlist as
before, and once as make builds it, synthesized again against the new partition views.

.. list-table:: Partition
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold cells after the tree (shift, ports, functional, all)
     - 3,842, 397, 388, 4,627
     - 76, 337, 554, 967
   * - Hold cells at the end
     - 6,041, 426, 554, 7,021
     - 215, 533, 1,117, 1,865
   * - Global-route overflow, first routes
     - 710 tracks on 597 edges
     - 373 tracks on 326 edges
   * - Global-route overflow after repair
     - 942 tracks on 799 edges
     - 269 tracks on 247 edges
   * - Cells (standard cells without taps and fill)
     - 25,665
     - 20,453
   * - Leakage of the standard cells at TT
     - 37.8 uW
     - 37.8 uW
   * - Setup at SS, hold at FF, flow's extraction
     - +95.9 ps, +8.0 ps
     - +84.5 ps, +9.4 ps
   * - Setup at SS, hold at FF, sign-off
     - +104.2 ps, +6.9 ps
     - +94.3 ps, +9.1 ps
   * - Latency spread at SS with derates, at FF
     - 133.6 ps, 74.9 ps
     - 117.2 ps, 74.9 ps
   * - Sign-off clock skew, clock slew at TT, port skew
     - 78.6 ps, 53.4 ps, 40.2 ps
     - 66.1 ps, 32.5 ps, 33.5 ps

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - Before
     - After, same netlist
     - After, synthesized again
   * - Hold cells after the tree (shift, ports, functional, all)
     - 98, 758, 855, 1,711
     - 25, 809, 804, 1,638
     - 29, 699, 1,010, 1,738
   * - Hold cells at the end
     - 367, 1,175, 2,454, 3,996
     - 57, 1,237, 2,151, 3,445
     - 68, 1,329, 2,455, 3,852
   * - Global-route overflow at the end
     - 4,031 tracks on 3,536 edges
     - 1,739 tracks on 1,713 edges
     - 1,595 tracks on 1,547 edges
   * - Cells
     - 17,640
     - 16,872
     - 17,744
   * - Leakage of the standard cells at TT
     - 37.5 uW
     - 33.9 uW
     - 40.7 uW
   * - Setup at SS, hold at FF, flow's extraction
     - +89.0 ps, +8.2 ps
     - +52.8 ps, +8.7 ps
     - +59.2 ps, +9.0 ps

Leakage hardly moves, because the delay cells leak little against the cells that repair turns
SLVT. The partition's worst setup path is now ``scan_en`` into a clock gate's enable, a port path
whose padding the repair chose differently. The top's worst setup path is an input port that hold
repair pads with five delay cells (``charge_source[37]`` in the run from the same netlist). Both
are port paths and still above the 40 ps margin. The top's latency figures mix the partitions'
clock pins with its own registers and are not compared.

Sign-off of the partition passed every check but ``record``, whose figures were those of run P11
(cell area 3,735.9 against 4,088.4 um2, wire 232,481 against 247,911 um). With the partition's
rows of ``runs/signoff.csv`` set to this run's figures, a second run gave the verdict below.

::

   SIGNOFF PASS kale_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not checked
-----------

The top's sign-off was not run. Its rows in ``runs/signoff.csv`` and the figures in the README
still hold runs P11 and T5. Detailed routing of the partition ends with the same 12 markers as
before, between the obstructions of the macro pairs, which sign-off's routing check does not
count. ``make scan-shift-bad`` passes on the stitched netlist, its default. Its case generator
does not follow the inverter pairs that repair puts into the final netlist's chains, so it was
not run on ``final.v``.

Commands
--------

::

   make gds-kale_partition abstract gds-kale_top
   make hold-cells-kale_partition hold-cells-kale_top
   make hold-cells-kale_partition HOLD_CELLS_DB_kale_partition=build/kale_partition/7_cts.odb
   make scan-shift-kale_partition GATE_NETLIST_kale_partition=build/kale_partition/final.v
   make scan-shift-kale_top GATE_NETLIST_kale_partition=build/kale_partition/final.v \
     GATE_NETLIST_kale_top=build/kale_top/final.v
   make scan-shift-bad check-floorplan-kale_partition check-floorplan-bad
   signoff run signoff/kale_partition.toml --out build/signoff_scan/kale_partition -j 4

The whole flow was then run again from the stitch with the final scripts, and both levels' DEF files
came out bit for bit the same as the ones measured and signed off here. Before was built the same
way from the scripts as they stood, in a build folder of its own (``BUILD=build/before``). The run
from the same netlist used the before folder's synthesized top with the new partition views. Leakage
is ``report_power`` on the final database at TT without activity, as ``make hold-cells-LEVEL``
prints it, and the latency spread is ``report_clock_latency`` in ``final.log``.
