Whole sign-off of the top with the clock slew copies
====================================================

``signoff run signoff/ilex_dir.toml -j 8 --record`` on the top of ``ilex_dir_route_11`` with the partitions of
``ilex_bank_signoff_4`` and ``ilex_snoop_signoff_4``, after the clock row left the pending list. 4,405 s.

Verdict::

   SIGNOFF FAIL ilex_dir (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir,
     parasitics

- The clock check passed (16 of 16): the 12 register clock pins over the TT slew limit in ``ilex_dir_signoff_3`` are
  gone. slack (+1.3 ps setup, +10.1 ps hold), electrical, routing, DRC, LVS, levels, goals, mutants, coverage and the
  rest passed.
- Every failure comes from one fault of the flow: each leaf buffer copy and its new net had the same name
  (``clkslew_0`` ...), so the netlist could not be read (``Cannot add cell `\clkslew_0' because a signal with the same
  name was already created``) by the checks that read it (rtl, structure, crossings, equiv, gatesim, power, ir), and
  the extraction found the 14 nets without parasitics (parasitics).
- The flow now names the copy's net ``net_`` and the copy's name. That layout was not rebuilt and signed off in this
  round; the top's verdict stands at this FAIL until it is.

The failed run's 14 figures went to ``runs/signoff.csv`` under ``--record`` and were taken back, since they describe a
layout that no longer rebuilds from the committed files.
