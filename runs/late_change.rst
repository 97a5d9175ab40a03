Late change on the routed partition
===================================

The late change (specification, section Late change) is made on the routed base partition
(``build/kale_partition/final.odb``) by ``make eco``. The patched RTL is synthesized on its own
(``build/kale_partition_eco/1_synth.v``), ``flow/eco_cones.py`` finds the part of that netlist
that the routed netlist lacks, ``flow/eco_patch.tcl`` puts it into the database with every
frozen cell locked, ``flow/eco_repair.tcl`` sizes and buffers the patch on its extracted wires,
and hold repair and the final stage run as in the base revision. The top of the late change is
the base top's layout with the patched partition's GDS and views.

Finding the patch
-----------------

No tool writes the patch. Both netlists are simulated with the same random words at their ports,
register outputs and macro outputs, and a net of the new netlist whose word an old net carries
is taken from the layout. The first patches matched on uniform words only, and the equivalence
check of the patched layout against the new netlist failed on the flag register
(verdict NOT-EQUIVALENT at ``u_loop.charge_decided_entry[48]``): a compare of
``>=`` had matched one of ``>``, whose words differ only where two 16-bit values are equal. A
quarter of the patterns now hold small values in every bus and a quarter one shared value, one
more, one less or zero, after which the proof passed.

The hold-off term gates the admit decision, which reaches 109 registers of the decided entry,
the verdict and the allowance. Copying those cones took 360 to 450 cells. Instead the old admit
net takes a new driver, the old net OR or AND the hold-off term (a rectification point). On the
scan-ordered base the router's repair had cloned the admit net and rebuilt it behind inverters,
so every old net of its word or its complement is forced with it, and only the heads of that
group take the new driver. Each choice must also hold on a second set of fresh words, after a
first version picked a clock net that fitted the few deciding patterns by chance.

The new flops (the effective cap and its compare with the class threshold, 16 in all) join
the leaves of the decision-stage clock gate and the scan chain right behind a flop of their own
leaf. The flag register's inferred type changed, so it takes the new netlist's name
(``..._DFF_P_`` for ``..._DFFE_PP_``).

Timing against the cell limit
-----------------------------

First version: four sums
~~~~~~~~~~~~~~~~~~~~~~~~

In the first version all four hold-off compares were signs of sums beside the loop's loan
compares, and the term joins the admit late. The patch synthesized at 1.25 ns built them as
carry chains, and a cut at an old adder's sum left the flag register 347 ps short. The patch is
now synthesized for 1 ns and cut no more than two logic levels deeper than the new netlist.
Trials of the first version on the scan-ordered base (scratch runs of the stages, same inputs):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Setup repair of the patch
     - Cells added
     - Loop slack
     - Note
   * - none (placement estimate +57.9 ps)
     - 230
     - -158.9 ps
     - extracted, before repair
   * - sizing only
     - 230
     - -57.7 ps
     -
   * - sizing, buffers, margin 0 (chosen)
     - 329
     - +49.0 ps
     - 99 buffers, frozen neighbours shifted a site
   * - the same with frozen cells locked
     - 329
     - +21.6 ps
     - 99 buffers, no frozen cell moved
   * - sizing, buffers, margin 12
     - 346
     - +18.2 ps
     - 116 buffers

With that first version the buffers took the patch past 300 cells (329).

Second version: a leaner compare set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch's cells were read by kind: 22 full adders and 45 inverters, most of them in the two
new carry-save sums on Ceff. The set compare of a charge that does not borrow (loan >= Ceff) is
not on the admit's path; it reaches only the flag register. It now reads the loan after the
reclaim, which the base revision already computes for the entry, so it needs a carry chain and
no sum of its own. Moving the clear compare (2 x loan >= Ceff) onto the same loan as well took
the patch to 147 cells, but that compare gates the admit, and the loop then missed by 107 ps
after repair; it stays the sign of a sum beside the loan compares. Both versions passed the late
change's bench, coverage and mutants (``signoff run signoff/kale_partition_eco.toml --only
design,bench,coverage,mutants``, 15 of 15 bench items, mutants 93.3% and 85.0%) before layout.

The critical path of the first version, read on the extracted patch before repair, ran from the
reserve compare through the new term into the rectification point (an AND2x2 that drives 24
loads, and an INVx1 that drives the admit's complement) and on into the decided entry. Sizing
those gates is most of the repair. Trials on the scan-ordered base (scratch runs of the stages,
same inputs, two threads):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Patch and setup repair
     - Cells added
     - Worst slack after hold repair
     - Note
   * - clear compare on the loan too, margin 0
     - 163
     - -106.9 ps
     - 6 cells sized
   * - set compare on the loan, margin 0
     - 197
     - +5.1 ps
     - 5 cells sized, no buffer
   * - the same, margin 10
     - 197
     - +9.4 ps
     - 6 cells sized
   * - the same, margin 20
     - 197
     - +21.0 ps
     - 8 cells sized
   * - the same, margin 30 (chosen)
     - 197
     - +22.5 ps
     - 8 cells sized, no buffer
   * - the same, margin 40
     - 197
     - +22.5 ps
     - as margin 30

The make stage at four threads gave the same figures as the chosen trial: 181 patch cells and 16
flops, 8 of them sized by repair, 2 gates removed, no hold cell, worst slack +22.5 ps (setup) and
+9.4 ps (hold) in the flow's own timing. The limit of 300 cells is met with 103 to spare, and no
frozen cell moves.

Figures
-------

Sign-off of both revisions in one ``SIGNOFF_ARGS=--record make signoff`` on a clean checkout at
f2d06ff (runs P13, T7, E3 and E4), the late change's partition (E3) against the base partition
(P13, the layout of P12). The first version's figures (run E1 at 77dc5e1) are kept for comparison:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Base (P13)
     - Late change (E3)
     - First version (E1)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, open: goals (cells added)
   * - Setup at SS, hold at FF
     - +94.3 ps, +9.1 ps
     - +43.7 ps, +9.1 ps
     - +55.1 ps, +8.8 ps
   * - Loop, flat run across both levels
     - +108.3 ps
     - +22.5 ps
     - +21.6 ps
   * - Cells added, removed, moved
     - -
     - 198, 2, 0
     - 330, 4, 0
   * - Placed cells, SLVT share
     - 20,453, 3.97%
     - 20,648, 4.21%
     - 20,779, 4.67%
   * - Power on the workload, IR drop
     - 56.5 mW, 0.48%
     - 56.5 mW, 0.48%
     - 56.5 mW, 0.48%
   * - Mutants, coverage
     - 96.7% and 85.0%, 99.3% and 98.8%
     - 93.3% and 85.0%, 99.3% and 98.8%
     - 93.3% and 85.0%, 99.3% and 98.8%

The worst setup path of E3 runs from the decision stage's same-queue flag to bit 39 of the
decided entry, through the admit, so the loop is the partition's worst path; it stays in one
cycle. The sign-off run's frozen table passed: ports, pins, pin order, outline, placement and
clock tree with 0 changes outside the listed names, and every listed name matched a change.
Sign-off's equiv check proved all 5,790 registers and 70 outputs of the patched layout equal to
the changed RTL's netlist, and ``make equiv-eco`` proved it too. The scan flush passed through the
lengthened chain 3 (2,926 shifts), and the four-state reset check passed on the patched netlist.
Sign-off counts cells by instance name: the renamed flag register is one of the 198 cells added
(181 patch cells, 16 flops and the register) and its old name one of the 3 removed (with the two
gates left without loads). The stage's log counts 197, without the rename.

The late change's top (E4) is the base top's layout with E3's views and GDS; its frozen table
(ports, netlist, clock tree, logic, placement, pins, pin order, outline) found 0 changes and its
goals 0 cells added, removed or moved. Its setup and hold (+87.2 ps, +6.8 ps) equal the base
top's (T7), and its levels check found E3's run PASS on the GDS that it merges.

The figures rest on the typical-only macro views where paths touch the ledgers and the table,
and are estimates there.

Sign-off report excerpts
------------------------

Verdict lines and items of the whole runs with ``--record`` on the clean checkout at f2d06ff
(``build/signoff_steps/*.out`` and ``build/signoff/*/report.json`` of that run):

.. code-block:: text

   SIGNOFF PASS kale_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kale_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   kale_partition_eco goals cells_added: 198 (at most 300)
   kale_partition_eco goals cells_moved: 0 (at most 0)
   kale_partition_eco slack setup/func/SS: 0.043726 ns (at least 0), u_charge.stage_same$_DFF_P_/QN to u_loop.charge_decided_entry[39]$_DFF_P_/D
   kale_partition_eco frozen listed: 0 frozen.except names that match no change
   kale_top_eco levels kale_partition: build/signoff/kale_partition_eco/report.json says PASS
   kale_top_eco goals cells_added 0, cells_removed 0, cells_moved 0 (at most 0 each)

The first version's verdicts (E1 at 77dc5e1, T6 at 1765271):

.. code-block:: text

   SIGNOFF OPEN kale_partition_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   fail cells_added: 330 (at most 300)

Second structure
----------------

For the 900 MHz grade the late change's RTL was rebuilt (run record of the late change at 900 MHz,
section Second plan), and the patch serves both grades, so the 800 MHz late change was built and
signed off again with it. The merge stage registers Ceff and a copy of the bypass select, the
decision stage forms the half-cap sign from registers for the forwarded and for the read loan, and
the set compare reads the decision register. The patch stage puts new cells into their
neighbours' placement region and spreads new registers over nearby clock leaves, and the
rectification joins the RTL's hold term to the two loan fits.

Trial M11 built it on the 800 MHz base (P14's layout): 172 patch cells and 31 flops, 6 gates
removed, no repair, loop +89.3 ps in the flow's final report. The sign-off runs Q7 and Q8 on a clean
checkout at b4da7dd (``signoff run ... --record`` for each, the top after the partition), with the
late change's own checks on the same checkout, gave:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - First structure (E5, E6 in R2)
     - Second structure (Q7, Q8)
   * - Verdict
     - SIGNOFF PASS, 30 and 31 checks
     - SIGNOFF PASS, 29 and 30 checks
   * - Partition setup at SS, hold at FF
     - +57.7 ps, +8.0 ps
     - +64.0 ps (a table path; the loop is no longer the worst), +6.8 ps
   * - Loop, flat run across both levels
     - +32.8 ps
     - +81.5 ps over 3,296 decision-register pins
   * - Cells added, moved
     - 199, 0
     - 205, 0
   * - SLVT share of the partition
     - 1.84%
     - 1.59%
   * - Mutants, coverage
     - 93.3% and 85.0%, 99.3% and 98.8%
     - 93.3% and 85.0%, 99.3% and 98.8%

The base loop at 800 MHz keeps +96.1 ps flat, so the late change now costs 14.6 ps of it, against
63.3 ps before. The frozen table passed with the new flops and the six removed gates named.
``make equiv-eco`` proved the patched layout equal to the changed RTL's netlist, the scan flush
passed through the four chains with the 31 new flops in them (2,928 shifts), and the four-state
reset check passed on the patched netlist.

.. code-block:: text

   SIGNOFF PASS kale_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   kale_partition_eco goals cells_added: 205 (at most 300)
   kale_partition_eco goals cells_moved: 0 (at most 0)
   kale_partition_eco slack setup/func/SS: 0.064013 ns (at least 0), u_table.u_macro/rd_out[24] to u_charge.stage_limit_less_cells[9]$_DFF_P_/D
   kale_partition_eco frozen listed: 0 frozen.except names that match no change
   SIGNOFF PASS kale_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   kale_top_eco slack setup/func/SS: 0.10721 ns (at least 0), charge_tag[8] to charge_tag_q[8]$_DFF_P_/D
   kale_top_eco slack min_period/func/SS: 0.05086 ns (at least 0), u_partition_0/clk_core
   kale_top_eco levels kale_partition: build/signoff/kale_partition_eco/report.json says PASS
   kale_top_eco goals cells_added: 0, cells_removed: 0, cells_moved: 0 (at most 0 each)

The patched partition of Q7 is ``runs/kale_partition_eco_routed.png`` (the loop region outlined at
the centre); it replaces the picture of E3's layout.
