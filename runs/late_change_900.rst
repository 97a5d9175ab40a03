Late change at 900 MHz
======================

The late change at 900 MHz is the same scripted patch as at 800 MHz: the changed RTL is
synthesized on its own, ``flow/eco_cones.py`` finds the part of its netlist that the routed base
partition lacks, and the patch stage puts it into the routed 900 MHz partition with every frozen
cell locked. In 1.0 the hold-off term joined the admit decision at one rectification point at the
end of the loop, and cost 86 ps of flat loop slack (+108.3 to +22.5 ps).

Attempts
--------

L1, single point (the 1.0 method) on the 900 MHz base (``build/kale_partition_900`` at 11ef45b,
loop +108.7 ps in the flow's final report). No single net of the 900 MHz decision could take the
term. The best four points mended 8, 5, 3 and 3 of the 110 changed endpoints, and the patch of 375
cells failed its own check::

   patch: 375 cells, 16 new registers, 4 nets given a new driver, 91 endpoints rewired
   check with fresh words: 19 endpoints differ, 0 missing

Synthesis for 1.111 ns builds the decision as two branches, one through each loan fit, so every
single point mends only the endpoints behind one branch. Cutting the cones away from nets behind a
substituted net did not change the result.

L2, two points at the loan fits. ``eco_cones.py`` now tries two nets that take the same term at
once where the best single point mends fewer than half the changed endpoints. On the same base
two nets, one behind the other on the loan path, mended 109 endpoints::

   rectification: _07810_ and _07891_ together take and of themselves and new net _08148_, 109 endpoints mended
   patch: 191 cells, 16 new registers, 3 nets given a new driver, 0 endpoints rewired
   check with fresh words: 0 endpoints differ, 0 missing

After the patch stage, setup repair (9 patch cells sized, none added) and routing, the loop
missed by 149.0 ps in the flow's final report::

   u_charge.stage_same  ->  _18199_ (bypassed loan, 817.7 ps)
     eco__18641_ ... eco__19117_ (hold-off compare, 7 cells, 1,087.4 ps)
     eco_rectify_1, eco_rectify_complement_1, _18457_, eco_rectify_0 (1,187.4 ps)
     ... u_loop.allowance[5]/D  1,499.8 ps, required 1,350.8 ps, slack -149.0 ps

The loan fit that the term joins arrives at 873 ps in the base. The patch's compare, built by the
changed RTL's own synthesis and placed into free sites, reaches the join 214 ps later, and the two
points in series add two gates. Restricted to two points side by side, the search found none.

L3, the patch's setup repair with gate copies allowed (``-skip_gate_cloning`` dropped): the same
-149.0 ps; repair found no move that gained.

L4, the changed RTL synthesized for a 700 ps clock, for a faster compare: the patch grew to 302
cells, over the limit of 300, and its routing left 92 shorts, so extraction refused it.

L0, the loan-fit join on the 1.0 base (forced in a trial copy of ``eco_cones.py``, 800 MHz,
c522a4d): two points mended 109 endpoints with a patch of 207 cells, and the loop missed by
214.6 ps at 1.25 ns. Joined at the end of the loop the same change costs 86 ps, so the loan-fit
join does not meet the 40 ps that GR-1 asks of it.

N3, the late change on the recorded 900 MHz base (N1, loop +98.9 ps), with L2's method at
ef5b69e: 211 cells added, 2 removed, loop -188.9 ps in the flow's final report and -156.5 ps at
sign-off (``u_charge.stage_same`` to ``u_loop.charge_decided_entry[23]``, 131 endpoints).

.. list-table::
   :header-rows: 1
   :widths: 10 40 15 15 20

   * - Run
     - Attempt
     - Patch
     - Loop
     - Verdict
   * - L1
     - one point, 900 MHz base
     - 375 cells
     - not built
     - patch check failed (19 endpoints)
   * - L2
     - two points at the loan fits, 900 MHz base
     - 191 + 16 flops
     - -149.0 ps
     - setup missed
   * - L3
     - L2 with gate copies in repair
     - 191 + 16 flops
     - -149.0 ps
     - no change
   * - L4
     - L2 with the change synthesized at 700 ps
     - 302 + 16 flops
     - not extracted
     - over the cell limit, routing shorts
   * - L0
     - two points at the loan fits, 1.0 base
     - 207 + 16 flops
     - -214.6 ps at 1.25 ns
     - 323 ps of loop, against 86 ps at the end
   * - N3
     - L2's method on the recorded 900 MHz base
     - 211 added
     - -156.5 ps (sign-off)
     - setup missed
   * - N7
     - N3 again at a0465d8, frozen table naming ``_26942_``
     - 211 added
     - -156.5 ps (sign-off)
     - setup missed; frozen passed

N7 rebuilt N3 on a clean checkout at a0465d8 with the same figures (192 patch cells and 16
registers, 211 added and 2 removed as sign-off counts them, loop -188.9 ps in the flow and
-156.5 ps at sign-off). Sign-off's frozen check passed with ``_26942_`` as the removed gate. The
patch stage's legalization moved 139 new cells over 12 rows, up to 20.4 um
(``eco__18770_``), since no site was free nearer the loop cluster.

Diagnosis
---------

The hold-off compare (loan against half the effective cap, and the flag) reads the bypassed loan,
as the base's loan compares do. In the base those compares were synthesized and repaired as part
of the loop; in the patch the compare comes from the changed RTL's separate synthesis, is placed
into the free sites left by the routed base and can only be sized. At 900 MHz no join point leaves
room for it: at the end of the decision (1.0's point) no net of the new base takes the term, and
at the loan fits the compare arrives about 200 ps after the fits.

The late change at 900 MHz therefore stands in ``signoff/pending`` with its best figure (N3),
after the attempts above, and the 900 MHz grade ships with the base revision. A change that would
serve is to compute the half-cap room one stage early, as the base does for its rooms, so that the
decision stage takes only a sign; that is a change of the late change's RTL and was not made.

Second plan
-----------

The first attempts joined a hold-off compare, synthesized from the changed RTL on its own, behind
the loan fits. Reading N7's layout again showed a second cause beside the compare's depth: the
loop cluster's placement region admits the cells of its group alone, so 183 of the 192 new cells
were legalized outside it, although the routed region kept 49% of its sites free (365 of 747 um2
without filler). The legalizer's warning that no place was free nearer counted the places that
the region rule left to those cells.

Two attempts followed, each against N7's method: (A) a new RTL for the late change that forms the
hold term from registers, with a patch stage that puts the new cells into their neighbours' region
and a rectification that takes the RTL's hold term; (B) room designed into the 900 MHz base's loop
cluster. The trials ran on the 900 MHz base built from this session's checkouts (its flow unchanged
since a0465d8, so the layout of N5, loop +98.9 ps in the flow's final report), and M1 and M11 on
the 800 MHz base (P14's layout), each from the patch stage to the final report, which gives the loop
slack. Cells are counted as sign-off counts them (patch cells and new flops).

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 12 20

   * - Trial
     - RTL and patch stage
     - Cells added
     - Loop (ps)
     - Path read
   * - M1
     - two 17-bit rooms (Ceff - 1 and its half) registered at the merge stage, signs on the
       bypassed loan
     - 291 at 800 MHz, 301 at 900 MHz
     - flat +29.4 at 800 MHz; 900 MHz stopped
     - over the cell limit at 900 MHz
   * - M2
     - the half-cap sign formed twice, from the forwarded and from the read loan, and selected
     - 272
     - -275.8
     - 194 cells legalized up to 19.9 um away
   * - M3
     - M2, new cells join the group of a majority of all their neighbours
     - 272
     - -130.7
     - 92 of 272 joined
   * - M4
     - the non-borrow set compare on the loan after the reclaim; new neighbours counted once
       they have joined
     - 262
     - -109.4
     - 223 joined; synthesis built one sum behind the bypass select again
   * - M5
     - M4 with the two signs kept apart in synthesis
     - 329
     - -119.0
     - the term found by its words was built behind the loan fit it joined; 16 new flops on
       the leaf of the worst start point (+20 ps), its select's output loaded (+35 ps)
   * - M6
     - set compares on the three new loans of the outcomes
     - 296
     - -170.5
     - the base's new-loan sums are ripple chains off the loop
   * - M8
     - M5 with Ceff registered, a copy of the bypass select and the hold term kept whole; new
       registers spread over the leaves
     - 310
     - -201.2
     - the term found by its words copied a loan fit into the patch
   * - M9
     - M8, the rectification takes the RTL's hold term (``--join-term``)
     - 312
     - -48.2
     - set compare on the base's ripple loan after the reclaim (-48.2), loan-fit join -33.0
   * - M10
     - the set compare on the decision register (the RTL of b4da7dd)
     - 230 (199 cells, 31 flops), 7 removed
     - +14.0
     - repayment select into the hold sums, then the two joins
   * - M11
     - M10 at 800 MHz
     - 203 (172 cells, 31 flops), 6 removed
     - +89.3
     -
   * - B1
     - the 900 MHz base with one free site right of each of the loop cluster's 2,025 gates
       (30 um2, the patch's 31.7 um2 of cells), M10's patch
     - not built
     - base +78.0
     - the base lost 20.9 ps, and no pair of join points was found on its netlist (patch of 472
       cells failing its own check)

M7 (M6 with the hold term kept) was stopped when M6's path was read. Two trials that sorted the
search's terms by logic depth lost the pair of join points and were not kept.

In M10 the worst path runs from the stage's reclaim select through the repayment mux of the base
(an INVx1 that now drives the hold sums too, 75.5 ps), the patch's half-cap sum and the hold term
to the two AND gates at the loan fits::

   u_charge.stage_reclaim_same  ->  _26294_ (repayment select, 577.2 ps)
     eco__18841_ ... eco__18944_ (half-cap sum and hold term, 919.7 ps)
     eco_rectify_1, eco_rectify_complement_1, ..., eco_rectify_3 (1,026.4 ps)
     ... u_loop.charge_decided_entry[23]/D  1,325.6 ps, required 1,339.6 ps, slack +14.0 ps

187 of M10's 230 new cells lie in the loop region, and those with frozen neighbours lie a median
4.2 um from them. 107 cells still moved over 12 rows, most of them the new stage flops beside the
merge stage, outside the region. (A) is kept. (B) is not: the base already keeps the room, the
padding cost the base loop 20.9 ps, and on the padded base's netlist the rectification found no
pair of points.

Sign-off
--------

One ``GRADE=900 SIGNOFF_ARGS=--record make signoff`` on a clean checkout at 81422d8 (the RTL and
flow of b4da7dd, runs Q3 to Q6). A first run of the same layouts at b4da7dd ended with both
partitions' verdicts failed only on their ``signoff/pending`` rows, under which nothing failed
any more, so every row was removed and the run was made again.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - N7, N8 (first method)
     - Q4, Q6 (second plan)
   * - Verdict, partition
     - SIGNOFF OPEN, 24 passed
     - SIGNOFF PASS, 29 passed
   * - Verdict, top
     - SIGNOFF FAIL, 24 passed
     - SIGNOFF PASS, 30 passed
   * - Partition setup at SS (loop), hold at FF
     - -156.5 ps, +7.7 ps
     - +35.3 ps, +8.7 ps
   * - Loop, flat run across both levels
     - -188.9 ps
     - +14.0 ps
   * - Cells added, moved
     - 211, 0
     - 232, 0
   * - Mutants, coverage
     - not judged (exhaustion run)
     - 93.3% and 85.0%, 99.3% and 98.8%

The worst setup path of Q4 is M10's, from the stage's reclaim select through the hold sums to bit
23 of the decided entry. The base revision's loop keeps +98.9 ps flat (Q3), so the late change
costs it 84.9 ps at 900 MHz, within the base's margin (design review, GR-1).

.. code-block:: text

   SIGNOFF PASS kale_partition_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   kale_partition_900_eco goals cells_added: 232 (at most 300)
   kale_partition_900_eco goals cells_moved: 0 (at most 0)
   kale_partition_900_eco slack setup/func/SS: 0.035271 ns (at least 0), u_charge.stage_reclaim_same$_DFF_P_/QN to u_loop.charge_decided_entry[23]$_DFF_P_/D
   kale_partition_900_eco frozen listed: 0 frozen.except names that match no change
   SIGNOFF PASS kale_top_900_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   kale_top_900_eco slack min_period/func/SS: 0.01402 ns (at least 0), u_partition_0/clk_core
   kale_top_900_eco levels kale_partition: build/signoff/kale_partition_900_eco/report.json says PASS
   kale_top_900_eco goals cells_added: 0, cells_removed: 0, cells_moved: 0 (at most 0 each)

The patched partition is ``runs/kale_partition_900_eco_routed.png`` (Q4's layout, the loop
region outlined at the centre).
