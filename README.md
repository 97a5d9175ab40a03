# Kale-BRE

Kale-BRE is the buffer reservation engine of a 12.8 Tb/s shared-buffer switch. For every packet
it admits or refuses a charge of buffer cells against the queue's reserve, lends from a shared
pool up to the queue's loan cap, and takes reclaims back, one charge and one reclaim per cycle
in each of eight hardened partitions (four 400G ports, 256 queues each). The design is
SystemVerilog for ASAP7 at 800 MHz, with 72 SRAM macros in all.

![Routed 800 MHz top, run W1](runs/kale_top_w1_routed.png)

Three revisions are built: the base revision; the late change (the revised burst policy with its
hold-off flag, specification, section Late change), a patch on the routed base partition inside
the unchanged base top (207 cells added at 800 MHz and 231 at 900 MHz as sign-off counts them, runs R5
and R6, whose partition layouts V1 and V2 rebuilt byte for byte);
and the metal revision, the base revision with `UNDERFLOW` cleared by a register write, made in
metal alone on spare cells that every base layout carries (specification, section Spare cells
and the fix in metal; interface, section Metal revision). The late change revision keeps the
base behaviour of `UNDERFLOW` (read-only). Two speed grades are built from the same RTL and
scripts: 800 MHz, and a 900 MHz grade in the same floorplan (`make GRADE=900`, integration notes,
section 900 MHz grade).

**State.** The design was repaired after release 1.2 (section Repairs after release 1.2), last
by the pool size checks that keep every partition refillable (design review RP-4). Those checks
change the top's RTL alone: the six partition layouts were rebuilt byte for byte and the tops of
both grades were laid out again. Runs W1 (800 MHz) and W2 (900 MHz), sign-off with `--record`
configuration by configuration on one clone, and the own checks of `make signoff` on the same
layouts, are recorded in `runs/refill_stop.rst`. All twelve configurations gave SIGNOFF PASS on
the new layouts, the own checks passed, and the hand-off views of both grades were built from the
new tops; `signoff/pending` is empty. R8, `SIGNOFF_ARGS=--release make signoff` on a clean
checkout of c12b4c0, rebuilt the 800 MHz grade byte for byte and gave SIGNOFF PASS with the
release bars in all six configurations and "signoff: no failures"
(`runs/refill_stop.rst`, section Release run R8; its first four runs found no specification lock
beside the clone). R9, the same on a clean checkout of 2e9f125, which adds pool size writes at the
edge of a grant to `+test=limits` and a planted fault to each top's fault check, gave SIGNOFF PASS in
all six 800 MHz configurations, with the lock check in each, and "signoff: no failures"
(`runs/bench_mutants.rst`, section Release run R9). R10, the same at 900 MHz on a clean checkout
of ff67c2d, gave SIGNOFF PASS in all six 900 MHz configurations and "signoff: no failures"
(`runs/bench_mutants.rst`, section Release run R10). Release 1.2 is commit 7f68537 (runs R5 and R6,
`runs/runs.rst`), release 1.1 commit 6bfee8f and release 1.0 commit 7d2eb6a.

## Repairs after release 1.2

A partition could be left unable to borrow for good, and three more faults in the top's RTL, an
untimed scan enable and hand-off constraints that could not be read elsewhere were mended
(`runs/refill_stop.rst` and `runs/repairs.rst`, design review RP-1 to RP-10):

- A `POOL_SIZE` write below 8 x H, where H is the larger of the refill level and the largest
  partition level, is refused with `reg_error`, and so is a `REFILL_LOW` or `REFILL_CHUNK` write
  that takes 8 x the refill level above `POOL_SIZE` (interface, section Top registers). Every
  allowance then stays at or below H, so a partition whose allowance is too small for a borrow is
  refilled once nothing is lent, after any writes the checks take (specification, section
  Refill). This replaces a rule for software; allowances still never return to the free space.
- A `REFILL_CHUNK` write of 65,280 to 65,535 is refused, as the interface says: both refill
  write checks form low mark + 4 x chunk in 19 bits.
- A core reset just after the core has answered an access no longer turns the answer into
  `reg_rdata` 0 without `reg_error`: the result registers keep their value through the reset,
  and an acknowledge within 3 `clk_reg` cycles of the assertion may carry the access's own result
  (interface, section Register access against each reset).
- The class thresholds count each partition's allowance, up to one refill level, as free space,
  so that a queue can borrow again once the allowances hold the pool and nothing is lent
  (specification, section Thresholds and pool status). The reference model and its own cases
  follow the RTL.
- `scan_en` is left free in the shift mode of both levels, so that its tree to every scan flop
  and clock gate is timed with the 5 ns budget of every port in that mode.
- Each hand-off SDC is written per mode and corner by OpenSTA with propagated clocks and resolved
  port references, and must give the same slack when read alone (integration notes, section
  Hand-off views).

Each RTL repair has a bench test that fails on the sources before it (`make repairs-bad`, in CI).
The fault check of every top configuration plants a one-line fault in the free space that a
`POOL_SIZE` write and a grant at one edge give, which `+test=limits` must catch
(`runs/bench_mutants.rst`, section Pool size write at the edge of a grant).
The partitions' RTL did not change, and their six layouts were rebuilt byte for byte. The tops of
both grades were laid out again; no ECO or metal script became unused.

| Configuration | Run | Verdict (checks) | Setup / hold (ps) | Before the pool size checks (V1, V2) |
|---|---|---|---|---|
| `kale_partition` | W1 | PASS (28) | +92.2 / +7.5 | +92.2 / +7.5, the same layout |
| `kale_partition_eco` | W1 | PASS (29) | +65.6 / +7.5 | +65.6 / +7.5, the same layout |
| `kale_partition_metal` | W1 | PASS (29) | +92.2 / +7.4 | +92.2 / +7.4, the same layout |
| `kale_top` | W1 | PASS (29) | +30.8 / +7.7 | +78.4 / +4.4 |
| `kale_top_eco` | W1 | PASS (30) | +30.8 / +7.7 | PASS (30), +78.4 / +4.4 |
| `kale_top_metal` | W1 | PASS (30) | +30.8 / +7.7 | PASS (30), +78.4 / +4.4 |
| `kale_partition_900` | W2 | PASS (28) | +100.2 / +7.7 | +100.2 / +7.7, the same layout |
| `kale_partition_900_eco` | W2 | PASS (29) | +30.3 / +8.6 | +30.3 / +8.6, the same layout |
| `kale_partition_900_metal` | W2 | PASS (29) | +94.8 / +8.2 | +94.8 / +8.2, the same layout |
| `kale_top_900` | W2 | PASS (29) | +0.7 / +2.9 | PASS (29), +2.8 / +4.8 |
| `kale_top_900_eco` | W2 | PASS (30) | +0.7 / +2.9 | PASS (30), +2.8 / +4.3 |
| `kale_top_900_metal` | W2 | PASS (30) | +0.7 / +2.9 | PASS (30), +2.8 / +4.8 |

## Spare cells and the fix in metal

Spare cells stand at both levels and grades: groups of 12 LVT cells (ties, two INVx2, BUFx2,
NAND2x1, NOR2x1, AO21x1, OA21x2, AO22x1, XOR2x1 and a scan flop), placed by their own stage after
the routed hold repair, within 15 um of every placed cell outside the loop region and the
admission rows and 20 um inside them (specification, section Spare cells and the fix in metal).
The metal revision clears `UNDERFLOW` on a write, in the RTL by patches of their own (`metal/`),
and in the layout by connecting spares only. Its four bench cases pass on the patched design and
each fails on the unfixed one (`make metal-bad`), and the patched layout is proved against the
synthesized patched RTL (`make equiv-metal`). Release 1.2's figures are in `runs/runs.rst`.

![Routed 800 MHz metal partition, run U3 (the layout of R5 and V1); the fix's spares are marked in runs/kale_partition_metal_spares.png](runs/kale_partition_metal_u3_routed.png)

## Targets and results, 800 MHz

Slack is sign-off's on each routed level, with its own extraction, propagated clocks and 5% OCV,
the top timing each partition by its Liberty view. Flat timing is the project's own run across
both levels (`make flat-timing`, `make flat-timing-eco`, `make flat-timing-metal`). Figures on
paths through the ledger and table macros rest on their typical views and are estimates. Every
figure is from W1 (sign-off with `--record` and the own checks on clone b1 at 5eea8ce), except
those marked V1 or R5, runs on the same partition layouts before the pool size checks, for what
W1 did not run. Release runs R8 (`make signoff` with `--release` on a clean checkout of c12b4c0) and R9 (the
same on 2e9f125, with the pool size writes of `+test=limits` at the edge of a grant and the tops'
fault check) gave the same figures in every row but the sign-off verdict and bench rows, which
are R9's. R8's DEFs equal W1's byte for byte; R9's routed top picture equals W1's byte for byte,
and its DEFs were not compared with W1's. The top's late
change and metal revisions are the base top with the changed partition.

| Target | Specification | Base revision (W1) | Late change (W1) | Metal fix (W1) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | R9: partition PASS (29 checks), top PASS (31) | R9: partition PASS (30), top PASS (32) | R9: partition PASS (30), top PASS (32) |
| Core clock | 800 MHz (1.25 ns), setup at SS, hold at FF | partition +92.2 / +7.5 ps; top +30.8 / +7.7 ps | partition +65.6 / +7.5 ps; top +30.8 / +7.7 ps | partition +92.2 / +7.4 ps; top +30.8 / +7.7 ps |
| Admission loop in one cycle | base at least 40 ps for the late change | flat +94.3 ps over 3,176 decision-register pins | flat +79.6 ps over 3,296 pins | flat +94.0 ps over 3,176 pins |
| Late change size | at most 300 cells added or moved a partition, top untouched | - | 207 added as sign-off counts them, 7 removed, 0 moved (R5, the same layout) | - |
| Fix in metal | spares only: no cell added, removed, resized or moved; fill kept | - | - | 8 spares connected, 18 pins moved, 22 nets rerouted; masks M1-M4 and V1-V3, and on M5, M6 and V4-V6 only the wire of 7 excepted nets (R5, the same layout) |
| `UNDERFLOW` write | cleared by a write (metal revision) | read-only | read-only | `+test=underflow_clear`, four cases, pass; each fails on the base |
| Spare cells | every cell within about 15 um of a group | partition 27 groups (324 cells), at most 14.8 um (17.3 um in the loop region); top 100 groups (1,200 cells), 14.9 um | the base partition's | the base partition's, 8 used |
| Charge rate, verdict latency | 1.0 per cycle, at most 7 cycles | 1.000, 6 | 1.000, 6 | 1.000, 6 (R5) |
| Port budgets | 810 ps admission, 560 ps reclaim, 500 ps pool status, 5 ns register port | top met, port skew 19.7 ps; flat ports +25.2 ps setup at `charge_tag[26]`, +8.5 ps hold | the base top | the base top |
| Scan enable | timed in shift with the 5 ns budget | partition shift setup +3,148.5 ps, top +836.1 ps; hold +7.5 and +7.7 ps | partition +3,150.9 ps | the base top |
| SLVT share | at most 28% (26.5% in the base revision) | partition 1.53%, top 23.13% | partition 1.57% | as the base |
| Partition | 52% utilization, near-square, M1-M6 | 111.24 x 111.24 um, 53.5% after routing, 19,635 placed cells with 324 spares | the base outline | as the base |
| Top | two rows of four, gaps at most 12 um, M1-M7 | 491.78 x 254.61 um, 20,341 placed cells with 1,200 spares | the base top | the base top |
| Static IR drop | 2% per rail, 1% each level | partition 0.49%, top 0.69% (VDD); split passed (1.180%) | partition 0.49%, top 0.69%; split passed (1.180%) | partition 0.49%, top 0.69%; split passed (1.180%) |
| Clock | slew at most 60 ps at TT | partition port skew 36.4 ps, slew 32.4 ps; top port skew 19.7 ps, slew 28.3 ps | partition 35.8 ps, slew 35.1 ps | partition 36.4 ps, slew 32.4 ps |
| Power | 2.0 mW a ledger macro, 1.0 mW the table | 56.6 mW a partition on the workload; 457.0 mW the top with its eight partitions | 56.6 mW a partition | 56.6 mW a partition |
| Bench | mutants 85% and 70% caught, coverage 90% | R9: partition 96.7% and 85.0% (the table-enable mutant caught; W1 and R7 93.3%); top 96.7% and 90.0%; lines 99.5%, branches 98.6% at the top; the top's planted fault caught by `+test=limits` | R9: partition 93.3% and 85.0%; top 100% and 90.0%; fault caught | R9: partition 93.3% and 85.0%; top 96.7% and 90.0%; fault caught |
| Scan | full scan, chains by clock leaf | 34 chains flushed at the top (4,808 shifts), 4 in the partition (2,930); each spare flop on its leaf's chain | 31 new flops on their leaves' chains (2,962 shifts) | the base chains (2,930 shifts) |
| DRC, LVS | no class beyond a stock block's | passed at both levels | passed in the partition | passed in the partition |
| Open | nothing in `signoff/pending` | release run R9 passed, with the lock check in every run | release run R9 passed | M5/M6 wire of 7 of the fix's nets excepted |

## Targets and results, 900 MHz

Every figure is from W2 (sign-off with `--record` and the own checks on clone b1 at 5eea8ce),
except those marked V2 or R6, runs on the same partition layouts before the pool size checks, for
what W2 did not run (`runs/refill_stop.rst`, `runs/repairs.rst`, `runs/grade_900.rst`). Release
run R10 (`GRADE=900 make signoff` with `--release` on a clean checkout of ff67c2d, with the pool
size writes of `+test=limits` at the edge of a grant and the tops' fault check) gave the same
figures in every row but the sign-off verdict and bench rows, which are R10's. Its routed top
picture equals W2's byte for byte; its DEFs were not compared with W2's.

![Routed 900 MHz top, run W2](runs/kale_top_900_w2_routed.png)

| Target | Specification | Base revision (W2) | Late change (W2) | Metal fix (W2) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | R10: partition PASS (29 checks), top PASS (31) | R10: partition PASS (30), top PASS (32) | R10: partition PASS (30), top PASS (32) |
| Core clock | 900 MHz (1.111 ns) | partition +100.2 / +7.7 ps; top +0.7 / +2.9 ps | partition +30.3 / +8.6 ps (the loop); top +0.7 / +2.9 ps | partition +94.8 / +8.2 ps; top +0.7 / +2.9 ps |
| Admission loop in one cycle | base margin covers the late change | flat +98.9 ps | flat +13.2 ps over 3,296 pins | flat +98.9 ps |
| Late change size | at most 300 cells added or moved | - | 231 added as sign-off counts them, 8 removed, 0 moved (R6, the same layout) | - |
| Fix in metal | spares only | - | - | 9 spares connected, 20 pins moved, 22 nets rerouted; on M5, M6 and V4-V6 only the wire of 4 excepted nets (R6, the same layout) |
| Floorplan | the 800 MHz grade's outline, pins, macros and grid | both levels equal to the 800 MHz ones (`make check-grade-floorplan`) | the base layout | the base layout |
| Spare cells | every cell within about 15 um of a group | partition 26 groups (312 cells), at most 14.5 um (17.9 um in the loop region); top 101 groups (1,212 cells), 14.9 um | the base partition's | the base partition's, 9 used |
| Port budgets | as at 800 MHz, 271 ps left at an admission pin | top met, port skew 21.4 ps; flat ports +0.7 ps setup at `charge_queue[7]`, +7.8 ps hold | the base top | the base top |
| Scan enable | timed in shift with the 5 ns budget | partition shift setup +3,221.6 ps; top shift setup +675.6 ps | partition +3,211.7 ps | the base top |
| SLVT share | 26.5% base, 28% with the late change | partition 4.12%, top 26.22% | partition 4.32% | as the base |
| Partition | the 800 MHz outline | 53.8% after routing, 19,874 placed cells with 312 spares | the base outline | as the base |
| Static IR drop | 1% each level, 2% in all | partition 0.54%, top 0.77%; split passed (1.309%) | partition 0.54%, top 0.77%; split passed (1.308%) | partition 0.54%, top 0.77%; split passed (1.309%) |
| Clock | slew at most 60 ps at TT | partition port skew 39.8 ps, slew 31.8 ps; top port skew 21.4 ps, slew 31.8 ps | partition port skew 40.2 ps, slew 48.8 ps | partition port skew 39.8 ps, slew 31.8 ps |
| Power | | 63.4 mW a partition; top 512.2 mW with its eight partitions | 63.4 mW a partition | 63.4 mW a partition |
| Bench | mutants 85% and 70% caught, coverage 90% | R10: partition 96.7% and 85.0%; top 96.7% and 90.0%; lines 99.5%, branches 98.6% at the top; the top's planted fault caught by `+test=limits` | R10: partition 93.3% and 85.0%; top 100% and 90.0%; fault caught | R10: partition 93.3% and 85.0%; top 96.7% and 90.0%; fault caught |
| Own checks | scan flush, reset check, cells, proof of the patch | scan flush (34 chains at the top, 4,804 shifts; 2,926 in the partition) and four-state reset check passed at both levels | proof of the patched layout, scan flush (2,988 shifts) and reset check passed | proof of the patched layout, scan flush and reset check passed |
| Open | nothing in `signoff/pending` | release run R10 passed; thin: top +0.7 / +2.9 ps | thin: loop +13.2 ps flat, top +0.7 / +2.9 ps | thin: top +0.7 / +2.9 ps; M5/M6 wire of 4 of the fix's nets excepted |

## What is open

- The tops are thinner than before: the 800 MHz tops +30.8 / +7.7 ps (V1 +78.4 / +4.4 ps) with
  flat ports at +25.2 ps at `charge_tag[26]`, and the 900 MHz tops +0.7 / +2.9 ps (V2 +2.8 /
  +4.8 ps, late change +2.8 / +4.3 ps), flat ports +0.7 ps at `charge_queue[7]`. The 900 MHz top's admission registers of
  partitions 0 and 1 still take 8 ps more hold margin in the routed hold repair (`runs/repairs.rst`).
  Both tops' SLVT shares rose with their new layouts, to 23.13% and 26.22% against the base
  revision's 26.5%.
- The 900 MHz late change keeps +30.3 ps at its partition's sign-off and +13.2 ps flat (release
  1.2's figures on the same layout, `runs/spares_metal.rst`); which spare cell or wire made its
  worse start against release 1.1 was not traced.
- The metal partitions route the fix's nets anew below M5, and the fix's own nets whose old wire
  reached M5 or M6 lose it there (7 nets at 800 MHz, 4 at 900 MHz), which the frozen check names
  as exceptions. Two tries to keep those wires failed.
- Spares: a spare flop sits beside the flop it follows, up to 52 um from its group in the
  partitions and up to 135 um at the tops; each partition holds 27 or 26 groups where about 20
  were planned.
- The pool size checks refuse more than they must: an allowance left above the refill level by a
  lowered low mark or chunk holds the least pool size at eight times it until its own partition
  borrows it down or the core is reset (design review RP-8). The grants in flight in the largest
  level change no verdict, so a mutant that drops them cannot be caught (RP-10).
- The table enable's mutant is caught in the base partition in some runs and not in others (V1,
  R8, R9 and the 900 MHz partition in W2 caught it, R7 and W1 on the same RTL did not: 96.7%
  and 93.3%); why the same mutant's run ends differently was not traced. Both figures are above
  the 85% bar.
- Verification: the `+test=underflow_clear` resets case fails on the unfixed RTL only through the
  first write served after the core reset; the table-enable mutant survives in the metal and
  late-change copies (power only, no activity check); the exhaustion check's design side was not
  seen to fail on its own. The reset sweep of `+test=resets` reached no acknowledge later than 3
  `clk_reg` cycles after the assertion that carried the access's own answer, so that branch of its
  check was exercised only with errors. The bench's runs took 46 to 83 s together in the sign-off
  simulator in W1 and W2, over its 40 s guide (a note, not a failure); `+test=limits`, which now
  runs both refill-stop parts, and the reset sweep are most of the growth.
- A top sign-off took 65 to 81 minutes in W1 and W2 beside another top, most of it in DRC. With
  two tops and two partitions running, a partition's gate-level estimators run passed its 20-minute
  limit (W2's first `kale_partition_900` run, which was run again alone beside one top), and with
  three tops the machine ran out of memory.

Noticed and left as they are:

- The layout flow's results move by up to 30 ps at the 900 MHz top's admission inputs with changes
  that do not touch those paths (`runs/grade_900.rst`); a build repeats exactly at the flow's fixed
  thread counts.
- Five mutants of logic shared by both revisions survive with written reasons, one of them (the
  table enable) without a test or proof (`runs/bench_mutants.rst`).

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
    make handoff             GDS, DEF, netlist, LEF, Liberty, SPEF and stand-alone SDC (a mode and corner each) of both levels of the three revisions (GRADE=900: build/handoff_900)
    make flat-timing         timing across both levels, each from its routed netlist and parasitics
    make ir-split            static IR drop of both levels against the 2% budget
    make routed-picture-kale_top  picture of the routed top

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, with the
fault check at the top, and the
function checks of the late change's partition, the exhaustion run on a refill that leaves out
its grants in flight at both grades (which must fail on the allowance bound), each RTL repair's test
on the sources before it (which must fail on that test's check), the reference model's own directed
cases and a bad one, the partition's flow through global placement
and scan stitching with its checks (constraints that match nothing, unconstrained endpoints,
macros, supplies) and the cases they must fail, the equivalence check of that netlist against the
RTL and its bad cases, `signoff run --early` on both levels, the floorplan and scan check with
its bad case, the bad cases of the IR split, of flat timing, of the late change's patch sources
and of its patch check, the metal fix's sources, their bad case, every bench run of the metal
revision at both grades' periods and the run against the unfixed RTL in which each of the fix's
four cases must fail, and the spare stage on the placed partition with the distance check and
its case with one group removed, which must fail. For the 900 MHz grade it places the partition,
compares its floorplan with
the 800 MHz one (and a case with one pin moved must fail), and runs `signoff run --early` on both
levels. It ends with a line of passed and failed steps.

`make signoff` (`scripts/signoff.sh`, with `SIGNOFF_ARGS` passed to every run) builds the three
revisions, runs the whole sign-off command on the six configurations, and then the project's checks
of what the command does not measure: cells, SLVT
share and utilization, the floorplan's gaps and pin edges, the spare distance at both levels, flat
timing with the admission loop and the ports, the IR split, the scan flush and four-state reset
check on every routed netlist, the proofs of the late change's and the metal revision's patched
layouts against their synthesized netlists (and a changed spare gate that must fail), and the
hand-off views. With `GRADE=900` it also compares each
level's outline, pins, macros and supply grid with the 800 MHz layouts. It keeps going after a
failure and ends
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
