# Kale-BRE

Kale-BRE is the buffer reservation engine of a 12.8 Tb/s shared-buffer switch. For every packet
it admits or refuses a charge of buffer cells against the queue's reserve, lends from a shared
pool up to the queue's loan cap, and takes reclaims back, one charge and one reclaim per cycle
in each of eight hardened partitions (four 400G ports, 256 queues each). The design is
SystemVerilog for ASAP7 at 800 MHz, with 72 SRAM macros in all.

![Routed top, run T8](runs/kale_top_t8_routed.png)

Three revisions are built: the base revision; the late change (the revised burst policy with its
hold-off flag, specification, section Late change), a patch of 199 cells and 31 flops at 900 MHz
(172 and 31 at 800 MHz) on the routed base partition inside the unchanged base top; and, for
release 1.2, the metal revision, the base revision with `UNDERFLOW` cleared by a register write,
made in metal alone on spare cells that every base layout now carries (specification, section
Spare cells and the fix in metal; interface, section Metal revision). The late change revision
keeps the base behaviour of `UNDERFLOW` (read-only) in this release. Two speed grades are built
from the same RTL and scripts: 800 MHz, and a 900 MHz grade in the same floorplan (`make
GRADE=900`, integration notes, section 900 MHz grade).

**800 MHz: all four configurations give SIGNOFF PASS.** Release 1.0 is commit 7d2eb6a (run R1 in
`runs/runs.rst`). With the testbench's restated exhaustion check the base revision gave SIGNOFF PASS
again at d22a142 (runs Q1, Q2, on the layouts of P14 and T8), and the late change, rebuilt with its
second structure, at b4da7dd (runs Q7, Q8), each on a clean checkout.

**900 MHz: all four configurations give SIGNOFF PASS**, in one `GRADE=900 SIGNOFF_ARGS=--record
make signoff` on a clean checkout at 81422d8 (runs Q3 to Q6), which ended with every own check
passed. The late change meets its loop at +35.3 ps at sign-off (+14.0 ps flat).

**Release 1.1 is commit 6bfee8f.** On one clean checkout of it, `SIGNOFF_ARGS=--release make
signoff` (run R3) and then `GRADE=900 SIGNOFF_ARGS=--release make signoff` (run R4) gave SIGNOFF
PASS with the release bars on all eight configurations, and each ended "signoff: no failures"
after every own check and the hand-off views. The record check held every main figure to the runs
named in the tables below (`runs/runs.rst`, section Release 1.1).

## Release 1.2 in progress: spare cells and the fix in metal

Release 1.2 is not made yet; release 1.1 (6bfee8f) stays the delivered one. Every base layout of
both grades carries spare cells, the late change is rebuilt on the spared partition, and the metal
revision is built at both grades. The base and late-change layouts were built with the scripts of
ddb8b5e and the metal layouts with those of c14cd39, which leaves the others unchanged. Runs U1 to
U12 signed off the twelve configurations of c14cd39 with `--record` on those layouts
(`runs/runs.rst`, `runs/spares_metal.rst`), two at a time on this machine, and the own checks
passed on the same layouts. Every figure in the table is sign-off's, from the run it names, against
release 1.1's runs R3 and R4 at 6bfee8f:

| Configuration | Run | Verdict | Setup / hold (ps) | Release 1.1 | Change |
|---|---|---|---|---|---|
| `kale_partition` | U1 | PASS (28) | +92.2 / +7.5 | +92.2 / +8.0 | 27 spare groups, 324 cells |
| `kale_partition_eco` | U2 | PASS (29) | +65.6 / +7.5 | +64.0 / +6.8 | 207 added, 7 removed, 0 moved |
| `kale_partition_metal` | U3 | PASS (29) | +92.2 / +7.4 | - | 8 spares connected, 0 cells added, removed, resized or moved, 22 nets rerouted |
| `kale_top` | U4 | PASS (29) | +91.3 / +5.7 | +107.2 / +5.4 | 102 spare groups, 1,224 cells |
| `kale_top_eco` | U5 | PASS (30) | as U4 | as R3 | base top, 0 cells changed |
| `kale_top_metal` | U6 | PASS (30) | as U4 | - | base top with the metal partition |
| `kale_partition_900` | U7 | PASS (28) | +100.2 / +7.7 | +100.5 / +8.7 | 26 spare groups, 312 cells |
| `kale_partition_900_eco` | U8 | PASS (29) | +30.3 / +8.6 | +35.3 / +8.7 | 231 added, 8 removed, 0 moved |
| `kale_partition_900_metal` | U9 | PASS (29) | +94.8 / +8.2 | - | 9 spares connected, 0 cells added, removed, resized or moved, 22 nets rerouted |
| `kale_top_900` | U10 | PASS (29) | +3.0 / +1.1 | +4.2 / +1.4 | 103 spare groups, 1,236 cells |
| `kale_top_900_eco` | U11 | PASS (30) | as U10 | as R4 | base top, 0 cells changed |
| `kale_top_900_metal` | U12 | PASS (30) | as U10 | - | base top with the metal partition |
| Open | - | nothing in `signoff/pending` | thin: U8 +30.3 ps, U10 +3.0 / +1.1 ps | - | release runs of 1.2 not made; M5/M6 wire of the fix's own nets excepted (see What is open) |

![Routed 800 MHz top with spares, run U4](runs/kale_top_u4_routed.png)

Own checks on the same layouts, run at c14cd39 (their `make` targets one by one, as
`scripts/signoff.sh` calls them): flat loop +96.2 (base), +79.6 (late change) and +96.0 ps (metal)
at 800 MHz, +98.9, +13.2 and +98.9 ps at 900 MHz; flat ports +95.4 / +7.9 ps and +4.2 / +3.9 ps;
spare distance at most 14.9 um outside the loop region and the admission rows and 17.9 um inside
them, at all four levels; the proofs of both patched layouts of each grade; the scan flush (34
chains at each top) and the reset check of every netlist; cells and SLVT (1.53% and 13.52% at 800
MHz, 4.12% and 16.40% at 900 MHz). CI on a clean clone of 8234541 with an empty HOME, run alone:
36 passed, 0 failed in 1,484 s.

## Targets and results, 800 MHz

Slack is sign-off's on each routed level, with its own extraction, propagated clocks and 5% OCV,
the top timing each partition by its Liberty view. Flat timing is the project's own run across
both levels (`make flat-timing`, `make flat-timing-eco`). Figures on paths through the ledger and
table macros rest on their typical views and are estimates.

The base revision's figures are those of P14 and T8 at 68fcee8, whose layouts Q1 and Q2 signed off
again at d22a142 (record check passed, every main figure within 2%); its flat timing is from the
release-bar run R2 at 7b7cf07 on the same layouts. The late change's figures are Q7 and Q8 at
b4da7dd, with its own checks (flat timing, scan flush, cells) on the same checkout. The release run
R3 at 6bfee8f gave every figure of both columns again (record check within 2%; flat loop +96.1 and
+81.5 ps, ports +102.1 / +8.1 ps), and the pictures drawn from its layouts are the committed ones.

| Target | Specification | Base revision (P14, T8 at 68fcee8; Q1, Q2 at d22a142; flat R2; release run R3 at 6bfee8f) | Late change (Q7, Q8 at b4da7dd; release run R3 at 6bfee8f) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | partition PASS (29 checks in Q1), top PASS (30 in Q2); with the release bars in R3, 29 and 30 | partition PASS (29), top PASS (30); in R3, 30 and 31 |
| Core clock | 800 MHz (1.25 ns), setup at SS, hold at FF | partition +92.2 / +8.0 ps; top +107.2 / +5.4 ps | partition +64.0 / +6.8 ps (a table path) |
| Admission loop in one cycle | base at least 40 ps for the late change | flat +96.1 ps over 3,176 decision-register pins | flat +81.5 ps over 3,296 pins |
| Late change size | at most 300 cells added or moved a partition, top untouched | - | 205 added as sign-off counts them by instance name (172 patch cells, 31 flops, and the flag register under its new name), 0 moved; 6 gates left without loads removed |
| Charge rate, verdict latency | 1.0 per cycle, at most 7 cycles | 1.000, 6 | 1.000, 6 |
| Port budgets | 810 ps admission, 560 ps reclaim, 500 ps pool status, 5 ns register port | top met, port skew 22.3 ps; flat ports +102.1 ps setup, +8.1 ps hold | same top layout |
| SLVT share | at most 28% (26.5% in the base revision) | partition 1.56%, top 14.05% | partition 1.59% |
| Partition | 52% utilization, near-square, M1-M6 | 111.24 x 111.24 um, 53.2% after routing, 19,311 cells | 53.5%, 19,509 cells |
| Top | two rows of four, gaps at most 12 um, M1-M7 | 491.78 x 254.61 um, 17,165 cells | the base top's layout |
| Static IR drop | 2% per rail, 1% each level | partition 0.49%, top 0.69% (VDD) | partition 0.49% |
| Clock | slew at most 60 ps at TT | partition port skew 36.2 ps, slew 32.4 ps; top port skew 22.3 ps, slew 26.9 ps | partition port skew 36.2 ps, slew 35.1 ps (Q7) |
| Power | 2.0 mW a ledger macro, 1.0 mW the table | 56.5 mW a partition on the workload; 456.4 mW the top with its eight partitions | 56.5 mW a partition |
| Bench | mutants 85% and 70% caught, coverage 90% | partition 96.7% and 85.0%; top 96.7% and 90.0%; lines 99.3%, branches 98.8% | partition 93.3% and 85.0%; lines 99.3%, branches 98.8% |
| Scan | full scan, chains by clock leaf | 34 chains flushed at the top, 4 in the partition | 31 new flops on the chains of their leaves, flushed (2,928 shifts) |
| DRC, LVS | no class beyond a stock block's | passed at both levels | passed |
| Open | nothing in `signoff/pending` | none: R3 measured every figure above again with the same value (slack, clock skew and slew, IR drop, coverage, mutants, flat timing), with the release bars | none; the flat loop's +81.5 ps was given again by R3 |

The routed partition of P14 is `runs/kale_partition_p14_routed.png`.

## Targets and results, 900 MHz

The runs are Q3 to Q6 at 81422d8, in one `GRADE=900 SIGNOFF_ARGS=--record make signoff` on a clean
checkout (`runs/grade_900.rst`, `runs/late_change_900.rst`). The base revision's layouts are those
of N5 and N6.

![Routed 900 MHz top, run N6](runs/kale_top_900_routed.png)

| Target | Specification | Base revision (Q3, Q5 at 81422d8; release run R4 at 6bfee8f) | Late change (Q4, Q6 at 81422d8; release run R4 at 6bfee8f) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | partition PASS (28 checks), top PASS (29); with the release bars in R4, 29 and 30 | partition PASS (29), top PASS (30); in R4, 30 and 31 |
| Core clock | 900 MHz (1.111 ns) | partition +100.5 / +8.7 ps; top +4.2 / +1.4 ps | partition +35.3 / +8.7 ps (the loop); top as the base, patched partition's minimum period +14.0 ps |
| Admission loop in one cycle | base margin covers the late change | flat +98.9 ps | flat +14.0 ps over 3,296 pins |
| Late change size | at most 300 cells added or moved | - | 232 added as sign-off counts them (199 patch cells, 31 flops, the renamed flag register), 0 moved; 7 cells left without loads removed |
| Floorplan | the 800 MHz grade's outline, pins, macros and grid | both levels equal to the 800 MHz ones (`make check-grade-floorplan`) | the base layout |
| Port budgets | as at 800 MHz, 271 ps left at an admission pin | top met, port skew 14.2 ps; flat ports +4.7 ps setup, +4.3 ps hold | the base top's layout |
| SLVT share | 26.5% base, 28% with the late change | partition 4.18%, top 18.15% | partition 4.40% |
| Partition | the 800 MHz outline | 111.24 x 111.24 um, 53.5% after routing, 19,562 cells | 53.7%, 19,786 cells |
| Top | the 800 MHz outline | 17,420 cells, trunk of BUFx16f every 180 um | the base top's layout |
| Static IR drop | 1% each level, macros at 2.25 and 1.125 mW | partition 0.54%, top 0.77% | partition 0.54%, top 0.77% |
| Static IR split | 2% in all | passed (`make ir-split`) | passed |
| Power | | 63.4 mW a partition; 511.5 mW the top with its eight partitions | 63.4 mW a partition |
| Bench | mutants 85% and 70% caught, coverage 90% | partition 96.7% and 85.0%; top 96.7% and 90.0% | partition 93.3% and 85.0%; top 100% and 90.0%; lines 99.3%, branches 98.8% |
| Own checks | scan flush, reset check, cells, proof of the patch | scan flush and four-state reset check passed at both levels; flat timing passed | proof of the patched layout passed; scan flush (2,958 shifts) and reset check passed; flat timing passed |
| Open | nothing in `signoff/pending` | none: R4 measured every figure above again with the same value (slack, clock skew and slew, IR drop, coverage, mutants, flat timing), with the release bars | none; thin margin left: +14.0 ps flat on the loop and at the top's minimum period (R4) |

The routed 900 MHz partition is `runs/kale_partition_900_routed.png` (N1 at ef5b69e, the same
layout as N5 and Q3), and the patched one `runs/kale_partition_900_eco_routed.png` (Q4).

## What is open

`signoff/pending` is empty: release 1.1's eight configurations gave SIGNOFF PASS with the release
bars (runs R3 and R4), and the twelve configurations of the spared layouts and the metal revision
give SIGNOFF PASS (runs U1 to U12, without the release bars).

- Release 1.2: the release run of each grade on a clean checkout, the README's targets tables
  with a metal-fix column, and the release's views.
- The 900 MHz late change lost margin on the spared base: +30.3 ps at its partition's sign-off
  against +35.3 ps in R4, +13.2 ps flat against +14.0 ps. Its patch cells stand where R4 placed
  them, but the patch's wires started 13.3 ps worse before its setup repair (-93.2 against -79.9
  ps at `u_loop.charge_decided_entry[23]`), and repair recovered to +11.2 ps in the flow against
  +12.1. The cause among the spares' cells and wires near the loop was not traced further.
- The 900 MHz top meets at +3.0 / +1.1 ps (R4: +4.2 / +1.4 ps). It was synthesized and laid out
  again from the spared partition's view; the spare stage itself moves its flow setup by 0.26 ps.
- The metal partitions route the fix's nets anew below M5, and the fix's own nets whose old wire
  reached M5 or M6 lose it there (7 nets at 800 MHz, 4 at 900 MHz), which the frozen check names
  as exceptions. Every other net's wire on V4 to V6 is held.
- A spare flop sits beside the flop it follows, up to 52 um from its group in the partitions and
  up to 135 um at the tops, where the strips hold port registers that no spare follows. The tops'
  spares are 7.2% and 7.4% of their cells, as the 15 um reach asks in strips 10 um wide.
- The case of `+test=underflow_clear` around the resets fails on the unfixed RTL only through the
  first write served after the core reset; its register-reset part is not reached there. The
  survivor of the table enable stuck at 1 survives in the metal and late-change copies, where
  sign-off does not set it aside by its RAM rule.

- The testbench's restated exhaustion check reads the design's allowance through its `ALLOWANCE`
  register, which the bench compares with the model at every read, and the model's at every core
  cycle. Its bad input (`make exhaustion-bad`) fails on the model's side first; the design's side
  was not seen to fail on its own, since a design that differs from the model fails the
  comparison first.

Noticed and left as they are:

- The 900 MHz late change keeps +14.0 ps flat and at its top's minimum period (+35.3 ps at the
  partition's own sign-off). Its worst path runs through the base's repayment select, an INVx1
  that the patch's hold sums load (`runs/late_change_900.rst`).
- Five mutants of logic shared by both revisions survive with written reasons, one of them (the
  table enable) without a test or proof (`runs/bench_mutants.rst`).
- The layout flow's results move by up to 30 ps at the 900 MHz top's admission inputs with changes
  that do not touch those paths (`runs/grade_900.rst`). The recorded top keeps +4.2 ps setup and
  +1.4 ps hold there; a build repeats exactly at the flow's fixed thread counts (N6 reproduced
  K11's final DEF).
- A top built from an empty folder by its own make target was synthesized before the partition's
  view existed; the top's synthesis now waits for the view.

## Building

The project needs the machine's EDA tools (synthesis, the router, the simulator and the
equivalence checker are named in `tools/README.rst`), OpenROAD for pictures, Verilator, and the
`signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.
The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

    make ci                  the test command: what continuous integration runs
    make signoff             both revisions of both levels to GDS, the sign-off command on each, and the own checks
    make GRADE=900 signoff   the same for the 900 MHz grade (GRADE=900 serves every target)
    make gds-kale_partition  the routed partition and its GDS (then make abstract for its views)
    make gds-kale_top        the routed top and its GDS, after the partition's views
    make eco                 the late change: the patched partition and the top with it, to GDS
    make metal               the metal revision: the base partition's spares connected for the UNDERFLOW fix, and the top with it, to GDS
    make spare-distance-kale_partition  distance from every placed cell to the nearest spare, with the groups' count and kinds
    make handoff             GDS, DEF, netlist, LEF, Liberty, SPEF and SDC of both levels of both revisions (GRADE=900: build/handoff_900)
    make flat-timing         timing across both levels, each from its routed netlist and parasitics
    make ir-split            static IR drop of both levels against the 2% budget
    make routed-picture-kale_top  picture of the routed top

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on both levels and the
function checks of the late change's partition, the exhaustion run on a refill that leaves out
its grants in flight at both grades (which must fail on the allowance bound), the partition's flow through global placement
and scan stitching with its checks (constraints that match nothing, unconstrained endpoints,
macros, supplies) and the cases they must fail, the equivalence check of that netlist against the
RTL and its bad cases, `signoff run --early` on both levels, the floorplan and scan check with
its bad case, the bad cases of the IR split, of flat timing, of the late change's patch sources
and of its patch check, the metal fix's sources, their bad case, every bench run of the metal
revision at both grades' periods and the run against the unfixed RTL in which each of the fix's
four cases must fail, and the spare stage on the placed partition with the distance check and
its case with one group removed, which must fail. For the 900 MHz grade it places the partition, compares its floorplan with
the 800 MHz one (and a case with one pin moved must fail), and runs `signoff run --early` on both
levels. It ends with a line of passed and failed steps.

`make signoff` (`scripts/signoff.sh`, with `SIGNOFF_ARGS` passed to every run) builds the three
revisions, runs the whole sign-off command on the six configurations, and then the project's checks of what the command does not measure: cells, SLVT
share and utilization, the floorplan's gaps and pin edges, the spare distance at both levels, flat
timing with the admission loop and the ports, the IR split, the scan flush and four-state reset
check on every routed netlist, the proofs of the late change's and the metal revision's patched
layouts against their synthesized netlists (and a changed spare gate that must fail), and the
hand-off views. With `GRADE=900` it also compares each
level's outline, pins, macros and supply grid with the 800 MHz layouts. It keeps going after a failure and ends
with the steps that failed. Its sign-off runs take two machine-wide slots, one for a partition and
one for a top (lock files under `SIGNOFF_LOCKS`, by default `/tmp/kale-signoff-locks`), so that at
most two runs and one top share the machine even when both grades' `make signoff` are started
together from two checkouts; each top starts once its own partition's run has ended, since it reads
that report.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file; `kale_pkg.sv` holds sizes and `ESTIMATORS_PER_PORT` |
| `model/` | reference model, and simulation models of the register file, the table SRAM and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the reference model's own bench; `tests/cases/` holds the project's test inputs |
| `constraints/` | func and shift constraints for each level |
| `flow/` | layout stages, one script each, and `flow.mk` |
| `scripts/` | the CI and sign-off step runners and the IR split |
| `tools/` | tool-specific make rules and settings, synthesis, equivalence and gate-level check scripts |
| `eco/` | the late change as patches to the RTL and the bench, and the make rules that apply them |
| `metal/` | the metal fix as patches to the RTL, the reference model and the bench, and the make rules that apply and test them |
| `signoff/`, `designs/` | sign-off configurations, the specification's locked limits, design descriptions, `signoff/pending` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the runs table and a record of each run that decided something |
