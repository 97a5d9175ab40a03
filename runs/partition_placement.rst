Partition placement
===================

Runs P3 and P4, ``make dplace-kale_partition``.

P3 placed the partition from a netlist whose logic was 55% RVT, with no repair after
placement. Its worst paths:

::

   worst slack max -30.97
   Startpoint: u_charge.stage_estimator_index[4]  Endpoint: u_estimators.u_close.closing_difference[23]
   Startpoint: u_charge.stage_same                 Endpoint: u_loop.use_q[15]       11.2 slack (MET)
   loop slack: 11.2 ps over 397 registers

The loop path ran through 22 cells, 15 of them RVT, and the same-queue select of the charge
stage drove about 160 loads through two buffers. The estimator path was a ripple of full
adders in the closing unit. Both were slow cells rather than too many levels: the plan makes
LVT the main flavour and allows SLVT up to 26.5% in the base revision, and RVT had come in
only because synthesis prefers it for leakage.

Fix: synthesis maps to LVT and SLVT only, repairs after placement leave RVT out, and the
detailed placement stage runs repair_design and repair_timing with a 40 ps setup margin, which
keeps room for routing and for the late change's gates inside the loop.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Loop slack (ps)
     - SLVT share
     - Utilization
   * - P3
     - -31.0
     - -41.8
     - +11.2
     - 4.7%
     - 51.6%
   * - P4
     - +111.4
     - 0
     - +111.4
     - 6.5%
     - 51.8%

Not run: clock tree, hold, routing. The loop must keep at least 40 ps after routing; that is
judged at the first routed run.
