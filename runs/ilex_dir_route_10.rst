Top on the partitions with their port cells at the pins
=======================================================

The partitions' new views (``signoff_port_cells``) give their output pins a stub of wire instead of up to 44 fF, and
their outputs now arrive up to 90 ps later at the pin (the bank's ``sj_valid`` at 631 ps against 545 ps, flow's
views at SS). On the committed top flow of ``ilex_dir_route_9`` the strip's placement moved, and paths that had met
timing by a few picoseconds missed. Each trial below ran the top from the floorplan on the same partition views. Global
route and clock tree figures are the flow's reports at those steps; final figures are its extracted report.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Final setup, hold (ps)
     - What decided it
   * - ``ilex_dir_trial_s``
     - new views; the partition-centre M7 straps; a kept buffer on every port that meets logic; the CXL outputs 40 ps
       tighter in the layout SDC
     - -95.4, +5.0
     - bank 3's BISnp repeaters stood at x = 142 um, 300 um from the bank's pins
   * - ``ilex_dir_trial_t``
     - the 40 ps only from the clock tree on
     - -25.9, +11.7
     - the same repeaters
   * - ``ilex_dir_trial_u``
     - repeater flops, with their buffers, set under their partition pins after global placement (2,291)
     - -20.8, +10.7
     - the CXL outputs from the RwD port registers, 213 um from their pins; bank 0's ``sj_valid`` into a clock gate
       300 um away (-18.0)
   * - ``ilex_dir_trial_v``
     - the CXL.mem port registers fenced within 45 um of the west edge, with their output multiplexers
     - -18.9, +10.7
     - the clock tree step moved the snoop-job clock gate 420 um east toward its registers, which had been set under
       the snoop engine's pins; bank 1's snoop-job stage missed from the bank (-16.8)
   * - ``ilex_dir_trial_w``
     - clock gates that a partition output enables held under the pin through the clock tree; a stage between two
       partitions no longer set under the pin it drives; one more wire repair after the setup repair
     - +6.2, +10.1
     - sign-off of slack, electrical, IR, power, routing and LVS on it: setup +7.5 ps, 0 pins over the slew limit, IR
       1.40% and 1.67%; own checks not run
   * - ``ilex_dir_trial_r``
     - as w, and a register that a partition output reaches through buffer trees set under the pin as well
     - -12.6, +10.6
     - ``hrsp_ready`` into the DRS response port; flat -11.0, skew within the top 114.4 ps; dropped
   * - ``ilex_dir_route_10``
     - as w without the added wire repair, which had repaired no net (the committed flow)
     - **+1.7, +10.6**
     - no router violation; the layout below

The last wire repair found nothing to repair in trial w, yet the layout without it came out different (+1.7 against
+6.2 ps). ``ilex_dir_route_10`` rebuilds from the committed files (``make final-ilex_dir``); the trials' databases were
not kept, and the script of trial r is not in the repository.

What the changes do:

- ``edge_registers.tcl`` sets a flop that drives only one partition pin, or that only a partition pin feeds, under
  that pin, with the buffers between, below the partition's edge. 1,804 registers and clock gates moved in
  ``ilex_dir_route_10``. A stage between two partitions is set under the pin that feeds it. Flops in the port regions
  stay in their fences.
- The CXL.mem region (``strip.tcl``) holds 1,509 port registers, and the adoption of ``host_cells.tcl`` brings their
  output multiplexers and port buffers in, as for the host region. A placed buffer more than 10 um from a region is
  no longer adopted, so that the repeaters of a long wire stay on it.
- ``pre_cts.tcl`` holds the nine clock gates that a partition output enables.
- ``post_cts.tcl`` gives a port that meets logic a kept buffer at its pin, since setup repair takes such buffers out
  (``m2s_rwd_ready`` in ``ilex_dir_signoff_2``, ``hrsp_ready`` in some trials, none in ``ilex_dir_route_10``).
- The power grid adds an M7 strap of each rail over each partition's centre column unless one stands within 1.1 um.
  The IR analysis draws each partition's whole current there, and about 10 mV of the 16.2 mV worst drop of
  ``ilex_dir_signoff_2`` lay on up to 6 um of M6 between the nearest M7 strap and that column.

What this cost, from the own checks of ``flat_timing_route_10``: the skew within the top rose from 40.0 to 143.7 ps
(limit 60), because the CXL.mem port registers at the west edge take the clock up to 556 ps and the DRS response port's
from 482 ps; the host port registers now stand up to 30.8 ps before the slice's mean (limit 30); and flat setup misses
by 13.5 ps on a host input. Global routing ended with an overflow of 1,366 tracks against 122, most of it in the
strip's upper rows under banks 1 and 3, where the repeaters now stand; detailed routing still closed with no
violation, but one leaf clock net there detoured to M7 (``ilex_dir_signoff_3``). The layout picture is
``ilex_dir_route_10.png``.
