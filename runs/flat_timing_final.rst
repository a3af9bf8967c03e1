Flat timing across the routed levels
====================================

``make flat-timing clock-check cell-check`` with the bank and snoop engine taken from their routed databases and
extracted SPEF (``ilex_bank_route_3``, ``ilex_snoop_route_2``) and the top from its routed database of
``ilex_dir_route_7``, whose parasitics are estimated from placement because its final report stopped. Each bank copy
reads the bank's SPEF by its instance path. One timing session per mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - -272.5
     - +17.7
   * - func
     - FF
     - -63.7
     - +6.0
   * - shift
     - SS
     - +175.8
     - +17.7
   * - shift
     - FF
     - +519.7
     - +6.0

Hold holds across every partition boundary at both corners (worst +6.8 ps into the snoop engine at FF). Setup fails
on the ``hrsp_`` outputs (the top's port registers) and on paths out of the partitions into the top's strip
registers and scan outputs (-26.4 to -149.0 ps at SS). The banks' port budgets do not hold in the slice: the sj_
outputs run up to 647 ps over, and the snoop engine's wb_data up to 706 ps, because the top's first register behind
those pins stands far from them.

Clock and cells
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - Insertion (ps)
     - Skew (ps)
     - Verdict
   * - top, ``clk``
     - 549.0
     - 36.3
     - pass
   * - each bank
     - 540.5 to 546.8
     - 141.8
     - fails 60
   * - snoop engine
     - 545.4
     - 26.7
     - pass
   * - slice
     - 549.0 (limit 646)
     - 150.3
     - fails 120

The banks' skew comes from their macro clock pins, which the tree step balances to the earliest of them, about 60 ps
ahead of the flops. The ``hrsp_`` entry registers arrive 11.1 to 36.0 ps after the mean (limit 30).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Hold-buffer area
   * - bank
     - 60,093
     - 18.3%
     - 4.58%
   * - snoop engine
     - 33,936
     - 0.1%
     - 5.89%
   * - top
     - 93,389, as the check counts them on the routed database
     - 24.9%
     - 1.99%

Not run: the top on extracted parasitics, and any of these on the layouts at 84 tracker entries.
