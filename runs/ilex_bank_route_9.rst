Bank with its macro clocks in a 100 ps window below its latest register
======================================================================

In the slice of ``ilex_dir_route_18`` the skew within each bank was 139.2 ps (limit 60; 106.6 ps in
``ilex_dir_route_15``, before the RTL repairs): the bank's ten macro clock pins stood 111 to 139 ps ahead of its latest
register, since the flow balanced them among themselves toward the earliest of them. This run is ``make
views-ilex_bank`` from the checkout with the bank's macro clocks set in a window below its latest register, the setting
of the trial in ``bank_macro_window_3``. Its final DEF and its slow, fast and typical views are byte for byte those of
that trial.

.. image:: ilex_bank_route_9.png
   :width: 600

Change
------

- ``flow/ilex_bank/config.mk``: ``ILEX_MACRO_CLOCKS = skew_window``. ``flow/common/post_cts.tcl`` then calls
  ``balance_macro_clocks_window 100 3 22 8`` (``flow/common/macro_clock_attach.tcl``): each macro clock pin aims at
  a window from 97 to 75 ps below the latest register's clock pin. A copy of a leaf buffer that comes after the window
  moves up one level of the tree; a pin that comes before it gets one more buffer in series. The snoop engine keeps
  its own balancing.

Lines from the flow's logs (``4_1_cts.log``, ``final_report.log``)::

   Round 1: registers' clock arrivals 560.5 to 612.8 ps, macro window 515.8 to 537.8 ps
   Registers' clock arrivals 560.9 to 612.6 ps, mean 584.0 ps
   g_way[0].u_way.u_sram.u_macro/clk arrives at 529.2 ps (-83.4 from the latest register)
   g_way[7].u_way.u_sram.u_macro/clk arrives at 516.6 ps (-96.0 from the latest register)
   u_tracker.u_payload.u_macro/rclk arrives at 522.3 ps (-90.3 from the latest register)
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 25.4
   worst slack min 11.3
   tns max 0.0
   Design area 15271 um^2 69% utilization.

Nine buffers went in ahead of macro clock pins and six copies moved up one level, in three rounds. The bank alone,
timed on its extracted parasitics at SS in the trial (``bank_macro_window_3``), read 98.5 ps from all register and
macro clock pins but the clock gates', against 152.8 ps for ``ilex_bank_route_8``. In the slice
(``ilex_dir_route_19``) the skew within each bank is 89.4 ps: the registers span 50.9 ps and the macro clock pins
stand 74 to 89 ps ahead of the latest register. That misses the 60 ps limit, and stays listed as
``clock_skew/u_bank*`` in ``signoff/pending``; it is 17.2 ps under the 106.6 ps of the bank before the RTL repairs.

The starting utilization is unchanged: the floorplan is sized at 63%, measured 62.90%, which misses the 62% of the
requirements (``utilization_ilex_bank`` in ``signoff/pending``).

The whole sign-off of this bank is in ``ilex_dir_signoff_11``; the top built on its views is ``ilex_dir_route_19``.
