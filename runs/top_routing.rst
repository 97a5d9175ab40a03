Top clock tree and routing
==========================

Runs P10, T2 and T3. P10 rebuilt the partition from scan stitching with a buffer beside each scan
output, since two chains ended on flops whose outputs also drive logic. Its whole sign-off run
(``signoff run signoff/kale_partition.toml --record``) gave SIGNOFF PASS with 28 checks passed,
setup +104.2 ps at SS, hold +6.9 ps at FF and 56.5 mW on the workload. Its routed netlist passed
the project's scan flush (4 chains, 2,896 shifts) and the four-state reset check (5 control
outputs known in 602 samples).

Clock tree
----------

The partitions' clock pins are taken off the top's tree and driven by a trunk of BUFx12f
buffers, at most 60 um apart, from the north-middle entry down the middle channel, along the
central channel and up or down each column's west channel. Before balancing the partitions'
pins saw 188.6 to 342.2 ps at SS, since the west columns sit deeper in the trunk; after it
341.6 to 348.1 ps. The slow view gives the partition 212.4 to 315.5 ps from its clock pin to
its registers, so the top's registers were aimed at 348.1 + 264.0 = 612.1 ps. Their own tree
gave 325.6 ps, and 16 buffers beside the clock pin brought it to 609.3 ps.

After the tree and its repair (T2), setup was -96.4 ps, all on ``scan_en`` into the register
port's flops, which the flow timed at 800 MHz as a core input while the shift mode's 10 ns clock
is the one that judges it. The flow's constraints now leave its setup to the shift mode. Setup
was then +106.6 ps and hold +5.2 ps, with 1,838 hold buffers, most of them on scan paths.

Routing
-------

T2's global route overflowed by 41,226 tracks, and its repair buffered 5,605 nets (6,478
buffers), which took the top to 25,962 cells, above the specification's 24,000. Detailed
routing stopped with 69,329 violations (40,678 shorts), and extraction refused the layout.

The overflow is horizontal (38,465 of 41,180) and lies in the central channel between x = 100
and 250 um. The partitions block M1 to M6, so every east-west wire between the rows runs there on
M2, M4 and M6, and 616 nets crossed x = 175 um in it. The placer had also put 6,633 of the top's
cells there, 1,062 flops among them (the pool accountant's column thresholds, the refill, the
register port), against 474 flops in the north strip that the plan gives them.

T3 put a soft placement blockage over the central channel. Global routing then overflowed by
28,188 tracks. Detailed routing was not started.

Open
----

- Placement regions for the pool accountant and refill in the north strip and for the register
  port in the west strip, and a count of the wires that must cross the central channel against
  its tracks. The plan's central channel may not hold the pool interface of the south row.
- The top's cell count after repair is above its limit while routing overflows.
- Not run: the top's detailed route, GDS and sign-off, flat timing across the hierarchy, and the
  IR split between the levels.

P10 sign-off, last lines of the report:

::

    PASS  electrical   13 of 13 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 205 s
    PASS  drc          3 of 3 items passed, 478 s
    PASS  clocks       10 of 10 items passed, 628 s
    PASS  gatesim      20 of 20 items passed, 645 s
    PASS  ir           2 of 2 items passed, 726 s
    SIGNOFF PASS kale_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Picture of the top after its clock tree (run T2, ``7_cts.def``); the cells are too small to see at
this size, and the partitions, strips and channels are shown.

.. image:: kale_top_clock_tree.png
