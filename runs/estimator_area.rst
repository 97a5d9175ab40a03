Estimator area
==============

Runs P1 and P2, partition synthesis at SS with the func constraints.

The first synthesis of the partition, with eight estimators per port, gave 33,332 cells against
the plan's 21,000. Synthesizing ``kale_rate_estimators`` alone gave 26,222 cells, 3,024 of the
4,386 flops and 3,394 um2, so the 32 estimators were 79% of the partition. Each estimator had
its own epoch-end arithmetic: a 25-bit difference, a shift by ``RATE_SHIFT``, an add and two
compares, plus its own saturating count adder.

::

   top kale_partition         (P1, estimators with their own arithmetic)
   cells        33332
   flops        4386
   area_um2     6979.4

Only one charge a cycle updates an estimator, and the closing arithmetic is needed once per
epoch for each estimator. The estimators were rebuilt around one shared saturating adder and
one shared closing unit, and the epoch end became a sweep that closes estimator k at k edges
after the epoch end. A write of an epoch length shorter than the sweep is refused, so sweeps
never overlap. The specification, the reference model and its cases were changed with it; the
bench passed on the new RTL against the new model.

.. list-table::
   :header-rows: 1

   * - Estimators per port
     - Partition cells
     - Flops
     - Synthesis WNS (ps)
   * - 8, own arithmetic (P1)
     - 33,332
     - 4,386
     - -42.2 (from the reset pin)
   * - 4, sweep
     - 10,314
     - 2,950
     - +27.9
   * - 8, sweep
     - 13,368
     - 4,362
     - +3.1
   * - 12, sweep (P2)
     - 15,891
     - 5,774
     - -68.5

``ESTIMATORS_PER_PORT`` is 12, the value nearest the 21,000-cell estimate within the range of 4
to 12 that the architects accept. The partition stays about 5,000 cells below the estimate at
that value; nothing was added to reach it. The negative synthesis slack at 12 sits on the
shared write value that drives 48 estimator registers before placement buffers it; placement
(P4) meets timing.
