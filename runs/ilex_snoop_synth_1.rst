First snoop engine synthesis
============================

The snoop engine RTL was synthesized with the same script as the bank, from the slow-corner Liberty of all three
threshold flavours, with every register kept and the functional SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
     - Synthesis placed in ``ilex_snoop_place_2``
   * - Cells, macros included
     - 35,000
     - 20,539
     - 20,700
   * - Flops
     -
     - 8,496
     - 8,606
   * - Clock gates
     -
     - 138
     - 138
   * - Macros
     - 2
     - 2
     - 2
   * - SLVT share of cells
     - at most 32%
     - 1.0%
     - 2.6%

The engine is 41% under the plan's estimate. The first build met the 952 ps clock by the estimate with 1 ps to
spare. The placed build names ``rst_n`` as the reset and aims at a free period with a 900 ps floor, as the bank
does.

The flop count does not fit the engine's five scan ports: 8,606 flops make chains of 1,721, over the 1,500
that the specification allows. Six chains (1,435 each) are needed, so ``scan_in``, ``scan_out`` and the
engine's partition ports must grow to six bits. Until then the stitch warns and builds five chains.
