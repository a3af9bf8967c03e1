Bank clock tree at its budget
=============================

The tree of BUFx16f, BUFx12 and BUFx8 in clusters of 24, with each macro clock pin on a copy of its nearest
leaf buffer, setup repair, and hold repair with the kit's HB delay cells. Slack is at the slow corner with
estimated parasitics and typical-only SRAM views, so it is an estimate.

::

   worst slack max -43.5
   worst slack min 10.0
   tns max -9998.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - ``ilex_bank_cts_1``
     - This run
   * - Insertion inside the bank, flops
     - 300 ps
     - 326 to 373 ps
     - 272 to 290 ps
   * - Insertion inside the bank, SRAM clock pins
     - 300 ps
     -
     - up to 335 ps
   * - Skew between flops
     - 60 ps
     - 47 ps
     - 18 ps
   * - WNS
     - -48 ps (placement goal)
     - -77.8 ps
     - -43.5 ps
   * - TNS
     -
     - -40,867 ps
     - -9,999 ps
   * - Hold cells, share of cell area
     - 7%
     -
     - 1,449 cells, 1.0%
   * - SLVT share of cells
     - 32%
     -
     - 16.3%

The SRAM clock pins arrive up to 45 ps after the flops and pass the 300 ps budget by up to 35 ps. Each pin
loads its buffer copy with 25 fF, and each copy stretches the net above its leaf by up to 50 um. We have not
yet split the lateness between the two. The total from the slice pin stays inside 646 ps.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Path
   * - ``u_tracker.g_entry[*].u_update_gate`` and ``u_alloc_gate``, ``ENA``
     - -43.5 to -36
     - from a way's ``rd_out`` through the syndrome, the hit and the decision to the enable of each
       entry's clock gate
   * - ``g_way[6].u_way.u_sram.u_macro/wd_in[63]``
     - -40.5
     - the way's read data through the tag compare into the check bits of its write word
   * - ``u_pipe.u_mr_fifo.g_entry[1].u_gate``, ``ENA``
     - -38.8
     - the M2S request decision into its FIFO's clock gate
   * - ``g_way[5].u_way.u_sram.u_macro/ce_in``
     - -38.0
     - the arbitration into the SRAM chip enable

A clock gate is clocked ahead of the flops that it drives, about 130 ps here (the ICG's clock pin sees 181 ps
of tree where the SRAMs see 312 ps), and its enable must also meet the ICG's 67 ps setup. An enable that is
decided from the SRAM read in the lookup cycle cannot do that. These paths need an RTL change in
``tracker`` and ``bank_pipe``: the allocation and update of an entry written with a load enable on its flops,
or its gate enable taken from a registered decision, with the entry written a cycle later.
