Top at the frozen RTL: from a global route that stopped to a clean route
========================================================================

The top's layouts of this round, all at the frozen RTL (84 tracker entries) on the partitions' views of the same
build (bank +30.4 ps setup and +11.5 ps hold, snoop engine +19.3 and +12.2, flow's extracted reports). Each trial
changed the top's own scripts only and ran from the floorplan. Global-route figures are the flow's report at that
step (``grt_report.log``, routed estimates); final figures are its extracted report (``final_report.log``).
Overflow is the global router's total after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route: setup, hold (ps), overflow
     - Detailed route and extracted timing
   * - ``ilex_dir_trial_a``
     - the committed flow before this round
     - stopped on congestion (GRT-0232, 128% near (536.9, 1.1) um); 9,016
     - none
   * - ``ilex_dir_trial_d``
     - the host port's combinational cells and later buffers join the host region (``host_cells.tcl``)
     - -277.7, +9.4; 39
     - not run
   * - ``ilex_dir_trial_e``
     - and the DRS FIFO's slots fenced in a region 90 x 42 um west of the host region
     - -85.7, +9.9; 5,843, in a wall of the FIFO's read multiplexer along the region's top edge
     - not run
   * - ``ilex_dir_trial_g``
     - FIFO region 102 x 55 um with all the path's registers and its read multiplexer; new power grid
     - -411.9, -38.1; 4,885
     - not run
   * - ``ilex_dir_trial_h``, ``_i``
     - repeater stages set halfway between their ends, at the ends' height (h) or spread over the strip (i)
     - -417.2, -48.3; 79,517 (h) and -201.7, -76.6; 39,457 with 20,224 hold buffers (i)
     - not run
   * - ``ilex_dir_trial_j``
     - FIFO region 90 x 48 um with the slots and their read multiplexer
     - -175.7, +9.8; 5,055
     - 74,486 violations still after the router's early rounds (stopped)
   * - ``ilex_dir_trial_k``
     - as j with the first power grid
     - -252.1, +7.8; 6,889
     - not run
   * - ``ilex_dir_trial_l``
     - as d with the new power grid, no FIFO region
     - -372.7, +9.9; 2,832
     - no violations; -339.6 setup, +1.1 hold
   * - ``ilex_dir_trial_n``
     - as l with each port's buffer set on its pin
     - -477.8, +6.8; 1,270
     - 27,954 violations left under the last bank (stopped)
   * - ``ilex_dir_trial_o``
     - as n at a placement density of 0.35
     - -495.2, +1.6; 102
     - 14,866 violations under the last bank after four rounds (stopped)
   * - ``ilex_dir_trial_p``
     - as l with the routed timing repair of the partitions
     - as l
     - no violations; -124.3 setup, +10.2 hold
   * - ``ilex_dir_route_9``
     - as p with the ``hrsp_`` port registers out of the host region (the committed flow)
     - -77.4, +4.4; 122
     - no violations; **+3.9 setup, +10.2 hold**; 712 pins past their slew or load limit after the repair

What decided it:

- The host region takes its registers by name. The port's unnamed combinational cells (the ``hrsp_`` output
  multiplexers) and every buffer that the flow added later stood just west of the region, so each of the 589 host
  wires crossed its west edge two or three times (588 of 589 port buffers stood west of it in ``ilex_dir_trial_a``).
  ``host_cells.tcl`` brings each combinational cell that drives only the region into it, before global placement and
  after each repair, and the host wires crossing that edge fell from 2,742 to 786 nets on the placed database.
- With the ``hrsp_`` registers fenced at the east edge, 418 paths from the DRS FIFO's slots through their read
  multiplexer into those registers missed setup by up to 340 ps: the placer had set the FIFO in the strip's middle.
  Fencing the FIFO at the east end instead (e, g, j) took those paths in, but crowded the strip's upper half under the
  last bank, and no such layout routed. Freed from the region, the ``hrsp_`` registers stand between the FIFO and the
  pins, and their 620 ps output budget still holds.
- The strip's upper half under the last bank, where the bank's pins, its crossbar, the host queues and the RwD wires
  meet, decided whether a layout routed (n, o, j). Setting the port buffers on their pins moved enough there to leave
  27,954 violations, and was dropped.
- The power grid's change (three M9 straps a bump column, M8 pairs every 10 um) moved the global route within the
  spread of its own noise (j against k).

The layout picture is ``ilex_dir_route_9.png``. The trials' databases were not kept, and the scripts of the changes
that were dropped (the FIFO region, the halfway stages, the port buffers on their pins) are not in the repository;
only ``ilex_dir_route_9`` rebuilds from the committed files (``make final-ilex_dir``).
