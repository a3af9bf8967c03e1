Top on the present banks, routed (setup missed)
===============================================

``make final-ilex_dir`` on the views of ``ilex_bank_route_7`` and of the snoop engine, with the host hold trim fixed to
leave dont-touch cells alone (the only change since ``ilex_dir_route_16c``, so the placement and global route are
those of that run). Detailed routing ended with no violations, and the flow wrote the GDS and its reports.

.. image:: ilex_dir_route_17.png
   :width: 600

Lines from the flow's extracted report::

   worst slack max -173.5
   worst slack min 10.0
   tns max -16516.8
   Design area 120234 um^2 71% utilization.

The routed repair stopped at -173.4 ps (517 endpoints) because further rounds gained too little. Endpoints at or below
0 ps on the final database, by block: the snoop-job stage registers of bank 0 (59), bank 1 (41) and bank 2 (11), the
CXL.mem port's request queue of bank 3 (59) and of bank 2 (7), its RwD port (30), BIRsp port (24) and request port
(12), and the completion update stage of bank 0 (26). The worst path, ``u_bank0/sj_addr`` to
``u_bank_xbar.g_bank[0].u_sj.out_data[25]``, leaves the bank 677 ps after its clock pin and spends about 550 ps in 30
buffers across the strip (``ilex_dir_route_16`` has the analysis). The host hold trim removed 30 hold cells and gave
158 gates SLVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_route_15``
     - ``ilex_dir_route_17``
   * - Setup, SS (flow's extracted report)
     - +3.8 ps
     - -173.5 ps (TNS -16,517 ps)
   * - Hold, FF
     - +7.5 ps
     - +10.0 ps
   * - Router violations
     - 0
     - 0
   * - Wire length
     - 1,678,340 um (sign-off)
     - 1,699,988 um (router)

The test command on a clean clone with an empty home (``.ci/run``, 37 minutes) ended ``23 passed, 0 failed`` with
``slack_top`` open as listed, and rebuilt a final DEF of the top identical to this run's, byte for byte.

Not done: no change that we could justify closed the gap in the time of this round. The top stays open
(``slack_top`` in ``signoff/pending``), and its whole sign-off is ``ilex_dir_signoff_9``.
