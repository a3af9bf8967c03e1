Snoop engine clock tree with the bank's settings
================================================

The tree of BUFx16f, BUFx12 and BUFx8 in clusters of 24, both SRAM clock pins on copies of their nearest leaf
buffers, setup repair, and hold repair with the HB delay cells. Slack is at the slow corner with estimated
parasitics and typical-only SRAM views.

::

   worst slack max 43.6
   worst slack min 7.5
   tns max 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - ``ilex_snoop_cts_1``
     - This run
   * - Insertion inside the engine, flops
     - 300 ps
     - 290 to 315 ps
     - 229 to 256 ps
   * - Skew between flops
     - 60 ps
     - 25 ps
     - 27 ps
   * - WNS
     - -48 ps (placement goal)
     - 16.8 ps
     - 43.6 ps
   * - Worst hold
     - 0
     - -42.5 ps
     - 7.5 ps
   * - Hold cells, share of cell area
     - 7%
     - 5,218, limit reached
     - 3,013, 4.3%

On this tree, before repair, 1,287 endpoints missed hold: 831 inputs into port flops, 189 scan links and 267
other register paths. The input flops of the 512-bit snoop response and of the job ports carry most of the
hold cells. Setup now ends at the ``snp_req_`` outputs, 43.6 ps inside their 620 ps budget.
