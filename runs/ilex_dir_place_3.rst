Host port registers at their pins, partition chains under their partitions
==========================================================================

Same netlist and partition views as ``ilex_dir_place_2`` (abstracts from the partitions' clock-tree stage, so the
figures are estimates), with two floorplan changes. Slack is from the ``func`` sign-off SDC at the slow corner.

.. image:: ilex_dir_place_3.png

Cause
-----

The two worst paths of ``ilex_dir_place_2`` were port paths that had gone long in the floorplan, not in the logic::

   hreq_addr[1] pin                       591.756  69.648
   u_host_port.u_port.port_data[16]       324.81   61.83      -9.6 ps, three buffers
   u_host_port.u_port.in_ready            388.206  65.34
   scan_in[1] pin                         235.968   0.0       -12.1 ps into u_bank0, five buffers

The placer drew the request port flops toward the banks that they feed, 270 um from their pins, and the 620 ps
budget went on buffers. The partitions' scan ports stood at the centre of the south edge, so the chains of the
west banks crossed half the strip against half the cycle.

Fix
---

- The ``hreq_`` port registers, the window check flops and the ``hrsp_`` output registers (1,387 cells) are kept in
  a region 45 um wide at the east end of the strip, below the row.
- Each partition's ``scan_in`` and ``scan_out`` pins stand on the south edge under that partition. The top's own
  chains, scan enable, the clock and the resets stay at the centre.

Result
------

::

   worst slack max 12.0
   worst slack min 10.0
   tns max 0.0
   clk registers: 14193 pins, 516.4 to 547.6 ps, mean 535.9
   clk partitions: 5 pins, 188.4 to 273.7 ps, mean 216.9
   cells 45641, area 8169 um2, hold cells 4141, 247 um2 (3.0% of cell area)

The request port flops now sit 35 to 45 um from their pins and ``in_ready`` leads the list at +12.0 ps.
``scan_out[24]`` has 119 ps in hand and ``scan_in[1]`` into ``u_bank0`` 80 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_place_2``
     - This run
   * - WNS (ps)
     - -12.1
     - 12.0
   * - TNS (ps)
     - -152
     - 0
   * - Worst hold (ps)
     - 10.0
     - 10.0
   * - Hold cells
     - 4,750
     - 4,141
   * - Tree levels
     - 17
     - 14
   * - Clock latency (ps)
     - 497 to 529, pins 196 to 260
     - 516 to 548, pins 188 to 274
   * - Cells
     - 45,880
     - 45,641

The hold cells are still almost all on the top's scan links, which were stitched by location before the tree
existed. The run reported no electrical limits. Read afterwards from its saved database, 87 pins miss the slew limit,
for the causes given in ``ilex_dir_place_4``.
