First cell check of the three levels
====================================

``make cell-check`` counts the hold buffers and SLVT cells of each level from the cell list of its database.
Hold buffers are the cells that the repair names ``hold<N>``, those of the setup repair after the tree
included, and their area is taken against the area of every logic cell of the level. Macros, partitions and
taps are left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, database
     - Logic cells
     - SLVT (limit 32%)
     - Hold buffers
     - Hold area (limit 7%)
   * - bank, ``3_place``
     - 55,543
     - 14.0%
     - 3
     - not judged
   * - snoop engine, ``3_place``
     - 23,443
     - 2.7%
     - 0
     - not judged
   * - bank, ``4_cts`` (the top's abstract source)
     - 58,638
     - 16.3%
     - 1,403 (88.2 of 9,163.8 um2)
     - 0.96%
   * - snoop engine, ``4_cts``
     - 26,825
     - 2.0%
     - 2,938 (212.1 of 5,031.4 um2)
     - 4.22%
   * - top, ``4_cts``
     - 42,403
     - 9.2%
     - 741 (49.3 of 7,933.4 um2)
     - 0.62%

On the clock tree databases every level passes both limits. The newest bank and snoop databases are placed
only, so their hold-buffer figure is reported as not judged and fails, and ``make cell-check`` on them fails::

   FAIL   cells:hold_buffers/ilex_bank: not judged: 3_place has not been through hold repair
   cell-check: FAIL (2 not met and not pending)

The snoop engine has the largest share. Its hold repair after the tree inserted 2,912 of its 2,938 buffers
(``ilex_snoop_cts_2``).

Failure on a bad input
----------------------

In a scratch copy of the snoop engine's ``4_cts.odb``, every second cell that has an SLVT twin was swapped
for it (14,103 cells). The check failed on that level alone::

   ilex_snoop  db/4_cts.odb                  26825   51.0 FAIL     2938      4.22 pass
   FAIL   cells:slvt/ilex_snoop: 51.0% of 26825 cells are SLVT, limit 32.0

Not checked
-----------

- Routed databases, where the hold repair after routing adds more buffers.
- The bank as the flow now builds it, whose clock tree stage has not been run since the last placement.
