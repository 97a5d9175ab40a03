# Kale-BRE

Kale-BRE is the buffer reservation engine of a 12.8 Tb/s shared-buffer switch. For every packet
it admits or refuses a charge of buffer cells against the queue's reserve, lends from a shared
pool up to the queue's loan cap, and takes reclaims back, one charge and one reclaim per cycle
in each of eight hardened partitions (four 400G ports, 256 queues each). The design is
SystemVerilog for ASAP7 at 800 MHz, with 72 SRAM macros in all.

![Routed 800 MHz top, run V1](runs/kale_top_v1_routed.png)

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

**State.** The design was repaired after release 1.2 (section Repairs after release 1.2), and
every layout was built again from an empty folder on a clean clone and signed off configuration by
configuration in runs V1 (800 MHz) and V2 (900 MHz), with the own checks of `make signoff`
(`runs/repairs.rst`). All twelve configurations, the partition and the top of the base revision,
the late change and the metal revision at both grades, gave SIGNOFF PASS, and `signoff/pending`
is empty. The 800 MHz grade's release run (R7, `SIGNOFF_ARGS=--release make signoff` on a new
clean checkout of 99aa034) gave SIGNOFF PASS with the release bars on its six configurations,
each within 2% of the recorded figures, and every own check passed; the 900 MHz grade's release
run has not been made (section What is open). Release 1.2 is commit 7f68537 (runs R5 and R6,
`runs/runs.rst`), release 1.1 commit 6bfee8f and release 1.0 commit 7d2eb6a.

## Repairs after release 1.2

Three faults in the top's RTL, an untimed scan enable and hand-off constraints that could not be
read elsewhere were mended together (`runs/repairs.rst`, design review RP-1 to RP-7):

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
The partitions' RTL did not change, and their six layouts were rebuilt byte for byte. The tops of
both grades were laid out again; no ECO or metal script became unused.

| Configuration | Run | Verdict (checks) | Setup / hold (ps) | Release 1.2 (R5, R6) |
|---|---|---|---|---|
| `kale_partition` | V1 | PASS (28) | +92.2 / +7.5 | +92.2 / +7.5, the same layout |
| `kale_partition_eco` | V1 | PASS (29) | +65.6 / +7.5 | +65.6 / +7.5, the same layout |
| `kale_partition_metal` | V1 | PASS (29) | +92.2 / +7.4 | +92.2 / +7.4, the same layout |
| `kale_top` | V1 | PASS (29) | +78.4 / +4.4 | +91.3 / +5.7 |
| `kale_top_eco` | V1 | PASS (30) | +78.4 / +4.4 | PASS |
| `kale_top_metal` | V1 | PASS (30) | +78.4 / +4.4 | PASS |
| `kale_partition_900` | V2 | PASS (28) | +100.2 / +7.7 | +100.2 / +7.7, the same layout |
| `kale_partition_900_eco` | V2 | PASS (29) | +30.3 / +8.6 | +30.3 / +8.6, the same layout |
| `kale_partition_900_metal` | V2 | PASS (29) | +94.8 / +8.2 | +94.8 / +8.2, the same layout |
| `kale_top_900` | V2 | PASS (29) | +2.8 / +4.8 | +3.0 / +1.1 |
| `kale_top_900_eco` | V2 | PASS (30) | +2.8 / +4.3 | PASS |
| `kale_top_900_metal` | V2 | PASS (30) | +2.8 / +4.8 | PASS |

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
figure is from V1 (sign-off with `--record` and the own checks on one clean clone, commits f2acdfb
to 59810ae), except those marked R5: release 1.2's run at 7f68537 on the same partition layouts,
for what V1 did not run. The top's late change and metal revisions are the base top with the
changed partition, and each passed its own sign-off in V1 with the base top's slack. The release
run R7 (commit 99aa034, clean checkout, release bars) measured every V1 figure below again with
the same value, except the base partition's mutants caught (93.3% against V1's 96.7%: the table
enable's mutant, which survives in the late-change and metal copies, survived there too), and drew
the same picture of the top.

| Target | Specification | Base revision (V1) | Late change (V1) | Metal fix (V1) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | partition PASS (28 checks), top PASS (29) | partition PASS (29), top PASS (30) | partition PASS (29), top PASS (30) |
| Core clock | 800 MHz (1.25 ns), setup at SS, hold at FF | partition +92.2 / +7.5 ps; top +78.4 / +4.4 ps | partition +65.6 / +7.5 ps; top +78.4 / +4.4 ps | partition +92.2 / +7.4 ps; top +78.4 / +4.4 ps |
| Admission loop in one cycle | base at least 40 ps for the late change | flat +96.4 ps over 3,176 decision-register pins | flat +79.6 ps over 3,296 pins | flat +96.1 ps over 3,176 pins |
| Late change size | at most 300 cells added or moved a partition, top untouched | - | 207 added as sign-off counts them, 7 removed, 0 moved (R5, the same layout) | - |
| Fix in metal | spares only: no cell added, removed, resized or moved; fill kept | - | - | 8 spares connected, 18 pins moved, 22 nets rerouted; masks M1-M4 and V1-V3, and on M5, M6 and V4-V6 only the wire of 7 excepted nets (R5, the same layout) |
| `UNDERFLOW` write | cleared by a write (metal revision) | read-only | read-only | `+test=underflow_clear`, four cases, pass; each fails on the base |
| Spare cells | every cell within about 15 um of a group | partition 27 groups (324 cells), at most 14.8 um (17.3 um in the loop region); top 98 groups (1,176 cells), 15.0 um | the base partition's | the base partition's, 8 used |
| Charge rate, verdict latency | 1.0 per cycle, at most 7 cycles | 1.000, 6 | 1.000, 6 | 1.000, 6 (R5) |
| Port budgets | 810 ps admission, 560 ps reclaim, 500 ps pool status, 5 ns register port | top met, port skew 27.7 ps; flat ports +81.8 ps setup, +8.1 ps hold | the base top | the base top |
| Scan enable | timed in shift with the 5 ns budget | partition shift setup +3,148.5 ps, top +865.5 ps; hold +7.5 and +4.4 ps | partition +3,151.0 ps | the base top |
| SLVT share | at most 28% (26.5% in the base revision) | partition 1.53%, top 11.72% | partition 1.57% | as the base |
| Partition | 52% utilization, near-square, M1-M6 | 111.24 x 111.24 um, 53.5% after routing, 19,635 placed cells with 324 spares | the base outline | as the base |
| Top | two rows of four, gaps at most 12 um, M1-M7 | 491.78 x 254.61 um, 19,218 placed cells with 1,176 spares | the base top | the base top |
| Static IR drop | 2% per rail, 1% each level | partition 0.49%, top 0.69% (VDD); split passed | partition 0.49%, top 0.69%; split passed | partition 0.49%, top 0.69%; split passed (1.180%) |
| Clock | slew at most 60 ps at TT | partition port skew 36.4 ps, slew 32.4 ps; top port skew 27.7 ps, slew 30.7 ps | partition 35.8 ps, slew 35.1 ps | partition 35.5 ps, slew 32.4 ps (R5) |
| Power | 2.0 mW a ledger macro, 1.0 mW the table | 56.6 mW a partition on the workload; 456.9 mW the top with its eight partitions | 56.6 mW a partition | 56.6 mW a partition (R5) |
| Bench | mutants 85% and 70% caught, coverage 90% | partition 96.7% and 85.0% (93.3% in R7, where the table-enable mutant survived); top 96.7% and 85.0%; lines 99.4%, branches 98.3% at the top | partition 93.3% and 85.0% | partition 93.3% and 85.0% (R5) |
| Scan | full scan, chains by clock leaf | 34 chains flushed at the top (4,772 shifts), 4 in the partition (2,930); each spare flop on its leaf's chain | 31 new flops on their leaves' chains (2,962 shifts) | the base chains (2,930 shifts) |
| DRC, LVS | no class beyond a stock block's | passed at both levels | passed at both levels | passed at both levels |
| Open | nothing in `signoff/pending` | none | none | M5/M6 wire of 7 of the fix's nets excepted |

## Targets and results, 900 MHz

Every figure is from V2 (the same clone as V1, commits d0e604d to 59810ae), except those marked
R6: release 1.2's run at 7f68537 on the same partition layouts, for what V2 did not run
(`runs/repairs.rst`, `runs/spares_metal.rst`, `runs/grade_900.rst`, `runs/late_change_900.rst`).

![Routed 900 MHz top, run V2](runs/kale_top_900_v2_routed.png)

| Target | Specification | Base revision (V2) | Late change (V2) | Metal fix (V2) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | partition PASS (28 checks), top PASS (29) | partition PASS (29), top PASS (30) | partition PASS (29), top PASS (30) |
| Core clock | 900 MHz (1.111 ns) | partition +100.2 / +7.7 ps; top +2.8 / +4.8 ps | partition +30.3 / +8.6 ps (the loop); top +2.8 / +4.3 ps | partition +94.8 / +8.2 ps; top +2.8 / +4.8 ps |
| Admission loop in one cycle | base margin covers the late change | flat +98.9 ps | flat +13.2 ps over 3,296 pins | flat +98.9 ps |
| Late change size | at most 300 cells added or moved | - | 231 added as sign-off counts them, 8 removed, 0 moved (R6, the same layout) | - |
| Fix in metal | spares only | - | - | 9 spares connected, 20 pins moved, 22 nets rerouted; on M5, M6 and V4-V6 only the wire of 4 excepted nets (R6, the same layout) |
| Floorplan | the 800 MHz grade's outline, pins, macros and grid | both levels equal to the 800 MHz ones (`make check-grade-floorplan`) | the base layout | the base layout |
| Spare cells | every cell within about 15 um of a group | partition 26 groups (312 cells), at most 14.5 um (17.9 um in the loop region); top 98 groups (1,176 cells), 14.8 um | the base partition's | the base partition's, 9 used |
| Port budgets | as at 800 MHz, 271 ps left at an admission pin | top met, port skew 20.0 ps; flat ports +0.3 ps setup at `charge_tag[15]`, +8.2 ps hold | the base top | the base top |
| Scan enable | timed in shift with the 5 ns budget | partition shift setup +3,221.6 ps; top shift setup +726.5 ps | the base partition's | the base top |
| SLVT share | 26.5% base, 28% with the late change | partition 4.12%, top 21.25% | partition 4.32% | as the base |
| Partition | the 800 MHz outline | 53.8% after routing, 19,874 placed cells with 312 spares | the base outline | as the base |
| Static IR drop | 1% each level, 2% in all | partition 0.54%, top 0.77%; split passed (1.309%) | partition 0.54%, top 0.77%; split passed (1.308%) | partition 0.54%, top 0.77%; split passed (1.309%) |
| Clock | slew at most 60 ps at TT | partition port skew 39.8 ps, slew 31.8 ps; top port skew 20.0 ps, slew 27.5 ps | partition port skew 40.2 ps, slew 48.8 ps | partition port skew 39.8 ps, slew 31.8 ps |
| Power | | 63.4 mW a partition; top 512.2 mW with its eight partitions | 63.4 mW a partition (R6) | 63.4 mW a partition (R6) |
| Bench | mutants 85% and 70% caught, coverage 90% | partition 93.3% and 85.0%; top 96.7% and 90.0% | partition 93.3% and 85.0% | partition 93.3% and 85.0% |
| Own checks | scan flush, reset check, cells, proof of the patch | scan flush (34 chains at the top, 4,766 shifts; 2,926 in the partition) and four-state reset check passed at both levels | proof of the patched layout, scan flush (2,988 shifts) and reset check passed | proof of the patched layout, scan flush and reset check passed |
| Open | nothing in `signoff/pending` | thin: top +2.8 / +4.8 ps | thin: loop +13.2 ps flat, top +2.8 / +4.3 ps | thin: top +2.8 / +4.8 ps; M5/M6 wire of 4 of the fix's nets excepted |

## What is open

- The release of the repaired design is not complete. R7, the 800 MHz grade's release run on a
  new clean checkout of 99aa034, gave SIGNOFF PASS with the release bars on all six
  configurations, the record check passing in each and every final DEF equal to V1's
  (`runs/repairs.rst`, section Release run R7); its own checks and hand-off views passed, and
  it ended "signoff: no failures" after 203 minutes. The 900 MHz grade's release run was
  not started, since the plan runs one top at a time and its three tops would have followed R7's.
- The 900 MHz top is thin: top +2.8 / +4.8 ps, and its admission registers of partitions 0 and 1 take 8 ps
  more hold margin in the routed hold repair, because sign-off counts the port budgets from a
  reference register 54 ps ahead of them at FF that the router's timer does not choose
  (`runs/repairs.rst`). Flat timing of its ports reads +0.3 ps of setup at `charge_tag[15]`.
- The 900 MHz late change keeps +30.3 ps at its partition's sign-off and +13.2 ps flat (release
  1.2's figures on the same layout, `runs/spares_metal.rst`); which spare cell or wire made its
  worse start against release 1.1 was not traced.
- The metal partitions route the fix's nets anew below M5, and the fix's own nets whose old wire
  reached M5 or M6 lose it there (7 nets at 800 MHz, 4 at 900 MHz), which the frozen check names
  as exceptions. Two tries to keep those wires failed.
- Spares: a spare flop sits beside the flop it follows, up to 52 um from its group in the
  partitions and up to 135 um at the tops; the 800 MHz top's spares are 6.1% of its placed cells, and each
  partition holds 27 or 26 groups where about 20 were planned.
- With `POOL_SIZE` below 8 x (`REFILL_LOW` + `REFILL_CHUNK`), one partition can be left with an
  allowance smaller than its borrows while the others hold the pool and nothing is lent, until
  `POOL_SIZE` is raised or the core is reset (design review RP-4). The specification gives this as
  a rule for software; the RTL has no path that returns allowance.
- The table enable's mutant is caught in the base partition in some runs and not in others (V1
  caught it, R7 on the same RTL and bench did not: 96.7% and 93.3%); why the same mutant's run
  ends differently was not traced. Both figures are above the 85% bar.
- Verification: the `+test=underflow_clear` resets case fails on the unfixed RTL only through the
  first write served after the core reset; the table-enable mutant survives in the metal and
  late-change copies (power only, no activity check); the exhaustion check's design side was not
  seen to fail on its own. The reset sweep of `+test=resets` reached no acknowledge later than 3
  `clk_reg` cycles after the assertion that carried the access's own answer, so that branch of its
  check was exercised only with errors. The bench's runs took 42 to 67 s together in
  the sign-off simulator in the twelve runs of V1 and V2, over its 40 s guide (a note, not a
  failure); the reset sweep is most of the growth.
- A top sign-off took 41 to 94 minutes in V1 and V2, most of it in DRC, depending on the machine's load.

Noticed and left as they are:

- The layout flow's results move by up to 30 ps at the 900 MHz top's admission inputs with changes
  that do not touch those paths (`runs/grade_900.rst`); a build repeats exactly at the flow's fixed
  thread counts.
- Five mutants of logic shared by both revisions survive with written reasons, one of them (the
  table enable) without a test or proof (`runs/bench_mutants.rst`).
- The 900 MHz top's SLVT share rose from 16.40% to 21.25% with its new layout, within 26.5%.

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

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on both levels and the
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
