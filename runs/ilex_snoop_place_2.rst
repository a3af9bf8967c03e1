Snoop engine placement at the goal
=======================================

The snoop engine netlist built for a 900 ps floor (20,700 cells, 8,606 flops, 138 clock gates) was
floorplanned, swapped to scan flops, placed, stitched and repaired for setup. Slack is from the ``func`` SDC
at the slow corner with ideal clocks and estimated parasitics, so it is an estimate.

.. image:: snoop-placed.png

Floorplan
---------

At 64% the engine comes to 60.48 x 206.28 um, against the plan's 51 x 206 um. Its two SRAM halves stand
one above the other in the north-west corner, mirrored so that their pins face east. The ``snp_`` pins are
on the east edge, and the channels to the top, about a thousand pins, share the south edge on M3 and M5,
one track apart. Each SRAM's hold band is 4.13 um wide, for 265 driven inputs.

Results
-------

::

   worst slack max 75.4
   worst slack min -8.0
   tns max 0.0
   Design area 7881 um^2 66% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_snoop_place_1``
     - ``ilex_snoop_place_2``
   * - Synthesis
     - against the given clock
     - free period, 900 ps floor
   * - Setup repair at placement
     - no
     - yes
   * - WNS (ps)
     - 53.0
     - 75.4
   * - TNS (ps)
     - 0
     - 0
   * - Area (um2), macros included
     - 7,843
     - 7,881

The worst endpoints are ``u_writeback.wb_addr`` bits, loaded from the job table through the writeback
arbiter. Nothing in the engine needs an RTL change for timing.

Failed: the five chains hold 1,721 and 1,722 flops, over the 1,500 limit (``ilex_snoop_synth_1``). The
engine needs a sixth scan port. Not checked here: hold, routing and the ``shift`` mode.
