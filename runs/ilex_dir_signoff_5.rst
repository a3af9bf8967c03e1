Whole sign-off of the top with the host port registers' clock moved
===================================================================

``signoff run signoff/ilex_dir.toml -j 8 --record`` on the top of ``ilex_dir_route_13`` with the partitions of
``ilex_bank_signoff_4`` and ``ilex_snoop_signoff_4``. 5,102 s, most of it in DRC.

Verdict::

   SIGNOFF PASS ilex_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the report::

   PASS  slack        36 of 36 items passed, 499 s
   PASS  coverage     3 of 3 items passed, 874 s
   PASS  gatesim      24 of 24 items passed, 914 s
   PASS  power        4 of 4 items passed, 1003 s
   PASS  ir           2 of 2 items passed, 1459 s
   PASS  lvs          7 of 7 items passed, 1632 s
   PASS  clocks       16 of 16 items passed, 2155 s
   PASS  routing      6 of 6 items passed, 2345 s
   PASS  mutants      2 of 2 items passed, 2672 s
   PASS  drc          3 of 3 items passed, 5102 s
           note: the deck ran on 354 of the die's 1770 windows; --seed draws others
           note: 386879 markers lie in 14 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_signoff_3`` (route_10)
     - ``ilex_dir_signoff_5`` (route_13)
   * - Setup, worst over modes and corners
     - +3.4 ps
     - +7.9 ps (``hreq_tag[2]`` into ``u_host_port.u_port.port_data[7]``, func at SS)
   * - Hold
     - +9.7 ps
     - +10.1 ps
   * - Clocks
     - failed (clock slew at TT, 75.3 ps)
     - 16 of 16
   * - Static IR drop, VDD and VSS
     - 1.40% and 1.67%
     - 1.40% and 1.67% (9.8 mV at ``u_bank1``, 11.7 mV at ``u_bank3``)
   * - Power at TT
     - 329.8 mW
     - 329.8 mW
   * - Coverage, lines and branches
     - 99.875% and 99.313%
     - 99.875% and 99.313%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Not judged or left out, as the report says:

- DRC ran on 354 of the 1,770 windows of the die that its draw picked, and 386,879 markers in 14 rules that the
  stock blocks break too are not judged.
- LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and did not look inside the
  partitions.
- Equivalence and the netlist's RTL check compared only with ``scan_en`` at 0, and not the 55 scan outputs.
- Power counts each partition with the figure of its own run, from activity without cell delays.
- The six surviving mutants (four of all, two of control) are listed in the report's notes; they stand open until the
  bench catches them.

The project's own checks on the same layout are in ``ilex_dir_route_13``: flat setup at SS misses by 8.2 ps on the same
host input path that this run passes with +7.9 ps, and the skew targets miss.
