# Kale-BRE

Kale-BRE is the buffer reservation engine of a 12.8 Tb/s shared-buffer switch. For every packet
it admits or refuses a charge of buffer cells against the queue's reserve, lends from a shared
pool up to the queue's loan cap, and takes reclaims back, one charge and one reclaim per cycle
in each of eight hardened partitions (four 400G ports, 256 queues each). The design is
SystemVerilog for ASAP7 at 800 MHz, with 72 SRAM macros in all.

![Routed 800 MHz top with spares, run U4 (the layout of release run R5)](runs/kale_top_u4_routed.png)

Three revisions are built: the base revision; the late change (the revised burst policy with its
hold-off flag, specification, section Late change), a patch on the routed base partition inside
the unchanged base top (207 cells added at 800 MHz and 231 at 900 MHz as sign-off counts them, runs
R5 and R6 at 7f68537); and, for
release 1.2, the metal revision, the base revision with `UNDERFLOW` cleared by a register write,
made in metal alone on spare cells that every base layout now carries (specification, section
Spare cells and the fix in metal; interface, section Metal revision). The late change revision
keeps the base behaviour of `UNDERFLOW` (read-only) in this release. Two speed grades are built
from the same RTL and scripts: 800 MHz, and a 900 MHz grade in the same floorplan (`make
GRADE=900`, integration notes, section 900 MHz grade).

**Release 1.2 is commit 7f68537.** On clean checkouts of it, `SIGNOFF_ARGS=--release make
signoff` (run R5, 800 MHz) and `GRADE=900 SIGNOFF_ARGS=--release make signoff` (run R6) gave
SIGNOFF PASS with the release bars on all twelve configurations (base, late change and metal
revision of both levels at both grades), every own check passed, and the hand-off views of the
three revisions were built. Two steps met a full disk on the machine, as `runs/runs.rst` (section
Release 1.2) records: R5's hand-off step found no space left and passed when `make handoff` ran
again on the same checkout once space was freed; R6's first try, started beside R5, lost its three
top sign-offs to the same full disk, and R6 is its second try, on a new clean checkout. The record
check held every main figure to runs U1 to U12 (`runs/signoff.csv`), and every final DEF that R5
and R6 built is byte for byte the one of U1 to U12. Release 1.1 is commit 6bfee8f (runs R3 and R4)
and release 1.0 commit 7d2eb6a (run R1); their figures are kept in `runs/runs.rst`.
CI (`.ci/run`) on a clean clone of 7f68537 with an empty HOME gave 36 passed, 0 failed in 1,965 s,
run beside R6's last top sign-off; later commits change records and docs only.

## Release 1.2: spare cells and the fix in metal

Every base layout of both grades carries spare cells; the late change is rebuilt on the spared
partition; the metal revision connects the partition's spares for the `UNDERFLOW` fix, with the
top left as it is. Every figure in the table is sign-off's in the release run it names (R5 and R6,
both at 7f68537), against release 1.1's runs R3 and R4 at 6bfee8f; the Open row says what is left:

| Configuration | Run | Verdict (checks) | Setup / hold (ps) | Release 1.1 | Change |
|---|---|---|---|---|---|
| `kale_partition` | R5 | PASS (29) | +92.2 / +7.5 | +92.2 / +8.0 | 27 spare groups, 324 cells |
| `kale_partition_eco` | R5 | PASS (30) | +65.6 / +7.5 | +64.0 / +6.8 | 207 added, 7 removed, 0 moved |
| `kale_partition_metal` | R5 | PASS (30) | +92.2 / +7.4 | - | 8 spares connected; 0 cells added, removed, resized or moved; 22 nets rerouted |
| `kale_top` | R5 | PASS (30) | +91.3 / +5.7 | +107.2 / +5.4 | 102 spare groups, 1,224 cells |
| `kale_top_eco` | R5 | PASS (31) | as the base top | as R3 | base top, 0 cells changed |
| `kale_top_metal` | R5 | PASS (31) | as the base top | - | base top with the metal partition |
| `kale_partition_900` | R6 | PASS (29) | +100.2 / +7.7 | +100.5 / +8.7 | 26 spare groups, 312 cells |
| `kale_partition_900_eco` | R6 | PASS (30) | +30.3 / +8.6 | +35.3 / +8.7 | 231 added, 8 removed, 0 moved |
| `kale_partition_900_metal` | R6 | PASS (30) | +94.8 / +8.2 | - | 9 spares connected; 0 cells added, removed, resized or moved; 22 nets rerouted |
| `kale_top_900` | R6 | PASS (30) | +3.0 / +1.1 | +4.2 / +1.4 | 103 spare groups, 1,236 cells |
| `kale_top_900_eco` | R6 | PASS (31) | as the base top | as R4 | base top, 0 cells changed |
| `kale_top_900_metal` | R6 | PASS (31) | as the base top | - | base top with the metal partition |
| Open | - | nothing in `signoff/pending` | thin: 900 MHz top +3.0 / +1.1 ps | - | M5/M6 wire of the fix's own nets excepted (What is open) |

![Routed 800 MHz metal partition, run U3 (the layout of R5); the fix's spares are marked in runs/kale_partition_metal_spares.png](runs/kale_partition_metal_u3_routed.png)

What release 1.2 closes, with the commit of the scripts behind each layout (ddb8b5e for the base
and late-change layouts, c14cd39 for the metal layouts; later commits leave them as they are, and
R5 and R6 rebuilt them byte for byte at 7f68537):

- Spare cells at both levels and grades: groups of 12 LVT cells (ties, two INVx2, BUFx2, NAND2x1,
  NOR2x1, AO21x1, OA21x2, AO22x1, XOR2x1 and a scan flop), placed by their own stage after the
  routed hold repair, within 15 um of every placed cell outside the loop region and the admission
  rows and 20 um inside them (specification, section Spare cells and the fix in metal).
- The metal revision: a write to `UNDERFLOW` clears the counter, in the RTL by patches of their
  own (`metal/`), and in the layout by connecting spares only. Its four bench cases pass on the
  patched design and each fails on the unfixed one (`make metal-bad`); the patched layout is
  proved against the synthesized patched RTL (`make equiv-metal`).
- The late change rebuilt on the spared partition at both grades, within its bars (at most 300
  cells added or moved, top untouched).
- `make signoff` builds and signs off the six configurations of a grade with the own checks, at
  most two sign-off runs and one top on the machine (machine-wide slots, so that both grades can
  run together), and `make handoff` gathers the views of the three revisions.

## Targets and results, 800 MHz

Slack is sign-off's on each routed level, with its own extraction, propagated clocks and 5% OCV,
the top timing each partition by its Liberty view. Flat timing is the project's own run across
both levels (`make flat-timing`, `make flat-timing-eco`, `make flat-timing-metal`). Figures on
paths through the ledger and table macros rest on their typical views and are estimates. Every
figure is from release run R5 at 7f68537 (sign-off and own checks on the same checkout); the
layouts are those of U1 to U6.

| Target | Specification | Base revision (R5 at 7f68537) | Late change (R5 at 7f68537) | Metal fix (R5 at 7f68537) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | partition PASS (29 checks), top PASS (30), with the release bars | partition PASS (30), top PASS (31) | partition PASS (30), top PASS (31) |
| Core clock | 800 MHz (1.25 ns), setup at SS, hold at FF | partition +92.2 / +7.5 ps; top +91.3 / +5.7 ps | partition +65.6 / +7.5 ps; top as the base | partition +92.2 / +7.4 ps; top as the base |
| Admission loop in one cycle | base at least 40 ps for the late change | flat +96.2 ps over 3,176 decision-register pins | flat +79.6 ps over 3,296 pins | flat +96.0 ps over 3,176 pins |
| Late change size | at most 300 cells added or moved a partition, top untouched | - | 207 added as sign-off counts them, 7 removed, 0 moved | - |
| Fix in metal | spares only: no cell added, removed, resized or moved; fill kept | - | - | 8 spares connected, 18 pins moved, 22 nets rerouted; masks M1-M4 and V1-V3, and on M5, M6 and V4-V6 only the wire of 7 excepted nets |
| `UNDERFLOW` write | cleared by a write (metal revision) | read-only | read-only | `+test=underflow_clear`, four cases, pass; each fails on the base |
| Spare cells | every cell within about 15 um of a group | partition 27 groups (324 cells), at most 14.8 um (17.3 um in the loop region); top 102 groups (1,224 cells), 14.9 um | the base partition's | the base partition's, 8 used |
| Charge rate, verdict latency | 1.0 per cycle, at most 7 cycles | 1.000, 6 | 1.000, 6 | 1.000, 6 |
| Port budgets | 810 ps admission, 560 ps reclaim, 500 ps pool status, 5 ns register port | top met, port skew 13.0 ps; flat ports +95.4 ps setup, +7.9 ps hold | the base top | the base top |
| SLVT share | at most 28% (26.5% in the base revision) | partition 1.53%, top 13.52% | partition 1.57% | as the base |
| Partition | 52% utilization, near-square, M1-M6 | 111.24 x 111.24 um, 53.5% after routing, 19,311 cells and 324 spares | 53.8%, 19,511 cells and the spares | as the base |
| Top | two rows of four, gaps at most 12 um, M1-M7 | 491.78 x 254.61 um, 16,925 cells and 1,224 spares | the base top | the base top |
| Static IR drop | 2% per rail, 1% each level | partition 0.49%, top 0.69% (VDD); split passed | partition 0.49%; split passed | partition 0.49%; split passed |
| Clock | slew at most 60 ps at TT | partition port skew 35.5 ps, slew 32.4 ps; top port skew 13.0 ps, slew 29.2 ps | partition 35.6 ps, slew 35.1 ps | partition 35.5 ps, slew 32.4 ps |
| Power | 2.0 mW a ledger macro, 1.0 mW the table | 56.6 mW a partition on the workload; 456.8 mW the top with its eight partitions | 56.6 mW a partition | 56.6 mW a partition |
| Bench | mutants 85% and 70% caught, coverage 90% | partition 96.7% and 85.0%; top 96.7% and 90.0%; lines 99.3%, branches 98.8% | partition 93.3% and 85.0%; top 100% and 90.0% | partition 93.3% and 85.0%; top 96.7% and 90.0% |
| Scan | full scan, chains by clock leaf | 34 chains flushed at the top (4,706 shifts), 4 in the partition (2,930); each spare flop on its leaf's chain | 31 new flops on their leaves' chains (2,962 shifts) | the base chains (2,930 shifts) |
| DRC, LVS | no class beyond a stock block's | passed at both levels | passed | passed |
| Open | nothing in `signoff/pending` | none | none | M5/M6 wire of 7 of the fix's nets excepted in the frozen check |

## Targets and results, 900 MHz

Every figure is from release run R6 at 7f68537; the layouts are those of U7 to U12
(`runs/spares_metal.rst`, `runs/grade_900.rst`, `runs/late_change_900.rst`).

![Routed 900 MHz top with spares, run U10 (the layout of R6)](runs/kale_top_900_u10_routed.png)

| Target | Specification | Base revision (R6 at 7f68537) | Late change (R6 at 7f68537) | Metal fix (R6 at 7f68537) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | partition PASS (29 checks), top PASS (30), with the release bars | partition PASS (30), top PASS (31) | partition PASS (30), top PASS (31) |
| Core clock | 900 MHz (1.111 ns) | partition +100.2 / +7.7 ps; top +3.0 / +1.1 ps | partition +30.3 / +8.6 ps (the loop); top as the base, patched partition's minimum period +13.2 ps | partition +94.8 / +8.2 ps; top as the base |
| Admission loop in one cycle | base margin covers the late change | flat +98.9 ps | flat +13.2 ps over 3,296 pins | flat +98.9 ps |
| Late change size | at most 300 cells added or moved | - | 231 added as sign-off counts them, 8 removed, 0 moved | - |
| Fix in metal | spares only | - | - | 9 spares connected, 20 pins moved, 22 nets rerouted; on M5, M6 and V4-V6 only the wire of 4 excepted nets |
| Floorplan | the 800 MHz grade's outline, pins, macros and grid | both levels equal to the 800 MHz ones (`make check-grade-floorplan`) | the base layout | the base layout |
| Spare cells | every cell within about 15 um of a group | partition 26 groups (312 cells), at most 14.5 um (17.9 um in the loop region); top 103 groups (1,236 cells), 12.9 um | the base partition's | the base partition's, 9 used |
| Port budgets | as at 800 MHz, 271 ps left at an admission pin | top met, port skew 12.5 ps; flat ports +4.2 ps setup, +3.9 ps hold | the base top | the base top |
| SLVT share | 26.5% base, 28% with the late change | partition 4.12%, top 16.40% | partition 4.32% | as the base |
| Partition | the 800 MHz outline | 53.8% after routing, 19,562 cells and 312 spares | 54.0%, 19,785 cells and the spares | as the base |
| Top | the 800 MHz outline | 16,674 cells and 1,236 spares, trunk of BUFx16f every 180 um | the base top | the base top |
| Static IR drop | 1% each level, 2% in all | partition 0.54%, top 0.77%; split passed | split passed | split passed |
| Clock | slew at most 60 ps at TT | partition port skew 39.8 ps, slew 31.8 ps; top port skew 12.5 ps, slew 28.2 ps | partition 40.2 ps, slew 48.8 ps | partition 39.8 ps, slew 31.8 ps |
| Power | | 63.4 mW a partition; 512.1 mW the top with its eight partitions | 63.4 mW a partition | 63.4 mW a partition |
| Bench | mutants 85% and 70% caught, coverage 90% | partition 96.7% and 85.0%; top 96.7% and 90.0% | partition 93.3% and 85.0%; top 100% and 90.0% | partition 93.3% and 85.0%; top 96.7% and 90.0% |
| Own checks | scan flush, reset check, cells, proof of the patch | scan flush (34 chains at the top) and four-state reset check passed at both levels | proof of the patched layout, scan flush and reset check passed | proof of the patched layout, its bad case, scan flush and reset check passed |
| Open | nothing in `signoff/pending` | thin: top +3.0 / +1.1 ps | thin: loop +13.2 ps flat and at the top's minimum period | M5/M6 wire of 4 of the fix's nets excepted |

The routed 900 MHz partition with spares is `runs/kale_partition_900_u7_routed.png` (U7, the
layout of R6).

## What is open

`signoff/pending` is empty: release 1.2's twelve configurations gave SIGNOFF PASS with the release
bars (runs R5 and R6 at 7f68537), as release 1.1's eight did (R3 and R4 at 6bfee8f).

- The 900 MHz top meets at +3.0 / +1.1 ps (release 1.1: +4.2 / +1.4 ps). It was synthesized and
  laid out again from the spared partition's view; the spare stage itself moves its flow setup by
  0.26 ps.
- The 900 MHz late change lost margin on the spared base: +30.3 ps at its partition's sign-off
  against +35.3 ps in R4, +13.2 ps flat against +14.0 ps, and +13.2 ps at its top's minimum
  period. Its patch cells stand where R4 placed them; the patch's wires started 13.3 ps worse before
  its setup repair, which then sized the rectification's inverters otherwise, and the worst path
  arrives 4.1 ps later after the patch's hold compare (`runs/spares_metal.rst`). Which spare cell
  or wire made the worse start was not traced.
- The metal partitions route the fix's nets anew below M5, and the fix's own nets whose old wire
  reached M5 or M6 lose it there (7 nets at 800 MHz, 4 at 900 MHz), which the frozen check names
  as exceptions. Every other net's wire on V4 to V6 is held. Two tries to keep those wires failed.
- A spare flop sits beside the flop it follows, up to 52 um from its group in the partitions and
  up to 135 um at the tops, where the strips hold port registers that no spare follows. The tops'
  spares are 7.2% and 7.4% of their cells, as the 15 um reach asks in strips 10 um wide, and each
  partition holds 27 or 26 groups where about 20 were planned.
- The case of `+test=underflow_clear` around the resets fails on the unfixed RTL only through the
  first write served after the core reset; its register-reset part is not reached there. The
  survivor of the table enable stuck at 1 survives in the metal and late-change copies, where
  sign-off does not set it aside by its RAM rule; its written reason (power only) stands, and no
  activity check catches it.
- The testbench's restated exhaustion check reads the design's allowance through its `ALLOWANCE`
  register, which the bench compares with the model at every read, and the model's at every core
  cycle. Its bad input (`make exhaustion-bad`) fails on the model's side first; the design's side
  was not seen to fail on its own, since a design that differs from the model fails the
  comparison first.
- A top sign-off takes 25 to 40 minutes, most of it in DRC, so one grade's `make signoff` takes
  about two hours (R5 and R6, 117 minutes each).

Noticed and left as they are:

- The 900 MHz late change's worst path runs through the base's repayment select, an INVx1 that
  the patch's hold sums load (`runs/late_change_900.rst`).
- Five mutants of logic shared by both revisions survive with written reasons, one of them (the
  table enable) without a test or proof (`runs/bench_mutants.rst`).
- The layout flow's results move by up to 30 ps at the 900 MHz top's admission inputs with changes
  that do not touch those paths (`runs/grade_900.rst`). A build repeats exactly at the flow's fixed
  thread counts: R5 and R6 rebuilt every final DEF of U1 to U12 byte for byte from empty folders.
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
