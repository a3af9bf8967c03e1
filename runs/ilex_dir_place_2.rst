Top tree balanced to the partitions' own trees
==============================================

The second placed top. We replaced the partition views and the tree settings and stitched the top's own chains.
Slack is from the ``func`` sign-off SDC at the slow corner with parasitics estimated from placement. The partitions
are abstracts written from their clock-tree databases (bank ``4_cts.odb`` with sha256 ``820bdf2d``, snoop engine
``4_cts.odb`` with sha256 ``df70da03``), so every figure here is an estimate.

.. image:: ilex_dir_place_2.png

Cause
-----

The first run's abstracts came from the partitions' placement, before either had a tree. Their clock pins
therefore carried the whole register load of the block::

   pin("clk") { direction : input; clock : true; capacitance : 2025.9224;     (bank)
   pin("clk") { direction : input; clock : true; capacitance : 807.6200;      (snoop engine)

One leaf buffer cannot drive 2 pF, which gave the 2.4 ns slew at ``clknet_leaf_3_clk``, and the tree grew to 43
levels around those pins. The same views had an ideal 300 ps of network latency in every input arc. With
``-no_insertion_delay`` the tree then clocked the partitions with the top's flops, 300 ps late for their inputs,
which is what the 10,733 hold buffers on ``snp_rsp_data`` were paying for. The two options
``-sink_clustering_enable`` and ``-repair_clock_nets`` do nothing in this tree builder (LPN-0012).

Fix
---

- The abstracts are now written from the partitions' ``4_cts`` stage, still without the driving cell. The bank's
  clock pin is 2.2 fF and carries ``min_clock_tree_path`` of 182 ps and ``max_clock_tree_path`` of 307 ps at SS,
  and the snoop engine's 206 and 249 ps.
- The tree is balanced to those insertion delays (no ``-no_insertion_delay``), so the partition pins are clocked
  early and the top's flops line up with the partitions' registers. The partition pins stay off the register
  tree, unlike the SRAMs inside a partition, because they need the early clock.
- The tree takes the partitions' buffers, BUFx16f, BUFx12 and BUFx8, in clusters of 24.
- The top's own chains are stitched after global placement through the common stitch script, limited to
  ``scan_in[42:37]`` with the ``pclk`` chain on 42.
- Hold repair gets the HB delay cells, as in the partitions.

Result
------

::

   [INFO CTS-0017]     Max level of the clock tree: 17.
   [INFO CTS-0901]  Latency 186.9 - 504.1 ps, skew 317.2 ps, largest slew at a register 44.8 ps
   worst slack max -12.1
   worst slack min 10.0
   tns max -152.0
   clk registers: 14193 pins, 496.9 to 529.3 ps, mean 511.1
   clk partitions: 5 pins, 196.2 to 260.2 ps, mean 212.5
   cells 45880, area 8090 um2, hold cells 4750, 296 um2 (3.7% of cell area)

The latency in CTS-0901 runs from the partition pins to the top's registers, so its skew is the intended offset.
Among the top's registers the spread is 32 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_place_1``
     - This run
   * - WNS (ps)
     - -150
     - -12.1
   * - TNS (ps)
     - -28,620
     - -152
   * - Worst hold (ps)
     - -215
     - 10.0
   * - Hold cells
     - 10,733 (limit reached)
     - 4,750
   * - Tree levels
     - 43
     - 17
   * - Clock latency (ps)
     - 1,135 to 1,438
     - 497 to 529 at the top's registers, 196 to 260 at the partition pins
   * - Cells
     - not recorded
     - 45,880

The worst paths were now short of a few ps only. ``scan_in[1]`` into ``u_bank0`` (-12.1 ps) crossed from the pin at
the centre of the south edge to the first bank through five buffers. The ``hreq_addr`` inputs into
``u_host_port.u_port.port_data`` (-9.6 ps) ran through three buffers, because the placer had drawn those flops
270 um west of their pins. Of the 4,750 hold cells, about 4,550 sit on the top's own scan links, 3,093 of them in
``drs_path``. None was needed on ``snp_rsp_data``, whose hold slack is now 18 ps without padding.

Missed and unchecked
--------------------

The run reported no electrical limits. Read afterwards from a repeat of the run (same figures to the last digit),
83 pins miss the slew limit, for the causes given in ``ilex_dir_place_4``. Each of the five ``clk`` chains holds 2,838
or 2,839 flops, over the specification's 1,500, because the RTL has five ``clk`` chains for 14,193 flops.
