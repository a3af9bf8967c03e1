Bank: macro clock pins in a window below the latest register
=============================================================

A trial of the second way of balancing the bank's ten macro clock pins (``balance_macro_clocks_window`` in the
macro clock script), run as ``ILEX_MACRO_CLOCKS=skew_window make views-ilex_bank`` on a build folder of its own,
at the frozen RTL. The window opens 57 ps before the latest register clock pin and is 22 ps wide. The flow's own
way, which the committed build uses, balances the pins to the earliest of them.

Arrivals are ``clk`` at the SS corner on the routed bank's extracted parasitics (one corner loaded, no OCV), read
from ``6_final`` of each build; the slack lines are the flow's final report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earliest macro pin (committed)
     - Window below the latest register (trial)
   * - Register clock pins, earliest to latest
     - 568.2 to 630.4 ps
     - 553.2 to 604.3 ps
   * - Macro clock pins
     - 480.4 to 512.7 ps
     - 549.8 to 570.9 ps
   * - Spread over registers and macros
     - 150.0 ps
     - 54.4 ps
   * - Setup, hold (flow's final report)
     - +30.4 ps, +11.5 ps
     - -15.5 ps (23 endpoints), +11.7 ps

The trial meets the 60 ps skew limit within the bank, and misses setup: its worst paths run from the SRAMs'
read data through the ECC syndrome (eleven XOR levels) into the enables of the tracker entries' clock gates,
whose clock pins arrive about 130 ps before the leaf registers'. Swapping those clock gates to the SLVT cell
gained 5 ps in a timing session on the trial's database. The committed flow keeps the earliest pin as its
target, so the bank passes sign-off's slack check and misses the skew limit (clock_skew in the pending list).
