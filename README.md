# Kale-BRE

Kale-BRE is the buffer reservation engine of a 12.8 Tb/s shared-buffer switch. For every packet
it admits or refuses a charge of buffer cells against the queue's reserve, lends from a shared
pool up to the queue's loan cap, and takes reclaims back, one charge and one reclaim per cycle
in each of eight hardened partitions (four 400G ports, 256 queues each). The design is
SystemVerilog for ASAP7 at 800 MHz, with 72 SRAM macros in all.

![Routed top](runs/kale_top_routed.png)

Two revisions are delivered: the base revision, and the late change (the revised burst policy
with its hold-off flag, specification, section Late change), a patch of 181 cells and 16 flops on the routed
base partition inside the unchanged base top. **All four configurations give SIGNOFF PASS** in
one `SIGNOFF_ARGS=--record make signoff` on a clean checkout at f2d06ff (runs P13, T7, E3, E4),
with every own check of `scripts/signoff.sh` passed there too. **Release 1.0 is commit 7d2eb6a**: one
`SIGNOFF_ARGS=--release make signoff` on a clean checkout of it gave SIGNOFF PASS on all four
configurations with the release bars (nothing open, every figure within 2% of the record), and
every own check passed (run R1 in `runs/runs.rst`).
The figures below come from the recorded run at f2d06ff (`runs/signoff.csv`, `runs/runs.rst`).

## Targets and results

Slack is sign-off's on each routed level, with its own extraction, propagated clocks and 5% OCV,
the top timing each partition by its Liberty view. Flat timing is the project's own run across
both levels (`make flat-timing`, `make flat-timing-eco`). Figures on paths through the ledger and
table macros rest on their typical views and are estimates.

| Target | Specification | Base revision (P13, T7 at f2d06ff) | Late change (E3, E4 at f2d06ff) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | partition PASS (28 checks), top PASS (29) | partition PASS (29), top PASS (30) |
| Core clock | 800 MHz (1.25 ns), setup at SS, hold at FF | partition +94.3 / +9.1 ps; top +87.2 / +6.8 ps | partition +43.7 / +9.1 ps; top +87.2 / +6.8 ps |
| Admission loop in one cycle | base at least 40 ps for the late change | flat +108.3 ps over 3,176 decision-register pins | flat +22.5 ps; the partition's worst path at sign-off, +43.7 ps |
| Late change size | at most 300 cells added or moved a partition, top untouched | - | 198 added (181 patch cells, 16 flops and the flag register under its new name, since sign-off counts cells by instance name; repair sized 8 and added none), 0 moved, 3 removed (2 gates and the register's old name); top: 0 added, removed or moved |
| Charge rate, verdict latency | 1.0 per cycle, at most 7 cycles | 1.000, 6 | 1.000, 6 (flag set and cleared in the workload) |
| Port budgets | 810 ps admission, 560 ps reclaim, 500 ps pool status, 5 ns register port | top met, port skew 22.6 ps; flat ports +76.0 ps setup, +8.0 ps hold | same top layout; flat ports +75.4 / +8.0 ps |
| SLVT share | at most 28% (26.5% in the base revision) | partition 3.97%, top 14.14% | partition 4.21% |
| Partition | 52% utilization, near-square, M1-M6 | 111.24 x 111.24 um, 53.9% after routing, 20,453 cells | 54.1%, 20,648 cells |
| Top | two rows of four, gaps at most 12 um, M1-M7 | 491.78 x 254.61 um, 17,216 cells | the base top's layout |
| Static IR drop | 2% per rail, 1% each level | partition 0.48%, top 0.69% (VDD) | partition 0.48%, top 0.69% |
| Clock | slew at most 60 ps at TT | partition port skew 33.5 ps, slew 32.5 ps; top port skew 22.6 ps, slew 26.5 ps | partition port skew 33.9 ps, slew 32.9 ps |
| Power | 2.0 mW a ledger macro, 1.0 mW the table | 56.5 mW a partition on the workload; 456.3 mW the top with its eight partitions | 56.5 mW a partition; 456.2 mW the top |
| Bench | mutants 85% and 70% caught, coverage 90% | partition 96.7% and 85.0%; top 96.7% and 90.0%; lines 99.4%, branches 98.2% | partition 93.3% and 85.0%; top 100% and 90.0%; lines 99.3%, branches 98.8% |
| Scan | full scan, chains by clock leaf | 34 chains flushed at the top; scan-shift hold cells in the partition 215 (6,041 before the leaf order; P12 at 77dc5e1, same layout as P13, `runs/scan_order.rst`) | 16 new flops in chain 3, flushed |
| DRC, LVS | no class beyond a stock block's | passed at both levels | passed at both levels |

## What is open

Nothing stands in `signoff/pending`. Noticed and left as they are:

- The late change's loop keeps +22.5 ps flat and +43.7 ps at the partition's sign-off, against
  +108.3 ps in the base: the hold-off term joins the admit decision late, at a rectification
  point whose gates repair sized (`runs/late_change.rst`).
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
