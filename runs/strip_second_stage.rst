Strip: second stages and the BIRsp order fix
============================================

The partitions' port budgets expect a repeater flop under the partition's edge on every channel, and the slice's skew
misses come from the snoop-job stage registers, whose gated trees reached 250 to 370 um east from their clock gates
(``ilex_dir_route_14``). The snoop job (``sj_``) and completion update (``cu_``) channels cross up to 450 and 500 um
between a bank and the snoop engine through one strip register. After RTL freeze, with the flat budget and skew reports
as the reason, we tried a second register on both channels, one under the bank's pins and one under the snoop engine's.
A review of that change found the BIRsp order fault (design review, C2), whose fix went into the later runs. None of
the tops below is kept, and the committed top is still ``ilex_dir_route_14``. Each change of the top's netlist gave a
different placement, and every one of them missed at least one target that the committed top meets.

Each run was ``make final-ilex_dir`` in a build folder of its own on the committed partitions' views. Where a top
routed, the project's own checks (``make flat-timing clock-check cell-check``) ran on it. No whole sign-off ran on any
of them.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the committed top
     - Outcome
   * - 1
     - both second stages
     - stopped in detailed routing to free the cores for run 3
   * - 2
     - both second stages, every repeater's valid flop under its partition pin (design review, C1)
     - detailed routing ended after 17 minutes with 183 violations (the committed top routes clean in 3.5)
   * - 3
     - run 2 with the BIRsp stamps (a 6-bit push stamp in each return queue entry, oldest head first)
     - routed clean. -6.3 ps in the flow's routed report, on three head-select copies of ``hrsp_ready``; two more
       passes of the host hold trim on the paths that still missed left -2.1 ps
   * - 4
     - the BIRsp stamps alone
     - the routed repair ended at -53.1 ps, on ``u_bank_xbar.g_bank[0].u_cu.out_data[29]``: the snoop engine's
       ``cu_`` outputs leave 506 ps after its clock pin and cross 500 um to bank 0
   * - 5
     - the BIRsp stamps and the second ``cu_`` stage
     - detailed routing ended with 25 violations, all in a 4 x 2 um spot under bank 3
   * - 6
     - run 3 with each clock gate set under a partition pin moved to the middle of its registers
     - routed clean. -53.6 ps on the BIRsp arbiter, whose stamp compare was mapped to a ripple of full adders
   * - 7
     - the BIRsp turn counts (below) alone
     - routed clean, +5.4 ps of setup and +2.8 ps of hold in the flow's routed report, equivalent to the RTL. The
       host port registers stood 14.2 to 36.6 ps after the slice's mean arrival in flat timing, against 30, and
       flat timing missed setup by 31.7 ps (``hrsp_data[240]``) and hold by 8.7 ps (``hreq_opcode``)
   * - 8
     - the BIRsp turn counts and the second ``cu_`` stage
     - detailed routing clean, but the routed repair stood at -198.0 ps after 22 rounds; stopped

Own checks on the routed tops against the committed one:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_route_14``
     - Run 3
     - Run 6
     - Run 7
   * - Clock insertion (limit 646 ps)
     - 635.8 ps
     - **677.3 ps**
     - **662.6 ps**
     - 641.2 ps
   * - Skew within the top, across the slice (limits 60, 120 ps)
     - 143.2, 195.4 ps
     - 152.9, 233.0 ps
     - 151.3, 211.4 ps
     - 97.2, 185.0 ps
   * - Host port registers from the mean (limit 30 ps)
     - -18.8 to +6.3 ps
     - +1.8 to +21.8 ps
     - -20.0 to +23.9 ps
     - **+14.2 to +36.6 ps**
   * - Flat setup, SS, and hold, FF
     - +1.3, +10.4 ps
     - -12.6 ps (``hrsp_data[409]``), -0.6 ps
     - -53.6 ps (the BIRsp arbiter), +6.1 ps
     - -31.7 ps (``hrsp_data[240]``), -8.7 ps
   * - Ports over budget, banks 0 to 3 and snoop engine
     - 257, 254, 254, 215, 414
     - 191, 229, 223, 190, 157
     - 237, 247, 144, 171, 153
     - 254, 245, 234, 187, 402

The insertion misses are at the stage under bank 1 (``u_bank_xbar.g_bank[1].u_sj_bank``). Its one clock gate stood
under the bank's ``sj_valid`` pin and drove 84 registers spread along the bank's south edge through five buffer levels,
257 ps after the gate, one level alone 105.9 ps on a long wire. With the gate in the middle of its registers (run 6)
the stage still took the clock 662.6 ps after the pin. A channel stage under a partition's edge needs its registers
close together, or a gate for each group of them. Neither was tried.

The routing failure of run 5 sits where the single ``sj_`` stage's buses of banks 0 to 2 pass under bank 3 toward the
snoop engine's pins: 1,394 cells in 16 x 10 um, 1,057 of them slew buffers on those buses (937 in the committed top,
655 with the second stage of run 3).

BIRsp turn counts
-----------------

The stamps of runs 3 to 6 compare 6-bit values at the arbiter. The later form records at each push, for every other
return queue, the count of sent entries at which that queue's older entries have all left (its sent count plus the
entries it holds, 3 bits). A head is eligible once every other queue's sent count has reached its record, which is an
equality of 3-bit values, and round robin chooses among the eligible heads. The bench passes with it, 16 of 16 items,
1.991 operations a cycle and a 9-cycle BISnp miss (``bench_birsp_order``).

Run 7 is the nearest to a top that we could keep. Its host port registers took the clock late against the slice's
mean, since the flow sets them against the mean that the top's session sees through the partitions' views, and flat
timing then missed on both sides of the host interface. We did not try to move them in this round.

What was not checked
--------------------

- The whole sign-off of any of these tops. The own checks above, and for run 7 the top's equivalence to the RTL, are
  the only figures.
- Run 2 with the valid flops alone, without the second stages, so the cause of its routing failure is not separated.
