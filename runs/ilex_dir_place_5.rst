West column cleared, slew repaired after setup repair
=====================================================

Slack is from the ``func`` sign-off SDC at the slow corner with parasitics estimated from placement. The
partitions are abstracts written from their clock-tree databases (bank ``4_cts.odb`` with sha256 ``820bdf2d``,
snoop engine ``4_cts.odb`` with sha256 ``df70da03``), so every figure here is an estimate.

.. image:: ilex_dir_place_5.png

Fix
---

The slew misses of ``ilex_dir_place_4`` had two causes, and each got its own fix.

- The rows of the west column above the strip are taken out before they are cut around the partitions
  (``flow/ilex_dir/west_column.tcl``), and the CXL.mem pins are held to the west edge beside the strip, where the
  pin placer had already put all 1,221 of them. The APB port buffers can then only go to the strip at the foot of
  the channel, and the APB wires run straight down it.
- ``repair_design`` runs once more after setup repair, followed by a second, short setup repair.

The first reading of this run showed no slew misses, because the lines that name them were filtered out of the
report by mistake. The full report has 47, every one an APB input::

   load_slew23024/A                      320.00  419.64  -99.64 (VIOLATED)

The APB pins stand over the channel between the first two banks, which has no rows, so the first buffer of each
input now sits at the foot of the channel, 208 um from its pin, and the pin's BUFx2 driver cannot carry that wire.
``ilex_dir_place_8`` gives the channels rows.

Result
------

::

   worst slack max 5.4
   worst slack min 7.2
   tns max 0.0
   slow corner: hold 28.4 (clk), 42.4 (pclk); setup 5.4 (clk)
   fast corner: hold 7.2 (clk), 12.1 (pclk)
   max slew: 47 violations (APB inputs), max capacitance and max fanout: none
   [INFO CTS-0017]     Max level of the clock tree: 14.
   clk registers: 14193 pins, 489.8 to 515.8 ps, mean 502.2
   clk gates: 132 pins, 336.6 to 431.2 ps, mean 405.9
   clk partitions: 5 pins, 165.3 to 233.7 ps, mean 187.8
   clk port registers: 3110, 468.8 to 491.2 ps nominal at the slow corner, mean arrival 468.5 ps
   cells 42403, area 7933 um2, hold cells 741, 49 um2 (0.6% of cell area)
   shift mode: setup 227.1, hold 10.3

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_place_1``
     - ``ilex_dir_place_4``
     - This run
   * - WNS (ps)
     - -150
     - 2.3
     - 5.4
   * - TNS (ps)
     - -28,620
     - 0
     - 0
   * - Worst hold (ps)
     - -215
     - 9.7
     - 7.2 (FF)
   * - Hold cells
     - 10,733
     - 293
     - 741, 0.6% of cell area
   * - Slew misses
     - 5 clock nets
     - 65
     - 47, all APB inputs
   * - Tree levels
     - 43
     - 14
     - 14
   * - Latency, top registers (ps)
     - 1,135 to 1,438
     - 516 to 548
     - 490 to 516
   * - Latency, partition pins (ps)
     -
     - 188 to 274
     - 165 to 234
   * - Cells
     - not recorded
     - 41,754
     - 42,403

Clock budget
------------

The partitions' own insertion comes from their records (bank ``ilex_bank_cts_2``: flops 272 to 290 ps, SRAM clock
pins up to 335 ps; snoop engine ``ilex_snoop_cts_2``: 229 to 256 ps). Added to the pin arrivals above, the
estimate is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Top tree up to the partition pins
     - 280 ps
     - 165 to 234 ps
   * - Insertion at any register or macro clock pin
     - 646 ps
     - 527 ps at most (bank SRAMs)
   * - Skew across the hierarchy
     - 120 ps
     - about 90 ps by these sums, 140.4 ps in flat timing
   * - Skew among the top's registers
     - 60 ps
     - 26 ps
   * - Host and CXL.mem port registers against the mean arrival
     - a few ps
     - 0 to 23 ps after it
   * - ``pclk`` tree
     - own tree
     - 231 to 237 ps, 6 ps of skew

The tree is balanced to the views' ``max_clock_tree_path``, which the bank's SRAM pins set, so the bank's flops are
clocked 8 to 79 ps ahead of the top's. These sums leave out the bank pins' spread of 26 ps, which flat timing
showed afterwards (``ilex_dir_place_6``).

The known paths
---------------

.. list-table::
   :header-rows: 1

   * - Path
     - ``ilex_dir_place_1``
     - This run
   * - ``hreq_valid`` to ``u_host_port.u_port.in_ready``
     - -157
     - 19.6
   * - ``hrsp_ready`` to ``u_drs_path.u_rsp_port.rd_sel[16]``
     - -111
     - 11.5
   * - ``u_bank3`` to ``scan_out[24]``
     - -99
     - 120.3
   * - window compare into ``u_host_port.check_in_window``
     - -30
     - 33.8
   * - worst hold into ``u_snoop/snp_rsp_data``
     - -215
     - 17.9, no hold cells

The change in ``ilex_port_in`` took. ``hreq_valid`` passes the port buffer and four cells (AND2, AO32, INV, AO33)
on its way to the ready flop, and one hold cell. The 68 select copies of the response port were kept by synthesis,
and the raw ``hrsp_ready`` reaches them through an OR2x6 and a second level of inverters. Neither path needed an RTL
change once its flops stood at the pins.

The worst end is now an ``hreq_addr`` bit. Its 620 ps budget counts from the late arrival at the mean register for
setup and from the early one for hold, while the port flop captures on its own early edge for setup and late edge
for hold. The 5% derates on some 470 ps of clock cost each check about 47 ps, so the hold repair put 113 ps of
delay cells in front of the flop and left 5.4 ps of setup.

Repeat
------

The run was made twice, the second time from synthesis with ``make place-ilex_dir`` on four threads, and every
figure above came out the same. A third run, after the top's stitch and scan constraints were changed to find the
top's own chains by query, gave the same figures again.

The netlist is the top RTL from before the snoop engine gained ``dir_ready`` and a sixth chain. With that change
the top no longer synthesizes against these views (``'ilex_snoop' has no port 'dir_ready'``), so the next run
waits for views of the new snoop engine. The stitch and the constraints already follow the new numbering, with
the top's chains on the scan inputs that reach no partition and ``pclk`` on the last of them.

Open
----

- The top's five ``clk`` chains hold 2,838 or 2,839 flops each, over the specification's 1,500. The 14,193 ``clk``
  flops need at least ten chains, and the RTL declares five (``scan_in[41:37]``), so the scan ports must grow. The
  floorplan check fails on it.
- The floorplan check counts 12,256 of 14,416 flops stitched. A walk of all six chains from ``scan_in`` to
  ``scan_out`` finds all 14,416. The check stops at a scan link whose net also feeds a partition input before it
  looks for the ``SI`` pin.
- The views come from the partitions' clock-tree stage. Their routed views will move the insertion, and the tree
  has to be balanced to those again before hold is judged flat.
- Of the 42,403 cells, 8,603 are setup repair buffers and 2,828 slew buffers, most on the 512-bit buses along the
  strip.
- ``signoff run --early`` passes on this layout (lock, placement, exceptions, constrained and sdc).
