Scan, four-state and floorplan checks on the routed levels
==========================================================

The project's own checks on the layouts of ``ilex_bank_route_3``, ``ilex_snoop_route_2`` and ``ilex_dir_route_7``
(86 tracker entries):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation, bank
     - 8 chains, longest 1,382, 11,054 flops, 522 bits checked, 0 wrong, 0 unknown
   * - scan shift simulation, snoop engine
     - 7 chains, longest 1,406, 9,837 flops, 460 bits checked, 0 wrong, 0 unknown
   * - scan shift simulation, top with both partitions
     - 55 chains traced from the top pins, longest 1,406, 74,701 flops, 6,204 bits checked, 0 wrong, 0 unknown
   * - four-state reset simulation
     - no control output unknown after reset, on the RTL (with and without an idle window) and on the top's netlist
   * - floorplan, bank and snoop engine (final DEF)
     - pins on their sides, macros in R0 or MY, keep-outs clear, no signal above M6
   * - starting utilization (floorplan DEF)
     - bank 61.86% (61.98% at 84 entries), snoop engine 63.75%
   * - floorplan, top
     - outline 584.28 x 292.14 um, aspect 2.0000, four channels of 10.368 um, five partitions in R0

The top's scan run took the partitions' databases from their views folders, since the bank's build had moved on to
84 entries.
