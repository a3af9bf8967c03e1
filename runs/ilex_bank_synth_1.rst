First bank synthesis
====================

The bank RTL was synthesized at ``TRACKER_DEPTH`` = 96 from the slow-corner Liberty of all three threshold
flavours, with every register kept under its RTL name and the functional SDC. This is the count that sizes the
tracker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
     - Synthesis placed in ``ilex_bank_place_3``
   * - Cells, macros included
     - 58,000
     - 47,696
     - 49,501
   * - Flops
     -
     - 11,892
     - 11,892
   * - Clock gates
     -
     - 366
     - 366
   * - Macros
     - 9
     - 9
     - 9
   * - SLVT share of cells
     - at most 32%
     - 2.3%
     - 15.6%

The second column is a build against the given 952 ps clock. It judged the clock out of reach by 298 ps and
relaxed every path, and placement then missed by 169 ps (``ilex_bank_place_1``). The build that was placed
aims at a free period with 900 ps as its floor, which costs 3.8% more cells. Its estimate comes to 900 ps.

Cost of the tracker
-------------------

The same script at other depths gives the cost of one tracker entry, about 380 cells and 83 flops:

.. list-table::
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - Cells
     - Flops
     - Scan chains of 1,500 needed
   * - 64
     - 37,924
     - 9,236
     - 7
   * - 96
     - 49,501
     - 11,892
     - 8
   * - 128
     - 62,223
     - 14,548
     - 10

Note that the bank's eight scan ports hold at most 12,000 flops, so any depth above 97 needs more
``scan_in`` and ``scan_out`` bits in the bank RTL and its partition ports.

Paths in the synthesis estimate
-------------------------------

At the given clock the estimate's worst paths were ``g_way[2].u_way.u_sram.u_macro/rd_out`` through the
syndrome and the decision to ``u_tracker.g_entry[1].u_alloc_gate`` (-359 ps), ``u_pipe.f_stage`` to
``u_counters.gained`` (-359 ps), ``u_queues.u_hq.rd_ptr`` to ``u_tracker.read_line_q`` (-354 ps) and ``rst_n``
to ``u_tracker.read_line_q`` and ``u_tracker.g_entry[*].ack_wait_q`` (-340 ps). The last one is the partition's
reset input feeding the tracker's next-state logic directly, which a local reset flop would remove. After
layout only the first family still fails (``ilex_bank_cts_2``).
