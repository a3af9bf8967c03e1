Whole sign-off of the top with the host ports' hold padding trimmed
===================================================================

``signoff run signoff/ilex_dir.toml -j 8 --record`` on the top of ``ilex_dir_route_14`` with the partitions of
``ilex_bank_signoff_4`` and ``ilex_snoop_signoff_4``. 4,424 s, most of it in DRC.

Verdict::

   SIGNOFF PASS ilex_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the report::

   PASS  equiv        6 of 6 items passed, 122 s
   PASS  slack        36 of 36 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 760 s
   PASS  gatesim      24 of 24 items passed, 815 s
   PASS  power        4 of 4 items passed, 827 s
   PASS  ir           2 of 2 items passed, 1197 s
   PASS  lvs          7 of 7 items passed, 1498 s
   PASS  clocks       16 of 16 items passed, 1696 s
   PASS  routing      6 of 6 items passed, 1996 s
   PASS  mutants      2 of 2 items passed, 2398 s
   PASS  drc          3 of 3 items passed, 4424 s
           note: the deck ran on 354 of the die's 1770 windows; --seed draws others
           note: 386881 markers lie in 14 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_signoff_5`` (route_13)
     - ``ilex_dir_signoff_6`` (route_14)
   * - Setup, worst over modes and corners
     - +7.9 ps (``hreq_tag[2]`` into ``port_data[7]``)
     - +18.2 ps (``u_cxl_port.u_rwd_halfway.out_data[401]`` into ``u_rwd_port.entry1[401]``, func at SS)
   * - Hold, worst over modes and corners
     - +10.1 ps
     - +2.6 ps (``hreq_addr[28]`` into ``u_host_port.u_port.port_data[43]``, at FF)
   * - Cell area
     - 14,125.1 um2
     - 14,113.8 um2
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
     - 27 of 30, 19 of 20 (``mutants_second``)
     - 27 of 30, 19 of 20, the same survivors (3, 11, 16 and 100)

The trim bought setup on the host ports and spent hold there. The worst hold is now on a host input path that lost
one hold buffer (11.3 ps at FF); the flow's own report read +6.4 ps on this layout, 3.8 ps more than sign-off, whose
reference register for the host ports' delays lies elsewhere in the tree. The trim keeps 6 ps in the flow's reading,
so this is the margin that it leaves.

Not judged or left out, as the report says:

- DRC ran on 354 of the 1,770 windows of the die that its draw picked, and 386,881 markers in 14 rules that the
  stock blocks break too are not judged.
- LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and did not look inside the
  partitions.
- Equivalence and the netlist's RTL check compared only with ``scan_en`` at 0, and not the 55 scan outputs.
- Power counts each partition with the figure of its own run, from activity without cell delays.
- The four surviving mutants are listed in the report's notes and in the pending list, with the reason that each is
  judged out of the bench's reach.

The project's own checks on the same layout are in ``ilex_dir_route_14``: flat setup and hold pass in both modes at
both corners, and the skew targets and the partitions' port budgets miss.
