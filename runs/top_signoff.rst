Top routing closure and sign-off
================================

Runs T4 and T5, and P11. The machine was replaced before these runs, so both levels were rebuilt
from the checkout. The partition came out as before, and its whole sign-off run (P11, a793dbf)
gave SIGNOFF PASS again with setup +104.2 ps at SS, hold +6.9 ps at FF and 56.5 mW.

Routing
-------

Two causes kept the top from routing in T2 and T3. First, the placer gathered the logic that
serves the partitions' pins in the column channels and the central channel. These are the only
ways for wires between the rows and between the columns, since the partitions block M1 to M6.
Second, the router's repairs buffered every net into or over a partition against crosstalk,
which no limit asks for, so that the detoured routes grew further. In T2 the repair at global
routing added 6,478 buffers in 5,605 nets, and in a trial with the channel limits below it still
added 6,391 buffers in 5,849 nets.

T4 (a793dbf) limits each column channel, and the central channel within each column, to a fifth
of its area during global placement only. The limit is then removed, so that repeaters and
hold cells can still go there. The soft blockage of T3 is gone. The crosstalk cures are off at
the top (``tools/router_settings.tcl``). The partition keeps the setting it signed off with.

============================= ============ ============ ============
Figure                        T2           T3           T4
============================= ============ ============ ============
Global route overflow         41,226       28,188       795
Cells after global routing    25,962       not counted  17,561
Detailed route violations     69,329       not run      0
Setup at SS (flow's timer)    not reached  not reached  +95.9 ps
Hold at FF (flow's timer)     not reached  not reached  +8.3 ps
============================= ============ ============ ============

The whole sign-off run of T4, with the crossing entries renamed to the registers' real names
(a552870), passed every check but ``ir`` and ``record``, apart from the rows of
``signoff/pending`` that no longer failed. The VDD drop at the
top was 1.30% (9.1 mV) against its 1%, at the middle of every partition.

Supply grid
-----------

The IR check takes a partition's current through its M6 supply pins at the partition's middle.
From there it runs along a 0.288 um pin to the nearest M7 strap of its net, which was up to
3.2 um away with straps every 6.4 um. Three grids were tried on the T4 flow, each with the
top's own ``signoff run --only ir``:

================================ ========= ========= ==============
M7 straps of each net            VDD drop  VSS drop  Setup (flow)
================================ ========= ========= ==============
0.544 um every 6.4 um (T4)       1.30%     passed    +95.9 ps
1.088 um every 6.4 um            1.15%     passed    +64.5 ps
0.544 um every 3.2 um (T5)       0.69%     0.50%     +89.0 ps
1.088 um every 3.2 um            0.54%     0.61%     +12.0 ps
================================ ========= ========= ==============

T5 (65b6353) takes 0.544 um straps every 3.2 um. Global routing then overflowed by 3,104
tracks, and detailed routing ended with no violation. The hold ECO on the extracted routes
added 40 cells, and the top has 17,640 cells (SLVT 11.86%).

Sign-off
--------

The whole sign-off run of T5 (``signoff run signoff/kale_top.toml --record``, 65b6353 with the
pending list emptied) gave SIGNOFF PASS with 29 checks passed, in 27 minutes. Setup is +76.2 ps
at SS (``charge_valid[1]`` into its input register) and hold +6.6 ps at FF. The port registers'
clock arrivals lie within 13.6 ps of their mean (limit 62.5 ps), the clock slew is at most
26.9 ps at TT, the static drop is 0.69% (VDD) and 0.50% (VSS), and the top draws 456.7 mW on
the workload with each partition at the 56.5 mW of its own run. The bench covers 99.4% of lines
and 98.2% of branches of the top's RTL, with no exclusion. The ``levels`` check found the
partition's run (P11) passed on the same GDS and RTL.

The project's own checks on T5:

=========================================== ==================================================
Check                                       Result
=========================================== ==================================================
Flat timing, paths between registers (func) setup +93.9 ps at SS, hold +8.0 ps at FF
Flat timing, admission loop                 +93.9 ps at SS over 3,176 pins, hold +20.9 ps
Flat timing, ports (reported, not judged)   setup +61.0 ps, hold -17.8 ps against the flat
                                            reference register
Flat timing, shift mode                     setup +819.5 ps, hold +8.0 ps
``clk_core`` over 48,515 registers          542.6 to 637.1 ps at SS (mean 588.7), 311.8 to
                                            368.3 ps at FF (mean 342.7)
IR split                                    partition 0.486% and top 0.688%, 1.174% in all (limit 2%)
Cells and SLVT                              17,640 top cells, 11.86% SLVT; partition 25,665,
                                            2.67%
Floorplan check                             every gap at most 11.88 um, pins on their edges
Scan flush, routed netlists                 34 chains and 4,506 shifts (top), 4 chains and
                                            2,896 shifts (partition)
Four-state reset check, routed netlists     4 control outputs known (top), 5 (partition)
=========================================== ==================================================

``make signoff`` on a clean clone at 550894f rebuilt both levels from the checkout and ran every
step above in 37 minutes with no failure. Both sign-off runs gave SIGNOFF PASS, the top's with
30 checks, since its ``record`` check then compared the figures with ``runs/signoff.csv``.

The flat run times the ports against the register nearest the mean clock arrival of all
registers, the partitions' included, which arrives about 30 ps later than the top's port
registers alone. Sign-off times the ports at the top against the partitions' timing views, and
that is the judgement that counts for them. The flat run judges the paths between registers
within and across the levels.

Open
----

- The late change (ECO) revision is not built.
- The top's own figures count its registers only. The skew across both levels (94.5 ps at SS)
  comes from the flat run.
- What sign-off left out, by its notes: DRC ran on 260 of the die's 1,300 windows, and 171,676
  markers in 15 rules that stock blocks also break were not judged. LVS traced metal and vias
  to the cells' and the partitions' pins, since the kit has no LVS deck. The RTL check compared
  the functional mode only, without the scan outputs. Mutant survivors are listed in the
  report (93.3% and 85.0% caught).

Picture of the routed top (T5, ``final.def``), without the supply grid and the lower metals:

.. image:: kale_top_routed.png

T5 sign-off, last lines of the report:

::

    PASS  ir           2 of 2 items passed, 653 s
    PASS  lvs          7 of 7 items passed, 745 s
    PASS  mutants      2 of 2 items passed, 801 s
    PASS  drc          3 of 3 items passed, 1607 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS kale_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

P11 sign-off, last lines of the report:

::

    PASS  mutants      2 of 2 items passed, 583 s
    PASS  power        3 of 3 items passed, 598 s
    PASS  ir           2 of 2 items passed, 640 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS kale_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
