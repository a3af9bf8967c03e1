Bank on the present RTL
=======================

The bank of the present RTL (the four repairs and the wait table's load fix) with its pins fixed as in
``ilex_bank_route_6`` and the starting utilization of ``ilex_bank_route_5``, from the checkout to GDS and views
(``make views-ilex_bank``). Its LEF has the same 461 pin shapes as the bank that ``ilex_dir_route_15`` was laid out
against.

.. image:: ilex_bank_route_7.png
   :width: 300

Lines from the flow's logs::

   Cell area 13965.1 um2 at 63.0%: die 111.024 x 206.280 um
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 38.2
   worst slack min 11.4
   tns max 0.0
   Design area 15179 um^2 68% utilization.
