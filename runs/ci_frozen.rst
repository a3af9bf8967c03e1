CI on a clean clone at the frozen RTL
=====================================

``.ci/run`` on a fresh clone of commit ``59ab284`` with an empty HOME and an empty build folder, while the top's
whole sign-off ran beside it. It took 1,888 s (31.5 minutes) and ended ``23 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Steps
     - Result
   * - lock, design, bench, coverage and mutants at the top; design at the partitions; reference model
     - pass (the lock is not applicable in a clone with no locked limits beside it)
   * - bank and snoop engine through detailed routing and their views; early checks, equivalence, floorplan and
       starting utilization of both
     - pass
   * - top through its final database (``route_top``), early check, floorplan, scan shift and four-state
     - pass
   * - equivalence of the top
     - open, listed in the pending list
   * - slack and hold of the partitions and the top on their extracted parasitics; router violations of each level
     - pass

The clone's top ``final.def`` is byte for byte the one of ``ilex_dir_route_9`` (+3.9 ps setup, +10.2 ps hold in the
flow's final report), so the layout rebuilds from the committed files.
