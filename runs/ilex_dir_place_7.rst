Strip flops held under their partitions (trial, not kept)
=========================================================

A trial on the netlist, views and flow of ``ilex_dir_place_6``, to see how much of the flat budget misses the
placement of the strip flops explains. Parasitics are estimated from placement at every level, so the figures are
estimates.

.. image:: ilex_dir_place_7.png

Change
------

Each bank's repeaters (``u_bank_xbar.g_bank[b]``) and its M2S Req and BIRsp return queues (``u_cxl_port.g_req[b]``,
``g_rsp[b]``), 553 flops a bank, were held in a band 20 um deep under the bank's port edge. The engine's writeback
and NDR repeaters and its BIRsp return queue (635 flops) were held under the west part of the engine.

Result
------

::

   mode  corner  setup (ps)  hold (ps)
   func  slow       -43.5 FAIL       22.1 pass
   func  fast       128.5 pass        9.8 pass
   u_bank0     480 / 580    450  scan_in[3] -79.2                 br_valid -339.0                  8 FAIL
   u_snoop     501 / 580   1560  sj_targets[20] -334.2            cu_bank[1] -524.6                6 FAIL
   clk    top        14193       0           570.2       54.3      499.5  pass
   clk    slice      70409      42           570.2      137.0      487.5  FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_place_6``
     - This trial
   * - WNS, top alone (ps)
     - 10.9
     - -9.3
   * - TNS, top alone (ps)
     - 0
     - -262
   * - Worst bank output over budget, flat (ps)
     - -606
     - -385
   * - Worst snoop engine port over budget, flat (ps)
     - -611
     - -525
   * - Skew among the top's registers (ps)
     - 25
     - 54 (513 to 570)
   * - Skew across the hierarchy, flat (ps)
     - 118.5
     - 137.0
   * - Bank clock pins (ps)
     - 191.0 to 192.5
     - 215.6 to 234.3
   * - Slew misses
     - 47
     - 47

The bands took 70 to 220 ps off the worst bank outputs, and left every partition over its budgets. The rest is the
latency budget and the plan's single repeater on the long channels. The bank ports still count from a clock mean
of 580 ps against the 476 to 490 ps that they get. A snoop job leaves bank 0 through one repeater and reaches the
engine 450 um east, so its repeater can stand by the bank or by the engine, never by both, and one side's budget
is missed either way (``sj_targets`` at the engine, -334 ps). Meanwhile the dense bands under the banks cost the tree
29 ps of skew among the top's registers and pushed the bank pins apart again after they were matched. We kept
``ilex_dir_place_6``. The budgets need the latency figure in the partition constraints and the long channels settled
first, and only then the bands.
