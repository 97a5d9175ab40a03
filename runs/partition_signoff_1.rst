Partition sign-off, first run
=============================

``signoff run signoff/kale_partition.toml --only logic,timing,layout,decks -j 4`` on the routed
partition of run P8 (commit 980b40e), 16 minutes. The function group (bench, coverage,
mutants, gate simulation) was left out of this run, since the bench was being extended at the
same time.

::

   PASS  size         2 of 2 items passed        note: the design has 15845 of the 42000 cells planned
   PASS  grid         7 of 7 items passed
   OPEN  lvs          6 of 7 items passed        fail shorts: 6 shorts
   PASS  placement    4 of 4 items passed
   PASS  crossings    2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        34 of 36 items passed      fail hold/func/FF: -0.00383 ns, scan_in[2] to u_config.cfg_rdata[12]$_DFF_P_/SI
   PASS  macros       11 of 11 items passed
   OPEN  routing      4 of 14 items passed       fail rules/Metal_Spacing/M4: 466 ... VDD and _05905_ at 55.517 11.172 um
   PASS  exceptions, constrained, sdc
   OPEN  clocks       8 of 10 items passed       fail slew/func/TT: 63.123 ps (at most 60), 13 of 5774 pins over
   figures: die_area_um2=12374 cell_area_um2=4039.5 wire_length_um=2.4489e+05 power_mw=56.483
            setup_slack_ns=0.11671 hold_slack_ns=-0.00383

Equivalence of the final netlist with the synthesized one, the RTL comparison (5 of 18,603
points of the estimators' closing unit rest on 20,000 random cycles rather than a proof),
structure, antennas, power (56.5 mW on the workload), static IR drop, DRC (the 21,086 markers of
the 12 rules that stock blocks also break aside) and the corners and parasitics checks passed;
their pending rows failed as stale and were removed.

What fails is all known from P8: the router's markers and the six M5 shorts at the pin edge of
the mirrored middle ledger pair (which LVS sees as the same six shorts), one hold end at FF by
3.8 ps, and the clock slew on 13 pins. Not run: bench, coverage, mutants and gate simulation
of the routed netlist, the project's own scripts on the routed netlist.
