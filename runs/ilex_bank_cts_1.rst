First bank clock tree
=====================

A trial beyond the placement goal, to try the clock hooks: the macros' ten clock pins were taken off
before the tree and hung on its nearest leaf nets after it, and the SDC was read again on the built tree
before timing repair. Slack is at the slow corner with estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - This run
   * - Insertion delay inside the bank, flops
     - 300 ps
     - 326 to 373 ps
   * - Skew
     - 60 ps
     - 47 ps
   * - WNS after repair
     - -48 ps (placement goal)
     - -77.8 ps
   * - TNS after repair
     -
     - -40,867 ps
   * - Hold buffers
     - under 7% of cell area
     - 3,697

The tree ran over its budget because the buffer list that we gave was never used: the flow's ``CTS_ARGS``
replaces every other tree setting, the list included. Trials of the tree alone on the same placement gave:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Cluster size
     - Insertion (ps)
     - Skew (ps)
   * - BUFx12, BUFx8, BUFx4
     - 24
     - 301 to 335
     - 35
   * - BUFx12, BUFx8, BUFx4
     - 32
     - 281 to 318
     - 37
   * - BUFx12, BUFx8, BUFx4
     - 48
     - 279 to 315
     - 36
   * - BUFx16f, BUFx12, BUFx8
     - 24
     - 272 to 290
     - 18
   * - BUFx16f, BUFx12, BUFx8, BUFx4
     - 24
     - 276 to 312
     - 37

We took the fourth row into ``CTS_ARGS``. The macro pins hung up to 49 um from their leaf buffers, so they now
get a copy of the nearest leaf buffer set down beside the pin. The worst endpoints were the tracker entries'
clock gate enables (``ilex_bank_cts_2``).
