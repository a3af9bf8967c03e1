Whole sign-off of the top with the BIRsp order fix
===================================================

``signoff run signoff/ilex_dir.toml -j 8 --record`` on the top of ``ilex_dir_route_15``, with the partitions' views of
``ilex_bank_signoff_4`` and ``ilex_snoop_signoff_4``. 5,434 s, most of it in DRC.

Verdict::

   SIGNOFF FAIL ilex_dir (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the report::

   PASS  bench        16 of 16 items passed, 534 s
   PASS  slack        36 of 36 items passed, 546 s
   PASS  coverage     3 of 3 items passed, 1029 s
   PASS  gatesim      24 of 24 items passed, 1159 s
   PASS  ir           2 of 2 items passed, 1750 s
   PASS  lvs          7 of 7 items passed, 2000 s
   PASS  routing      6 of 6 items passed, 2974 s
   PASS  mutants      2 of 2 items passed, 3175 s
   PASS  drc          3 of 3 items passed, 5434 s
   FAIL  levels       0 of 2 items passed, 0 s
           fail ilex_bank: no run of its own has judged this GDS; see 'signoff help levels'
           fail ilex_snoop: no run of its own has judged this GDS; see 'signoff help levels'

Why levels failed
-----------------

The partitions' GDS files in the build folder were written again after ``ilex_bank_signoff_4`` and
``ilex_snoop_signoff_4`` had judged them. Their DEF and netlist hash as those runs recorded
(``build/ilex_bank/final.def`` e4ea8731..., ``build/ilex_snoop/final.def`` 5e5bb078...), but the GDS files do not
(bank 9d6b3485... against 51e41971..., snoop b6e8d82b... against 97c856c1...). A GDS file's library header carries
the time at which it was written, here 03:17:18 on 25 December for the bank, after the partitions' runs; a file
written again from the same layout thus hashes differently. The partitions' own runs must judge the present GDS files before the top can pass this check.
Until then the top's power and IR drop count the partitions only as their Liberty views state, which is why they read
far below ``ilex_dir_signoff_6`` and are not comparable with it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_signoff_6`` (route_14)
     - ``ilex_dir_signoff_7`` (route_15)
   * - Setup, worst over modes and corners
     - +18.2 ps
     - +4.1 ps (``hreq_tag[2]`` into ``u_host_port.u_port.port_data[7]``, func at SS)
   * - Hold, worst over modes and corners
     - +2.6 ps
     - +5.3 ps (``hreq_addr[12]`` into ``u_host_port.u_port.port_data[27]``, at FF)
   * - Host outputs, setup at SS
     -
     - +72.6 ps (``u_drs_path.u_rsp_port.entry0[138]`` to ``hrsp_data[128]``)
   * - Cell area
     - 14,113.8 um2
     - 14,357 um2
   * - Bench
     - 1.989 operations a cycle, 9-cycle BISnp miss
     - 1.983 operations a cycle, 9-cycle BISnp miss; the BIRsp order phase meets 60 pairs
   * - Coverage, lines and branches
     - 99.875% and 99.313%
     - 99.876% and 99.315%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, the same survivors (3, 11, 16 and 100)
   * - DRC
     - 0 on 354 of 1,770 windows
     - 0 on 354 of 1,770 windows; 384,843 markers in 14 rules that stock blocks break too, not judged

Not judged or left out, as the report says:

- DRC ran on 354 of the 1,770 windows of the die that its draw picked.
- LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and did not look inside the
  partitions.
- Equivalence compared only with ``scan_en`` at 0, and not the 55 scan outputs.
- Power and IR drop (15.9 mW at TT; 0.19% on VDD and 0.20% on VSS) count the partitions only as their Liberty views
  state, because the levels check found no run of theirs on the present GDS.

The project's own checks on the same layout are in ``ilex_dir_route_15``: flat setup and hold pass in both modes at
both corners, the host port registers sit within 16.1 ps of the slice's mean, and the skew targets and the
partitions' port budgets miss.

The partitions' and the top's whole sign-offs were then run again on the present GDS files; all three pass
(``ilex_dir_signoff_8``).
