First clean build of every level
================================

The CI script ran on a fresh clone with an empty build folder: the bank and snoop engine through their clock trees, the
top on abstracts written from those databases, then the early constraint checks, equivalence, the floorplan check,
the scan shift simulation and the slack gate. It took about 22 minutes for the layout part. Slack is from each level's
own report with parasitics estimated from placement, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage judged
     - WNS (ps)
     - TNS (ps)
     - Placed cells
     - Early check
     - Equivalence
     - Scan chains
   * - Bank
     - placement
     - -43.4
     - -716.7
     - 56,319
     - pass
     - pass
     - 8, longest 1,486
   * - Snoop engine
     - placement
     - +43.2
     - 0
     - 28,477
     - pass
     - pass
     - 7, longest 1,406
   * - Top
     - clock tree and repair
     - -1.3
     - -1.8
     - 42,070
     - pass
     - no answer in 600 s
     - 50 at the top pins, 11 of its own, longest 1,486

Every level meets the placement goal of -48 ps. The top's own register arrivals lie between 491 and 524 ps after the
``clk`` pin, the five partition clock pins between 197 and 228 ps, and 660 hold cells take 0.6% of its cell area.

The first attempt of this build failed at the top, because the stage keys of the partition flows hashed the
netlist before synthesis had written it, so a later make call redid the bank's placement and removed its clock-tree
database. Each key now waits for the stage before it, and the second attempt, whose figures are above, built every
stage once.

The whole CI script then ran again on a fresh clone of the committed tree, through its own install step: 18 steps
passed or were open as listed, none failed, in 20.6 minutes. The four-state run there covered the RTL and the top's
synthesized netlist with no unknown handshake output, the mutant check took 17 minutes at six cores, and the figures
of the table above repeated.

Open
----

- The bank's placed slack (-43.4 ps) and the top's (-1.3 ps) are negative and listed as open.
- The top's equivalence gave no answer within its budget, where it had passed in 26 s on the top's unstitched netlist
  with its scan inputs tied (run ``equivalence_first``). Not yet analysed.
- The bank's slack moved from +4.7 ps (``ilex_bank_place_3``) to -43.4 ps with the RTL changes since. Its worst paths
  were not read for this record.
