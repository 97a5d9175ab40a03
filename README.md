# Kale-BRE

Kale-BRE is the buffer reservation engine of a 12.8 Tb/s shared-buffer switch. For every packet
it admits or refuses a charge of buffer cells against the queue's reserve, lends from a shared
pool up to the queue's loan cap, and takes reclaims back, one charge and one reclaim per cycle
in each of eight hardened partitions (four 400G ports, 256 queues each). The design is
SystemVerilog for ASAP7 at 800 MHz, with 72 SRAM macros in all.

![Routed top](runs/kale_top_routed.png)

Both levels of the base revision are routed and signed off: the partition's whole sign-off run
gives SIGNOFF PASS (run P11) and so does the top's (run T5), and the RTL is frozen (see the
specification, section RTL freeze). The late change (ECO) revision is not built yet.
`signoff/pending` lists no miss.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.rst`). Slack is sign-off's
on each routed level, with extracted parasitics and propagated clocks, the top timing each
partition by its Liberty view. Flat timing is the project's own run across both levels
(`make flat-timing`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz (1.25 ns) | partition setup +104.2 ps at SS, hold +6.9 ps at FF; top +76.2 ps, +6.6 ps; flat, between registers of both levels, +93.9 ps and +8.0 ps | P11 at a793dbf, T5 at 65b6353 |
| Admission loop in one cycle | at least 40 ps after routing (late-change room) | +93.9 ps at SS in the flat run over the 3,176 decision-register pins of all partitions | T5 at 65b6353 |
| Charge rate | 1.0 verdict per cycle per partition | 1.000 | bench `test=workload` in sign-off run T5 at 65b6353 |
| Verdict latency | at most 7 cycles | 6 (7 while an access holds the skid) | bench `test=workload` in sign-off run T5 at 65b6353 |
| Admission port budgets | 810 ps in and out | met at the top: inputs +76.2 ps setup (`charge_valid[1]`), outputs +181.3 ps (`verdict_tag[57]`) at SS | T5 at 65b6353 |
| Reclaim, pool status, register port | 560 ps, 500 ps, 5 ns | met at the top: no path under +76.2 ps setup at SS; worst hold +6.6 ps at FF (`reclaim_queue[20]`), outputs +33.2 ps | T5 at 65b6353 |
| SLVT share | at most 28% (26.5% in the base revision) | partition 2.67%, top 11.86% of routed cells | P11 at a793dbf, T5 at 65b6353 |
| Partition utilization | 52%, near-square | 51.9% placed, 56.9% routed, die 111.24 x 111.24 um | P5 at a9051fc, P11 at a793dbf |
| Top outline | two rows of four, gaps at most 12 um | 491.78 x 254.61 um, widest gap 11.88 um | T5 at 65b6353 |
| Routing layers | M1-M6 partition, M1-M7 top | partition on M1-M6, top on M1-M7, no router violation, DRC and LVS passed | P11 at a793dbf, T5 at 65b6353 |
| Static IR drop | 2% per rail (1% each level) | partition 0.49%, top 0.69% (VDD), 1.17% in all (`make ir-split`) | P11 at a793dbf, T5 at 65b6353 |
| Cells | 21,000 partition, 12,000 top | partition 25,665 routed (15,851 at synthesis), top 17,640 routed (7,441 at synthesis), 134,197 in all at synthesis | P11 at a793dbf, T5 at 65b6353 |
| Clock | slew at most 60 ps at TT | partition 53.4 ps, skew 78.6 ps; top 26.9 ps, port skew 13.6 ps; `clk_core` over both levels 542.6 to 637.1 ps at SS | P11 at a793dbf, T5 at 65b6353 |
| Power | 2.0 mW a ledger macro, 1.0 mW the table | 56.5 mW a partition, 456.7 mW the block on the workload | P11 at a793dbf, T5 at 65b6353 |
| Bench | mutants 85% and 70% caught; coverage 90% | top 93.3% and 85.0% of mutants; 99.4% of lines and 98.2% of branches, no exclusion | T5 at 65b6353 |
| Late change (ECO) | hold-off flag, both revisions signed off | open: not built | none yet |

## Building

The project needs the machine's EDA tools (synthesis, the router, the simulator and the
equivalence checker are named in `tools/README.rst`), OpenROAD for pictures, Verilator, and the
`signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.
The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

    make ci                  the test command: what continuous integration runs
    make signoff             both levels to GDS, the sign-off command on each, and the own checks
    make gds-kale_partition  the routed partition and its GDS (then make abstract for its views)
    make gds-kale_top        the routed top and its GDS, after the partition's views
    make handoff             GDS, DEF, netlist, LEF, Liberty, SPEF and SDC of both levels
    make flat-timing         timing across both levels, each from its routed netlist and parasitics
    make ir-split            static IR drop of both levels against the 2% budget
    make routed-picture-kale_top  picture of the routed top

`make ci` runs `signoff run --only lock,design,bench,mutants` on both levels, the partition's
flow through global placement and scan stitching with its checks (constraints that match
nothing, unconstrained endpoints, macros, supplies) and the cases they must fail, the
equivalence check of that netlist against the RTL and its bad cases, `signoff run --early` on
both levels, the floorplan and scan check with its bad case, and the bad cases of the IR split
and of flat timing, which builds both levels to their routed netlists. It ends with a line of
passed and failed steps.

`make signoff` (`scripts/signoff.sh`) runs the whole sign-off command on each level and then the
project's checks of what the command does not measure across the levels: cells, SLVT share and
utilization of each level, the floorplan's gaps and pin edges, flat timing with the admission
loop and the clock arrival over both levels, the IR split, and the scan flush and four-state
reset check on both routed netlists. It keeps going after a failure and ends with the steps
that failed.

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
| `signoff/`, `designs/` | sign-off configurations, the specification's locked limits, design descriptions, `signoff/pending` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the runs table and a record of each run that decided something |
