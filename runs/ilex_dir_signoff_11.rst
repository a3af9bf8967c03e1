Whole sign-off of the bank with its macro clocks in a window and the top on it: every level passes
================================================================================================

Each level ran ``signoff run signoff/NAME.toml --record`` in the checkout, one after the other: the bank of
``ilex_bank_route_9`` with ``-j 4`` (``ilex_bank_signoff_9``, 2,304 s), the snoop engine rebuilt from the checkout
with ``-j 4`` (``ilex_snoop_signoff_8``, 1,196 s; its final DEF is that of ``ilex_snoop_signoff_7``, but its GDS was
written anew), then the top of ``ilex_dir_route_19`` with ``-j 8`` (``ilex_dir_signoff_11``, 4,053 s, most of it in
DRC). The recorded runs renewed ``runs/signoff.csv``.

Verdicts::

   SIGNOFF PASS ilex_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ilex_snoop: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ilex_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the top's report::

   PASS  electrical   13 of 13 items passed, 220 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  ir           2 of 2 items passed, 1254 s
   PASS  clocks       16 of 16 items passed, 1847 s
   PASS  mutants      2 of 2 items passed, 2682 s
   PASS  drc          3 of 3 items passed, 4053 s
           note: the deck ran on 354 of the die's 1770 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_bank_signoff_9``
     - ``ilex_snoop_signoff_8``
     - ``ilex_dir_signoff_11``
   * - Setup, worst over modes and corners
     - +29.1 ps
     - +31.4 ps
     - +9.8 ps (90,132 timed endpoints)
   * - Hold, worst over modes and corners
     - +10.9 ps
     - +12.5 ps
     - +8.8 ps
   * - Port skew at SS (sign-off's, from the mean arrival)
     - 24.2 ps
     - 13.0 ps
     - 17.6 ps
   * - Static IR drop
     - 0.46%
     - 0.39%
     - 1.41% VDD, 1.67% VSS
   * - Bench
     - 15 of 15 items, 52 s
     - 15 of 15 items, 47 s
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
     - 73.6 mW
     - 21.7 mW
     - 330.1 mW
   * - Cell area
     - 9,297.5 um2
     - 6,093.3 um2
     - 11,916.7 um2

The surviving mutants are those of ``ilex_dir_signoff_10``: the bank's 4, 9, 10, 23, 95 and 97, the top's 3, 11, 16
and 100 (``mutant_survivors`` in ``signoff/pending``). Sign-off times the top by the partitions' views, not flat; flat
timing across the levels is the project's own check (``ilex_dir_route_19``).

The test command on a clean clone of the commit with the flow of these layouts (``.ci/run`` with an empty home, 22
minutes, beside the top's sign-off) ended ``23 passed, 0 failed`` with ``utilization_ilex_bank`` open as listed, and
rebuilt the bank's, the snoop engine's and the top's final DEF files identical to these runs', byte for byte.
