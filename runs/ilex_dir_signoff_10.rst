Whole sign-off on the present RTL: every level passes
=====================================================

Each level ran ``signoff run signoff/NAME.toml --record``: the bank of ``ilex_bank_route_8`` with ``-j 4``
(``ilex_bank_signoff_8``, 2,250 s), then the top of ``ilex_dir_route_18`` with ``-j 6`` (``ilex_dir_signoff_10``,
5,460 s, most of it in DRC), after the bank's run had ended. The snoop engine's layout is that of
``ilex_snoop_signoff_7``, whose run stands. A first run of the same bank without ``--record`` failed only the record
check, on the wire length (534,082 um against the 519,859 um recorded for ``ilex_bank_route_7``, beyond 2%); the
recorded run renewed ``runs/signoff.csv``.

Verdicts::

   SIGNOFF PASS ilex_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ilex_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the top's report::

   PASS  slack        36 of 36 items passed, 410 s
   PASS  clocks       16 of 16 items passed, 1800 s
   PASS  ir           2 of 2 items passed, 1607 s
   PASS  drc          3 of 3 items passed, 5460 s
           note: the deck ran on 354 of the die's 1770 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3747 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_bank_signoff_8``
     - ``ilex_snoop_signoff_7``
     - ``ilex_dir_signoff_10``
   * - Setup, worst over modes and corners
     - +37.4 ps
     - +31.4 ps
     - +6.7 ps (90,132 timed endpoints)
   * - Hold, worst over modes and corners
     - +11.3 ps
     - +12.5 ps
     - +10.3 ps
   * - Port skew at SS (sign-off's, from the mean arrival)
     - 31.4 ps
     -
     - 19.5 ps
   * - Static IR drop
     - 0.46%
     - 0.39%
     - 1.41% VDD, 1.67% VSS
   * - Bench
     - 15 of 15 items, 51 s
     - 15 of 15 items, 49 s
     - 16 of 16 items, 46 s; 1.99 operations a cycle, BISnp miss in 9 cycles
   * - Coverage, lines and branches
     - 99.80%, 99.16%
     - 100%, 100%
     - 99.878%, 99.329%
   * - Mutants caught, drawn and control
     - 26 of 30, 18 of 20
     - 30 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - Power, TT
     - 73.5 mW
     - 21.7 mW
     - 329.2 mW
   * - Cell area
     - 9,187.0 um2
     - 6,093.3 um2
     - 12,009.2 um2

The surviving mutants are those of ``ilex_dir_signoff_9``: the bank's 4, 9, 10, 23, 95 and 97, the top's 3, 11, 16 and
100 (``mutant_survivors`` in ``signoff/pending``). Sign-off times the top by the partitions' views, not flat; flat
timing across the levels is the project's own check (``ilex_dir_route_18``).

The test command on a clean clone of the commit that records ``ilex_dir_route_18`` (``.ci/run`` with an empty home, 27
minutes) ended ``23 passed, 0 failed`` with ``utilization_ilex_bank`` open as listed, and rebuilt the bank's and the
top's final DEF files identical to these runs', byte for byte.
