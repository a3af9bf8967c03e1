CI on a clean clone with the partitions' port cells at their pins
==================================================================

``.ci/run`` on a fresh clone of commit ``030d873`` with an empty HOME and an empty build folder, while the top's whole
sign-off (``ilex_dir_signoff_3``) ran beside it with eight cores. It took 2,861 s (47.7 minutes, against 31.5 minutes
alone in ``ci_frozen``) and ended ``23 passed, 0 failed``. The equivalence of the top ended open, as listed in the
pending list.

The clone's ``final.def`` of every level is byte for byte the one that the sign-off runs read: the bank and the snoop
engine of ``ilex_bank_signoff_4`` and ``ilex_snoop_signoff_4``, and the top of ``ilex_dir_route_10`` (+1.7 ps setup,
+10.6 ps hold in the flow's final report). The layouts rebuild from the committed files.
