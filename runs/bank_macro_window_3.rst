Bank with its macro clocks in a 100 ps window below the latest register (trial)
================================================================================

The skew within each bank is 139.2 ps in ``ilex_dir_route_18`` (limit 60; 106.6 ps before the RTL repairs): its ten
macro clock pins stand 111 to 139 ps ahead of its latest register. The flow's trial setting for the macro clocks
(``ILEX_MACRO_CLOCKS=skew_window``, ``flow/common/post_cts.tcl``) adds a buffer ahead of each macro clock pin that
stands more than a given skew below the latest register. This trial built the bank of ``ilex_bank_route_8`` from the
checkout with that setting and the call changed from ``balance_macro_clocks_window 60 3 22 8`` to
``balance_macro_clocks_window 100 3 22 8`` (not committed), through its views.

Lines from the flow's logs::

   Round 1: registers' clock arrivals 560.5 to 612.8 ps, macro window 515.8 to 537.8 ps
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 25.4
   worst slack min 11.3

Timed in the bank alone on its extracted parasitics at SS, from all register and macro clock pins but the clock gates'
(a session of our own, not the project's clock check): 98.5 ps, registers 555.0 to 608.2 ps and macros 509.7 to
527.0 ps, against 152.8 ps for ``ilex_bank_route_8`` (registers 552.9 to 622.0 ps, macros 469.1 to 499.8 ps). In its
slow views the strip outputs leave as in ``ilex_bank_route_8`` to within 2.2 ps at the latest bit of ``sj_addr``, 1.7
ps of ``sj_targets`` and 20.6 ps of ``sj_valid``.

Not done: the top was not built on this bank, its sign-off and the project's clock check did not run on it, so the
setting is not kept. It is the next step for ``clock_skew/u_bank*`` and ``clock_skew/slice`` in ``signoff/pending``.
