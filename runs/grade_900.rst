900 MHz grade
=============

The 900 MHz grade runs ``clk_core`` at 1.111 ns with the 800 MHz grade's RTL, floorplan and port
budgets (integration notes, section 900 MHz grade). This record follows the runs that decided its
implementation. Flow figures are from each run's final report (extracted wires, setup at SS, hold
at FF); sign-off figures from ``signoff run --only slack`` or a whole run, as named.

Release 1.0 at 1.111 ns (G0)
----------------------------

Release 1.0's routed databases timed at 1.111 ns missed in the partition by 54.5 ps (register
paths), 30.7 ps (loop) and 116.5 ps (loop with the late change), and at the top by 45.0 ps on the
admission inputs. The table by class is in the integration notes.

First layouts (K1, 11ef45b)
---------------------------

With the constraints taking the period from the grade, synthesis and repair at 1.111 ns, and the
partition's flow no longer timing ``scan_en`` setup, the partition met at +98.7 ps with the loop at
+108.7 ps and 4.7% SLVT. Synthesis for the shorter period rebuilt the deep paths of G0. The top
missed by 8.0 ps in the flow; sign-off's slack check gave -10.8 ps setup (107 endpoints) and
-3.3 ps hold (10 endpoints), all on admission inputs::

   fail setup/func/SS: -0.010844 ns, charge_queue[26] to charge_queue_q[26]$_DFF_P_/D; 107 of 6620 endpoints miss
   fail hold/func/FF: -0.003321 ns, charge_queue[34] to charge_queue_q[34]$_DFF_P_/D; 10 of 6620 endpoints miss

Admission inputs of the top
---------------------------

The worst input path held an input buffer and four to seven delay cells. Against the reference
pin the timer gives no common-path credit, so the 5% derates on about 600 ps of clock latency at
SS and 330 ps at FF count in full, and the port register's leaf ran up to 19 ps later than the
reference at FF while running earlier at SS. Of 376 input paths, 256 carried four or more delay
cells, and the failing ones kept 11 to 22 ps of hold slack at FF after padding. Each ps of hold
padding at FF costs 2.2 to 2.4 ps of setup at SS.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 18 18

   * - Run
     - Change (top only)
     - Commit
     - Flow setup, hold
     - Sign-off setup, hold
   * - K1
     - as above
     - 11ef45b
     - -8.0, +0.9 ps
     - -10.8, -3.3 ps
   * - K2
     - tree skew bound 20 ps instead of 60 ps
     - 11ef45b
     - -24.1, +7.7 ps
     - not run
   * - K3
     - hold margin 3 ps on the routed database
     - 11ef45b
     - -8.0, +0.9 ps (no cell added there)
     - not run
   * - K4
     - K3 and hold margin 0 at the tree
     - 11ef45b
     - -25.7, +3.5 ps
     - not run
   * - K5
     - each corner with its own partition view
     - 6eba76f
     - -39.6, +9.2 ps
     - not run
   * - K6
     - K5, constraints read again on the global routes, hold margin 5 ps there
     - 6eba76f
     - -16.4, +5.2 ps
     - -10.7, +0.2 ps
   * - K7
     - K6 without K5
     - 6eba76f
     - -46.1, +7.4 ps
     - -42.8, +7.0 ps
   * - K8
     - K6 rebuilt in main
     - c522a4d
     - -6.6, +5.5 ps
     - -4.7, +4.2 ps (5 endpoints)
   * - K9
     - K8 and delay cells traded for setup on the routed database
     - ab32587
     - +1.3, +4.5 ps
     - +1.9, +2.5 ps

The results moved by up to 30 ps from build to build with settings that do not touch these paths
(K2 to K7), since each change moves the tree and the padding. Three changes were kept, each for a
cause seen in the reports. The partition views: with the slow view at both corners, the fast
corner asked 64 ps more hold at the partitions' inputs (``charge_queue[0]``: 163 against 99 ps).
The constraints read again on the global routes: the hold padding there counted from a reference
register chosen on the tree stage's estimates. The trade of delay cells (K9): on the routed
database each path under 5 ps of setup steps its delay cells down to the next smaller cell or to
SLVT while its end keeps 4 ps of hold at FF. In K9 31 cells were traded.

Hold cells of the partition (H1)
--------------------------------

Functional hold cells in the partition doubled from the tree stage to the final database. They
were all added at the global-route stage, whose two hold repairs also padded ends that already met
the 10 ps margin: at 900 MHz "Found 68 endpoints with hold violations" was followed by "Inserted
515 hold buffers", and the second call padded 186 ends that met hold "too narrowly" with 109 more.
The 429 padded ends had 8.5 ps worst and 22.3 ps median hold slack without the padding. Three of
those cells (71 ps at SS) sat on ``refill_q[5]`` to the loop's ``u_loop.allowance[5]``. Estimated
against extracted wires (-0.08 ps on average) and several corners in one session were ruled out.
The partition's global-route hold repair now pads only ends that miss the margin (the top keeps
its padding, since without it an input port missed setup by 14.7 ps at 800 MHz), and slew is
repaired again behind the last hold cell, one of which drove three ledger address pins at 350 ps
against the 320 ps limit.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Hold cells (shift, ports, functional)
     - Tree stage
     - Final, before
     - Final, after
   * - 900 MHz partition
     - 89, 349, 341
     - 225, 444, 734
     - 133, 362, 361
   * - 800 MHz partition
     - 56, 284, 405
     - 156, 384, 999
     - 79, 302, 436

Flow slack and sign-off's slack check moved by under 2 ps at both grades, and the partition lost
about 550 cells at 900 MHz and 720 at 800 MHz.

Floorplan of the grade
----------------------

``make check-grade-floorplan`` compares the 900 MHz layouts with the 800 MHz ones. Its first run
found every pin of the partition moved and the outline 0.54 um wider: the partition's outline was
computed from each netlist's area (core 109.62 um for the 900 MHz netlist against 109.08 um), and
the pin placer assigns pins by connectivity, which differs between the grades' netlists. The
outline is now the one frozen at RTL freeze, and a grade other than 800 MHz takes every pin of both
levels from the 800 MHz floorplan. With the frozen outline and its own pins the 900 MHz partition
did not route (2,844 tracks of overflow in the north strip, 8,244 violations after detailed
routing); with the 800 MHz pins its floorplan matches in outline, all 320 pins, the 9 macros and the
supply grid.

Sign-off of the grade (N1 to N4)
--------------------------------

One ``GRADE=900 SIGNOFF_ARGS=--record make signoff`` on a clean checkout at ef5b69e built both
grades' layouts and ran the sign-off command on the four 900 MHz configurations, the partitions
side by side and then the tops.

.. code-block:: text

   SIGNOFF FAIL kale_partition_900 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim
     fail run/test=exhaustion: BENCH FAIL, after: ERROR: partition 0: allowance 258 not held below 256
   SIGNOFF FAIL kale_partition_900_eco (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, frozen, slack
     fail setup/func/SS: -0.15647 ns, u_charge.stage_same$_DFF_P_/QN to u_loop.charge_decided_entry[23]$_DFF_P_/D; 131 of 12335 endpoints miss
     fail listed: 2 frozen.except names that match no change: _18644_, _26730_
   kale_top_900_eco, stopped after 931 s:
     fail setup/func/SS: -0.009378 ns, charge_cells[49] to charge_cells_q[49]$_DFF_P_/D; 21 of 6620 endpoints miss
     fail hold/func/FF: -0.001528 ns, charge_tag[14] to charge_tag_q[14]$_DFF_P_/D; 7 of 6620 endpoints miss

The base partition passed every other check: +100.5 ps setup and +8.7 ps hold, 19,562 cells,
4.18% SLVT, 53.5% utilization, 0.54% IR drop, port skew 40.4 ps, clock slew 31.0 ps, 63.4 mW,
and the 12 router markers of the 800 MHz partition. Every bench run but the exhaustion run passed,
and in that run the design matched the reference model; the failing check is the bench's own
expectation of partition 0's allowance, listed in ``signoff/pending``.

The two tops ran side by side with the 800 MHz late change's top in another checkout, and the
machine killed the base top's run for memory after 216 s. The late change's top was then stopped
and the base top's run started again alone. It ended ``SIGNOFF FAIL kale_top_900: 23 passed;
failed: bench, coverage, mutants, gatesim, slack, levels``, with the same slack lines as above, as
the two tops share one layout, and the exhaustion run failing as in the partition. The misses are
the admission inputs: after K9's trade closed a first layout,
this layout, rebuilt after the partition's hold-cell and pin changes, traded 285 delay cells and
still misses. The grade's floorplan check found the partition equal to the 800 MHz one, and the
top 249 pins apart: its pins came from an 800 MHz top synthesized before the partition's view
existed, which the flow now rules out (not rebuilt). Flat timing: registers +27.8 ps, loop
+98.9 ps, ports -7.4 ps setup at ``charge_cells[49]`` and +0.4 ps hold.

Top synthesis order and the trunk (K10 to K12)
----------------------------------------------

A top built by ``make GRADE=900 gds-kale_top_900`` from an empty folder was synthesized before the
partition's view existed, since the top's synthesis took the view only where the file was already
there. That netlist timed at -1.9 ps setup and -2.6 ps hold at sign-off (``--only slack,clocks``
at 7b7cf07). The layout's synthesis of the top now waits for the partition's view, and the early
synthesis that CI signs off before any partition layout has a folder of its own
(``build/early``).

The admission inputs lose the 5% derates on the whole clock latency at both ends of the path, so
the lever is the latency itself. On that build the top's registers waited for the partitions'
clock pins plus the partition's insertion delay (226 to 309 ps, balanced to 267.7 ps), and the
trunk to the far partitions (``u_partition_0``, ``u_partition_1``) held 12 BUFx12f, one every
60 um, and took 343 ps at SS after routing. Each stage cost 22 to 40 ps, mostly the buffer's own
delay. The top's registers then needed 18 delay buffers ahead of their tree, and their mean
arrival was 575.7 ps at SS and 342.8 ps at FF.

Three trunks were tried on the same netlist and placement (arrival at the far partitions at
placement, then with the routed layout where it was routed):

.. list-table::
   :header-rows: 1
   :widths: 8 30 20 20 22

   * - Run
     - Trunk
     - Far partitions
     - Flow setup, hold
     - Sign-off setup, hold
   * - K10
     - BUFx12f every 120 um
     - 298.4 ps (placement)
     - +1.1, +7.4 ps
     - -0.8 ps (3 endpoints), +3.2 ps
   * - K11
     - BUFx16f every 180 um
     - 284.1 ps (placement), 282.3 ps (routed)
     - +5.1, +5.0 ps
     - +4.2, +1.4 ps
   * - K12
     - BUFx24 every 240 um
     - 302.6 ps (placement)
     - not routed
     - not run

Sign-off's slack check on K10 and K11 (``signoff run signoff/kale_top_900.toml --only slack,clocks``;
K11's only failing item was the pending row for the misses it had closed, removed at a0465d8)::

   K10: fail setup/func/SS: -0.000793 ns (at least 0), charge_tag[43] to charge_tag_q[43]$_DFF_P_/D; 3 of 6620 endpoints miss
   K11: PASS  clocks       16 of 16 items passed, 385 s
   K11: figures: period_ns=1.111 setup_slack_ns=0.004166 hold_slack_ns=0.001444

K10's first build pushed every partition about 90 ps late: the balancing loop delayed any
partition more than 8 ps ahead of the latest by one BUFx4f (about 20 ps at SS), so two partitions
8 to 20 ps apart overtook each other in turn for all 20 rounds. The tolerance is now 12 ps at
900 MHz, more than half a buffer's step; the 800 MHz trunk converged with 8 ps and keeps it. With
K11 the register tree's mean arrival is 524.5 ps at SS and 315.1 ps at FF, 51 and 28 ps less than
before, and sign-off's slack check gained 6.1 ps of setup and 4.0 ps of hold, close to the 5 ps
and 2.8 ps that the derates alone account for. Clock skew 35.3 ps, port skew 14.3 ps and clock
slew 27.6 ps passed sign-off's clocks check. K11 is the flow's 900 MHz trunk (5d85e81); the
800 MHz grade keeps BUFx12f every 60 um. The margin is small: a faster trunk (wider wires on M7)
or a shorter partition tree would add to it, and neither was tried.

Sign-off of the grade with the new trunk (N5 to N8)
---------------------------------------------------

One ``GRADE=900 SIGNOFF_ARGS=--record make signoff`` on a clean checkout at a0465d8 built both
grades' layouts and ran the sign-off command on the four 900 MHz configurations, the partitions
side by side and then the tops, alone on the machine's memory this time. The partition and the
late change rebuilt identically to N1 and N3 (same slack, cells and IR drop), and the top
reproduced K11's layout (same final DEF).

.. code-block:: text

   SIGNOFF OPEN kale_partition_900 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN kale_partition_900_eco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, slack
   SIGNOFF OPEN kale_top_900 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels
   SIGNOFF FAIL kale_top_900_eco (not signed off): 24 passed; failed: slack; open: bench, coverage, mutants, gatesim, levels
     fail min_period/func/SS: -0.18889 ns (at least 0), u_partition_0/clk_core; 8 of 8 endpoints miss

The base top passed every slack item (42 of 42): +4.2 ps setup and +1.4 ps hold, port skew
14.3 ps, clock slew 27.6 ps, 17,420 cells, 18.15% SLVT (24.70% in N2), 0.77% IR drop. What is left
open in both base configurations is the bench's exhaustion run, which fails on its own allowance
check (``signoff/pending``), and the top's levels check, which follows the partition's verdict.
The late change's top fails only on the patched partition's minimum period (1,299.9 ps at SS,
the loop's miss seen from the top), which is now listed with the late change's other items.
Own checks: the grade's floorplan check passed on both levels (the top's pins now equal the
800 MHz top's), flat timing of the base passed with registers +90.8 ps, loop +98.9 ps and ports
+4.7 ps setup (``charge_queue[19]``) and +4.3 ps hold (``charge_valid[5]``), the IR split passed
for both revisions, and scan flush, four-state reset check, cells and SLVT (4.18% and 18.15%;
4.49% with the late change) and the proof of the patched layout passed. Flat timing of the late
change fails on its loop (-188.9 ps). The routed top is ``kale_top_900_routed.png`` (N6), and the
patched partition ``kale_partition_900_eco_routed.png`` (N7).

Exhaustion check restated (Q1 to Q6)
------------------------------------

The exhaustion run's last phase checked that partition 0's allowance was below 256 at one core
cycle, 1,500 core cycles after its traffic started. Where that cycle falls depends on how the
register writes land in core cycles, which the register clock's ratio moves, and at 900 MHz the
reference model itself read 258 there (N1, N5). The check was restated from the specification's
bound (sections Refill and Widths): each allowance stays below ``REFILL_LOW`` + ``REFILL_CHUNK``
after a grant, so once partition 0's allowance is below 255 + 32 it stays below it. The model's
allowance is checked at every falling edge of the core clock from the first cycle below the
bound, and the design's is read back to back through its ``ALLOWANCE`` register during the
phase, each read compared with the model's. A first version read the design's partition port
from the bench, which sign-off's design check refused (``bench/inside``, in a first run of Q1 on
that version), since the bench may reach the design only at its ports.

Runs of ``+test=exhaustion`` in the simulator on the RTL at 2758ec3:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Design and model
     - 1.25 ns
     - 1.111 ns
   * - as built
     - pass: model at most 285, design 261 in 22 reads, 1,064 grants
     - pass: model at most 285, design 227 in 20 reads, 1,077 grants
   * - refill level without the grants in flight, in both (``tests/cases/refill_in_flight.patch``)
     - fails: model allowance 313 at core cycle 9,810
     - fails: model allowance 289 at core cycle 10,523
   * - the same fault under the old check
     - passes
     - passes
   * - the old check, as built
     - passes
     - fails: 258 at core cycle 11,902

``make exhaustion-bad`` runs the fault at both periods and must fail on the bound, and CI runs it.
Faults in the design alone (an eligibility compare of ``<=``, or a grant of two chunks) fail the
comparison of ``pool_status`` with the model first, at core cycle 37 to 47 of the same run, so the
design's side of the bound was not seen to fail on its own. With the restated check, every
configuration's bench passed at both grades (Q1 to Q8), and the 900 MHz grade's sign-off gave
SIGNOFF PASS on all four configurations (Q3 to Q6 at 81422d8):

.. code-block:: text

   SIGNOFF PASS kale_partition_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_partition_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kale_top_900_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: no failures
   kale_top_900 slack setup/func/SS: 0.004166 ns (at least 0), charge_queue[61] to charge_queue_q[61]$_DFF_P_/D
   kale_top_900 slack hold/func/FF: 0.001444 ns (at least 0), charge_valid[5] to charge_valid_q[5]$_SDFF_PP0_/D
   kale_top_900 clocks port_skew/func/SS/clk_core: 0.014156 ns (at most 0.05555), 0 of 483 port registers over

Every own check of that run passed: cells and SLVT (4.18%, 18.15%, 4.40% with the late change),
the floorplan against the 800 MHz grade, flat timing (loop +98.9 ps, ports +4.7 / +4.3 ps; the late
change's loop +14.0 ps), the IR split of both revisions, scan flush and reset check on every routed
netlist, the proof of the patched layout, and the hand-off views. A first run at b4da7dd failed
only on the ``signoff/pending`` rows of the two partitions, under which nothing failed any more.
