Bank routed at 63% on the repaired RTL
======================================

The bank of the repaired RTL, from the checkout to GDS and views (``make views-ilex_bank``), with the starting
utilization at 63% so that the outline stays 111.024 x 206.28 um (``ilex_bank_route_4`` gives the cause). Nothing
else in the flow changed.

Lines from the flow's logs::

   Cell area 13994.5 um2 at 63.0%: die 111.024 x 206.280 um
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 33.8
   worst slack min 11.3
   tns max 0.0
   Design area 15150 um^2 68% utilization.

Its whole sign-off (``ilex_bank_signoff_6``, ``signoff run signoff/ilex_bank.toml -j 4 --record``, before the
bench's new runs were in) ended ``SIGNOFF PASS ilex_bank: 27 passed`` with setup +37.0 ps and hold +11.1 ps. The top
built on this bank's views did not route (``ilex_dir_route_16``), because the bank's pins had moved, and the bank was
built again with its pins fixed (``ilex_bank_route_6``).

The worst setup path ends at a way's write data (``g_way[5].u_way.u_sram.u_macro/wd_in[63]``, +33.8 ps at SS), and the
worst hold at a scan input (+11.3 ps at FF). The new wait-table order flops (``u_queues.ahead``) reach +11.5 ps of hold
on their scan inputs, and no new path is among the twenty worst setup paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - before the repairs (``ilex_bank_signoff_5``)
     - ``ilex_bank_route_5`` (flow's report)
   * - Cell area at the floorplan
     - 13,758.9 um2
     - 13,994.5 um2 (48,698 cells after synthesis, 11,096 flops, 331 clock gates, 9 macros)
   * - Setup, SS
     - +23.6 ps (sign-off)
     - +33.8 ps
   * - Hold, FF
     - +11.4 ps (sign-off)
     - +11.3 ps
   * - Router violations
     - 0
     - 0
