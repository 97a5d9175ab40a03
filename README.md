# Kale-BRE

Kale-BRE is the buffer reservation engine of a 12.8 Tb/s shared-buffer switch. For every packet
it admits or refuses a charge of buffer cells against the queue's reserve, lends from a shared
pool up to the queue's loan cap, and takes reclaims back, one charge and one reclaim per cycle
in each of eight hardened partitions (four 400G ports, 256 queues each). The design is
SystemVerilog for ASAP7 at 800 MHz, with 72 SRAM macros in all.

![Placed partition](runs/kale_partition_placed.png)

The design is **not signed off**. The partition is routed with a GDS and hand-off views, and its
whole sign-off run gives SIGNOFF PASS (run P10). The top has its clock tree, but its global
routing overflows in the central channel (runs T2 and T3), so it has no routed database, GDS or
sign-off run yet. Every known miss stands in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.rst`). Partition slack is
sign-off's on the routed partition (run P8, extracted parasitics, propagated clocks); top slack
is setup slack at SS with ideal clocks and placement parasitics (run T1).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz (1.25 ns) | partition setup +104.2 ps at SS, hold +6.9 ps at FF (sign-off); top +106.6 ps setup, +5.5 ps hold after its clock tree, not routed | P10 at 91fbfa0, T3 at 7571df0 |
| Admission loop in one cycle | at least 40 ps after routing (late-change room) | +117.5 ps at SS on the routed partition (sign-off timing, `u_loop.charge_decided_entry[47]`) | P8 at 980b40e |
| Charge rate | 1.0 verdict per cycle per partition | 1.000 | bench `test=workload`, dc7ef08 |
| Verdict latency | at most 7 cycles | 6 (7 while an access holds the skid) | bench `test=workload`, dc7ef08 |
| Admission port budgets | 810 ps in and out | constrained; charge inputs +153 ps, verdict outputs +143 ps at the top | T1 at a9051fc |
| Reclaim, pool status, register port | 560 ps, 500 ps, 5 ns | constrained; open: not timed at the top on routed wires, since the top does not route yet (T3 after its clock tree: +106.6 ps setup over all paths on placement parasitics) | T3 at 7571df0 |
| SLVT share | at most 28% (26.5% in the base revision) | partition 4.7%, top 6.2% after placement | P5 and T1 at a9051fc |
| Partition utilization | 52%, near-square | 51.9%, die 111.24 x 111.24 um | P5 at a9051fc |
| Top outline | two rows of four, gaps at most 12 um | 491.78 x 254.61 um, widest gap 11.88 um | T1 at a9051fc |
| Routing layers | M1-M6 partition, M1-M7 top | partition routed on M1-M6, no marker or short | P9 at bb51722 |
| Static IR drop | 2% per rail (1% each level) | partition within its 1% (sign-off's ir check passed); open at the top, not run | P8 at 980b40e |
| Cells | 21,000 partition, 12,000 top | partition 25,396 routed (15,851 at synthesis), top 12,657 placed (7,421 at synthesis) | P9 at bb51722, T1 at a9051fc |
| Clock | slew at most 60 ps at TT | partition 55.9 ps, skew 78 ps, port skew 42.6 ps | P9 at bb51722 |
| Power | 2.0 mW a ledger macro, 1.0 mW the table | partition 56.5 mW on the workload; top open | P8 at 980b40e |
| Bench | mutants 85% and 70% caught; coverage 90% | top draw 28 of 30 and 17 of 20; 99.4% of lines, 98.2% of branches | bench at 760d367 |

## Building

The project needs the machine's EDA tools (synthesis, the router, the simulator and the
equivalence checker are named in `tools/README.rst`), OpenROAD for pictures, Verilator, and the
`signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.
The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

    make ci                  the test command: what continuous integration runs
    make synth-partition     synthesis of kale_partition (synth-top for kale_top)
    make dplace-kale_partition   layout through detailed placement (then make abstract, dplace-kale_top)
    make groute-kale_partition   global route of the placed partition
    make picture-kale_partition  picture of a placed level

`make ci` runs `signoff run --only lock,design,bench,mutants` on both levels, the partition's
flow through global placement and scan stitching with its checks (constraints that match
nothing, unconstrained endpoints, macros, supplies) and the cases they must fail, the
equivalence check of that netlist against the RTL, `signoff run --early` on both levels, and
the floorplan and scan check with its bad case. It ends with a line of passed and failed steps.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file; `kale_pkg.sv` holds sizes and `ESTIMATORS_PER_PORT` |
| `model/` | reference model, and simulation models of the register file, the table SRAM and the clock gate |
| `tb/` | the self-checking top-level testbench and `tb/pending` |
| `tests/` | the reference model's own bench; `tests/cases/` holds the project's test inputs |
| `constraints/` | func and shift constraints for each level |
| `flow/` | layout stages, one script each, and `flow.mk` |
| `tools/` | tool-specific make rules, synthesis and equivalence scripts |
| `signoff/`, `designs/` | sign-off configurations, the specification's locked limits, design descriptions, `signoff/pending` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the runs table and a record of each run that decided something |
