Whole sign-off of the partitions and the top, on the present GDS files
======================================================================

``ilex_dir_signoff_7`` failed only the levels check, because the partitions' GDS files had been written again after
``ilex_bank_signoff_4`` and ``ilex_snoop_signoff_4`` (same DEF and netlist, a new time in the GDS header). The three
whole sign-offs were then run one after the other, each ``signoff run signoff/NAME.toml -j 8 --record``, with no
change to any layout: the bank and the snoop engine on their present build, then the top of ``ilex_dir_route_15``.

Verdicts::

   SIGNOFF PASS ilex_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ilex_snoop: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ilex_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The runs are ``ilex_bank_signoff_5`` (1,504 s), ``ilex_snoop_signoff_5`` (950 s) and ``ilex_dir_signoff_8`` (4,834 s,
most of it in DRC).

Lines from the top's report::

   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed, 3027 s
   PASS  drc          3 of 3 items passed, 4834 s
           note: the deck ran on 354 of the die's 1770 windows; --seed draws others
           note: 384843 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_bank_signoff_5``
     - ``ilex_snoop_signoff_5``
     - ``ilex_dir_signoff_8``
   * - Setup, worst over modes and corners
     - +23.6 ps
     - +31.4 ps
     - +4.1 ps (``hreq_tag[2]`` into ``u_host_port.u_port.port_data[7]``, func at SS)
   * - Hold, worst over modes and corners
     - +11.4 ps
     - +12.5 ps
     - +5.3 ps (``hreq_addr[12]`` into ``u_host_port.u_port.port_data[27]``, at FF)
   * - Static IR drop, VDD and VSS
     - 0.46% and 0.45%
     - 0.39% and 0.38%
     - 1.40% and 1.67% (9.82 mV at ``u_bank1``, 11.7 mV at ``u_bank3``)
   * - Power at TT, the workload run
     - 73.4 mW
     - 21.7 mW
     - 331.1 mW
   * - Coverage, lines and branches
     - 99.8% and 99.1%
     - 100% and 100%
     - 99.876% and 99.315%
   * - Mutants, all and control
     - 26 of 30 and 18 of 20 (3 equivalent), the same six survivors
     - 30 of 30 and 20 of 20
     - 27 of 30 and 19 of 20, the same survivors (3, 11, 16 and 100)
   * - Bench
     - 12 of 12 runs through the top, 1.983 operations a cycle
     - 12 of 12 runs through the top, 1.983 operations a cycle
     - 12 of 12 runs, 1.983 operations a cycle, 9-cycle BISnp miss, the BIRsp order phase meets 60 pairs

The partitions' figures equal those of their previous runs (``ilex_bank_signoff_4``, ``ilex_snoop_signoff_4``) but
for the bench's operations a cycle, which the top's RTL sets: their benches run the top's twelve tests with the BIRsp
turn counts in it. The top's figures equal ``ilex_dir_signoff_7`` where that run could judge them; power and IR drop
now count the partitions' own runs.

Not judged or left out, as the reports say:

- DRC ran on 354 of the 1,770 windows of the top's die and on 51 of the bank's 252 windows, as the draw picked them.
- LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and did not look inside the
  partitions at the top.
- Equivalence compared only with ``scan_en`` at 0, and not the scan outputs.
- Power counts each partition with the figure of its own run, from activity without cell delays.

The project's own checks on the same layout are in ``ilex_dir_route_15``. The files that the levels check reads
(``build/ilex_bank/ilex_bank.gds`` and ``build/ilex_snoop/ilex_snoop.gds``) must not be written again between the
partitions' runs and the top's; ``make signoff`` runs them in that order.
