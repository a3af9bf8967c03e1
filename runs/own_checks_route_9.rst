Scan, four-state and floorplan checks at the frozen RTL
=======================================================

The project's own checks on the routed layouts of this round: ``make scan``, ``make xcheck`` and
``scripts/check_floorplan.py`` on the bank and snoop engine of ``ilex_bank_signoff_3`` and ``ilex_snoop_signoff_3``
and the top of ``ilex_dir_route_9``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation, bank
     - 8 chains, longest 1,376, 11,007 flops, 521 bits checked, 0 wrong, 0 unknown
   * - scan shift simulation, snoop engine
     - 7 chains, longest 1,406, 9,837 flops, 460 bits checked, 0 wrong, 0 unknown
   * - scan shift simulation, top
     - 55 chains traced from pin to pin, longest 1,406, 74,513 flops, 6,392 bits checked, 0 wrong, 0 unknown
   * - four-state simulation
     - pass on the RTL, the RTL from an idle unknown state, and the top's netlist (3,471 ``clk`` and 328 ``pclk``
       edges checked)
   * - floorplan, bank
     - pass; starting utilization 61.98% (62 within 1), every pin on the south edge at most M6
   * - floorplan, snoop engine
     - pass; starting utilization 63.75% (64 within 1)
   * - floorplan, top
     - pass; outline 582.12 x 291.06 um (2:1), five partitions in one row with the snoop engine at its east end,
       channels 10.368 um (limit 12), strip 84.24 um under the whole row, every pin on its planned side at most M7,
       every macro in a legal orientation and every bank in R0
