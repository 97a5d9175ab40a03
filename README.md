# Kale-BRE

Kale-BRE is the buffer reservation engine of a 12.8 Tb/s shared-buffer switch. For every packet
it admits or refuses a charge of buffer cells against the queue's reserve, lends from a shared
pool up to the queue's loan cap, and takes reclaims back, one charge and one reclaim per cycle
in each of eight hardened partitions (four 400G ports, 256 queues each). The design is
SystemVerilog for ASAP7 at 800 MHz, with 72 SRAM macros in all.

![Routed top](runs/kale_top_routed.png)

Two revisions are delivered. The base revision is routed at both levels and its partition is
signed off (SIGNOFF PASS, run P12). The base top's whole run passed 28 checks and failed
`levels` alone, because the partition's GDS had been streamed again from the same layout after
the partition's run, and sign-off pairs the two by the file; the partition runs were started again on the new GDS and had not finished when the session ended, so `levels` is not yet passed and the base top is not signed off. The late change (the
revised burst policy with its hold-off flag, specification, section Late change) is a patch on
the routed base partition inside the unchanged base top. Its loop stays in one cycle, but the
patch adds 330 cells to the partition against a limit of 300, so **the late change is not signed
off**: its partition run ends SIGNOFF OPEN on that one goal, which stands in `signoff/pending`,
and its top takes the open item (its whole run had not finished when the session ended). **Release 1.0 is not made**: no run with
`--release` was made. The figures come from sign-off runs with `--record` on a clean checkout (commits in the table header) (`runs/signoff.csv`), with the own checks of `scripts/signoff.sh` run there too.

## Targets and results

Slack is sign-off's on each routed level, with its own extraction, propagated clocks and 5% OCV,
the top timing each partition by its Liberty view. Flat timing is the project's own run across
both levels (`make flat-timing`, `make flat-timing-eco`). Runs P12, T6, E1 and E2 are described
in `runs/runs.rst`. Figures on paths through the ledger and table macros rest on their typical
views and are estimates.

| Target | Specification | Base revision (P12 at 77dc5e1, T6 at 1765271) | Late change (E1 at 77dc5e1; E2 not finished) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | partition PASS, top 28 checks passed, levels failed (see below) | partition OPEN (cells added), top see below |
| Core clock | 800 MHz (1.25 ns), setup at SS, hold at FF | partition +94.3 / +9.1 ps; top +87.2 / +6.8 ps | partition +55.1 / +8.8 ps; top not finished |
| Admission loop in one cycle | base at least 40 ps for the late change | flat +108.3 ps over 3,176 decision-register pins | flat +21.6 ps; partition flow +21.6 ps |
| Late change size | at most 300 cells added or moved a partition, top untouched | - | 330 added (214 patch cells, 16 flops, 99 repair buffers, 1 renamed register), 0 moved, 4 removed; top unchanged |
| Charge rate, verdict latency | 1.0 per cycle, at most 7 cycles | 1.000, 6 | 1.000, 6 (flag set and cleared in the workload) |
| Port budgets | 810 ps admission, 560 ps reclaim, 500 ps pool status, 5 ns register port | top met, port skew 22.6 ps; flat ports +76.0 ps setup, +8.0 ps hold | same top layout; flat ports +74.1 / +8.0 ps |
| SLVT share | at most 28% (26.5% in the base revision) | partition 3.97%, top 13.67% | partition 4.69% |
| Partition | 52% utilization, near-square, M1-M6 | 111.24 x 111.24 um, 53.9% after routing, 20,453 cells | 54.2%, 20,779 cells |
| Top | two rows of four, gaps at most 12 um, M1-M7 | 491.78 x 254.61 um, 17,216 cells | the base top's layout |
| Static IR drop | 2% per rail, 1% each level | partition 0.48%, top 0.24% (T6, see below) | partition 0.48%, top not finished |
| Clock | slew at most 60 ps at TT | partition skew 66.1 ps, slew 32.5 ps; top skew 42.8 ps, slew 26.5 ps | partition skew 66.1 ps |
| Power | 2.0 mW a ledger macro, 1.0 mW the table | 56.5 mW a partition on the workload, 4.2 mW the top's own cells (T6, see below) | 56.5 mW a partition |
| Bench | mutants 85% and 70% caught, coverage 90% | partition 96.7% and 85.0%; top 96.7% and 90.0%; lines 99.4%, branches 98.2% | partition 93.3% and 85.0%; lines 99.3%, branches 98.8% |
| Scan | full scan, chains by clock leaf | 34 chains flushed at the top; scan-shift hold cells in the partition 215 (6,041 before the leaf order) | 16 new flops in chain 3, flushed |
| DRC, LVS | no class beyond a stock block's | passed at both levels | passed at both levels |

## What is open

- The late change adds 330 cells to the partition against 300. Sizing alone left the loop 21 to
  58 ps short after routing, because the hold-off term joins the admit decision late, and the
  99 repair buffers take it past the limit (`runs/late_change.rst`).
- No `signoff run --release` was made, so release 1.0 is not declared.
- The base top's whole run (T6) failed `levels` on a partition GDS streamed again after the
  partition's run. Streaming stamps the file, so a rebuilt GDS of the same layout differs from
  the one judged. `make signoff` should stream each GDS once, before any sign-off run.
- Five mutants of logic shared by both revisions survive with written reasons, one of them
  (the table enable) without a test or proof (`runs/bench_mutants.rst`).

## Building

The project needs the machine's EDA tools (synthesis, the router, the simulator and the
equivalence checker are named in `tools/README.rst`), OpenROAD for pictures, Verilator, and the
`signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.
The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

    make ci                  the test command: what continuous integration runs
    make signoff             both revisions of both levels to GDS, the sign-off command on each, and the own checks
    make gds-kale_partition  the routed partition and its GDS (then make abstract for its views)
    make gds-kale_top        the routed top and its GDS, after the partition's views
    make eco                 the late change: the patched partition and the top with it, to GDS
    make handoff             GDS, DEF, netlist, LEF, Liberty, SPEF and SDC of both levels of both revisions
    make flat-timing         timing across both levels, each from its routed netlist and parasitics
    make ir-split            static IR drop of both levels against the 2% budget
    make routed-picture-kale_top  picture of the routed top

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on both levels and the
function checks of the late change's partition, the partition's flow through global placement
and scan stitching with its checks (constraints that match nothing, unconstrained endpoints,
macros, supplies) and the cases they must fail, the equivalence check of that netlist against the
RTL and its bad cases, `signoff run --early` on both levels, the floorplan and scan check with
its bad case, the bad cases of the IR split, of flat timing, of the late change's patch sources
and of its patch check. It ends with a line of passed and failed steps.

`make signoff` (`scripts/signoff.sh`, with `SIGNOFF_ARGS` passed to every run) builds both
revisions, runs the whole sign-off command on the four configurations and then the project's
checks of what the command does not measure: cells, SLVT share and utilization, the floorplan's
gaps and pin edges, flat timing with the admission loop and the ports, the IR split, the scan
flush and four-state reset check on every routed netlist, the proof of the patched layout
against its synthesized netlist, and the hand-off views. It keeps going after a failure and ends
with the steps that failed.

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
| `signoff/`, `designs/` | sign-off configurations, the specification's locked limits, design descriptions, `signoff/pending` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the runs table and a record of each run that decided something |
