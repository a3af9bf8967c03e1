Top with the mended names of the clock buffer copies
====================================================

``make final-ilex_dir`` at the commit that names each leaf buffer copy's net ``net_`` and the copy's name. Flow's
extracted report: setup -1.1 ps, hold +10.4 ps at the worst corner, as for ``ilex_dir_route_11``; detailed routing
ended with 0 violations. The layout picture is ``ilex_dir_route_12.png``.

``signoff run signoff/ilex_dir.toml --only rtl,structure,crossings,equiv,gatesim,power,ir,parasitics,slack,clocks -j 14
--out build/signoff/mended``: the checks that failed in ``ilex_dir_signoff_4`` on the duplicate names, with slack and
clocks. DRC, LVS, routing, electrical, mutants, coverage and the rest were not run on this layout; they passed on
``ilex_dir_route_11`` in ``ilex_dir_signoff_4``, whose wiring this layout repeats with other net names.

::

   PASS  structure    6 of 6 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  crossings    6 of 6 items passed, 86 s
   PASS  rtl          6 of 6 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 253 s
   PASS  slack        36 of 36 items passed, 255 s
   PASS  gatesim      24 of 24 items passed, 292 s
   PASS  power        4 of 4 items passed, 408 s
   PASS  ir           2 of 2 items passed, 807 s
   PASS  clocks       16 of 16 items passed, 1611 s
   SIGNOFF PARTIAL ilex_dir (not signed off): 10 passed

Figures: setup +1.4 ps, hold +10.1 ps, power 329.8 mW at TT. All ten checks asked for passed, clocks among them: every register clock pin of the top is within the 60 ps clock
slew limit at TT. This is no sign-off verdict (``--only`` gives SIGNOFF PARTIAL at best); the top stays unsigned until
a whole run passes.
