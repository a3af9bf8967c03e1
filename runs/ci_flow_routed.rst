CI through detailed routing on a clean clone
============================================

``.ci/run`` on a fresh clone of the tree with the RTL freeze (84 tracker entries, the wait-table fix), an empty HOME
and an empty build folder. It took 29.4 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lock, design, bench, coverage and mutants at the top
     - pass (bench 16 of 16, coverage and mutants over their bars)
   * - lock and design at the partitions, reference model
     - pass
   * - bank and snoop engine through detailed routing, GDS and views
     - pass; bank +30.4 ps setup and +11.5 ps hold, snoop engine +19.3 and +12.2 (extracted, flow), no router violations
   * - early checks, equivalence, floorplan and starting utilization of both partitions
     - pass
   * - top through its final database
     - open: global route stopped on congestion after repair (GRT-0232, 128% near (536.9, 1.1) um)
   * - early check, floorplan, scan shift and four-state run at the top
     - pass
   * - equivalence of the top
     - open: no answer within the budget
   * - slack of the partitions; slack of the top
     - pass; open (no final report)
   * - router violations
     - failed: one step judged all three levels, and the top had no report

The router step is now two, ``routing_partitions`` and ``routing_top``, and the second is listed while the top does not
route. Run on this clone's build, ``routing_partitions`` passes and ``routing_top`` fails on the missing report, which
the pending list names. The whole CI was not run again after that change.
