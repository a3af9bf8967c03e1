Bank with its pins at the places the top was laid out against
=============================================================

The bank's pins used to be set by the pin placer after a first global placement, so they followed the placement of
each netlist. The bank of ``ilex_bank_route_5`` had 313 of its 459 pins more than 5 um away from where the top's
strip wiring expected them (11.4 um on average, up to 78 um), which the top could not route (``ilex_dir_route_16``).
We built the bank of commit 40b3aa7 again (the RTL before the repairs, same flow) and took its pin placement as the
pin placer wrote it. ``flow/ilex_bank/pin_positions.tcl`` holds it and is sourced before the pin placer, which then
places none. The rebuilt bank's LEF has all 461 pin shapes of that bank, and the rest of the flow is as in
``ilex_bank_route_5``. It was built on the RTL before the fix of the wait table's load (the bench's BISnp order phases
then failed), so ``ilex_bank_route_7`` replaces it with the same flow.

Lines from the flow's logs::

   Cell area 13994.5 um2 at 63.0%: die 111.024 x 206.280 um
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 40.7
   worst slack min 11.0
   tns max 0.0
   Design area 15238 um^2 69% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_bank_route_5``
     - ``ilex_bank_route_6``
   * - Pins where the top expects them
     - 146 of 459 within 5 um
     - 459 of 459, exactly
   * - Setup, SS (flow's report)
     - +33.8 ps
     - +40.7 ps
   * - Hold, FF (flow's report)
     - +11.3 ps
     - +11.0 ps
   * - Router violations
     - 0
     - 0
