First routing of every level
============================

We took the bank, the snoop engine and the top through global and detailed routing, fillers and GDS for the first
time, with the functional timing of each level read on its own extracted parasitics (the flow's final report, SS and
FF, 5% OCV). The router's violation count is its own report after the last round.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Router violations
   * - ``ilex_bank_route_1``
     - first route, SRAM clock pins on copies of the nearest leaf buffer
     - -27.1 (TNS -1,277)
     - +7.1
     - 0
   * - ``ilex_bank_route_2``
     - macro clock pins balanced, repair on the routed database
     - +10.5
     - +11.5
     - 0
   * - ``ilex_bank_route_3``
     - M5 straps every 2.7 um
     - +36.5
     - +11.5
     - 0
   * - ``ilex_snoop_route_1``
     - first route
     - +19.2
     - +8.6
     - 0
   * - ``ilex_snoop_route_2``
     - scan outputs buffered, repair on the routed database
     - +19.3
     - +12.2
     - 0

The first global route stopped on 1,042 SRAM pins without access, because the row grid had put the macros' M4 pins
between tracks. The macros now go through ``place_macro``, which sets them on the tracks.

Every failing path of ``ilex_bank_route_1`` started at an SRAM. The ten macro clock pins came 475 to 592 ps after
the clock pin, since each leaf buffer's input is timed differently on each branch, and the late ways (1, 5, 7 and the
register file) launched paths into the clock gates of the tracker and the slots (skew -95 to -156 ps) and into the
other ways' write ports (skew about -100 ps)::

   u_slots.open_addr[39]$_DFFE_PP_/D  -27.1  launch g_way[1] clk 583.6 ps, capture 514.7 ps
   g_way[3].u_way.u_sram.u_macro/ce_in  -20.8  launch g_way[5]
   u_tracker.g_entry[45].u_update_gate.u_icg/ENA  -18.8  launch g_way[5]

After the tree, a copy that comes more than 25 ps after the earliest macro pin now moves up one level, for up to
three rounds. In ``ilex_bank_route_2`` the ten pins arrive between 479.5 and 510.5 ps, and the repair on the routed
database then closes setup. Building the tree with the macro pins on it from the start gave balanced pins (614 to
624 ps) but -38.6 ps after repair, so the macros stay off the tree until it is built.

The bank's first whole sign-off (on ``ilex_bank_route_2``) failed static IR drop by a hair: 1.0094% (7.07 mV) at the
tracker's register file against the partition's 1%. With M5 straps every 2.7 um in place of 5.4 um, ``ilex_bank_route_3``
passes (sign-off ``--only power,ir``), and setup improved to +36.5 ps.

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Router violations
     - Setup, hold (ps)
   * - ``ilex_dir_route_1``
     - first route, partitions from ``*_route_1``
     - passes, 9,297 gcell edges over the adjusted capacity
     - 1,227
     - not extracted (377 shorts)
   * - ``ilex_dir_route_2``
     - host region 60 um wide with the per-bank queues, other cells allowed in
     - overflow, 749% at (526.7, 84.4) um
     - not run
     -
   * - ``ilex_dir_route_3``
     - region as in 1, queue cells padded by 3 sites
     - stops after repair, 139% near (534.7, 65.0) um
     - not run
     -
   * - ``ilex_dir_route_4``
     - queue cells padded by 6 sites
     - passes, 111% at the tightest
     - 0
     - -58.4 (TNS -6,356), +4.6
   * - ``ilex_dir_route_5``
     - as 4 on the banks of ``ilex_bank_route_3``, RwD stages in regions of their own, clock drivers of the host
       port registers moved up the tree
     - not run: -91.0 ps after the tree
     - not run
     -
   * - ``ilex_dir_route_6``
     - as 5 without the clock moves
     - -862.9 setup and -77.8 hold on routed estimates
     - 1,174 after 20 rounds (stopped)
     -
   * - ``ilex_dir_route_7``
     - the floorplan of 4 on the banks of ``ilex_bank_route_3``, no repair on the routed top
     - -392.7 setup and -1.6 hold on routed estimates
     - 823 after 24 rounds
     - not extracted (344 faults)

In ``ilex_dir_route_1`` nearly all the violations lay between x = 525 and 550 um in the strip. The 16-entry per-bank
read queues (3,700 cells) are pulled toward the port registers in the 45 um host region, and they stood in a wall
at full density along its west side. Taking them into a wider region put the region under the snoop engine's south
pins, and 5,797 nets then had to cross into it over 3,427 tracks. Padding the queue cells spread the wall out.

``ilex_dir_route_4`` misses setup in two places. The RwD pipeline from the snoop engine to the west edge had its
writeback stage 170 um west of the engine and its halfway stage at x = 45 um, so one stage carried 290 um of wire
(-58.4 ps, 61 ends at -57.7 ps from the engine's pins). The ``hrsp_`` output registers were clocked about 90 ps after
the mean arrival from which the output budget counts (-31.8 ps, 213 ends). ``ilex_dir_route_5`` gave each RwD stage a 60 um
stretch of the strip and moved the clock drivers of the host port registers up the tree. The select flops and the
``hreq_`` registers then came 75 ps early, and their input paths missed by 91 ps after the tree, so the run was
stopped. Moving leaf buffers up made them later rather than earlier, since each move added the wire back to the upper
buffer and loaded it (one gated branch went from 101 to 158 ps after the mean), so the moves were dropped. The
placer keeps other cells out of a region, so in ``ilex_dir_route_6`` the two RwD stretches shut the DRS path and the
queues out of 120 um of the strip, and global routing fell to -862.9 ps. Giving the tree builder 60 ps of useful skew
changed nothing, since with a 60 ps skew limit it kept 58 ps back for legalizing and routing. The top was built again
with the floorplan of ``ilex_dir_route_4`` (``ilex_dir_route_7``), on the banks of ``ilex_bank_route_3``. After the
tree it read -2.1 ps, but the router left 823 violations at the east end of the strip, and the final report stopped
when the extraction refused the 344 shorts and spacing faults among them. The repair on the routed database had spent
25 minutes on that top in an earlier try with every round undone, so it is now left out at the top. The final DEF and
netlist were written before the extraction, and the GDS was merged by hand from them for the top's sign-off run.

What was not run
----------------

The runs were single tries at one thread count each (bank 6, snoop engine 4, top 8 for routing). The top was not
extracted, and none of these layouts was built at the frozen 84 tracker entries.
