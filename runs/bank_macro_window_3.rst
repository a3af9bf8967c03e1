Bank with its macro clocks in a 100 ps window below the latest register, and the top on it (trial)
=================================================================================================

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

The top on this bank
--------------------

``make final-ilex_dir`` with the top's flow of ``ilex_dir_route_18``, on this bank's views (trial, not kept)::

   behind the tree:   worst slack max -75.9, tns max -963.7
   global routing:    worst slack max -123.0, worst slack min -1.0, tns max -2611.4
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 6.2
   worst slack min 10.1
   tns max 0.0

The project's own checks on it (``make flat-timing clock-check cell-check``, all three levels at ``6_final``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_route_18``
     - this trial
   * - Flat setup at SS, hold at SS and FF (func)
     - +2.8, +23.8, +10.5
     - +7.5, +26.7, +11.3
   * - Clock insertion (limit 646 ps)
     - 548.1
     - 543.9
   * - Skew within a bank (limit 60 ps)
     - 139.2
     - 89.4
   * - Skew within the top (limit 60 ps)
     - 74.4
     - 44.0
   * - Skew across the hierarchy (limit 120 ps)
     - 163.3
     - 104.1
   * - Port budgets over: banks, snoop engine (ps)
     - 550.0, 481.4
     - 518.1, 414.7
   * - Host port registers from the slice's mean (limit 30 ps)
     - -14.9 to +14.9
     - -5.7 to +8.5
   * - SLVT share: bank, snoop engine, top
     - 19.5, 0.4, 6.4%
     - 19.1, 0.4, 10.2%
   * - Hold-buffer area: bank, snoop engine, top
     - 3.94, 6.41, 4.69%
     - 3.98, 6.41, 3.79%

Sign-off
--------

``signoff run signoff/ilex_bank.toml -j 4 --record`` on this bank, in its own clone: ``SIGNOFF PASS ilex_bank: 27
passed`` (setup +29.1 ps, hold +10.9 ps, port skew 24.2 ps, IR 0.46%, the mutants and coverage of
``ilex_bank_signoff_8``; 2,240 s). The top's whole run on the trial top (``-j 12``, after the bank's) fails the
electrical check on one pin::

   FAIL  electrical   11 of 13 items passed, 227 s
           fail slew/func/SS: 1 pins over; worst rebuffer29890/A 0.3271 ns (at most 0.32)

``rebuffer29890`` (``BUFx3``) takes its input from an ``OR2x6`` (``remap37358``) that the top's repair rebuilt. Its
slack, bench, coverage, gate-level and power checks passed; its other checks had not ended when this record was
written.

A clean clone with the two changes below committed rebuilt this bank's final DEF and views byte for byte:
``export ILEX_MACRO_CLOCKS = skew_window`` in ``flow/ilex_bank/config.mk``, and the bank's call in
``flow/common/post_cts.tcl`` at ``balance_macro_clocks_window 100 3 22 8``.

Not done: the slew miss was not mended, so the top has no passing sign-off on this bank, and the layouts of
``ilex_bank_route_8`` and ``ilex_dir_route_18`` stay the present ones. Mending that pin (an ECO on the routed top, or
a slew margin in the top's repair) and signing off again is the next step for ``clock_skew/u_bank*`` in
``signoff/pending``; with it the top's and the slice's skews would meet their limits as well.

Later: this bank became ``ilex_bank_route_9``, and the top on it, with its routed repair 20 ps under the slew limit,
``ilex_dir_route_19``; both pass sign-off in ``ilex_dir_signoff_11``.
