Top placement
=============

Run T1, ``make dplace-kale_top`` with the partition's abstract and slow timing view written from
P5's placed database (placement parasitics, no clock tree inside the partition).

The top synthesized to 7,421 cells against the plan's 12,000, and placed to 12,657 with scan and
repair buffers. Worst setup slack at SS is +120.2 ps, on ``u_refill.refill_previous[32]`` to
``u_refill.pending_older_chunk[52]``, a full-adder chain inside the top. Charge inputs reach
their flops with +153 ps, and verdict outputs leave with +143 ps.

The die is 491.78 x 254.61 um. The floorplan check measured every gap around and between the
partitions:

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (um)
   * - central channel
     - 11.88
   * - column channels
     - 10.15, 10.15, 9.72
   * - north strip
     - 11.61
   * - south strip
     - 8.64
   * - west strip
     - 10.80
   * - east strip
     - 5.99

The top's cells sit mostly in the central and vertical channels rather than in the north strip
that the plan gives the pool accountant, because nothing in the floorplan holds them there yet.
Not run: clock tree, hold, routing, flat timing across the hierarchy.

.. image:: kale_top_placed.png
