Partition port and clock budgets
================================

Every channel between a partition and the top meets a repeater flop in the strip, a short wire from the
partition's pin. The budgets below are what the partition SDCs carry. They count from the mean clock arrival
at the partition's registers, as sign-off measures them.

Clock
-----

The slice allows 646 ps of insertion from the ``clk`` pin to any flop or macro clock pin. We give 280 ps to
the top's tree up to the partition pins and 300 ps to the tree inside a partition, which leaves 66 ps in
reserve. The top delays its own flops to the partitions' total of 580 ps. Skew stays under 60 ps inside a
partition and under 120 ps across the levels. The partition SDCs state the split as a source latency of
280 ps and, until the tree is built, a network latency of 300 ps.

Ports
-----

Because the mean arrival at the partition's registers lies between the earliest and the latest of them, a
strip flop can be up to the full 120 ps from that mean. The strip flop's own figures come from the kit's
slow Liberty, for ``SDFHx1_ASAP7_75t_R`` driving 5 fF through one ``BUFx2_ASAP7_75t_L``:

.. list-table::
   :header-rows: 1

   * - Term
     - Input (ps)
     - Output (ps)
   * - Strip flop clock offset from the partition mean
     - 120
     - 120
   * - Strip flop clock to QN
     - 109
     -
   * - Wire and buffer between pin and strip flop
     - 30
     - 30
   * - Strip flop setup
     -
     - 40
   * - Total
     - 259
     - 190
   * - Budget in the SDC
     - 28% of the cycle (267)
     - 20% of the cycle (190)

Inputs therefore have 952 - 267 - 30 = 655 ps to reach their first register, and outputs, which leave
straight from a flop, have 952 - 190 - 30 - 109 = 623 ps of wire to the pin. The host snoop ports of the
snoop engine carry the top's 475 ps at the top pins, plus 25 ps for the top's port buffer and wire and the
same 120 ps, so 620 ps each way. Their port flops stand at the engine's east edge.

The minimum delays are zero. The strip flops are balanced to the partitions' insertion, and hold across a
partition boundary is closed in flat timing at both corners rather than budgeted here. Scan ports get half
the cycle in ``func`` and every port gets 5 ns in ``shift``.

Loads are 5 fF on every partition output and 10 fF on the snoop engine's ``snp_`` outputs, the top's loads
for those pins. Every input, the clock included, is driven by ``BUFx2_ASAP7_75t_L``.

What checks it
--------------

``signoff run --early`` on both placed partitions passes the sdc, constrained and exceptions checks against
these budgets. Flat timing across the levels, which is what confirms them, has not been run.
