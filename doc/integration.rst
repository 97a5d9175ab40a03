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
   registers (estimator settings and ``BOOST``).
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
Each chain follows the clock tree, leaf by leaf. In the late change the partition's 16 new flops
join chain 3, each right behind a flop of its own clock leaf, so that chain is 16 flops longer
there (``build/kale_partition_eco/scan_chains.txt``).

Hand-off views
--------------

Both revisions are delivered: the base revision, and the late change (specification, section
Late change), which is a patch on the routed base partition inside the frozen base top.
``make handoff`` gathers the views of both levels of both revisions in ``build/handoff/base``
and ``build/handoff/late_change``, the top's for the chip and the partition's for a flat
analysis. Each level is delivered as:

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
     - constraints for ``func`` and ``shift``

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
Liberty views. The slack of the admission loop, the paths into the partitions' decision
registers, in the flat run across both levels (``make flat-timing``, ``make flat-timing-eco``, in
the clean-checkout run at f2d06ff) is +108.3 ps in the base revision and +22.5 ps in the late
change, at the slow corner; the partition's worst setup path at sign-off is the loop in the late
change (+43.7 ps, run E3), and +94.3 ps in the base (run P13). The README records them too.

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
notes gave that figure for P12, but it was measured on the older layout. The views carry:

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
this view (T7). Paths between the levels are judged by the top's setup and hold checks and by
flat timing. The top's own views keep the generated value, which leaves out the partitions'
register paths.
