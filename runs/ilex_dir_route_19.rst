Top on the bank with its macro clocks in a window, routed repair under a slew margin
===================================================================================

``make final-ilex_dir`` on the views of ``ilex_bank_route_9`` and of the snoop engine (rebuilt from the checkout, its
final DEF byte for byte that of ``ilex_snoop_signoff_7``). The top's flow is that of ``ilex_dir_route_18`` with one
change: its routed repair aims 20 ps under the cells' 320 ps slew limit. Setup and hold close in the flow's extracted
report and in flat timing across the levels, and the clock insertion and the skews within the top and across the
hierarchy meet their limits.

.. image:: ilex_dir_route_19.png
   :width: 600

Why the slew margin
-------------------

The top built on this bank with the flow of ``ilex_dir_route_18`` (the trial of ``bank_macro_window_3``) failed
sign-off's electrical check on one pin: ``rebuffer29890/A`` at 327.1 ps against 320. Timed in a session of our own on
that top's routed database, its net (``remap37358``, an ``OR2x6``, to ``rebuffer29890``, a ``BUFx3``) runs 222 um
with 55.7 fF of wire; the flow's extraction gives the pin 307.1 ps and sign-off's 328.3 ps. Over the whole top, the
flow's extraction put 42 pins between 300 and 320 ps (the worst 319.7 ps), sign-off's put 10 there and one over: the
repair stops at the limit as it reads it, and the two extractions differ by up to 7% on single nets.

Change: ``tools/hooks/route_repair_top.tcl`` sets ``set_max_transition 300 [current_design]`` ahead of the routed
repair. Its first round found 624 pins over 300 ps and buffered 619 nets, and ended at -34.8 ps of setup (TNS
-117.3 ps) with 18 pins at or over a limit; the second ended at +6.6 ps with one, and the third at +6.6 ps with none
(hold +10.0 to +10.1 ps throughout).

Lines from the flow's logs::

   behind the tree:   worst slack max -75.9, worst slack min 5.1
   global routing:    worst slack max -123.0, worst slack min -1.0, tns max -2611.4
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 8.4
   worst slack min 11.3
   tns max 0.0
   Design area 117595 um^2 69% utilization.

Before the whole sign-off, the route step alone was run with the hook on the trial's top, in a build folder of its
own; its final DEF is byte for byte this run's. ``signoff run signoff/ilex_dir.toml --only slack,electrical`` on it
passed (setup +9.8 ps, hold +8.8 ps, no pin over a limit), as did ``--only clocks``.

Own checks
----------

``make flat-timing clock-check cell-check FLAT_OUT=build/flat/route_19 BANK_STAGE=6_final SNOOP_STAGE=6_final
TOP_STAGE=6_final``, with ``make scan xcheck equiv-ilex_dir floorplan-check-ilex_dir`` and the slack and routing
gates of the test command:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_route_15``
     - ``ilex_dir_route_17``
     - ``ilex_dir_route_18``
     - ``ilex_dir_route_19``
   * - Flat setup at SS, hold at SS and FF (func)
     - +0.5, pass
     - -173.0, +25.2, +9.5
     - +2.8, +23.8, +10.5
     - +6.6, +26.7, +11.3
   * - Clock insertion (limit 646 ps)
     - 641.0
     - 670.1
     - 548.1
     - 544.0
   * - Skew within a bank (limit 60 ps)
     - 106.6
     - 117.8
     - 139.2
     - 89.4
   * - Skew within the top (limit 60 ps)
     - 96.7
     - 110.7
     - 74.4
     - 44.0
   * - Skew across the hierarchy (limit 120 ps)
     - 151.5
     - 170.2
     - 163.3
     - 104.1
   * - Port budgets over: banks, snoop engine (ps)
     - 552.9, 541.5
     - 553.4, 685.7
     - 550.0, 481.4
     - 519.2, 414.4
   * - Host port registers from the slice's mean (limit 30 ps)
     -
     - -19.0 to +3.2
     - -14.9 to +14.9
     - -5.6 to +8.4
   * - SLVT share: bank, snoop engine, top
     -
     - 17.2, 0.4, 24.9%
     - 19.5, 0.4, 6.4%
     - 19.1, 0.4, 10.2%
   * - Hold-buffer area: bank, snoop engine, top
     -
     - 4.05, 6.41, 1.56%
     - 3.94, 6.41, 4.69%
     - 3.98, 6.41, 3.79%

Scan (55 chains, longest 1,406, every chain shifts clean), four-state, the top's equivalence, its floorplan check and
the slack and routing gates of every level pass. The bank's starting-utilization check fails as before (62.90%,
``utilization_ilex_bank`` in ``signoff/pending``).

Flat shift mode: setup +227.0 ps at SS, hold +26.7 ps at SS and +11.3 ps at FF. Paths across the partition edges
keep at least 20.9 ps of setup at SS (into the snoop engine) and 26.8 ps of hold at FF (the same).

Still missed: the skew within each bank (89.4 ps against 60; the registers span 50.9 ps, and the macro clock pins
stand 74 to 89 ps ahead of the latest register), and the partitions' port budgets. Both stay listed in
``signoff/pending`` (``clock_skew/u_bank*``, ``flat_budget/u_*``), each under its figure before the RTL repairs.

The whole sign-offs of the three levels on these layouts are in ``ilex_dir_signoff_11``.
