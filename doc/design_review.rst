Kale-BRE design review
======================

The architecture was reviewed before design work, against the requirements alone, by reviewers
who had no part in it. Each finding below was shown with a failing case, and the architecture
was fixed before the RTL was written. Findings DR-1 to DR-10 come from the first review and
SR-1 to SR-3 from a second reading of the architecture. CR-1 to CR-3 come from the review of the
changes made after the first synthesis (the estimator sweep with 12 estimators a port, the
registered partition reset, and verdict fields that read 0 without a verdict). The fixes are
part of the Kale-BRE specification. GR-1 to GR-5 come from the review of the 900 MHz grade's
plan, and GR-6 to GR-11 from a second review of that plan (integration notes, section 900 MHz
grade) against the specification alone. LC-1 to LC-9 come from a review of the late change's
second structure (specification, section Late change), in which the cases were worked by hand
from the specification alone before the RTL was changed. The bench runs that cover them passed
in the late change's sign-off at both grades (runs Q4 and Q7). SP-1 to SP-4 come from the review
of the plan for spare cells and the fix in metal (specification, section Spare cells and the fix
in metal). RP-1, RP-6 and RP-7 are faults found in the RTL after release 1.2, with the failing
case of each, and RP-2 to RP-5 come from the review of RP-1's repair, which changes the
architecture (specification, section Thresholds and pool status), against the requirements and
the specification alone. RP-4 was first answered with a rule for software and is now repaired
in the RTL (specification, section Refill). RP-8 to RP-10 come from the review of that repair,
which changes the architecture, against the requirements and the specification alone.

The table reflects the tests as written. Whether each test passes is recorded in the run
records, and a row's status is updated from them.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The loop forwarded the loan room of the previous charge to the same queue, with that
       charge's limit. A queue taking a charge every cycle kept borrowing against a threshold of
       1,200 after a refill elsewhere had lowered it to 688, so 40 charges were admitted that
       the reference model refuses. Incast changes were lost the same way.
     - high
     - The loop forwards use and loan, and each charge applies its own limits. A carried room
       is corrected by the limit difference, computed one stage early.
     - ``+test=same_queue``
   * - DR-2
     - At line rate a charge arrives every cycle, so a table access that waits for an idle
       cycle never completes and the register port hangs. The table could not be reloaded
       under traffic after a core reset.
     - high
     - A one-entry skid per pipeline lets an access take a slot at once (verdict latency 7
       meanwhile). A further access waits for a gap, and 1,024 cycles without a slot end it
       with an error.
     - ``+test=access``, including the time-out
   * - DR-3
     - Free space came from a pipelined tree and showed a grant three cycles late. With 5,000
       cells free, a chunk of 4,096 and three partitions low, 12,288 cells were granted, the free
       space wrapped, and a lone low partition got four chunks and wrapped its allowance.
     - high
     - Free space is one register, each grant is subtracted in its own cycle, free space
       never goes below zero, grants in flight count toward a partition's level, and the
       low mark plus four chunks stays within 16 bits.
     - ``+test=exhaustion``, and the conservation check at the end of every run
   * - DR-4
     - 16-bit rooms wrapped when a limit fell below the use. Cap 4,095, loan 3,000 and
       threshold 2,000 gave a room of 64,536, and a reserve lowered from 4,000 to 100 under a
       use of 3,000 wrapped the same way. A boost of 5 turned cap 2,048 into 0.
     - high
     - Rooms are 17-bit signed and boost is 0 to 3, so the effective cap stays below 2^15.
     - ``+test=limits``, which also covers reclaims above the occupancy
   * - DR-5
     - In the late change, a queue borrowed to 3,000 under an incast cap of 4,000. After incast
       ended (cap 1,000) and reclaims took the loan to 950, a 50-cell borrow was admitted,
       although the loan had passed the cap.
     - high
     - Every charge decision, admitted or refused, sets the hold-off flag when the loan after
       its own draw is at or above the effective cap, and every charge writes its entry back.
     - ``+test=hold_off`` and ``+test=hold_resets`` of the late-change testbench, and its
       ``+test=workload``, which counts flag sets and clears.
   * - DR-6
     - A debug read waiting under a burst to the same queue took the slot at which the last
       charge wrote copy C, and returned the unknown value of a read and write at one edge.
     - medium
     - Debug reads pass through the merge stage and return the bypassed value.
     - ``+test=access``
   * - DR-7
     - A register-side reset during a table read let a write be accepted right after it. The
       write was acknowledged with the stale read's data and never carried out. An access
       during a core reset waited without an answer.
     - medium
     - The core captures an access on acceptance and holds busy until it has finished and seen
       the request drop. Busy reads high after a register-side reset. Accesses during a core
       reset or initialization are answered with an error, and after its reset the core waits
       for the request to be low.
     - ``+test=resets``
   * - DR-8
     - With ``clk_core`` entering at the middle of the west edge, the east column's verdict
       registers were 480 to 590 um from the clock pin. The tree's spread and its OCV ate into
       the 440 ps output budget and the port-register skew window.
     - medium
     - ``clk_core`` enters at the middle of the north edge, with spines along the I/O strips.
     - Port budgets and port skew at the top in the full sign-off run, and the flat timing run
       (``make flat-timing``).
   * - DR-9
     - Nothing held the base revision below the 28% SLVT limit. At 27.95%, the late change's 74
       cells, placed as SLVT to fit the loop, would take the revision to 28.2%.
     - medium
     - The base revision keeps at most 26.5% SLVT.
     - The SLVT share script on both levels (``make check-cells-kale_partition`` and
       ``check-cells-kale_top``), held to 26.5% in the base revision. The late change's RTL
       is built and simulated, and the script runs on its revision once that is laid out.
   * - DR-10
     - The first top estimate had a 32 um west strip and 18 um north and south strips, wider
       than the 12 um limit on gaps around the partitions.
     - medium
     - Every gap around and between partitions is at most 12 um (top about 460 x 238 um),
       and the south row's pool interface runs through the central channel.
     - The floorplan check in CI, which measures every gap.
   * - SR-1
     - With separate skids, a copy R debug read delayed only the reclaim pipeline. On queue 5
       (reserve 100, use 100, cap 0), a 10-cell reclaim and a 10-cell charge one cycle later
       were decided at one edge, and the charge was refused instead of admitted.
     - high
     - One delayed state serves both pipelines. An access takes the slot in both at once, and
       the state ends only in a cycle with neither a charge nor a reclaim waiting.
     - ``+test=access``
   * - SR-2
     - With low mark 100 and chunk 64, a partition held 154 cells of allowance, above the low
       mark but below a 200-cell borrow. Every such charge was refused and no refill came,
       indefinitely, with the pool nearly free.
     - high
     - The low mark is at least 255, the largest single borrow, at reset (1,024) and on every
       write.
     - ``+test=exhaustion``
   * - SR-3
     - After a core reset, reclaims of packets admitted before it released the space of new
       packets, so a queue could exceed its reserve without a loan.
     - medium
     - None in the design, which has no record of the old packets. The specification and the
       integration notes require that those packets be drained or discarded before charges
       resume, and that their reclaims not be presented once ``pool_ready`` is high.
     - None. The rule concerns the traffic outside the block.
   * - CR-1
     - Verdict fields without a verdict, a change made after the first synthesis. The interface
       says that the tag, admit and borrowed read 0 whenever ``verdict_valid`` is 0, without
       naming the level, and goes on to the partition ports. The top zeroes the tag, but the
       partition does not. Partition 0 decides a charge with tag 0x5A at edge D and none at
       D + 1, so after D + 1 ``u_partition_0`` drives ``verdict_valid`` 0 with
       ``verdict_tag`` 0x5A, while the reference model's partition drives 0. A partition check
       written from the interface fails there. The bench compares only the top pins, which
       read 0.
     - low
     - The interface states the rule for the pins of ``kale_top``. At the ports of
       ``kale_partition``, admit and borrowed are 0 without a verdict and the tag keeps the
       last verdict's value. The RTL is unchanged.
     - None yet at the partition ports. Every run compares the top pins in every cycle.
   * - CR-2
     - Close sweep, shared closing unit and adder, and 48 estimators, a change made after the
       first synthesis. No fault was found in these cases. Charges to estimator k at edges
       s + k - 1 and s + k are counted in the closing epoch and as the first charge of the
       next one. With a length of 48, estimator 47 is read at s + 45 and closed at s + 47, and
       the next sweep reads estimator 0 at s + 46 and closes it at s + 48. An
       ``EPOCH_LENGTH`` write at s - 1 cancels the end and leaves one read unused. A write at s
       still starts the sweep, and a write during it sets the next end at w + 48 or later.
       Same-queue charges decided at s + k + 1 and s + k + 2 read the flag after s + k - 1 and
       s + k, so they apply the old and the new cap, as the fix of DR-1 requires. The
       staggered close only delays estimator k's flag by k edges, and every epoch keeps its
       length. Charges never wait for a sweep and the flag is read from flops, so the rate and the
       latency of 6 do not depend on the estimator count. The count sets only the shortest
       epoch and the area.
     - none
     - None needed. A simulation with lengths of 48 to 50 rewritten at many points of the
       sweep, and refused writes of 1 to 40, matched the reference model's estimator state
       in every cycle.
     - ``+test=same_queue`` (length 48, incast on and off), ``+test=random`` (lengths of 48
       to 112 and writes of 0 to 64 under traffic), ``+test=estimators`` (in partition 1 a
       write at s - 1 followed by epochs of 48, then ``RATE`` and ``FANIN`` reads) and
       ``+test=workload`` (rate and latency). No bench run compares the estimator state at
       each close edge. It is seen only through verdicts and ``RATE`` and ``FANIN`` reads.
   * - CR-3
     - Reset registered at the partition edge, a change made after the first synthesis. No
       fault was found in these cases. A ``rst_core_n`` pulse of 0.5 ns between two edges
       holds the synchronized reset low for two edges, and the partition repeats them one edge
       later. The verdict and repayment that a partition still decides at the first reset edge
       reach top registers that are still in reset, so neither reaches the pins or the free
       space. At the edge where the top leaves reset and the partitions do not, charges are
       held off by ``pool_ready`` and accesses are refused. The refill can grant there, but
       the grant reaches the partition's refill register one edge later, after its reset.
       ``pool_ready`` rises at the 261st edge.
     - none
     - None needed. A simulation of the 0.5 ns pulse in mid-traffic showed two reset edges at
       each level, outputs equal to the reference model and the pool conserved.
     - ``+test=resets`` (a core reset of about three cycles in mid-traffic, and an access in
       the first cycle after it). No bench run has a pulse shorter than one cycle yet.
   * - GR-1
     - In 1.0 the late change took the flat loop from +108.3 to +22.5 ps, 86 ps. A 900 MHz base
       that keeps 40 ps has a loop of 1,071 ps, and the same patch brings it to 1,157 ps, 46 ps
       over 1.111 ns. 1.0's repair trials show that the patch cannot buy this back under 300
       cells.
     - high
     - The base loop's margin must cover the patch's measured cost, or the patch joins the
       hold-off term beside the loan compares and is first shown on the 1.0 base to cost at
       most 40 ps. The first method met neither: joined at the loan fits on the 1.0 base the
       patch cost 323 ps (trial L0), and on the 900 MHz base it missed the loop by 156.5 ps at
       sign-off (N3, N7). The second structure forms the hold term from registers and sets the
       flag from the decision register, and its cells join the loop cluster's region: it costs
       the 800 MHz base loop 14.6 ps (flat +96.1 to +81.5 ps) and leaves the 900 MHz late change
       +35.3 ps at sign-off.
     - flat timing of both revisions at both grades, trials L0 to L4 and M1 to M11 (run record of
       the late change at 900 MHz), sign-off runs Q4 and Q7
   * - GR-2
     - The requirements give 810 ps because the ingress pipelines sit across the packet buffer,
       and in the same chip floorplan that wire delay does not shrink with the clock. The worst
       1.0 top path (an admission input, 323 ps inside the top) passes a scaled 722 ps budget
       by 36 ps and fails the real 810 ps by 52 ps.
     - high
     - The 900 MHz limits keep 810, 560 and 500 ps, so each admission pin keeps 301 ps to its
       first flop, and the port registers' hold padding must shrink (GR-11).
     - sign-off of ``kale_top_900`` (port budgets, slack) and flat timing of the ports
   * - GR-3
     - Both top modes bounded the crossings and the resets with ``set_max_delay 1250``, called one
       core period. At 1.111 ns that is 139 ps looser than the rule, and nothing in the limits
       bounded it.
     - medium
     - The 900 MHz limits set ``max_delay_ns = 1.111``, and the constraints take the bound from
       the period in both modes.
     - sign-off of ``kale_top_900`` (sdc: longest ``set_max_delay`` 1.111 ns)
   * - GR-4
     - With the layout flow's ``scan_en`` timed as an input at 55% of 1,250 ps, the
       partition's worst flow path at 1.0 was ``scan_en`` to a clock gate at +84.5 ps. At
       1.111 ns it falls below the 40 ps repair margin, and repair would spend SLVT and cells on
       a path that sign-off holds constant in ``func`` and times at 10 ns in ``shift``.
     - medium
     - The partition's layout flow removes that setup check, as the top's does, and takes the
       outside share from the period. Sign-off's ``shift`` mode of both levels leaves
       ``scan_en`` free and times it at 10 ns with its 5 ns budget, so that the check removed from
       the flow is made there.
     - the partition's flow reports at both grades (SLVT 1.5% at 800 MHz against 4.0% before);
       sign-off of every configuration in ``shift``
   * - GR-5
     - 65% and 40% of 1.1111 ns were written as 0.722 and 0.444 ns, on the lenient side.
     - low
     - Moot, since GR-2 keeps the absolute budgets. The scan ports' 40% is taken from the period
       in the constraints.
     - sign-off of ``kale_top_900`` (port budgets)
   * - GR-6
     - The plan keeps 40 ps as the base loop's target, but the late change cost 85.8 ps of loop
       in 1.0 (-30.7 to -116.5 ps in G0). A base at +40 ps gives -46 ps with the patch, and one
       at +108 ps gives +22 ps, below the 40 ps repair margin, so repair spends the 300-cell
       budget. The +108 ps figure equals 1.0's loop at 1.25 ns and was to be confirmed at
       1.111 ns.
     - high
     - The +108.7 ps was timed at 1.111 ns on the first 900 MHz layout (K1), and the recorded
       base keeps +98.9 ps (N1). The patch's cost was measured on the base instead of assumed,
       and it cannot be covered (GR-1).
     - flat timing of both revisions at 900 MHz, trials L1 to L4
   * - GR-7
     - The macros have a typical view with a 10% derate. If a real SS read is about 1.5 times
       the TT one, the 218 ps clock to ``rd_out`` becomes about 327 ps against the 240 ps timed,
       and a macro path with +30 ps at 1.111 ns fails in silicon. At 1.25 ns these paths had at
       least +169 ps.
     - medium
     - None in the layout: the 10% derate on typical-only instances is the specification's and
       sign-off's rule, and the kit has no slow view of the macros. Figures on macro paths are
       marked as estimates, and the worst macro path's slack at 1.111 ns is recorded for the
       chip team.
     - the 900 MHz partition's timing by class (integration notes, section 900 MHz grade)
   * - GR-8
     - The specification's macro power (2.0 and 1.0 mW) is an 800 MHz figure. At 900 MHz it is
       2.25 and 1.125 mW (153 mW of macros in the block), cell power rises 12.5%, and a level
       that dropped more than 0.89% in 1.0 exceeds 1.0% at 900 MHz from the frequency alone.
     - medium
     - The 900 MHz limits scale the macro power with the clock, and sign-off's power and IR
       checks run on each 900 MHz level with them; ``make ir-split`` holds each level to 1.0%.
       1.0 dropped 0.48% in the partition and 0.69% at the top.
     - sign-off of ``kale_partition_900`` and ``kale_top_900`` (power, ir), ``make ir-split``
   * - GR-9
     - The 26.5% and 28% SLVT split covers 300 swapped cells only at 20,000 cells or more. At
       18,000 cells, 300 cells swapped to SLVT on a base at 26.5% give 28.17%.
     - low
     - The partition has about 20,300 cells after layout, and its base revision uses SLVT on
       about 5% of them, so the late change stays far under 28%. The cell check counts the
       share of each revision.
     - ``make check-cells-kale_partition`` on both revisions at 900 MHz
   * - GR-10
     - ``EPOCH_LENGTH`` counts core cycles, so the same setting at 900 MHz gives an epoch of
       44.4 us for 50.0 us at 800 MHz, and a port 5% over the rate threshold at 800 MHz reaches
       only 0.93 of it. 800 MHz settings above 58,253 cycles have no 900 MHz equal in 16 bits.
     - low
     - The specification (section Clocks and modes) states that the length counts core cycles
       and how software keeps the epoch time at 900 MHz.
     - none: a register setting, not a hardware change. The bench counts cycles at both grades.
   * - GR-11
     - An admission input at 900 MHz has 211 ps after uncertainty and the clock derates, and at
       least 48 ps of hold padding at FF costs 111 to 121 ps at SS. With one-cell steps in the
       padding, the 128 input paths cannot reach the 40 ps repair target, and repair spends SLVT
       chasing them.
     - low
     - Setup repair keeps its 40 ps margin elsewhere. On the routed top, delay cells on paths
       under 5 ps of setup step down to the next smaller cell or to SLVT while their end keeps
       4 ps of hold at FF, and the top's hold margin at global route is 5 ps, counted from the
       reference register on the routes. The derates count on the whole clock latency at both
       ends, so the 900 MHz top's trunk is BUFx16f every 180 um, which takes 51 ps of latency off
       the top's registers at SS and 28 ps at FF (K11).
     - sign-off of ``kale_top_900`` (slack: +4.2 ps setup, +1.4 ps hold in N6), trials K1 to K12
   * - LC-1
     - The structure let the held flag gate the borrow branch of the admit without the condition
       n > 0. A charge of 0 cells to a queue whose use is above a lowered reserve takes that
       branch with x = 0 (loan 6, Ceff 10, use 20, reserve lowered to 4, flag set), and the rule
       admits it.
     - medium
     - The rule refuses only a charge of at least one cell that does not fit the reserve, and
       decides charges of 0 cells as before. The RTL gates the borrow with the held flag and
       n > 0 (``u_loop.hold_blocks``).
     - the late change's bench, ``+test=hold_off`` (a charge of no cells while the flag holds)
   * - LC-2
     - "Until the loan falls below half that cap" reads as the cap that the loan reached, while
       each later charge applies its own Ceff. With incast ending between them (Ceff 20, then
       10, loan 8) the two readings give opposite verdicts.
     - medium
     - The rule names the cap that each later charge applies, as the model does.
     - ``+test=hold_off`` (incast doubles the cap, ends, and doubles it again)
   * - LC-3
     - The structure formed the set compare of a charge that does not borrow as its own sum, the
       version that the implementation notes give as 329 cells against the limit of 300.
     - medium
     - The set compare reads the decision register: the decided loan after the draw against the
       decided charge's Ceff, one compare for every outcome, since a borrow reaches Ceff only
       where L is Ceff. The two borrow sums and the Ceff <= T bit go. The patch is 199 cells and
       31 flops at 900 MHz and 172 and 31 at 800 MHz (trials M10, M11).
     - the frozen table and the cell goal of both late-change configurations
   * - LC-4
     - The structure registered two 17-bit rooms and one bit (35 flops), while the
       implementation notes gave 16.
     - medium
     - The merge stage registers Ceff and a copy of the bypass select, and the decision register
       keeps Ceff beside the decided entry: 31 flops, stated once in the implementation notes.
     - the frozen tables of both late-change configurations, which name every new flop
   * - LC-5
     - The write-back was not said to keep the held flag, so a flag with the loan between Ceff / 2
       and Ceff would read as cleared (Ceff 10, loan 7).
     - low
     - The decision register takes the held flag, and the decided entry's flag is the held flag
       or the set compare.
     - ``+test=hold_off`` (reclaims to half the cap, each followed at once by a borrow)
   * - LC-6
     - The loan after its own draw was not defined for a refused charge (loan 8, x = 3, Ceff 10
       gives different next verdicts for the loan and for the loan plus x).
     - low
     - For a refused charge, or one within the reserve, it is the loan that the charge sees, as
       in the model.
     - ``+test=hold_off`` (a cap written below the loan)
   * - LC-7
     - A cap that falls below the loan holds the queue off only once a charge is decided while
       the loan is at or above Ceff, and the cap is a table field, not a register.
     - low
     - The rule says so, and names a table write of the cap and a write of ``BOOST``.
     - ``+test=hold_off`` (incast ends and reclaims take the loan under the cap, not under half
       of it)
   * - LC-8
     - Ceff / 2 did not say that the half is exact (Ceff 11, loan 5).
     - low
     - The rule holds the flag while 2 x loan >= Ceff and clears it when 2 x loan < Ceff.
     - ``+test=hold_off`` (reclaims to half a cell above half the cap for odd caps)
   * - LC-9
     - The half-cap room (Ceff - 1) >> 1 was said to give -1 at Ceff = 0, which a logical shift
       does not.
     - low
     - The structure takes Ceff >> 1 of the registered, non-negative Ceff, with its low bit as the
       carry in, so no shift of a signed value remains.
     - none needed: the text is gone
   * - SP-1
     - ``kale_top_900`` passes at +4.2 / +1.4 ps and the 900 MHz late change at +14.0 ps flat.
       Spares placed after global placement change placement, tree and repair at every level,
       which has moved results by up to 30 ps, and the late change's frozen exceptions name
       generated cells (a rebuild already failed on names that match no change).
     - high
     - The spares go in a stage of their own after hold repair and before fill, into free sites
       with every other cell locked, outside the loop cluster's region and the admission
       port-register rows.
     - sign-off of every base and late-change configuration at both grades, with the late change's
       frozen check (runs U1, U2, U4, U5, U7, U8, U10, U11, and again with the release bars in R5 and
       R6); the 900 MHz late change kept +30.3 ps against +35.3 ps in R4
   * - SP-2
     - The late change's ``make eco-src`` applies every patch in ``eco/`` to one copy, so the fix
       would enter the late change and its cone search, and a parameter added to the locked
       reference model fails the lock on every landing.
     - high
     - The fix's RTL, model and bench changes are patches in ``metal/``, applied by their own make
       rule to their own copy.
     - the lock check, and the late change's sign-off (frozen check, cell count unchanged in kind;
       U2, U8, R5, R6)
   * - SP-3
     - A spare scan flop on a decision-stage leaf, its scan input tied low, is picked by the late
       change's patch stage as the nearest scan flop or by the scan join as a chain point, and the
       shift simulation fails. A spare on a gated leaf is clocked only when that unit is enabled.
     - high
     - Spare flops take ungated ``clk_core`` leaves (at the top the register strip's own domain),
       join that leaf's scan chain with the scan enable on ``scan_en``, and tie only D. The late
       change's scripts pass over spares.
     - the scan flush of every base, late-change and metal configuration (on the layouts of U1 to
       U12, in R5 and R6)
   * - SP-4
     - Giving every metal configuration the routed partition as its frozen start fails the top's
       ports, outline and base layers. The ECO stages remove and re-place every filler, which the
       base-layers check counts, and the incremental router also moves neighbouring and clock nets.
     - high
     - The metal top starts from the routed base top with netlist and placement kept. The
       partition's metal stage leaves fill in place and routes only the fix's nets, holding all
       other wiring, and M5, M6 and their vias are held layers in the frozen check.
     - sign-off of the metal configurations (frozen check, which names the fix's own nets that
       lost wire on M5 or M6) and the top's levels check (U3, U6, U9, U12, R5, R6)
   * - RP-1
     - With the pool held in allowances and nothing lent, the thresholds came from the free space
       alone. REFILL_LOW raised to 63,487 for 2,000 cycles and set back to 1,024 left
       ``POOL_FREE`` at 0 and the allowances at 262,144, and ``POOL_SIZE`` lowered to 8,704 with
       one cell borrowed and reclaimed left it at 1 with 8,703 in allowances. In both a 10-cell
       borrow with cap 100 at alpha 1 was refused, as was every later borrow of any queue, since
       every threshold read 0 and no repayment could ever raise the free space.
     - high
     - The thresholds count each allowance up to one refill level as free (specification,
       section Thresholds and pool status), so they never fall to 0 while nothing is lent.
     - ``+test=limits``, restated with writes that the checks of RP-4 take: pool size 264,000
       with low mark 32,768 and chunk 232 (1,536 free, 262,464 in allowances), and the least
       pool size of 12,288 with eight cells free. Both cases are seen to fail before the repair
       in ``make repairs-bad``.
   * - RP-2
     - With every allowance counted in full, the late change's hold-off run could no longer
       build a class threshold below its caps: 5,000 cells free at alpha 7 beside allowances of
       about 25,000 from a low mark of 3,000 gave a threshold of 245, where the run needs 9 to
       199. Such an allowance is left behind by a lowered low mark and serves its own
       partition's queues alone.
     - high
     - Each allowance counts up to ``REFILL_LOW`` + ``REFILL_CHUNK``.
     - ``+test=hold_off`` of the late change
   * - RP-3
     - The widths of the allowance total U and of F + U were not given. In 18 bits U wraps to 0
       when the allowances hold the whole pool (8 x 32,768 = 2^18), and the first case returns.
     - medium
     - U is 19 bits and F + U 21 bits (specification, section Widths).
     - ``+test=limits`` (``THRESHOLD_0`` reads 65,535 with the pool in allowances, which an
       18-bit total fails)
   * - RP-4
     - Allowances never return to the free space, and only repayments raise it. ``POOL_SIZE``
       10,000 at the reset refill settings, 1-cell borrows in partitions 1 to 3, 1,024 cells
       borrowed in partition 0 and 1-cell borrows in partitions 4 and 5, all reclaimed, left
       partition 0 at 0 with 277 cells free and nothing lent. ``REFILL_LOW`` 63,487 at the reset
       pool size, with partition 1 lending its whole allowance three times, left partition 1 at
       0 with nothing free. In both every later borrow of that partition was refused until
       ``POOL_SIZE`` was raised or the core was reset.
     - high
     - A ``POOL_SIZE`` write below 8 x H, where H is the larger of the refill level and the
       largest partition level, is refused, and so is a ``REFILL_LOW`` or ``REFILL_CHUNK``
       write that takes 8 x the refill level above ``POOL_SIZE`` (specification, section
       Refill). Every allowance then stays at or below H, so with nothing lent the
       free space covers a chunk for any partition below the low mark.
     - ``+test=limits``, which runs the first case with the largest-level check at its boundary
       and the second with the other checks at theirs. Each part alone (``+test=refill_stop_size``,
       ``+test=refill_stop_low``) is seen to fail before the repair in ``make repairs-bad``. The
       model's own cases hold the checks at their boundaries too.
   * - RP-5
     - ``pool_status`` still gives the free space, which counts the allowances as used, so it can
       read 0 while the pool is idle and the thresholds are large, and the interface called it
       free pool space.
     - low
     - The interface says that ``pool_status`` counts the allowances as used. Borrows, grants and
       repayments reach the thresholds at the edges that the interface gives.
     - none needed: documents
   * - RP-6
     - A read of ``ID`` answered by the core just before ``rst_core_n`` was asserted was
       acknowledged with ``reg_rdata`` 0 and no ``reg_error``, because the core reset cleared the
       result registers while the register side could still read done high for two of its edges.
       The crossing's written reason, results held while done is high, was untrue.
     - medium
     - The result registers have no reset and load only as done rises. An acknowledge within 3
       ``clk_reg`` cycles of the assertion may carry the access's own answer (interface, section
       Register access against each reset).
     - ``+test=resets`` (a core reset at every clk_core cycle across one read and every third
       across one write, seen to fail before the repair)
   * - RP-7
     - A ``REFILL_CHUNK`` write of 65,280 to 65,535 was taken, because low mark + 4 x chunk was
       formed in 18 bits and wrapped, and the next grants wrapped the 16-bit allowances.
     - high
     - Both refill write checks form the sum in 19 bits.
     - ``+test=exhaustion`` (the boundary values of both checks at a pool of 2^20 - 1, where
       the pool size checks of RP-4 take every 16-bit refill level, seen to fail before the
       repair)
   * - RP-8
     - An allowance left above the refill level holds the least pool size up. Partition 0 at
       17,023 (a chunk of 16,000, then 512 again) and the others at 1,024 are safe with any pool
       of 27,768 cells or more, yet every ``POOL_SIZE`` write below 136,184 is refused until
       partition 0 borrows its allowance down or the core is reset.
     - low
     - The interface states it and gives the order for shrinking the pool (refill values first).
       A check on the sum of the levels would take smaller pools, at the cost of an adder tree
       and a sum with the written value, and was not taken.
     - ``+test=limits`` (136,183 refused and 136,184 taken in that state)
   * - RP-9
     - The outcome of a ``POOL_SIZE`` write that meets a borrow of the partition with the largest
       level was not given.
     - low
     - The interface gives the edge (section Register writes against charges and grants): a
       borrow decided at edge d counts if the write takes effect at d + 3 or later.
     - ``+test=limits``: a write of 8 x (A - 255) against a 255-cell borrow moved one
       core cycle at a time over 44 steps, taken while the borrow comes first and refused after,
       with the model deciding each step alike. A largest level delayed by one edge fails it.
   * - RP-10
     - The grants in flight in Lmax change no verdict, because top register writes are more than
       four core edges apart, so the grants in flight at a write were made with the values in
       force.
     - low
     - Kept, so that the bound does not rest on the register port's pace (specification,
       section Refill).
     - none possible: a mutant that drops the term passes the input A part of ``+test=limits``

Two further runs are not tied to one finding. The sustained line-rate workload
(``+test=workload``) measures the charge rate and the verdict latency and gives the activity
for power, and ``+test=random`` runs random traffic. ``+test=access`` also reads and writes the
unmapped partition pages (0x9xx to 0xBxx and 0xExx) at the offsets of the control registers,
under traffic, and expects an error and no effect.
