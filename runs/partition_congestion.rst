Partition congestion
====================

Run P5, ``make groute-kale_partition`` on the placed partition (signal layers M2 to M6).

Global routing of P4's placement left 14,187 tracks of overflow, 14,019 of them horizontal, in
a column at x = 80 to 100 um over the full height of the die: the west edge of the estimator
region. Synthesis flattens the logic, so only the estimators' registers carried the
``u_estimators`` name. The region held 4,405 flops, 98 clock gates and 59 inverters, and nearly
all of their logic sat outside it, so about 4,800 nets crossed the region's west edge, and the
region was packed to 75%.

Fix: each region also takes the logic whose outputs feed only its own cells, and is sized from
its area after the scan swap at the placement density; the loop region ends at the table's
keep-out and the estimator region starts there. The global placement density went from 0.60 to
0.55.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total          1266613        380745           30.06%             4 /  2 / 63
   [INFO GRT-0018] Total wirelength: 273053 um

.. list-table::
   :header-rows: 1

   * - 
     - Overflow (tracks)
     - Die above 100%
     - Worst gcell
     - Wire length
     - Setup at global route
   * - before
     - 14,187
     - 14%
     - 137%
     - 391,000 um
     - +43.9 ps
   * - P5
     - 63
     - 0.6%
     - 106%
     - 273,000 um
     - +117.8 ps

The remaining 63 tracks lie at the mouth of the south channel between the two macro pairs and
in the strip below the table. Detailed routing was not started.

.. image:: kale_partition_placed.png
