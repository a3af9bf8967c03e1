Top chains put in clock-leaf order
==================================

Same netlist, views and floorplan as ``ilex_dir_place_3`` (abstracts from the partitions' clock-tree stage, so the
figures are estimates). Slack is from the ``func`` sign-off SDC at the slow corner.

.. image:: ilex_dir_place_4.png

Cause
-----

Before its hold repair, ``ilex_dir_place_3`` had 3,611 ends inside the 10 ps hold margin (``ilex_dir_place_2`` had
4,027). On the tree of ``ilex_dir_place_2``, 1,169 of the 1,245 misses that the slow corner shows alone end on an
``SI`` pin of the top's own flops::

   u_drs_path.g_slot[1].data[217]$_DFF_P_/SI     -64.3
   u_cxl_port.g_bisnp[3].u_queue.wr_ptr/SI      -31.5

The chains were stitched by location after global placement, before the tree stood. Neighbours in a chain then
hang on different leaves, and a gated leaf and a free one differ by tens of ps, which a bare ``QN`` to ``SI`` link
cannot cover.

Fix
---

After the tree and before timing repair, ``flow/ilex_dir/scan_order.tcl`` puts each of the top's chains in order of
its clock leaves. A chain keeps its flops, its first and its last. The leaves follow one another in the order in
which the chain first meets them, and within a leaf the flops keep their order, so the chain still runs by location.
Buffers that served scan links alone are removed. 923 links now cross between leaves, out of 14,416.

Result
------

::

   Scan order: 14416 flops in leaf order, 923 links cross between leaves
   [INFO RSZ-0046] Found 236 endpoints with hold violations.
   worst slack max 2.3
   worst slack min 9.7
   tns max 0.0
   cells 41754, area 7916 um2, hold cells 293, 20 um2 (0.3% of cell area)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_place_3``
     - This run
   * - WNS (ps)
     - 12.0
     - 2.3
   * - TNS (ps)
     - 0
     - 0
   * - Worst hold (ps)
     - 10.0
     - 9.7
   * - Hold cells
     - 4,141
     - 293
   * - Clock latency (ps)
     - 516 to 548, pins 188 to 274
     - 516 to 548, pins 188 to 274
   * - Cells
     - 45,641
     - 41,754

The worst setup end is again ``u_host_port.u_port.in_ready`` from ``hreq_valid``, and the change of 10 ps there
comes from repair, not from the chains.

Failed
------

This run was the first to report the electrical limits, and 65 pins miss the slew limit::

   rebuffer16989/A                       320.00  731.09 -411.09 (VIOLATED)
   input95/A                             320.00  568.87 -248.87 (VIOLATED)
   u_bank1/sj_targets[12]                320.00  387.37  -67.37 (VIOLATED)

Most are APB wires. The APB pins stand over the channel between the first two banks, where there are no rows, so
their port buffers were set down at the top of the empty west column beside ``u_bank0``, the rows nearest the
pins. Every APB wire then ran 126 um west along the north edge, 200 um down the column and 130 um back east under
the bank. The rest are long strip nets that setup repair buffered past the limit, the partitions' inputs among
them. ``ilex_dir_place_2`` and ``ilex_dir_place_3`` had the same floorplan here, and were found afterwards to miss on 83
and 87 pins.
