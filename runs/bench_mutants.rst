Bench mutants
=============

The last whole sign-off runs of both levels (``signoff run signoff/kale_partition.toml`` and
``signoff run signoff/kale_top.toml``) passed the mutant check with nine survivors, four in the
partition's draw and five in the top's. Top mutants 0 and 92 (access and same-queue runs) and
98 and 100 (estimators run) were run again on a bench built from the old testbench and the
mutated netlist of that sign-off run, with the plusargs of ``mutants/runs/NUMBER.log.cmd``, and
passed. The partition's four passed all ten runs of the new testbench, and top 28 passed them in
the mutant check after the change. Two of the nine change what the pins show, and the bench
now catches them. The other seven can't be told from the design at the pins of ``kale_top``, which is where every run of
this bench looks, for the reasons given below.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 12 40 48

   * - Draw
     - Mutant
     - Outcome
   * - top 0
     - ``kale_partition_config.sv:129``, ``page == 4'hF`` stuck at 1 (partition 0)
     - caught by ``+test=access``
   * - top 100
     - ``kale_rate_estimators.sv:75``, constant 1 in ``prepare_index > 1`` inverted
       (partition 1)
     - caught by ``+test=estimators``
   * - top 92, partition 4
     - ``kale_admission_loop.sv:326``, charge decision clock gate always enabled (partition 3
       at the top)
     - reason: the only register that differs is the partition's tag between verdicts
   * - top 98
     - ``kale_rate_estimators.sv:41``, ``epoch_near`` without reset (partition 3)
     - reason: the estimators always see at least two reset edges
   * - top 28
     - ``kale_admission_loop.sv:331``, ``charge_decided_entry[48]`` stuck at 0 (partition 5)
     - reason: the hold-off flag is 0 in every state after a reset in the base revision
   * - partition 98
     - ``kale_reclaim_pipeline.sv:81``, ``read_valid`` without reset
     - reason: the partition always sees at least two reset edges
   * - partition 99
     - ``kale_charge_pipeline.sv:244``, decision stage clock gate always enabled
     - reason: power only
   * - partition 101
     - ``kale_charge_pipeline.sv:132``, copy C bank 0 read enable stuck at 1
     - reason: reads that no output uses

Pool size write at the edge of a grant
--------------------------------------

The pool accountant forms the next free space for a ``POOL_SIZE`` write and a grant at the same
edge in a sum of its own (``free_resize_grant`` in ``kale_pool_accountant.sv``), beside the sums
for a write alone and a grant alone. A fault in that sum shows at the ports only when a write
takes effect at the edge of a grant, which no run reached. With the old size's upper bits taken
as 001 instead of 000, the sum is 2^20 cells low, wraps in its 23 bits and saturates the free
space at 2^20 - 1. On a copy of the sources with that fault, ``+test=limits`` of the bench at
7dc4851 gave BENCH PASS at 1.25 ns (run by hand in the simulator).

``+test=limits`` writes ``POOL_SIZE`` twice, 264,512 and then 264,000, while the 1,096 grants
of its pool-in-allowances case go out one per edge, and fails unless both writes took effect at
the edge of a grant in the model. With the fault the run fails at the next cycle's
``pool_status`` compare:

.. code-block:: text

   ERROR: pool_status: design 65535, model 15092 (test limits, core cycle 652, time 816000)
   ERROR: pool_status: design 65535, model 14976 (test limits, core cycle 705, time 785000)

at 1.25 and 1.111 ns. The run's own requirement was seen to fail on a copy of the bench with the
writes moved after the grants ("0 of 2 pool size writes took effect at the edge of a grant").

Every top configuration names the fault in its fault check (``[[fault]]`` with
``tests/cases/fault_resize_grant.patch``, which must fail ``bench:run/test=limits``); the late
change and metal tops remake their patched sources in the planted copy. ``signoff run --only
faults`` caught it in ``kale_top``, ``kale_top_eco`` and ``kale_top_metal`` (115 to 147 s each),
and CI's top function step runs the check.

Release run R9
~~~~~~~~~~~~~~

R9 is ``SIGNOFF_ARGS=--release make signoff`` on a new clean checkout of 2e9f125, the commit with
the new writes and the fault check, with the specification lock beside the clone and an empty
build folder. It started at 22:28 on 2026-12-26 beside a CI trial of the same commit and ended
"signoff: no failures" at 00:42 (134 minutes). All six configurations of the 800 MHz grade gave
SIGNOFF PASS with the release bars; the lock check passed in every run, and the fault check in each
top (178 to 226 s):

.. code-block:: text

   SIGNOFF PASS kale_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS kale_top_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS kale_top_metal: 32 passed; not applicable: antenna, rebuilt
   signoff: no failures

Slack and the own checks' figures equal W1's and R8's (partition +92.2 / +7.5 ps, late change
+65.6 / +7.5 ps, metal +92.2 / +7.4 ps, each top +30.8 / +7.7 ps; flat loop +94.3 / +79.6 / +94.0
ps; flat ports +25.2 ps setup at ``charge_tag[26]`` and +8.5 ps hold; IR split 1.180% in each
revision), the record check passed in every run, and ``make routed-picture-kale_top`` on R9's
checkout drew ``kale_top_w1_routed.png`` again byte for byte. W1's DEFs were no longer on the
machine, so R9's were not compared with them.

.. image:: kale_top_w1_routed.png
   :alt: Routed 800 MHz top, drawn again byte for byte from R9's layout

Lines of ``kale_top``'s report in R9:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 171 s
   PASS  mutants      2 of 2 items passed, 1082 s
           note: survivor 28 (all): rtl/kale_admission_loop.sv:331: u_partition_5.u_charge.charge_decided_entry[48] stuck at 0
   PASS  faults       1 of 1 items passed, 178 s
           note: the project is over 3 GB, so its copies lack 144 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       21 of 21 items passed, 0 s

The planted copy needs only the sources and the bench, so the built files that it lacks do not
touch the fault check. Mutants caught: partition 96.7%
(the table-enable mutant caught), late change and metal partitions 93.3%, tops 96.7%, 100% and
96.7%, control mutants 85.0% and 90.0%. The top's coverage is 99.5% of lines and 98.6% of
branches. The select's branch for a resize with a grant (``kale_pool_accountant.sv:68``), which
the coverage check of the bench at 7dc4851 listed as not taken (``signoff run --only
design,bench,coverage``, run for this record), is taken. Five branches stay untaken at the top,
among them the saturation of the free space (line 78), which the free space cannot reach while it
stays within the pool size (specification, section Free space). The script built the hand-off
views itself (595 s).

Release run R10
~~~~~~~~~~~~~~~

R10 is ``GRADE=900 SIGNOFF_ARGS=--release make signoff`` on a new clean checkout of ff67c2d (2e9f125
with this record's first part), with the lock beside the clone. It started at 23:51 beside R9,
sharing its sign-off slots, and ended "signoff: no failures" at 01:58 (127 minutes). All six
configurations of the 900 MHz grade gave SIGNOFF PASS with the release bars, with the lock, fault
and record checks in every run that has them:

.. code-block:: text

   SIGNOFF PASS kale_partition_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_900_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_top_900: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS kale_top_900_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS kale_top_900_metal: 32 passed; not applicable: antenna, rebuilt
   signoff: no failures

Slack and the own checks' figures equal W2's: partition +100.2 / +7.7 ps, late change +30.3 / +8.6
ps, metal +94.8 / +8.2 ps, each top +0.7 / +2.9 ps; flat loop +98.9 / +13.2 / +98.9 ps; flat
ports +0.7 ps setup at ``charge_queue[7]`` and +7.8 ps hold; IR split 1.309%, 1.308% and 1.309%;
SLVT 4.12% / 26.22% / 4.32%; scan flush 2,926 / 2,988 / 2,926 shifts in the partition and 4,804
at the top; each level's floorplan equal to the 800 MHz one. ``make GRADE=900
routed-picture-kale_top_900`` on R10's checkout drew ``kale_top_900_w2_routed.png`` again byte for
byte; its DEFs were not compared with W2's, which were no longer on the machine. Mutants caught:
partitions 96.7%, 93.3% and 93.3%, tops 96.7%, 100% and 96.7%; the top's
coverage is 99.5% of lines and 98.6% of branches. The fault check caught the planted fault in
each top (151 to 194 s). The script built the hand-off views itself (354 s).

.. image:: kale_top_900_w2_routed.png
   :alt: Routed 900 MHz top, drawn again byte for byte from R10's layout

Lines of ``kale_top_900``'s report in R10:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 440 s
   PASS  faults       1 of 1 items passed, 151 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... setup_slack_ns=0.000729 hold_slack_ns=0.002906 timed_endpoints=16503 ... excepted_endpoints=2855

Unmapped partition pages
------------------------

The compare ``page == 4'hF`` drives both the data and the error of the register decode, so with
it stuck at 1 the unmapped pages 0x9, 0xA, 0xB and 0xE answer like page 0xF. A read of 0x901
returns ``RATE_SHIFT`` without an error and a write there changes it. The Kale-BRE interface says that
unmapped addresses answer with an error and have no effect, but no run addressed those pages at
the offsets 0 to 6, except by chance in the random runs.

``+test=access`` now reads one address on each of these pages in every partition, writes one on
page 0xA, and then reads the control register at the same offset, all under line-rate traffic.
The mutant fails at the register comparison of the first read:

::

   ERROR: reg_rdata: design 00000400, model 00000000 (address 8900) (test access, core cycle 10743, time 13428000)
   BENCH FAIL

Cancelled epoch end
-------------------

A write to ``EPOCH_LENGTH`` at the edge before an epoch end cancels that end, and the closing
unit's read index is left at 1. With the constant inverted, the index counts on to 47 instead of
returning to 0. If the new length is 48, it reaches 47 in the cycle in which the next epoch end
is announced, so the closing unit reads estimator 47 instead of 0, closes only estimator 47 at
that end and stops the sweep. The other 47 estimators miss one close. The Kale-BRE design review (CR-2) names
this write, but no run made it with the shortest length following.

``+test=estimators`` now writes ``EPOCH_LENGTH`` = 121 to partition 1 and raises a second write
of 48 exactly 15 register cycles (120 core cycles) after the first. The second write therefore
takes effect when the counter holds 119, at the edge before the end. The bench counts the writes
that land there in the reference model and fails unless there is exactly one, so that a change of
the register side's latency can't leave the case untested. ``RATE`` and ``FANIN`` of every
fifth estimator of partition 1 are then read:

::

   ERROR: reg_rdata: design 00000366, model 00000221 (address 9c00) (test estimators, core cycle 90631, time 113288000)
   BENCH FAIL

Survivors without a test
------------------------

**Charge decision clock gate always enabled** (top 92 and partition 4, the same change). The
registers behind the gate (the tag, decided queue and entry, and the forwarded use, loan,
occupancy, charged and drawn cells) then load in cycles without a charge. Every reader except
the tag uses them only after a charge decided at the previous edge, when the gate is open in the
design too: the same-queue bypass through ``stage_same``, the reclaim through
``stage_charge_same``, the merges through ``read_charge_decided`` and ``read_charge_written``,
the ledger write and ``charge_written_entry`` through ``charge_decided_valid``. The partition's
``verdict_tag`` can change between verdicts after a slot access, where the Kale-BRE interface says it
keeps the last tag. The top's output register writes 0 to the tag of a partition without a
verdict, so no pin shows it, as design review CR-1 also notes. Only a bench of ``kale_partition``
alone could catch this mutant.

**epoch_near without reset** (top 98). The mutated netlist takes the mutant's select into the D
input of ``epoch_near`` alone:

::

   assign _07663_ = _01592_ | _07721_[98];
   assign _06227_ = _07663_ & _09460_;
   _01672_ <= _06227_;

``epoch_near`` feeds only ``epoch_end`` and the read index of the closing unit, and both are
reset. Inside ``kale_top`` the partition's reset comes from the top's reset synchronizer and is
registered at the partition edge, so every unit sees at least two reset edges, even for a pulse
shorter than one cycle (design review CR-3). At the first one the mutant's ``epoch_near`` can
load 1. At the second the counter already holds its reset value and ``EPOCH_LENGTH`` is 1024,
so it loads 0 as in the design, while ``epoch_end`` and the read index are still held in reset.
Only a reset of one edge would show the mutant. A scratch run under the build folder, on a copy
of the RTL with the same change in every partition, applied a 0.5 ns core reset timed so that
partition 3's ``epoch_near`` loaded 1 at the first reset edge. It did (once), and the pins,
``RATE`` and ``FANIN`` of partition 3 after the first and second closes since the reset matched
the reference model, and the run passed. The behaviour that the check was meant to cover,
an epoch that restarts from zero after a core reset, is tested by ``+test=estimators``. It
applies a core reset in mid-traffic and mid-epoch, then reads ``RATE`` and ``FANIN`` of every
estimator of every partition after the first close since the reset, and compares them with the
reference model. A copy of the RTL under the build folder with the reset of the whole epoch
counter removed fails there:

::

   ERROR: reg_rdata: design 00001484, model 00001537 (address 8c00) (test estimators, core cycle 94631, time 118288000)
   BENCH FAIL

**Hold-off flag stuck at 0** (top 28). In the base revision the flag is carried through every
bypass and written back as read. A 1 could come only from the ledger macros, which the
initialization clears after every core reset before any charge is taken or access served, or
from the power-up value of ``charge_decided_entry``, which no reader uses before a charge has
been decided. The flag is therefore 0 in every state after a reset, and the bench judges nothing
before the reset. It becomes live with the late change, whose runs test it.

**Reclaim read stage without reset** (partition 98). Only ``read_valid`` loses its reset. At the
first reset edge it can take a reclaim still in the input register. At the second the input
registers, the skids and the delayed state are in reset, so it loads 0, and ``stage_valid`` is
held in reset in between. The one extra load of the stage registers has no reader, because the
next reclaim or access reloads them before use. The partition's reset lasts at least two edges
inside ``kale_top``.

**Decision stage clock gate always enabled** (partition 99). The stage registers then reload
from the read stage in idle cycles. The admission loop, the estimator update and the reclaim
pipeline use them only with ``stage_valid``, and the access result only with ``stage_access``,
and the next charge or access reloads them in the design and in the mutant alike.

**Copy C read enable stuck at 1** (partition 101). Bank 0 of copy C is then read in every cycle.
Its data is used only in the cycle after an issue to bank 0, when the design reads it as well.
This is the check's own case of reads that no output uses, but its analysis did not finish on
this design.

Results
-------

Before: the last whole sign-off runs above. After: ``signoff run signoff/kale_partition.toml
--only design,bench,coverage,mutants --out build/signoff_fn/kale_partition`` and the same for
``signoff/kale_top.toml``. The draw is the same at both levels. Simulation time is the
``rtl_simulation_s`` figure of each run, and the machine was shared (load average about 8) during
the later runs. Run one after another on the same machine, the ten runs took 27.8 s with the
old bench and 28.1 s with the new one.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Mutants caught, all
     - 29 of 30
     - 29 of 30
     - 28 of 30
     - 29 of 30
   * - Mutants caught, control
     - 17 of 20
     - 17 of 20
     - 17 of 20
     - 18 of 20
   * - Lines covered
     - 99.29%
     - 99.29%
     - 99.38%
     - 99.38%
   * - Branches covered
     - 98.78%
     - 98.78%
     - 98.25%
     - 98.25%
   * - Simulation, ten runs
     - 27.9 s
     - 33.7 s
     - 28.5 s
     - 34.1 s

The access run grew from 22,999 to 26,079 cycles and the estimators run from 131,311 to 133,127.
No run was added.

Continuous integration
----------------------

The two function steps of ``scripts/ci.sh`` now run ``--only
lock,design,bench,coverage,mutants``. The sign-off command runs coverage beside the mutants, so
the added time is small. Each figure below is the wall time of one run of the sign-off command
with the given ``--only`` list (without ``lock``, which has nothing to compare in a working
copy), on the shared machine:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - design, bench, mutants
     - with coverage
   * - ``kale_partition``
     - 241 s
     - 256 s
   * - ``kale_top``
     - 397 s
     - 435 s

Coverage adds about 53 s, so a CI run of about 16 minutes takes about 17.

Not checked
-----------

The seven reasons rest on the RTL and the mutated netlist, and no proof of them was run. The
partition's ``verdict_tag`` between verdicts is still not checked by any run. The gate-level
runs and the rest of CI (the flows, equivalence and early checks) were not run for this change.

Late change
-----------

The late change's bench (the base runs with the reference model's ``LATE_CHANGE`` on, and
``+test=hold_off`` and ``+test=hold_resets``) was drawn on by the partition's sign-off run of
the late change (``signoff run signoff/kale_partition_eco.toml --record``, whole run E1 on the
first version, and again E3 at f2d06ff on the second, with the same draw and outcome). It
caught 28 of 30 mutants and 17 of 20 control mutants, and covered 99.3% of lines and 98.8% of
branches. Every mutant of the new logic that the draw hit was caught: ``cap_is_limit`` stuck at
0, the flag-set select, the flag bypass select and the sign bit of a reused compare (function
runs of the late change during its development). The five survivors lie in logic that the late
change leaves as it was.

.. list-table:: Survivors of the late change's draw
   :header-rows: 1
   :widths: 12 40 48

   * - Draw
     - Mutant
     - Outcome
   * - 4
     - ``kale_admission_loop.sv``, charge decision clock gate enable without ``!rst_n``
     - reason: as partition 4 of the base draw
   * - 5
     - ``kale_table_ram.sv:10``, table enable stuck at 1
     - reason: power only. The extra reads of the table are taken by no register whose value
       reaches an output, since every reader is qualified by a valid
   * - 100
     - ``kale_reclaim_pipeline.sv:81``, ``read_valid`` without reset
     - reason: as partition 98 of the base draw
   * - 101
     - ``kale_charge_pipeline.sv``, decision stage clock gate always enabled
     - reason: as partition 99 of the base draw
   * - 104
     - ``kale_charge_pipeline.sv``, copy C bank 0 read enable stuck at 1
     - reason: as partition 101 of the base draw

The reason for draw 5 rests on reading the RTL. No test was written for it, and no proof was
run.
