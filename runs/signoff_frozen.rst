Whole sign-off of the partitions at the frozen RTL
==================================================

``signoff run signoff/ilex_bank.toml -j 3 --record`` (run ``ilex_bank_signoff_3``) and ``signoff run
signoff/ilex_snoop.toml -j 3 --record`` (run ``ilex_snoop_signoff_3``) on this round's builds of the two partitions
(``make views-ilex_bank views-ilex_snoop``, which a second build folder reproduced byte for byte in views, DEF and
netlist). Both benches now run the top's twelve tests, where they ran the workload alone before.

Verdicts::

   SIGNOFF OPEN ilex_bank (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt,
     levels, goals, faults, record
   SIGNOFF PASS ilex_snoop: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Lines of the reports:

.. list-table::
   :header-rows: 1

   * - Item
     - Bank
     - Snoop engine
   * - setup/func/SS
     - +33.6 ps, way 5's read data to its own write data
     - +26.5 ps, ``snp_req_ready`` to the issue port's read select
   * - hold/func/FF
     - +10.9 ps
     - +11.8 ps
   * - setup/shift/SS
     - +4369.3 ps
     - +4391.7 ps
   * - IR drop, VDD and VSS
     - 0.461 % and 0.451 % (limit 1 %), at the tracker's register file
     - 0.389 % and 0.379 %, at the low dirty-line buffer
   * - power
     - 73.2 mW
     - 21.7 mW
   * - mutants, all
     - 22 of 30 caught, 3 more proved equivalent (73.3 %, bar 85 %): open
     - 27 of 30 (90 %): pass
   * - mutants, control
     - 14 of 20 (70 %, bar 70 %): pass
     - 19 of 20 (95 %): pass
   * - every other check
     - pass (lvs, drc, routing, equiv, rtl, gatesim, electrical, clocks, sdc and the rest)
     - pass

The bank's eight surviving mutants sit in a queue table's reset, a way's write data, the flush and init engines, a
tracker entry's release and tail state, a clock gate's clock pin and the BISnp parking vector; its six control
survivors in tracker entries' match terms, a way's read enable and the wait reason. Each wants a test that the
twelve do not make.
