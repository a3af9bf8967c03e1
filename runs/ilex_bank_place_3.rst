Bank placement at the goal
===============================

The bank netlist built for a 900 ps floor (49,501 cells, 11,892 flops, 366 clock gates) was floorplanned, its
flops swapped for scan flops, placed, stitched into eight chains and repaired for setup. Slack is from the
``func`` SDC at the slow corner with ideal clocks and parasitics estimated from placement. The SRAMs have a
typical view only, so every slack here is an estimate.

.. image:: bank-placed.png

Floorplan
---------

The outline comes from the netlist: the cells, macros included and each flop counted as its scan flop, fill
62% of a core 756 rows (204.12 um) tall, with a 1.08 um margin. That gives 114.912 x 206.28 um for the
bank, against the plan's 100 x 206 um, because synthesis counts 14,248 um2 of cells and macros. The eight ways
stand in two columns of four from the north edge, the west column mirrored, so that all pins face the logic
between the columns. The register file stands on the south edge in the middle, and every pin is on the south
edge. A soft blockage in front of each macro's pins keeps room for its hold buffers: 1.30 um for a way with
75 driven inputs and 1.61 um for the register file.

Results
-------

::

   worst slack max 4.7
   worst slack min 2.6
   tns max 0.0
   Design area 14799 um^2 64% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_bank_place_1``
     - ``ilex_bank_place_2``
     - ``ilex_bank_place_3``
   * - WNS (ps)
     - -168.5
     - -56.6
     - 4.7
   * - TNS (ps)
     - -117,095
     - -8,553
     - 0
   * - Cells placed (taps included)
     -
     -
     - 58,614
   * - SLVT share of placed cells (taps excluded)
     -
     -
     - 13.9%

The goal of -48 ps is met. The closest endpoints are the ways' ``wd_in[63]`` (4.7 ps), where each way's
read data goes through the tag compare to the check bits of its own write word in one cycle, and
``u_pipe.op_set_blocker_index[0]`` (4.8 ps) and ``u_tracker.fetch_tag`` (7.5 ps), the first-one searches
over the 96 tracker entries. These three families are where the bank will lose slack first. The chains
hold 1,486 or 1,487 flops each, 13 under the limit.

Not checked here: hold (clocks are ideal), routing, and the timing of the ``shift`` mode.
