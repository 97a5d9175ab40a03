Pool size checks, runs W1, W2 and R8
====================================

Allowances never return to the free space, and only repayments raise it. A partition whose
allowance was lent and repaid while other partitions were eligible for a refill saw the repaid
cells granted to them, and once nothing was lent and the free space was below a chunk, it could
never be refilled again. The specification had answered this with a rule for software (design
review RP-4). The register checks now enforce it: a ``POOL_SIZE`` write below 8 x H, where H is
the larger of the refill level and the largest partition level, is refused with ``reg_error``,
and so is a ``REFILL_LOW`` or ``REFILL_CHUNK`` write that takes 8 x the refill level above
``POOL_SIZE`` (specification, section Refill; b028f58). The refill registers the largest level,
an 18-bit tree of pairwise maxima, and the register core compares. The partition's RTL did not
change.

Failing cases
-------------

Both inputs of the report are bench cases, run within ``+test=limits`` and each alone as
``+test=refill_stop_size`` (input A, ``POOL_SIZE`` 10,000 at the reset refill settings) and
``+test=refill_stop_low`` (input B, ``REFILL_LOW`` 63,487 at the reset pool size). On the sources
before the repair, a probe of the registers just before the last borrow read the states of the
report, and the borrow was refused:

.. code-block:: text

   input A: POOL_FREE 277, ALLOWANCE_0 0, ALLOWANCE_1..5 1535, ALLOWANCE_6..7 1024
   input B: POOL_FREE 0, ALLOWANCE_1 0, ALLOWANCE_0 37888, the others 37376
   ERROR: input A: partition 0: charge of 10 cells to queue 3 gave admit 0 and borrowed 0, expected
     admit 1 and borrowed 1 (test refill_stop_size, core cycle 3275, time 4094000)
   ERROR: input B: partition 1: charge of 10 cells to queue 3 gave admit 0 and borrowed 0, expected
     admit 1 and borrowed 1 (test refill_stop_low, core cycle 10011, time 12514000)

With the checks, both writes are refused and the 10-cell borrow is admitted with a loan of 10.
``make repairs-bad`` runs both parts on the sources before the repair at 1.25 and 1.111 ns and
expects exactly these errors. The parts also hold each check at its boundary with the other
checks of the same write passed (136,183 refused and 136,184 taken with one allowance at 17,023;
45,055 refused and 45,056 taken by the free space check; chunk 4,608 and low mark 1,026 refused at
a pool of 45,056), and move a 255-cell borrow one core cycle at a time against a pool size write
of 8 x (A - 255) over 44 steps: the write is taken while the borrow comes first and refused
after, with the reference model deciding every step alike.

Writes that the checks now refuse were used by earlier tests, which were restated:

- RP-1's cases in ``+test=limits`` use a pool of 264,000 with low mark 32,768 and chunk 232
  (262,464 cells in allowances, 1,536 free) and the least pool at the reset settings, 12,288
  cells, with eight cells free. Before RP-1's repair the first still fails, now on
  ``THRESHOLD_0`` reading 0x300 (768) instead of 0.
- ``+test=exhaustion`` raises the pool to 2^20 - 1 around the 19-bit sum boundaries of RP-7,
  where the new checks take every 16-bit refill level, and sizes the pool of its 5,000-cell
  phase to at least 8 x the largest allowance read (65,536 cells, 13,510 free).
- The model's own cases reach the free space of 600 with the least pool for the refill level
  1,099 + 512, and test the 19-bit sums with chunk writes at low mark 255.

The unmended patches of RP-1 and RP-7 were rewritten to keep the new checks. Every bench test
passed at both periods on the base, late change and metal sources before the layouts were
built, and ``make model-cases`` gave 3,234 passed, 0 failed.

Review of the repair
--------------------

The repair changes the architecture, so it was reviewed against the requirements and the
specification alone (design review RP-8 to RP-10). The review found no sequence of accepted
writes that leaves a partition below the low mark with the free space below a chunk once nothing
is lent, and no edge at which the design and the model decide a write differently. Its own
simulations, outside the bench, raced a pool size write against a borrow (44 steps) and made 40
random refill and pool size writes near 8 x H under heavy borrowing for three seeds, each ending
with every allowance at or above the low mark. It found the least pool size held up by an
allowance left above the refill level (RP-8, documented with the order for shrinking the pool),
the outcome of a write that meets a borrow missing from the interface (RP-9, now given, and the
race step above added to the bench), and the grants in flight in the largest level changing no
verdict (RP-10): a mutant that drops them passes every test, since top register writes are more
than four core edges apart. A largest level delayed by one edge fails the race step.

Layouts
-------

The six partition layouts were built again on clone b1 and their final DEFs equal release
1.2's and V1/V2's byte for byte (``cmp``). The tops were synthesized and laid out again:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - 800 MHz
     - 900 MHz
   * - Synthesized cells (V1 800 MHz: 8,232)
     - 9,421, met with 7 ps to spare by the estimate
     - 9,693, met with 2 ps to spare
   * - Estimate's latest path
     - ``refill_chunk[0]`` to ``refill_chunk[9]`` through the new chunk check
     - ``verdict_borrowed[2]`` to its port
   * - SLVT share (limit 26.5%)
     - 23.13% (V1 11.72%)
     - 26.22% (V2 21.25%)

The new checks sit on the register core's write enable, which the 800 MHz estimate made the
latest path. The router met both tops, and the SLVT share of the 900 MHz top came within 0.3% of
its limit.

.. image:: kale_top_w1_routed.png
   :alt: Routed 800 MHz top, run W1

.. image:: kale_top_900_w2_routed.png
   :alt: Routed 900 MHz top, run W2

Sign-off
--------

W1 (800 MHz) and W2 (900 MHz) are ``signoff run CONFIG --record`` on clone b1, whose build
folder held V1's and V2's layouts; ``make`` rebuilt every stage from the changed RTL, and the
checkout was at 5eea8ce for every run (later commits change documents and records only).

.. code-block:: text

   SIGNOFF PASS kale_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_partition_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kale_partition_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_top_900_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS kale_partition_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kale_partition_900_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The partitions' figures equal V1's and V2's, so their rows of ``runs/signoff.csv`` did not
change, except the mutants caught, which the record leaves out: the base partition read 93.3% at
800 MHz (the table-enable mutant survived, as in R7) and 96.7% at 900 MHz (caught, where V2 read
93.3%). Excerpts of the 800 MHz top's run (81 minutes beside other runs) and the
900 MHz late change's top (79 minutes):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 387 s
   PASS  gatesim      20 of 20 items passed, 982 s
   PASS  mutants      2 of 2 items passed, 1509 s
   PASS  drc          3 of 3 items passed, 4888 s
   setup/func/SS: 0.030844 ns (at least 0), charge_tag[26] to charge_tag_q[26]$_DFF_P_/D
   SIGNOFF PASS kale_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  frozen       8 of 8 items passed, 236 s
   PASS  slack        42 of 42 items passed, 237 s
   PASS  drc          3 of 3 items passed, 4671 s
   setup/func/SS: 0.000729 ns (at least 0), charge_cells[42] to charge_cells_q[42]$_DFF_P_/D
   hold/func/FF: 0.002906 ns (at least 0), charge_source[31] to charge_source_q[31]$_DFF_P_/D
   SIGNOFF PASS kale_top_900_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The four other tops were signed off on 2026-12-26 on the same clone and checkout, with the same
build folder and the partitions' reports of the runs above, two tops at a time and nothing else
heavy beside them (``kale_top_eco`` beside ``kale_top_900``, then ``kale_top_metal`` beside
``kale_top_900_metal``; 65 to 77 minutes each, most of it in DRC; at most 27 GB in use):

.. code-block:: text

   SIGNOFF PASS kale_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS kale_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kale_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS kale_top_900_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

   kale_top_eco, kale_top_metal:
   setup/func/SS: 0.030844 ns (at least 0), charge_tag[26] to charge_tag_q[26]$_DFF_P_/D
   hold/func/FF: 0.00772 ns (at least 0), reg_addr[5] to u_register_port.request_addr[5]$_DFFE_PP_/D
   kale_top_900, kale_top_900_metal:
   setup/func/SS: 0.000729 ns (at least 0), charge_cells[42] to charge_cells_q[42]$_DFF_P_/D
   hold/func/FF: 0.002906 ns (at least 0), charge_source[31] to charge_source_q[31]$_DFF_P_/D

Each grade's three tops give the same slack, since the late change and the metal fix change the
partition view only inside the partition. Mutants caught at the tops: 100% and 90.0% in the late
change's tops, 96.7% and 90.0% in the base and metal tops, where mutant 28 (the hold-off flag
stuck at 0, an equivalent mutant in the base RTL, ``runs/bench_mutants.rst``) survives.
``runs/signoff.csv`` now holds all twelve configurations' W1 and W2 figures.

Both grades' worst setup paths are admission inputs, as before; the new checks' paths are not
among them at sign-off. The first runs were not all made one top at a time, and two failed on the
machine, not on the design:

- W2's first ``kale_partition_900`` run, beside two tops, another partition and ``make
  handoff``, failed its gate-level check: ``final/test=estimators: fails from seed3, ones: no
  verdict after 20 minutes``. It was run again beside one top and passed (29 minutes).
- ``kale_top_eco`` was stopped by the kernel's out-of-memory killer (exit 137, ``Out of memory:
  Killed process ... (python3) ... anon-rss:7257588kB``) after 55 minutes, with three tops and a
  partition running. ``kale_top_900_metal``, started beside two other tops, was then stopped by
  hand to keep two tops at a time. Both were run again (above) and passed.

Own checks, from the steps of ``scripts/signoff.sh`` (without the hand-off views) on the same
clone:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - W1, 800 MHz
     - W2, 900 MHz
   * - Flat loop, base / late change / metal
     - +94.3 / +79.6 / +94.0 ps (3,176 / 3,296 / 3,176 pins)
     - +98.9 / +13.2 / +98.9 ps
   * - Flat ports, setup / hold
     - +25.2 ps at ``charge_tag[26]`` / +8.5 ps in all three revisions
     - +0.7 ps at ``charge_queue[7]`` / +7.8 ps in all three revisions
   * - SLVT share, partition / top / patched partition
     - 1.53% / 23.13% / 1.57%
     - 4.12% / 26.22% / 4.32%
   * - Spare distance, partition / top (outside / inside the keep-out areas)
     - 14.8 / 17.3 um; 14.9 / 13.6 um (100 groups at the top)
     - 14.5 / 17.9 um; 14.9 / 19.4 um (101 groups)
   * - Scan flush, partition (base / late change / metal) and top
     - 2,930 / 2,962 / 2,930 shifts; 34 chains, 4,808 shifts
     - 2,926 / 2,988 / 2,926 shifts; 34 chains, 4,804 shifts
   * - Four-state reset check, every routed netlist
     - passed
     - passed
   * - Proofs of the patched layouts (late change, metal)
     - proved, proved
     - proved, proved
   * - IR split (``make ir-split`` after the tops' runs), base / late change / metal
     - 1.180% / 1.180% / 1.180%
     - 1.309% / 1.308% / 1.309%
   * - Hand-off views (``make handoff``), top's own constraint check, func mode, SS setup / FF hold
     - +26.3 / +8.5 ps, each revision; 36 constraint files read back alone
     - +2.3 / +7.2 ps, each revision
   * - Floorplan against the 800 MHz grade
     - -
     - equal at both levels

Before and after:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Level
     - V1, V2
     - W1, W2
     - Change
   * - Six partitions
     - PASS
     - PASS, the same figures
     - same layouts
   * - ``kale_top``, setup / hold
     - +78.4 / +4.4 ps
     - +30.8 / +7.7 ps
     - laid out again
   * - ``kale_top_eco``, ``kale_top_metal``
     - +78.4 / +4.4 ps
     - +30.8 / +7.7 ps
     - laid out again
   * - ``kale_top_900``, ``kale_top_900_metal``
     - +2.8 / +4.8 ps
     - +0.7 / +2.9 ps
     - laid out again
   * - ``kale_top_900_eco``
     - +2.8 / +4.3 ps
     - +0.7 / +2.9 ps
     - laid out again
   * - Flat ports, 800 / 900 MHz
     - +81.8 / +0.3 ps
     - +25.2 / +0.7 ps
     - admission inputs
   * - Top synthesized cells, 800 MHz
     - 8,232
     - 9,413 (sign-off's count)
     - largest level and the checks

Release run R8
--------------

R8 is ``SIGNOFF_ARGS=--release make signoff`` on a new clean checkout of c12b4c0 (the commit that
emptied ``signoff/pending`` once all twelve configurations had passed in W1 and W2), with an empty
build folder, started at 07:32 on 2026-12-26, with nothing else heavy on the machine. It built the
three revisions of the 800 MHz grade from the committed files in 18 minutes; the final DEFs of
``kale_partition``, ``kale_top``, ``kale_partition_eco`` and ``kale_partition_metal`` equal W1's
byte for byte (``cmp``), and ``make routed-picture-kale_top`` on R8's checkout drew
``kale_top_w1_routed.png`` again byte for byte, so the committed picture stands for R8's top. All
six configurations gave SIGNOFF PASS with the release bars, and the
record check passed in each; the run ended "signoff: no failures" at 10:33 (181 minutes):

.. code-block:: text

   SIGNOFF PASS kale_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_partition_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS kale_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kale_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS kale_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: no failures

Slack equals W1's in every configuration: partition +92.2 / +7.5 ps, late change +65.6 / +7.5 ps,
metal +92.2 / +7.4 ps, each top +30.8 / +7.7 ps. Mutants caught: base partition 96.7% (the
table-enable mutant caught, where W1 missed it), late change and metal partitions 93.3%, tops
96.7% / 100% / 96.7%. The own checks gave W1's figures: flat loop +94.3 / +79.6 / +94.0 ps, flat
ports +25.2 ps at ``charge_tag[26]`` and +8.5 ps hold in each revision, IR split passed in all
three, SLVT 1.53% / 23.13% / 1.57%, spare distance 14.8 um (partition) and 14.9 um (top), scan
flush (2,930 / 2,962 / 2,930 shifts in the partition, 34 chains and 4,808 shifts at the top),
four-state reset check on every routed netlist, and both patched partitions proved.

What R8 did not do as a release run should:

- The clone stood where the sign-off command found no specification lock beside it, so the first
  four runs (the three partitions and ``kale_top``) report the lock check as not applicable. The
  lock was put beside the clone while ``kale_top`` ran; ``kale_top_eco`` and ``kale_top_metal``
  then passed it (31 checks), and ``signoff lock`` on the same checkout gave LOCK PASS.
- The hand-off constraint files of the three revisions (36 files, each read back alone) and the
  base top's views were made by ``make -j 2 handoff-sdc`` on the same checkout while the tops were
  signed off, so the script's ``make -j 4 handoff`` step found them current and only copied the
  views (2 s).
- The 900 MHz grade had no release run.

What failed or went unchecked:

- The first runs of four tops did not end (above); each was run again and passed, so the
  figures of every configuration are from the new layouts.
- ``make handoff`` was started after the first runs and stopped to free the machine once its
  constraint files were written and each read back alone (36 a grade); it was run to the end
  after the tops' sign-off, copying the views of all three revisions at both grades.
- The 900 MHz grade had no release run (``--release``); R8 (above) is the 800 MHz grade's.
- ``signoff/pending`` is empty: no check failed.
- CI (``.ci/run`` with an empty HOME) was tried on a clean clone of 8fdc722 beside the sign-off
  runs, at low priority: 39 passed, 0 failed, in 56 minutes. An earlier trial at 527b993 found
  that the late change's bench had 14 runs where sign-off takes 12, which 5eea8ce mended by running
  both refill-stop parts within ``+test=limits``, and that ``make exhaustion-bad`` failed on a
  refused pool write, which 03207d5 mended.
