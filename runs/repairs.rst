Repairs after release 1.2, runs V1 and V2
=========================================

Three faults were found in the top's RTL after release 1.2, the scan enable was timed in no
sign-off mode, and the hand-off constraints could not be read outside this machine. All were
mended together, and every configuration of both grades was laid out and signed off again.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Fault
     - Repair and its test
   * - ``REFILL_CHUNK`` writes of 65,280 to 65,535 taken (design review RP-7)
     - both refill write checks form low mark + 4 x chunk in 19 bits (023f6f1); the boundary
       values in ``+test=exhaustion``
   * - a core reset just after the core answered a read gave ``reg_rdata`` 0 without
       ``reg_error`` (RP-6)
     - the result registers have no reset and load only as done rises (fff10c7); a core reset at
       every core cycle across one read and every third across one write in ``+test=resets``
   * - no borrow ever again with the pool held in allowances and nothing lent (RP-1 to RP-5)
     - the thresholds count each allowance up to one refill level (5002bfa, a405b2e, c6aaffd);
       both failing cases in ``+test=limits``, and the model's own cases restated
   * - ``scan_en`` timed in no sign-off mode
     - the shift constraints leave it free (4ef6290, 00c6d16)
   * - hand-off SDC unreadable outside the machine, with ideal clocks
     - written by OpenSTA per mode and corner, and read back alone (c9446a5)

Each repair's test fails on the sources before it (``make repairs-bad``, in CI):

.. code-block:: text

   ERROR: reg_error: design 0, model 1 (address 0005) (test exhaustion, core cycle 1575, time 1968000)
   ERROR: read of 0000, rst_core_n asserted 24 core cycles after the request: reg_ack rose 9.93 ns from
     the assertion with reg_error 0 and reg_rdata 00000000, expected reg_error 0 and reg_rdata 4b420001,
     or reg_error 1 and reg_rdata 0 (test resets, core cycle 11023, time 13778000)
   ERROR: read of 0020 gave 00000000, expected 0000ffff (test limits, core cycle 2495, time 3118000)

Layouts
-------

The partition's RTL and its layout scripts' behaviour did not change, so the six partition
layouts were rebuilt byte for byte: the final DEFs of ``kale_partition``,
``kale_partition_eco``, ``kale_partition_metal`` and their ``_900`` twins, built on clone b1
from empty folders, equal release 1.2's (``cmp``). The tops were synthesized and laid out again.
Four faults of the first tops were found and mended on the way:

- The clock tree stage stopped on the 800 MHz top: the chain walk of ``scan_order.tcl`` ended
  after 1,723 of 2,268 clk_core scan flops at ``u_refill.allowance[54]``, whose QN reached the
  next scan input through a CKINVDCx20 that repair had put on the new allowance total's fanout.
  The walk takes CKINV cells as repeaters now (5ae755c).
- The first 900 MHz top missed by 182.5 ps at global route on ``u_register_core.refill_low[3]``
  to ``u_refill.pool_refill[44]``: ``refill_low`` also fed the pool accountant's new low mark +
  chunk adder, and its net took four slew buffers. The register core now keeps the refill level
  in a register of its own (c6aaffd).
- A quick sign-off of the 900 MHz top (slack and electrical) found a spare flop that had taken
  over a 432 um chain jump (80.2 fF on ``spare_38_flop/QN`` against 46.1 fF), and hold misses of
  up to 1.5 ps on nine admission inputs, where sign-off's reference register for the port
  budgets arrived 54 ps before the admission registers at FF. The spare stage passes over such
  flops, and the routed hold repair of ``kale_top_900`` gives the admission registers that have
  20 ps of setup or more extra hold margin (c11433e and later).
- The hold margin of the 900 MHz top's admission registers took five layouts, each judged by a
  quick sign-off of slack and electrical limits (``signoff run --only slack,electrical``):

  .. list-table::
     :header-rows: 1
     :widths: 52 16 16 16

     * - Routed hold repair of ``kale_top_900``
       - Setup (ps)
       - Hold (ps)
       - Electrical
     * - as in release 1.2
       - +1.1
       - -1.5 (9 ends)
       - fail (spare)
     * - 8 ps more at every admission register
       - -8.8 (``charge_valid[7]``)
       - +4.8
       - pass
     * - 4 ps more where the router's timer saw 20 ps of setup
       - +1.2
       - -1.7 (7 ends)
       - pass
     * - 8 ps more where it saw 25 ps of setup
       - -6.2 (``charge_valid[7]``)
       - -1.6 (6 ends)
       - pass
     * - 8 ps more at the admission registers of partitions 0 and 1
       - +2.8
       - +4.8
       - pass

  Every hold miss lay in partitions 0 and 1, whose admission registers keep 26 to 29 ps of setup,
  while some inputs of the east columns keep about 1 ps, and the router's timer judges the
  setup of these inputs otherwise than sign-off, so a choice by its slack missed both ways. The
  last layout is the one signed off.
- The 800 MHz top's sign-off failed its crossings check: its clk_reg chain ended on the first
  stage of the busy synchronizer, which resets to 1, so a NAND2 stands ahead of its D and the
  chain order did not see it as a first stage. Such flops count as first stages by name now
  (07a4c92), and the tops list the reset crossings in shift too (d0e604d). The exceptions check
  also failed on two false paths of the first shift constraints, which sign-off counts as
  matching no path; the crossing bounds start at the registers instead (00c6d16).

Sign-off
--------

V1 (800 MHz) and V2 (900 MHz) are ``signoff run CONFIG --record`` on one clean clone of the
repository (``build`` empty at the start), run one partition and one top at a time as ``make
signoff`` runs them, and the own checks of ``scripts/signoff.sh`` run on the same clone. The
clone followed the commits as the faults above were mended, so the runs' checkouts range from
f2acdfb (the 800 MHz partition and late change) to 59810ae (the 900 MHz top). For a partition
run, only the bench changed in that range: b175789 took one ``POOL_FREE`` read out of the
exhaustion run, which the two runs at f2acdfb still made and passed. The tops were judged on the layouts that the scripts of 59810ae build
(800 MHz top from 07a4c92 on, 900 MHz top from 59810ae); the last three tops' runs were made
on the clone at 59810ae after the stop at cb3e17d, whose later commits change records and
documents only.

.. code-block:: text

   SIGNOFF PASS kale_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kale_partition_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_partition_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_partition_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_partition_900_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kale_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS kale_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS kale_top_900_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS kale_top_900_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Under ``--record`` the record check is not applicable, and each run wrote its figures to
``runs/signoff.csv``, which this commit carries. The late change's and metal tops are the base
tops with the changed partitions, and gave the base tops' setup slack; their hold is the worst of
the changed partition's view and the top (+4.3 ps at the 900 MHz late change). One top ran at a
time: the 800 MHz top took 94 minutes beside other runs and a CI trial, the 900 MHz top 70, the
800 MHz late change's 46, and the last three (metal 800 MHz, late change 900 MHz, metal 900 MHz)
47, 44 and 41 minutes, the first of them beside ``make GRADE=900 handoff``.

Excerpts of the 800 MHz top's run (the whole run took 94 minutes beside other runs, DRC 77 of
them):

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 158 s
   PASS  slack        42 of 42 items passed, 699 s
   PASS  exceptions   3 of 3 items passed, 1202 s
   PASS  mutants      2 of 2 items passed, 1379 s
   PASS  drc          3 of 3 items passed, 4649 s
   figures: setup_slack_ns=0.078443 hold_slack_ns=0.004351 port_skew_ns=0.0277 clock_slew_ps=30.7
   SIGNOFF PASS kale_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the 900 MHz top's run (70 minutes, DRC 54 of them):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 305 s
   PASS  slack        42 of 42 items passed, 307 s
   PASS  crossings    8 of 8 items passed, 332 s
   PASS  exceptions   3 of 3 items passed, 802 s
   PASS  drc          3 of 3 items passed, 4049 s
   figures: setup_slack_ns=0.002778 hold_slack_ns=0.004802 port_skew_ns=0.0200 clock_slew_ps=27.5
   SIGNOFF PASS kale_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the last three tops' runs (metal 800 MHz, late change 900 MHz, metal 900 MHz):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 179 s
   PASS  drc          3 of 3 items passed, 2779 s
   figures: period_ns=1.25 setup_slack_ns=0.078443 hold_slack_ns=0.004351
   SIGNOFF PASS kale_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS  frozen       8 of 8 items passed, 233 s
   PASS  drc          3 of 3 items passed, 2633 s
   figures: period_ns=1.111 setup_slack_ns=0.002778 hold_slack_ns=0.004272
   SIGNOFF PASS kale_top_900_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS  frozen       5 of 5 items passed, 150 s
   PASS  drc          3 of 3 items passed, 2474 s
   figures: period_ns=1.111 setup_slack_ns=0.002778 hold_slack_ns=0.004772
   SIGNOFF PASS kale_top_900_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

In shift, ``scan_en`` is now timed: the partition's timed endpoints rose from 24,808 to 30,720
and its exceptions fell from 2 to 1 (the case analysis), with shift setup at +3,148.5 ps (800
MHz) and +3,221.6 ps (900 MHz). At the top the hold of each domain's scan enables is checked
against its own clock's delay of ``scan_en``, and the crossings' hold false paths now also cover
the other clock's delay into 2,432 clk_core and 128 clk_reg endpoints, which raised the top's
excepted endpoints from 360 to 2,834; shift setup at the 800 MHz top reads +865.5 ps.

Own checks, from the steps of ``scripts/signoff.sh`` on the same clone:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - V1, 800 MHz
     - V2, 900 MHz
   * - Flat loop, base / late change / metal
     - +96.4 / +79.6 / +96.1 ps (3,176 / 3,296 / 3,176 pins)
     - +98.9 / +13.2 / +98.9 ps (3,176 / 3,296 / 3,176 pins)
   * - Flat ports, setup / hold
     - +81.8 / +8.1 ps in all three revisions
     - +0.3 ps at ``charge_tag[15]`` / +8.2 ps in all three revisions
   * - SLVT share, partition / top / patched partition
     - 1.53% / 11.72% / 1.57%
     - 4.12% / 21.25% / 4.32%
   * - Spare distance, partition / top (outside / inside the keep-out areas)
     - 14.8 / 17.3 um; 15.0 / 12.2 um
     - 14.5 / 17.9 um; 14.8 / 12.7 um
   * - Scan flush, partition (base / late change / metal) and top
     - 2,930 / 2,962 / 2,930 shifts (4 chains); 34 chains, 4,772 shifts
     - 2,926 / 2,988 / 2,926 shifts (4 chains); 34 chains, 4,766 shifts
   * - Proofs of the patched layouts (late change, metal)
     - proved, proved
     - proved, proved
   * - IR split, base
     - partition 0.492%, top 0.688%, together 1.180% (limit 2%)
     - partition 0.538%, top 0.771%, together 1.309% (limit 2%)
   * - IR split, late change / metal (``make ir-split IR_PARTITION=... IR_TOP=...`` after each top's
       run)
     - 1.180% / 1.180%
     - 1.308% / 1.309%
   * - Hand-off constraints (``make handoff``, 36 files each written and read back alone)
     - passed; ``kale_top.func.slow`` setup +81.866, hold +23.414 ps in OpenSTA
     - passed (``make GRADE=900 handoff``, 28 minutes at ``-j 2`` beside a top's sign-off);
       ``kale_top.func.slow`` setup +2.151, hold +12.660 ps in OpenSTA

Before and after, sign-off's figures:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Level
     - Release 1.2 (R5, R6)
     - V1, V2
     - Change
   * - ``kale_partition``, setup / hold
     - +92.2 / +7.5 ps
     - +92.2 / +7.5 ps
     - same layout
   * - ``kale_partition_eco``
     - +65.6 / +7.5 ps
     - +65.6 / +7.5 ps
     - same layout
   * - ``kale_top``
     - +91.3 / +5.7 ps
     - +78.4 / +4.4 ps
     - laid out again; worst path an admission input
   * - ``kale_partition_900``
     - +100.2 / +7.7 ps
     - +100.2 / +7.7 ps
     - same layout
   * - ``kale_top_900``
     - +3.0 / +1.1 ps
     - +2.8 / +4.8 ps
     - laid out again
   * - top synthesized cells (800 MHz)
     - 7,435
     - 8,232
     - allowance total, refill level and the threshold add

What failed or went unchecked:

- A release run of the repaired design on a new clean checkout (section Release run R7 below).
- The IR split steps of ``scripts/signoff.sh`` for the late change and metal revisions failed on
  the clone when they ran, since the tops' reports did not exist yet; each was run by hand once its
  top's report existed (above), and passed.
- The two 800 MHz partition runs at f2acdfb ran the bench before b175789 (above).
- CI (``.ci/run`` with an empty HOME) was tried on a clean clone of 59810ae beside the sign-off
  runs, at low priority. Every step that had ended when this record was written passed, 39 of the
  40, the last of them ``make flat-timing-bad``; ``make eco-cones-bad`` was still running. An
  earlier trial at f2acdfb passed it. Later commits change records and documents only.

Release run R7
--------------

R7 is ``SIGNOFF_ARGS=--release make signoff`` on a new clean checkout of 99aa034 (the commit that
emptied ``signoff/pending`` once all twelve configurations had passed), with an empty build
folder, started at 17:42 once the last top's V1/V2 run had ended, alone on the machine. It built
the three revisions of the 800 MHz grade from the committed files in 15 minutes and ran the whole
sign-off command with the release bars on its six configurations, one partition and one top at a
time. All six configurations gave SIGNOFF PASS with the release bars; the record check passed in
each (every main figure within 2% of ``runs/signoff.csv``), and the final DEFs of ``kale_partition``, ``kale_top``,
``kale_partition_eco`` and ``kale_partition_metal`` equal V1's byte for byte (``cmp``).

.. code-block:: text

   SIGNOFF PASS kale_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kale_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS kale_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

Each run's slack equals V1's: partition +92.2 / +7.5 ps, late change +65.6 / +7.5 ps, metal
+92.2 / +7.4 ps, each top +78.4 / +4.4 ps. The top took 72 minutes beside the partitions' runs,
the late change's top 41 and the metal top 33 alone. The own checks and ``make handoff`` that
follow then passed, and R7 ended "signoff: no failures" after 203 minutes: flat loop +96.4 /
+79.6 / +96.1 ps and flat ports +81.8 / +8.1 ps in each revision, IR split passed in all three,
spare distance 14.8 um (partition) and 15.0 um (top), scan flush (2,930 / 2,962 / 2,930 shifts in
the partition, 34 chains and 4,772 shifts at the top) and four-state reset check on every routed
netlist, both patched partitions proved, SLVT 1.53% / 11.72% / 1.57%, and the hand-off views with
their 36 constraint files each read back alone (767 s). Every figure of the six reports equals
V1's but one: the base partition's mutants caught read 93.3% (V1 96.7%), since mutant 5 (the
table's enable stuck at 1, which the late-change and metal copies never catch) survived in R7 and
was caught in V1 on the same RTL and bench. Why its run ended differently was not traced.
On R7's checkout, ``make routed-picture-kale_top`` drew ``kale_top_v1_routed.png`` again byte for
byte, so the committed picture stands for R7's top; the late change's and metal tops are that
layout with the changed partition.

The 900 MHz grade's release run was not started: with one top at a time its three tops would have
followed R7's past the time this record had to be written.
