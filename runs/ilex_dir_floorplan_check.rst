Top floorplan check on a turned bank
====================================

The floorplan check (``scripts/check_floorplan.py``) was run on the top's second placement and then on a copy of the
same DEF in which ``u_bank2`` was turned to R90 by hand. The check must fail on the copy, so that a macro placed in an
orientation that the SRAM and partition pins can't take is caught before routing.

On the copy it printed four floorplan misses, each caused by the one turned bank:

::

   FAIL  macros_illegal_orientation                      1   target 0 (R0, MY, MX, R180 only)
   note  illegal orientation u_bank2:R90
   FAIL  banks_not_R0                                    1   target 0
   FAIL  rows_in_keepouts                              434   target 0
   FAIL  channel_west_of_u_bank3_um                -81.000   target 0 to 12
   FLOORPLAN FAIL: 6 misses

The same DEF as placed passed every floorplan item. With the scan items left out (``--no-chains``) it ended
``FLOORPLAN PASS: 0 misses``.

.. list-table::
   :header-rows: 1

   * - Item
     - As placed
     - ``u_bank2`` in R90
   * - Illegal orientations
     - 0
     - 1
   * - Banks not in R0
     - 0
     - 1
   * - Rows inside keep-outs
     - 0
     - 434
   * - Channel west of ``u_bank3``
     - 10.368 um
     - -81.0 um (overlap)

Both runs also failed the two scan items (``scan_flops_stitched`` 0 of 14,415 and six empty top chains), because the
top is placed without its own chains stitched. That miss is real and stays open until the stitch takes only the top's
own ``scan_in[42:37]``. The partitions' 37 chains are judged at their own level.

The bank and snoop engine sizes in this run come from abstracts that we wrote from the partitions' placement stage,
before their timing repair, so the outline (591.30 x 295.65 um) is an estimate.
