Kale-BRE integration notes
==========================

Kale-BRE is delivered as one hard block, ``kale_top``, with its eight partitions inside. Its
ports and registers are specified in the Kale-BRE interface and its behaviour in the Kale-BRE
specification. These notes give what the chip team needs to place, connect, time and start it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - ``func``
     - ``shift``
     - Entry
   * - ``clk_core``
     - 800 MHz
     - 100 MHz
     - middle of the north edge, between the buses of partitions 3 and 4
   * - ``clk_reg``
     - 100 MHz
     - 100 MHz
     - west edge

The two clocks are asynchronous to each other, and every crossing between them is inside the
block. Port budgets count from the mean clock arrival at the block's port registers, which the
timing model carries as the block's clock latency. The chip's launching and capturing registers
for the admission, reclaim and pool buses should be balanced against that arrival.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low, may be asserted at any time and in any order,
and are released inside the block two or three cycles of their own clock after the pin is released. The
clock of each domain must run during and after its reset, because every flop past the reset
synchronizer has a synchronous reset.

``rst_core_n`` alone clears all core state, including the pool configuration, the tables and
the ledgers, and drops charges and reclaims in flight without a verdict. ``rst_reg_n`` alone
resets only the register side. Traffic continues, and an access already taken completes and is
not acknowledged. The register host should be reset together with ``rst_reg_n``, because a
request still high when the reset ends is taken as a new access.

Start-up
--------

1. Release ``rst_core_n`` and ``rst_reg_n`` with both clocks running.
2. Wait for ``pool_ready``, which rises about 261 ``clk_core`` cycles after the release while
   the partitions clear their tables and ledgers. Register accesses before then are answered
   with ``reg_error``.
3. Set the pool (``POOL_SIZE``, ``ALPHA``, ``REFILL_LOW``, ``REFILL_CHUNK``) and the partition
   registers (estimator settings and ``BOOST``). The pool must hold at least 8 x
   (``REFILL_LOW`` + ``REFILL_CHUNK``) cells after each write, or the write is refused
   (interface, section Top registers), so ``POOL_SIZE`` is written before the refill values are
   raised and after they are lowered.
4. Load the reserve and cap table of every queue in use (``TABLE_q``).
5. Start traffic.

Charges and reclaims presented while ``pool_ready`` is low are ignored. Until a queue's table
entry is loaded, its charges are refused.

After a core reset
~~~~~~~~~~~~~~~~~~

The block keeps no record of packets admitted before a core reset. Those packets must be
drained or discarded before charges resume, and their reclaims must never be presented once
``pool_ready`` is high. Otherwise a reclaim of an old packet releases the space of a new one,
and the buffer is over-committed.

Register port
-------------

The port is a four-phase request and acknowledge in ``clk_reg`` with one access outstanding.
An access that reports ``reg_error`` had no effect. The usual causes are an unmapped address, a
write to a read-only register, a pool write that fails its check, an ``EPOCH_LENGTH`` of 1
to 47, an access while ``pool_ready`` is low, and a table or ledger access that found no slot.

A table write or ledger debug read uses a pipeline slot of its partition. The first such access
is served at once under any traffic and adds one cycle to the verdict latency (7 cycles) until
the partition sees a cycle with neither a charge nor a reclaim. A further access to the same
partition waits for that cycle, and after 1,024 ``clk_core`` cycles without one it ends with
``reg_error``. Software that updates tables under traffic should therefore retry a refused
access, or spread its accesses over the partitions. Partition registers, top registers and
other partitions are not held up by this.

Port budgets
------------

Every charge, reclaim, verdict and pool bit is registered beside its pin. The external delays
below are those of the block's constraints, measured from the mean clock arrival at the port
registers. Ports are assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and to drive 3 fF, and
every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - ``charge_*`` in
     - ``clk_core``
     - 810 ps
     - 440 ps, pin to first flop
   * - ``verdict_*`` out
     - ``clk_core``
     - 810 ps
     - 440 ps, clock to pin
   * - ``reclaim_*`` in
     - ``clk_core``
     - 560 ps
     - 690 ps
   * - ``pool_status``, ``pool_ready`` out
     - ``clk_core``
     - 500 ps
     - 750 ps
   * - ``reg_*``
     - ``clk_reg``
     - 5 ns
     - 5 ns
   * - every port in ``shift``
     - both at 10 ns
     - 5 ns
     - 5 ns

Timing across both levels
-------------------------

``make flat-timing`` times the top with each partition as its routed netlist and extracted
parasitics, in one session for each mode and corner. Setup is judged at the slow corner and hold
at the fast one. The run fails on any of the following:

- a path between registers, within a level or across the levels, with negative slack
- the admission loop, the paths into the partitions' decision registers, with less than 40 ps of
  setup slack, which the late change needs
- a path from an input or to an output with negative slack

It also reports the ``clk_core`` arrivals over the registers of both levels.

The port budgets count from the top register whose clock arrival is nearest the mean over the
top's own registers, chosen at each corner, as at the top's sign-off, where each partition is its
timing view and holds no register. Flat, the partitions' registers would join that mean, and the
reference would be a partition register about 30 ps later than the top's port registers. The flat
run therefore sets the Tcl variable ``port_reference``, with which the top's constraints leave the
partitions' registers out of the mean. The layout flow, the views and sign-off never set it. The
run prints its reference registers with their arrivals. Sign-off may choose another register as
near the mean, because it extracts its own parasitics.

A port path that misses is listed in ``signoff/pending`` under the key ``flat_timing_ports``, with
its slack and port. ``make flat-timing-bad`` shows that the run fails with ``clk_core`` at 1 GHz,
and on the port paths alone with the charge inputs at 1,000 ps.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 491.78 x 254.61 um, as given by the LEF
   * - Routing layers
     - M1 to M7 inside the block. M8 and above are free for the chip.
   * - North edge
     - admission buses (charge and verdict) in partition order 0 to 7 from west to east,
       ``pool_status`` and ``pool_ready``
   * - South edge
     - reclaim buses in partition order 0 to 7 from west to east
   * - West edge
     - register port, ``clk_reg``, resets, ``scan_en`` and the 34 scan chains
   * - Supply
     - ``VDD`` and ``VSS`` pins are the top's M7 straps, which run the full height of the
       block, 0.544 um wide, one of each net every 3.2 um (153 of each). The chip feeds them
       from M8 anywhere along their length. Inside, they reach the partitions' M6 supply pins
       (0.288 um every 5.4 um) and the top's M6 and M5 straps in the channels and strips.
   * - Static IR drop
     - 2% per rail inside the block (1.0% in each partition and 1.0% at the top). The chip's
       own drop to the block's supply pins is outside this budget.
   * - Macro power
     - 17 mW per partition, 136 mW in all, as assumed for the power grid

Partitions are placed in two rows of four inside the outline, with column k holding
partitions 2k (north) and 2k + 1 (south), so each bus enters the block above or below its own
partition.

Scan
----

The block has 34 scan chains, each within one clock domain. Partition p has four, on
``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]``. The top's ``clk_core`` chain is on bit 32 and its
``clk_reg`` chain on bit 33. Shift runs with ``scan_en`` high and both clocks at 100 MHz.
``scan_en`` is also the test enable of every clock gate, and must be low in functional mode.
Sign-off's ``shift`` mode leaves ``scan_en`` free, so that its tree from the port to every scan
flop and clock gate of both levels is timed with the 5 ns budget, across both clocks, together
with the shift and capture paths. The layout flow times only its hold.
Each chain follows the clock tree, leaf by leaf. In the late change the partition's 31 new flops
join the chains of the clock leaves near them, each right behind a flop of its own leaf, so the
four chains are up to 31 flops longer in all (``build/kale_partition_eco/scan_chains.txt``). The
spare flops of every base layout are in the chains too, one a group, each right behind a flop of
its own leaf (``scan_chains_final.txt`` of each level).

Hand-off views
--------------

Three revisions are delivered: the base revision, the late change (specification, section
Late change), which is a patch on the routed base partition inside the frozen base top, and the
metal revision (section Spare cells and fixes in metal), the base revision with the ``UNDERFLOW``
fix made in metal alone. ``make handoff`` gathers the views of both levels of every revision in
``build/handoff/base``, ``build/handoff/late_change`` and ``build/handoff/metal``, the top's for
the chip and the partition's for a flat analysis. Each level is delivered as:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - layout of the level, the top with its partitions
   * - LEF
     - abstract with outline, pins and blockages
   * - Liberty
     - timing model at the slow, typical and fast corners, each written in a session that
       loads its own corner alone
   * - Netlist
     - gate-level Verilog
   * - SPEF
     - extracted parasitics of the routed layout
   * - DEF
     - routed layout
   * - SDC
     - constraints for ``func`` and ``shift`` at each corner (``LEVEL.MODE.CORNER.sdc``), which
       read on their own in a standard timer

The views are built as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Revision and level
     - Source of the views
   * - base, partition
     - the routed partition, timed on its own extracted parasitics
   * - base, top
     - the routed top with the base partition's Liberty view of the same corner
   * - late change, partition
     - the patched partition, timed on its own extracted parasitics
   * - late change, top
     - the base top's layout, netlist, DEF and parasitics, with the patched partition's GDS and
       its Liberty view of the same corner. The top's own cells are unchanged.

Every timing view rests on the kit's models of the ledger and table macros, which have a typical
view only. Their slow and fast figures are the typical ones with a derate of 10%, so the
macros' part of each view is an estimate.

The pins, outline, supply grid and clock tree are the same in both revisions, so a chip
integrated with the base revision takes the late change by swapping the partition's GDS and
Liberty views.

Each hand-off SDC is written by OpenSTA from the project's constraints of its mode, read on the
level's routed netlist and extracted parasitics of its corner with the clock tree built. The
clocks are propagated, and every port delay names as its ``-reference_pin`` the port register
whose clock arrival lies nearest the mean at that corner, which is how the budgets are counted
at sign-off. That register differs by corner, so there is one file a mode and corner. The files
carry no comments, and the reason for each exception is written in the constraint file that each
names. A second session reads each file alone and must give the same worst setup, worst hold and
setup TNS, within 0.01 ps.

``make GRADE=900 handoff`` gathers the same views of the 900 MHz grade in
``build/handoff_900``.

For the repaired design after release 1.2, ``make handoff`` and ``make GRADE=900 handoff`` built
these views on the clone of runs V1 and V2, and each grade's 36 SDC files read back alone with the
same slack (runs record, section Repairs after release 1.2). No release has been cut from the
repaired design yet.

Release 1.2 is commit 7f68537. Its views are the ones that ``make handoff`` and ``make GRADE=900
handoff`` build from that commit, in ``base``, ``late_change`` and ``metal`` under
``build/handoff`` and ``build/handoff_900``; both were built, after every level of the three
revisions had given SIGNOFF PASS with the release bars, in the release runs R5 and R6 (runs
record, section Release 1.2). The metal revision's top views are the base top's, with the metal
partition's views beside them. Release 1.1 was commit 6bfee8f (runs R3 and R4), with the base and
late-change views only.

The slack of the admission loop, the paths into the partitions' decision registers, at the slow
corner: flat is the run across both levels (``make flat-timing``, ``make flat-timing-eco``),
partition is the partition's worst setup path at sign-off, which is a loop path wherever the
loop binds.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Grade and revision
     - Loop, flat
     - Partition, sign-off
     - Runs
   * - 800 MHz, base
     - +96.1 ps
     - +92.2 ps
     - P14; flat in the release run R2 at 7b7cf07
   * - 800 MHz, late change
     - +81.5 ps
     - +64.0 ps (a table path)
     - Q7 and Q8, at b4da7dd
   * - 900 MHz, base
     - +98.9 ps
     - +100.5 ps
     - Q3 and Q5, at 81422d8
   * - 900 MHz, late change
     - +14.0 ps
     - +35.3 ps
     - Q4 and Q6, at 81422d8

Release 1.1 (commit 6bfee8f) was signed off on these layouts with the release bars, in runs R3
(800 MHz) and R4 (900 MHz) on one clean checkout; their own checks gave the same loop figures.
The README records them too.

Release 1.2 (commit 7f68537) carries spare cells in every base layout and adds the metal revision.
Its figures, from the release runs R5 and R6 (``make flat-timing``, ``make flat-timing-eco``,
``make flat-timing-metal`` and sign-off):

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Grade and revision
     - Loop, flat
     - Partition, sign-off
     - Runs
   * - 800 MHz, base
     - +96.2 ps
     - +92.2 ps
     - R5 (layout of U1)
   * - 800 MHz, late change
     - +79.6 ps
     - +65.6 ps
     - R5 (layout of U2)
   * - 800 MHz, metal
     - +96.0 ps
     - +92.2 ps
     - R5 (layout of U3)
   * - 900 MHz, base
     - +98.9 ps
     - +100.2 ps
     - R6 (layout of U7)
   * - 900 MHz, late change
     - +13.2 ps
     - +30.3 ps
     - R6 (layout of U8)
   * - 900 MHz, metal
     - +98.9 ps
     - +94.8 ps
     - R6 (layout of U9)

The repaired design after release 1.2 (runs V1 and V2, runs record, section Repairs after release
1.2) keeps the partitions' layouts of release 1.2 byte for byte and lays out both tops again, so
the loop figures are those of the table above except where flat timing runs through the new
top:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Grade and revision
     - Loop, flat
     - Partition, sign-off
     - Runs
   * - 800 MHz, base
     - +96.4 ps
     - +92.2 ps
     - V1
   * - 800 MHz, late change
     - +79.6 ps
     - +65.6 ps
     - V1
   * - 800 MHz, metal
     - +96.1 ps
     - +92.2 ps
     - V1
   * - 900 MHz, base
     - +98.9 ps
     - +100.2 ps
     - V2
   * - 900 MHz, late change
     - +13.2 ps
     - +30.3 ps
     - V2
   * - 900 MHz, metal
     - +98.9 ps
     - +94.8 ps
     - V2

Minimum period of the partition view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition view gives ``clk_core`` a minimum period, which the top's sign-off compares with the
clock's period at every partition. It is the least period at which the partition's register paths
meet setup at that corner, with the partition's own uncertainty and derates. Port paths are not
in it, since the view's setup and hold arcs on the ports carry them and the top times them at its
own period.

The view step writes the least period of ``report_clock_min_period`` in place of the value that
``write_timing_model`` generates. On the routed partition of P12 and P13, which share one layout,
the two agree at every corner. At the slow corner the least period is set by the path from the
table macro (``u_table.u_macro``) to ``u_charge.stage_total_less_cells[13]``. They differed on the
layout before the scan chains were ordered by clock leaf (commit 88265f5, P11's layout with 25,665
cells). There the generated value at the slow corner was 1,298.59 ps with clocks of 1,300 ps and
longer, and just under the clock's period with shorter ones (1,249.995 ps at 1,250 ps). The timer
met every register path of that layout down to 1,154.10 ps, set by the path from
``u_estimators.gen_estimator[36].incast_flag`` to ``u_charge.stage_limit_less_cells[14]``. Earlier
notes gave that figure for P12, but it was measured on the older layout. The views of release 1.0
carry:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Corner
     - Base partition (P12, P13)
     - Late change's partition (E3)
   * - slow
     - 1,165.50 ps
     - 1,227.50 ps
   * - typical
     - 909.06 ps
     - 928.38 ps
   * - fast
     - 773.67 ps
     - 787.52 ps

The top's minimum-period check at a partition's clock pin then tells how much the partition's own
register paths leave at the top's period: 84.50 ps at the slow corner, at the top's sign-off with
this view (T7).

The views of release 1.1 carry (runs R3 and R4 at 6bfee8f, from their view steps' logs):

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Corner
     - 800 MHz base
     - 800 MHz late change
     - 900 MHz base
     - 900 MHz late change
   * - slow
     - 1,170.79 ps
     - 1,199.14 ps
     - 1,013.31 ps
     - 1,096.98 ps
   * - typical
     - 913.58 ps
     - 927.09 ps
     - 810.09 ps
     - 826.89 ps
   * - fast
     - 774.72 ps
     - 787.09 ps
     - 702.95 ps
     - 719.55 ps

At the slow corner they leave 79.2, 50.9, 97.8 and 14.1 ps of the clock's period (1,250 and
1,111.1 ps) to the partition's register paths. At the slow corner ``write_timing_model`` generated
1,247.08, 1,247.30, 1,111.00 and 1,111.00 ps, just under each clock's period as on P11's layout,
and the view step wrote the timer's figures above in their place; at the typical and fast corners
the two agree. Paths between the levels are judged by the top's setup and hold checks and by
flat timing. The top's own views keep the generated value, which leaves out the partitions'
register paths.

The views of release 1.2 carry (runs R5 and R6 at 7f68537, from their view steps' logs):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - 800 MHz base
     - 800 MHz late change
     - 800 MHz metal
     - 900 MHz base
     - 900 MHz late change
     - 900 MHz metal
   * - slow
     - 1,170.75 ps
     - 1,197.67 ps
     - 1,170.76 ps
     - 1,013.56 ps
     - 1,097.79 ps
     - 1,048.64 ps
   * - typical
     - 913.55 ps
     - 926.16 ps
     - 913.56 ps
     - 809.97 ps
     - 827.62 ps
     - 809.91 ps
   * - fast
     - 774.69 ps
     - 784.02 ps
     - 774.70 ps
     - 702.87 ps
     - 719.85 ps
     - 702.82 ps

At the slow corner they leave 79.3, 52.3, 79.2, 97.4, 13.2 and 62.4 ps of the clock's period
(1,250 and 1,111.0 ps) to the partition's register paths. The 900 MHz metal revision's figure is
35.1 ps above its base's. Its worst setup path at sign-off (+94.8 ps in U9's report, +100.2 ps in
the base's) runs from ``cfg_addr_q[7]`` through the fix's spare gates (``spare_06_nor``,
``spare_11_nand``, ``spare_11_or_and``, ``spare_11_buf``, ``spare_11_inv_b``) to
``u_config.underflow[12]``; which path sets the view's least period was not read. At the slow corner
``write_timing_model`` generated 1,247.98 to 1,248.46 ps at 800 MHz and 1,111.00 ps at 900 MHz,
and the view step wrote the timer's figures above in their place.

Spare cells and fixes in metal
------------------------------

Every base layout of both grades holds groups of spare cells (Kale-BRE specification, section
Spare cells): about 26 groups in each partition and about 100 in the top, in the strips and
channels. A group holds a TIEHI and a TIELO cell, two INVx2, a BUFx2, a NAND2x1, a NOR2x1, an
AO21x1, an OA21x2, an AO22x1, an XOR2x1 and an SDFHx1. Every spare cell is named
``spare_NN_KIND`` (``spare_07_mux`` is the AO22 of group 7) and its inputs are on the group's
tie nets ``spare_NN_high`` and ``spare_NN_low``, so a query by name finds them in the DEF, the
database or the netlist, and ``build/LEVEL/11_spares.txt`` lists each cell with its master and
place. A spare flop is in a scan chain (``scan_chains_final.txt`` of the level) and on an ungated
leaf of the clock tree, beside the flop it follows, and only its D input is tied. The spare
distance check gives each level's groups and kinds and the largest distance from a placed cell
to a spare (layouts of runs U1 to U12, ``runs/spares_metal.rst``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 21 21

   * - Level
     - Groups
     - Spare cells
     - Largest distance, open area
     - Largest distance, loop region or admission rows
   * - ``kale_partition``
     - 27
     - 324
     - 14.8 um
     - 17.3 um
   * - ``kale_partition_900``
     - 26
     - 312
     - 14.5 um
     - 17.9 um
   * - ``kale_top``
     - 102
     - 1,224
     - 14.9 um
     - 12.7 um
   * - ``kale_top_900``
     - 103
     - 1,236
     - 12.9 um
     - 12.7 um

A fix in metal is made as the ``UNDERFLOW`` fix is (``make metal``): a script finds the fix's
logic on the routed base netlist and maps it to spare cells near the cells it connects
(``flow/metal_patch.py``), the metal stage connects those spares and moves the pins that the fix
names (``flow/metal_stage.tcl``), a scratch session routes only the fix's nets on M2 to M4 with
every other net held as a special net (``flow/metal_route.tcl``), and their wires are spliced
into the patched DEF (``flow/def_splice.py``), which keeps every cell, place and filler. Where
that route leaves a violation on the fix's nets, the spares beside it are passed over and the
fix is mapped again. The patched layout is then extracted, timed and streamed as any other, and
its views are written for the top. Its checks are sign-off of ``kale_partition_metal`` (frozen:
base layers, ports, pins, pin order, outline and clock tree kept, with M5, M6 and vias V4 to V6
held for every net but the fix's own nets that had wire there) and ``kale_top_metal`` (netlist, placement, ports, pins and outline of the base top kept),
the proof of the patched layout against the synthesized patched RTL (``make equiv-metal``), which
a changed spare gate must fail (``make equiv-metal-bad``), the scan flush and reset check of the
patched netlist and flat timing with the base top. The hand-off views of the metal revision are
in ``build/handoff/metal`` (``build/handoff_900/metal`` at 900 MHz).

900 MHz grade
-------------

The 900 MHz grade is the same design in the same place, with ``clk_core`` at 1.111 ns: the same
RTL (12 estimators a port), outlines, pin positions, macro placement, power grid and clock entry
points as the 800 MHz grade, so that it drops into the same chip floorplan. Only the
implementation differs. ``make GRADE=900`` builds it with the same scripts into
``build/kale_partition_900``, ``build/kale_top_900``, ``build/kale_partition_900_eco`` and
``build/kale_top_900_eco``, and signs it off with the configurations of the same names. The
constraints take the core period from the grade through ``CORE_PERIOD`` (1250 or 1111 ps).

The port budgets stay those of the 800 MHz grade, since the outside delay is wire and logic
across the packet buffer, which a faster clock does not shorten. What is left inside the block
shrinks by the 139 ps of the shorter period:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - External delay
     - Left at 800 MHz
     - Left at 900 MHz
   * - ``charge_*`` in, ``verdict_*`` out
     - 810 ps
     - 440 ps
     - 301 ps
   * - ``reclaim_*`` in
     - 560 ps
     - 690 ps
     - 551 ps
   * - ``pool_status``, ``pool_ready`` out
     - 500 ps
     - 750 ps
     - 611 ps

After the 30 ps setup uncertainty an admission pin keeps 271 ps to its first flop. The figures
that were written for one core period follow the period: the crossing and reset bounds of both
top modes (1,111 ps), the top's scan ports in ``func`` (40% of the period each way) and the
partition's ports (the top's share of 55% of the period, 611 ps at 900 MHz).

Release 1.0 at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~

The routed databases of release 1.0 (runs P13, E3 and T7) were timed at 1.111 ns with the
900 MHz constraints and their own extracted parasitics, at the slow corner, without layout work
(run G0, ``flow/grade_timing.tcl``). Endpoints are grouped by class; the depth is the number of
cells on the worst path of the class.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 12 12 22

   * - Level
     - Class
     - Failing endpoints
     - Worst
     - Depth
     - Worst endpoint
   * - partition
     - other registers
     - 23
     - -54.5 ps
     - 26
     - ``u_charge.stage_total_less_cells[13]``
   * - partition
     - admission loop
     - 10
     - -30.7 ps
     - 31
     - ``u_loop.allowance[15]``
   * - partition
     - estimators
     - 1
     - -18.9 ps
     - 33
     - ``u_estimators.u_close.closing_difference[23]``
   * - late change
     - admission loop
     - 81
     - -116.5 ps
     - 24
     - ``u_loop.use_q[11]``
   * - late change
     - other registers
     - 26
     - -82.0 ps
     - 26
     - ``u_charge.stage_total_less_cells[13]``
   * - top
     - ports
     - 128
     - -45.0 ps
     - 3
     - ``charge_tag_q[57]``

Macro paths, clock gates, the pool accountant, the threshold fan-out and the paths into and out
of the partitions had no endpoint below +30 ps. Flat across both levels (``flat_timing.tcl`` at
1.111 ns) the loop missed by 30.7 ps in the base revision and by 116.5 ps with the late change,
and the admission input ``charge_tag[57]`` by 45.0 ps. The partition's worst register path and
its loop are deep logic on a period it was not built for, and the late change's loop is the base
loop plus its hold-off term. The top's worst path has three cells: an input buffer and two delay
cells of hold padding.

Plan
~~~~

1. Constraints follow the grade, as above, and no exception is added. The partition's layout flow
   no longer times the setup of ``scan_en`` at the core clock, as the top's does. Held at 0 in
   ``func`` and timed at 10 ns in ``shift`` by sign-off, it was the partition's worst flow path at
   800 MHz (+84.5 ps), below the 40 ps repair margin at 1.111 ns, and repair would have spent
   cells and SLVT on it.
2. Synthesis and every repair run at 1.111 ns with the margins of the 800 MHz grade: 40 ps of
   setup at placement, tree and global route, hold at 5 ps (tree) and 10 ps (global route, 5 ps at
   the top). The partition's failing paths are 24 to 33 cells deep, which synthesis for the
   shorter period rebuilds, and 40 ps of loop slack is what the flat check asks of the base loop.
3. SLVT is left to repair, within 26.5% of cells per level in the base revision and 28% with the
   late change. Release 1.0 used 3.97% in the partition and 14.14% at the top.
4. The loop's placement, its cluster and its clock are kept. Hold cells on the loop's registers
   cost setup on the loop's end, and their cause is looked for in the flow before any skew is
   spent there.
5. The late change is the same scripted patch, built by the same synthesis of the changed RTL and
   placed into the routed 900 MHz partition. On a base that keeps the loop at +108 ps (the first
   900 MHz layout), the 86 ps of 1.0 leave about 20 ps. Where no single net of the base's decision
   can take the hold-off term, the patch joins it at the loan fits, where the RTL has it. The
   choice is made from trials on the 900 MHz base and, for the loan-fit join, on the 1.0 base.
6. At the top, an admission input's 271 ps hold its input buffer and the hold padding that its
   register needs against the reference register. Against a reference pin the timer gives no
   common-path credit, so the 5% derates on about 600 ps of clock latency at SS and 330 ps at FF
   count in full: about 60 ps of setup at SS, and about 35 ps of hold at FF, which delay cells
   buy at 2.2 to 2.4 times their FF delay in SS setup. The flow therefore reads each corner's
   partition view (the slow view asked 64 ps more hold at the partitions' inputs at FF), reads
   the constraints again on the global routes so that hold padding counts from sign-off's
   reference register, and keeps 5 ps of hold margin at the top.
7. The pool accountant (+69.8 ps) and the threshold fan-out (+287 ps) meet at 1.111 ns in the first
   900 MHz top and are left as they are.

Results
~~~~~~~

The runs are recorded in the runs table (runs G0, K1 to K12, L0 to L4, N1 to N8, M1 to M11, B1
and Q3 to Q6) and in the run
records of the 900 MHz grade and of its late change. The recorded sign-off of the grade is Q3 to
Q6 at 81422d8, on the layouts of N5 and N6 for the base revision.

- Constraints: both grades read the same files with the period from ``CORE_PERIOD``; the early
  sign-off of both 900 MHz levels passed its sdc checks, with a longest ``set_max_delay`` of
  1.111 ns at the top.
- Partition (N1, N5): sign-off gives +100.5 ps setup and +8.7 ps hold at 1.111 ns, the loop +98.9 ps in
  the flow's final report, 19,562 cells, 4.2% SLVT, 53.5% utilization, 0.54% IR drop and 63.4 mW.
  Macro paths keep more than +250 ps (GR-7). With the restated exhaustion check the verdict is
  SIGNOFF PASS (Q3).
- Floorplan: the partition keeps the outline frozen at RTL freeze, and both levels take every pin
  from the 800 MHz floorplan. ``make check-grade-floorplan`` compares outline, pins, macros and
  supply grid. At 1.111 ns the partition's north-east corner, where the admission pins, the north
  port registers, the table's pins and the estimators meet, is held to 40% of its area during
  global placement, which the 800 MHz grade does not need.
- Hold cells: the partition's global-route hold repair pads only ends that miss its margin, and the
  top times each corner with the partition view of that corner. The loop's registers keep only the
  tree stage's hold cells (H1).
- Top: padding hold from sign-off's reference register and trading delay cells for setup on the
  routed database closed the admission inputs of a first layout at +1.9 ps setup and +2.5 ps hold
  (K9), and a later layout (N2) missed by 9.4 ps setup and 1.5 ps hold. Of the 271 ps that an
  input keeps, the clock derates take about 95 ps against the reference pin, since the timer gives
  no common-path credit there: 5% at each end of the whole latency. The 900 MHz top's trunk is
  therefore BUFx16f every 180 um instead of BUFx12f every 60 um (K11): 5 buffers and 282 ps to the
  far partitions instead of 12 and 343 ps, and the top's registers, which wait for the partitions'
  clock pins plus the partition's insertion delay, arrive 51 ps earlier at SS (524.5 ps) and 28 ps
  earlier at FF (315.1 ps). Sign-off gave +4.2 ps setup and +1.4 ps hold with every slack item
  passed (N6, and SIGNOFF PASS in Q5 with the restated exhaustion check), 18.15% SLVT and 0.77%
  IR drop; flat timing of the ports gave +4.7 ps setup
  and +4.3 ps hold. The margin is small; wider trunk wires on M7 (the layer's width table
  allows 0.16 um) or a shorter partition tree would add to it, and neither was tried.
- Bench: the exhaustion run's allowance check held the allowance below 256 at one core cycle,
  which the register clock's ratio moves, and the reference model itself read 258 there at
  900 MHz. It is restated from the specification's bound (sections Refill and Widths): below
  ``REFILL_LOW`` + ``REFILL_CHUNK`` on every core cycle in the model and in every read of the
  design's ``ALLOWANCE`` register during the phase. It passes at both grades and fails on a
  refill that leaves out its grants in flight (``make exhaustion-bad``, in CI).
- Late change: the second plan closes it. The hold term is formed from registers beside the loan
  fits, the set compare reads the decision register, and the patch stage puts the new cells into
  the loop cluster's region, which the first patches had been legalized out of. The patch of 232
  cells meets the loop at +35.3 ps at sign-off (Q4), and its top passes (Q6). Room padded into the
  base's loop cluster (trial B1) cost the base 20.9 ps and was not kept.
