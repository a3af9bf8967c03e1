First placed top
================

The top was floorplanned, placed and given its clock tree and post-tree repair at 952 ps, with the partitions as
abstracts that we wrote from the bank's and snoop engine's placement stage (before their own timing repair). Slack
is from the ``func`` sign-off SDC at the slow corner with parasitics estimated from placement, so every figure here is
an estimate.

.. image:: ilex_dir_place_1.png

Outline
-------

The row holds four banks of 114.912 x 206.28 um and the snoop engine of 60.048 x 206.28 um, with four channels of
10.368 um, so it is 561.17 um long. With 15 um port columns on either side the row needs a width of 591.2 um, and the
2:1 outline is therefore set by the row and not by the strip. The height becomes 295.65 um (the next whole row of
0.27 um), the width 591.30 um, and the strip under the row grows from the planned 60 um to 89.37 um. The row sits on
the strip at 88.56 um, on a 2.16 um grid, with its top 0.81 um below the north edge.

Timing
------

::

   [INFO CTS-0901]  Latency 1150.4 - 1446.0 ps, skew 295.6 ps, largest slew at a register 2438.0 ps
   final |  5565 | 47832 | 2447 | 0 | 7 | -0.2% | -158.755 | -28823.6 | 404 | u_host_port.u_port.in_ready$_SDFF_PP0_/D
   worst slack max -150.32
   tns max -28619.75

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Cause
   * - ``u_host_port.u_port.in_ready``
     - -157
     - ``hreq_valid`` feeds the ready logic of ``ilex_port_in`` in its own cycle
   * - ``u_drs_path.u_rsp_port.rd_sel``
     - -111
     - one select drives the 512-bit read mux of the response FIFO
   * - ``scan_out[24]``
     - -99
     - bank chain output straight to the pin across the strip
   * - ``u_host_port.check_in_window``
     - -30
     - 40-bit window compare behind the FIFO read mux

The target of -48 ps is missed by 102 ps. The clock tree is the larger part of the miss: 296 ps of skew and a tree
48 levels deep. The two RTL paths would remain even with a good tree, because their port budgets leave about
300 ps for logic. Hold after repair is -215 ps at ``u_snoop/snp_rsp_data[459]``, where the repair stopped at its
buffer limit (10,733 hold buffers), on ports that go straight into the snoop engine against the abstract's hold
requirement.

A second run with ``-no_insertion_delay`` gave the same tree (latency 1135 to 1439 ps, 43 levels) and a worse slack
(-267 ps), so the partitions' insertion delay is not what makes the tree deep. We kept the first settings.

Open
----

- The tree is the next work. The estimator reports signal layers closed over the partitions, so the top's clock
  wires detour around them.
- The top's own six chains are not stitched, and the floorplan check fails on that.
- Abstracts from the partitions' routed databases replace the placement-stage ones before the next run.
