Bank clock pins on one edge, and the first flat timing
======================================================

The placed top of ``ilex_dir_place_5`` with one change to the tree, timed alone and then flat. The partitions are the
abstracts and, for flat timing, the clock-tree databases that they were written from (bank ``4_cts.odb`` with sha256
``820bdf2d``, snoop engine ``4_cts.odb`` with sha256 ``df70da03``). Parasitics are estimated from placement at every
level, so every figure here is an estimate.

.. image:: ilex_dir_place_6.png

Cause
-----

Flat timing of ``ilex_dir_place_5`` with the project's flat timing and clock checks (``make flat-timing`` and
``make clock-check`` with ``BANK_DB``, ``SNOOP_DB`` and ``TOP_DB`` set to the databases above) failed two clock
limits that the top can mend::

   clk    slice      70409      42           518.0      140.4      443.7  FAIL
   host port registers: 1187, mean clk arrival 443.7 ps, offsets +21.2 to +36.6 FAIL

The four bank clock pins arrived at 191.7, 172.7, 165.3 and 175.6 ps. Each has a leaf buffer of its own, which
the tree builder sized differently (BUFx16f, BUFx8, BUFx12, BUFx8) on two branches, and it held them only to its
60 ps skew limit. The 26 ps between the banks adds straight to the bank's own spread of 116 ps, and the early banks
pull the slice's mean 25 to 35 ps ahead of the top's host port registers.

Fix
---

After the tree and before repair, ``flow/ilex_dir/bank_clocks.tcl`` puts one buffer in front of each bank pin that
arrives early, sized from BUFx2 to BUFx16f to bring it nearest the latest, and keeps it as placed::

   u_bank1/clk: 172.7 ps, 192.4 ps with BUFx5_ASAP7_75t_SL, latest 191.7 ps
   u_bank2/clk: 165.3 ps, 191.9 ps with BUFx16f_ASAP7_75t_R, latest 191.7 ps
   u_bank3/clk: 175.6 ps, 190.8 ps with BUFx6f_ASAP7_75t_SL, latest 191.7 ps

A tighter ``-max_skew`` of 30 ps was tried first on the same placement. It left the bank pins 22 ps apart and made
the whole tree 45 ps later, so it was not kept.

Result
------

The top alone, ``func`` at the slow corner::

   worst slack max 10.9
   slow corner: hold 26.8 (clk), 46.8 (pclk); setup 10.9 (clk)
   fast corner: hold 7.5 (clk), 13.4 (pclk)
   clk registers: 14193 pins, 490.0 to 515.2 ps, mean 502.4
   clk partitions: 5 pins, 191.0 to 233.7 ps, mean 200.2
   cells 43022, area 7937 um2, hold cells 644, 44 um2 (0.5% of cell area)

Flat, with all five partitions::

   mode  corner  setup (ps)  hold (ps)
   func  slow       -43.5 FAIL       21.1 pass
   func  fast       135.0 pass        4.9 pass
   clk    top        14193       0           515.2       24.8      468.7  pass
   clk    slice      70409      42           519.0      118.5      453.2  pass
   host port registers: 1187, mean clk arrival 453.2 ps, offsets +12.5 to +26.8 pass

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_place_5``
     - This run
   * - WNS, top alone (ps)
     - 5.4
     - 10.9
   * - Worst hold, top alone (ps)
     - 7.2
     - 7.5
   * - Hold cells
     - 741
     - 644
   * - Bank clock pins (ps)
     - 165.3 to 191.7
     - 191.0 to 192.5
   * - Skew across the hierarchy, flat (ps)
     - 140.4
     - 118.5
   * - Host port registers against the slice mean (ps)
     - +21.2 to +36.6
     - +12.5 to +26.8
   * - Flat hold, slow and fast (ps)
     - 10.8, 0.6
     - 21.1, 4.9
   * - Cells
     - 42,403
     - 43,022
   * - Slew misses
     - 47 (APB inputs)
     - 47 (APB inputs)

Every path across a partition edge meets setup and hold at both corners. The least margins are 9.6 ps of hold
into ``u_snoop`` and 12.4 ps of hold out of ``u_bank3``, both at FF. The flat setup miss of -43.5 ps lies inside a
bank (a way's ``rd_out`` into a tracker clock gate's enable), the path that ``ilex_bank_cts_2`` reports.

Still failing flat
------------------

- Each bank's own skew, as the flat clock check counts it, is 116.2 ps against 60. It comes from the bank's tree
  and is the same in every run of the top.
- The flat check finds 214 to 284 of each bank's 450 ports, and 756 of the snoop engine's, over their budgets,
  outputs by up to 606 ps. Two causes add up. The partition constraints count ports from a clock mean of 580 ps
  (280 in the top and 300 inside), while the partitions' registers are clocked at 448 to 456 ps on this tree.
  And many strip flops stand far from the partition pins that they serve, because the placer draws them toward
  their other ends. Bank 0's ``u_sj`` repeaters stand at x = 352 to 489 um against its pins at x = 87 um, and
  ``u_wb`` stands 230 to 360 um west of the engine's pins. ``ilex_dir_place_7`` tried the second cause alone.

Repeat
------

The RTL has moved on since this netlist (see ``ilex_dir_place_5``), so the run was made from the netlist of
``ilex_dir_place_5`` with the flow files as they stand, and it is the database in the build folder. From a checkout
whose top and snoop engine RTL still lack ``dir_ready``, ``make place-ilex_dir`` rebuilds it.
