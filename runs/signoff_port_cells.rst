Partitions with their port cells at the pins
============================================

The top's sign-off (``ilex_dir_signoff_2``) found 700 pins over the slew limit, all on the partitions' output pins and
the first buffer behind them. The partitions' timing views gave those pins 0.4 to 0.67 ns of slew at a few
femtofarads, because global placement had left each output port buffer beside the logic, up to 180 um from its pin,
and the views count that wire as the pin's own. We now move every cell that a port net reaches alone (the port buffer,
or the inverter that replaced it) onto the row next to its pin before the placement repair, which then buffers the
long net behind it inside the partition (``flow/common/port_cells.tcl``).

The bank needed five builds. Its tracker payload register file stands on the bottom row, in front of many of the
bank's pins. With the cells of the pins within 5 um of it set beside it, sent above it or left where global placement
put them, the router left one to three faults at the register file's lowest pins (an end-of-line spacing, a spacing
and a short to VDD or VSS on M4), and extraction refused the layout. With a margin of 15 um (265 pins), both leaving
those cells in place and sending them 15 um above the register file routed with no violation. We kept the second,
whose wires cross the register file above the layers it blocks, since it leaves no output pin with a long wire. The
snoop engine has no pin within 15 um of a macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``ilex_bank_signoff_3``, ``ilex_snoop_signoff_3``)
     - Now (``ilex_bank_signoff_4``, ``ilex_snoop_signoff_4``)
   * - Output port cell farthest from its pin, bank
     - 183.7 um, 87 of 257 output pins above 10 fF in the view
     - 55.2 um (the cells above the register file), largest output pin 12.3 fF
   * - Output port cell farthest from its pin, snoop engine
     - 179.1 um, 512 of 620 output pins above 10 fF
     - 15.1 um, largest output pin 1.4 fF
   * - Bank sign-off
     - OPEN (mutants 22 of 30); +33.6 ps setup, +10.9 ps hold
     - **SIGNOFF PASS**; +23.6 ps setup, +11.4 ps hold, IR 0.46%, 73.34 mW
   * - Snoop engine sign-off
     - PASS; +26.5 ps setup, +11.8 ps hold
     - **SIGNOFF PASS**; +31.4 ps setup, +12.5 ps hold, IR 0.39%, 21.67 mW
   * - Bank mutants, drawn and control
     - 22 of 30, 14 of 20
     - 26 of 30, 17 of 20 (the bench's new phases)
   * - Snoop engine mutants
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20

Both runs are ``signoff run signoff/NAME.toml -j 4 --record`` on the builds of ``make views-ilex_bank`` and
``make views-ilex_snoop`` at this commit's flow, with the bench that takes the banks in turn (``throughput_second``)
and the new bench phases; the figure rows are in ``signoff.csv``. Lines of the reports::

   SIGNOFF PASS ilex_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: bench_ops_per_cycle=1.989 ... cell_area_um2=9062.5 power_mw=73.337 setup_slack_ns=0.023629
     hold_slack_ns=0.011429
   mutants all 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   mutants control 85 % (at least 70), 17 of 20 caught
   SIGNOFF PASS ilex_snoop: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... cell_area_um2=6093.3 power_mw=21.667 setup_slack_ns=0.031402 hold_slack_ns=0.012507

What stays open or unchecked:

- The bank's output pins in front of the register file still carry up to 12.3 fF of their own wire in the view.
- Input port cells were moved too, but the setup repair later moved some of the bank's input inverters back toward
  their logic (51 input pins with the cell more than 20 um away). Only the output side was the cause of the top's
  misses.
- The bank's surviving mutants 4, 9, 10 and 22 are thought unreachable from the pins (a wait-table reset bit that the
  load order clears anyway, a clock gate on the inverted clock that only zero-delay simulation hides, an init enable
  whose register a reset of two edges clears, and a case that the protocol rules out). That reasoning was not proved.
