Bank with its strip outputs laid out early
==========================================

The top on ``ilex_bank_route_7`` missed setup by 173.5 ps (``ilex_dir_route_17``) on the channels that start at the
banks' ``sj_``, ``mr_`` and ``br_`` outputs. Timed in the bank of ``ilex_bank_route_7`` on its extracted parasitics,
those outputs' registers stood up to 170 um from their pins (``sj_targets`` 155 to 169 um, ``sj_addr`` 120 um on
average), each behind an ``INVx1`` or ``INVx2`` and the ``BUFx2`` port cell, and ``sj_addr[21]`` left 382 ps after its
register's clock (133 ps in the register, 93 ps in the inverter, 134 ps in the port cell). Against the 20% output
budget these outputs still had 242 to 410 ps of slack, so no step of the layout worked on them, while outputs whose
registers stand beside their pins (``sj_tag``, ``br_tag``) had about 530 ps.

Changes
-------

- ``flow/ilex_bank/flow.sdc``: the layout asks 60% of the cycle on the ``sj_``, ``mr_`` and ``br_`` outputs. Sign-off
  still holds the bank to the specification's 20% (``constraints/ilex_bank.func.sdc``).
- ``flow/ilex_bank/macros.tcl``: the register file stands 20 rows (5.4 um) above the port edge. Its lowest pin,
  ``rdata_out[0]``, is a 0.024 um square in the macro's corner, 0.024 um from the macro's own VSS pin on M4.

Trials
------

Each trial is ``make views-ilex_bank`` from a clone with the changes named; none changed the RTL or the pins.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - 60% on the strip outputs, register file on the port edge
     - 6 router violations (a short to VSS, a spacing and an end-of-line fault) on the net of the register file's
       ``rdata_out[0]``, at (51.35, 1.15) um; extraction stopped (``RCX-0577``) and no views were written
   * - b
     - a, with the register file 4 rows (1.08 um) above the port edge
     - 3 violations on the same net at the same pin; extraction stopped
   * - c
     - a, with a hard blockage over the rows in front of the lowest pins
     - detailed placement stopped (``DPL-0033``): 12 endcaps of those rows lay under the blockage
   * - d
     - a, with the blockage ending 0.5 um short of the rows' ends
     - 3 violations on the same net; extraction stopped
   * - e (``ilex_bank_route_8``)
     - a, with the register file 20 rows (5.4 um) above the port edge
     - no router violations; views written

Lines from the flow's logs of trial e::

   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 34.0
   worst slack min 11.7
   tns max 0.0
   Design area 15160 um^2 68% utilization.

Outputs in the slow views, at the smallest load, the latest bit of each bus (ps after the bank's clock pin, with the
view's 280 ps of source latency):

.. list-table::
   :header-rows: 1

   * - Output
     - bank of 40b3aa7
     - ``ilex_bank_route_7``
     - ``ilex_bank_route_8``
   * - ``sj_addr``
     - 664.0
     - 702.8
     - 549.5
   * - ``sj_targets``
     - 694.2
     - 691.8
     - 539.4
   * - ``sj_valid``
     - 650.4
     - 677.2
     - 510.9
   * - ``mr_addr``
     - 638.2
     - 663.5
     - 541.1
   * - ``mr_meta``
     - 641.6
     - 617.0
     - 486.0
   * - ``br_valid``
     - 397.6
     - 430.4
     - 400.2

The starting utilization is unchanged: the floorplan is sized at 63%, measured 62.90%, which misses the 62% of the
requirements (``utilization_ilex_bank`` in ``signoff/pending``).

The whole sign-off of this bank is ``ilex_bank_signoff_8``; the top built on its views is ``ilex_dir_route_18``.
