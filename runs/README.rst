Runs
====

Every run that decided something has a record in this folder. Slack is at SS in the ``func`` mode unless the record says
otherwise, and figures that rest on a partition abstract or on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``ilex_dir_synth_1``
     - top
     - synthesis
     - -1245 (bank abstract), -47 (top alone)
     - -172548
     -
     -
     -
     - 5,395 (26,912 cells)
   * - ``ilex_dir_place_1``
     - top
     - clock tree and repair
     - -150
     - -28620
     - -215
     -
     -
     - 8,760 cells, 174,818 core
   * - ``ilex_dir_place_2``
     - top
     - clock tree and repair
     - -12.1
     - -152
     - 10.0
     -
     -
     - 8,090 (45,880 cells)
   * - ``ilex_dir_place_3``
     - top
     - clock tree and repair
     - 12.0
     - 0
     - 10.0
     -
     -
     - 8,169 (45,641 cells)
   * - ``ilex_dir_place_4``
     - top
     - clock tree and repair, 65 slew misses
     - 2.3
     - 0
     - 9.7
     -
     -
     - 7,916 (41,754 cells)
   * - ``ilex_dir_place_5``
     - top
     - clock tree and repair, 47 slew misses
     - 5.4
     - 0
     - 7.2
     -
     -
     - 7,933 (42,403 cells)
   * - ``ilex_dir_place_6``
     - top
     - clock tree and repair, flat timing, 47 slew misses
     - 10.9
     - 0
     - 7.5
     -
     -
     - 7,937 (43,022 cells)
   * - ``ilex_dir_place_7``
     - top
     - trial, not kept
     - -9.3
     - -262
     - 10.1
     -
     -
     - 8,080 (42,911 cells)
   * - ``ilex_dir_place_8``
     - top
     - clock tree and repair, flat timing
     - -3.2
     - -12.8
     - 2.9
     -
     -
     - 7,905 (41,729 cells)
   * - ``ilex_dir_floorplan_check``
     - top
     - floorplan check on a turned bank
     -
     -
     -
     -
     -
     -
   * - ``ilex_bank_synth_1``
     - bank
     - synthesis
     -
     -
     -
     -
     -
     - 13,083 (47,696 cells)
   * - ``ilex_bank_place_1``
     - bank
     - placement, no setup repair
     - -168.5
     - -117,095
     -
     -
     -
     - 14,697
   * - ``ilex_bank_place_2``
     - bank
     - placement
     - -56.6
     - -8,553
     -
     -
     -
     - 14,729
   * - ``ilex_bank_place_3``
     - bank
     - placement
     - 4.7
     - 0
     -
     -
     -
     - 14,799 with macros (58,614 cells)
   * - ``ilex_bank_cts_1``
     - bank
     - clock tree and repair
     - -77.8
     - -40,867
     -
     -
     -
     -
   * - ``ilex_bank_cts_2``
     - bank
     - clock tree and repair
     - -43.5
     - -9,999
     - 10.0
     -
     -
     - 9,168 without macros (58,739 cells)
   * - ``ilex_snoop_synth_1``
     - snoop
     - synthesis
     -
     -
     -
     -
     -
     - 6,803 (20,539 cells)
   * - ``ilex_snoop_place_1``
     - snoop
     - placement, no setup repair
     - 53.0
     - 0
     -
     -
     -
     - 7,843
   * - ``ilex_snoop_place_2``
     - snoop
     - placement
     - 75.4
     - 0
     -
     -
     -
     - 7,881 with macros (25,361 cells)
   * - ``ilex_snoop_cts_1``
     - snoop
     - clock tree and repair
     - 16.8
     - 0
     - -42.5
     -
     -
     -
   * - ``ilex_snoop_cts_2``
     - snoop
     - clock tree and repair
     - 43.6
     - 0
     - 7.5
     -
     -
     - 5,031 without macros (26,826 cells)
   * - ``ci_flow_first``
     - bank
     - placement (clean build)
     - -43.4
     - -716.7
     - -4.9
     -
     -
     - 56,319 cells
   * - ``ci_flow_first``
     - snoop
     - placement (clean build)
     - 43.2
     - 0
     - -9.1
     -
     -
     - 28,477 cells
   * - ``ci_flow_first``
     - top
     - clock tree and repair (clean build)
     - -1.3
     - -1.8
     - 10.0
     -
     -
     - 42,070 cells, 7,884 um2
   * - ``ilex_bank_route_1``
     - bank
     - routed, extracted
     - -27.1
     - -1277.1
     - 7.1
     -
     - 0
     -
   * - ``ilex_bank_route_2``
     - bank
     - routed, repaired, extracted
     - 10.5
     - 0
     - 11.5
     -
     - 0
     -
   * - ``ilex_bank_route_3``
     - bank
     - routed, extracted (M5 straps 2.7 um)
     - 36.5
     - 0
     - 11.5
     -
     - 0
     - 60,093 cells
   * - ``ilex_snoop_route_1``
     - snoop
     - routed, extracted
     - 19.2
     - 0
     - 8.6
     -
     - 0
     -
   * - ``ilex_snoop_route_2``
     - snoop
     - routed, repaired, extracted
     - 19.3
     - 0
     - 12.2
     -
     - 0
     - 33,936 cells
   * - ``ilex_dir_route_1``
     - top
     - detailed route
     -
     -
     -
     - 9,297 edges over
     - 1,227
     -
   * - ``ilex_dir_route_2``
     - top
     - global route (stopped)
     -
     -
     -
     - 749% peak
     -
     -
   * - ``ilex_dir_route_3``
     - top
     - global route (stopped)
     -
     -
     -
     - 139% peak
     -
     -
   * - ``ilex_dir_route_4``
     - top
     - routed, extracted
     - -58.4
     - -6356.4
     - 4.6
     - 111% peak
     - 0
     -
   * - ``ilex_dir_route_5``
     - top
     - clock tree (stopped)
     - -91.0
     -
     -
     -
     -
     -
   * - ``ilex_dir_route_6``
     - top
     - detailed route (stopped)
     - -862.9 (global route)
     - -199011
     - -77.8
     -
     - 1,174
     -
   * - ``ilex_dir_route_7``
     - top
     - detailed route, no extraction
     - -392.7 (global route)
     - -113112
     - -1.6
     -
     - 823
     -
   * - ``ilex_bank_signoff_2``
     - bank
     - whole sign-off, 26 passed, mutants failed
     - 42.5
     -
     - 11.2
     -
     - pass
     - 9,074 um2
   * - ``ilex_snoop_signoff_2``
     - snoop
     - whole sign-off, 26 passed, mutants failed
     - 26.5
     -
     - 11.8
     -
     - pass
     - 6,048 um2
   * - ``ilex_dir_route_9``
     - top
     - final, extracted, routed repair
     - +3.9 (global route -77.4)
     - 0
     - +10.2
     - 122
     - 0 router violations
     - 13,507 um2 cells
   * - ``ilex_bank_signoff_3``
     - bank
     - whole sign-off, 26 passed, mutants open
     - 33.6
     -
     - 10.9
     -
     - pass
     - 9,167 um2
   * - ``ilex_snoop_signoff_3``
     - snoop
     - whole sign-off, SIGNOFF PASS
     - 26.5
     -
     - 11.8
     -
     - pass
     - 6,049 um2
   * - ``ilex_bank_signoff_4``
     - bank
     - whole sign-off, SIGNOFF PASS
     - 23.6
     -
     - 11.4
     -
     - pass
     - 9,062 um2
   * - ``ilex_snoop_signoff_4``
     - snoop
     - whole sign-off, SIGNOFF PASS
     - 31.4
     -
     - 12.5
     -
     - pass
     - 6,093 um2
   * - ``ilex_dir_route_10``
     - top
     - final, extracted, routed repair
     - +1.7
     - 0
     - +10.6
     -
     - 0 router violations
     - 14,111 um2 cells
   * - ``ilex_dir_signoff_3``
     - top
     - whole sign-off, 27 passed, clocks failed
     - 3.4
     -
     - 9.7
     -
     - pass
     - 14,111 um2
   * - ``ilex_dir_route_11``
     - top
     - final, extracted, routed repair
     - -1.1 (flow), +1.3 (``signoff --only slack``)
     - 0
     - +10.4
     -
     - 0 router violations
     - 14,112 um2
   * - ``ilex_dir_signoff_4``
     - top
     - whole sign-off, 21 passed, 8 failed on the netlist's duplicate names (clocks passed)
     - 1.3
     -
     - 10.1
     -
     - pass
     - 14,112 um2
   * - ``ilex_dir_route_13``
     - top
     - final, extracted, routed repair, host port registers' clock toward the slice's mean
     - +6.1 (flow), -8.2 (flat)
     - 0
     - +10.4
     -
     - 0 router violations
     - 14,125 um2
   * - ``ilex_dir_signoff_5``
     - top
     - whole sign-off, SIGNOFF PASS, 29 passed
     - 7.9
     -
     - 10.1
     -
     - pass
     - 14,125 um2
   * - ``ilex_dir_route_14``
     - top
     - final, extracted, routed repair, host ports' hold padding trimmed
     - +7.0 (flow), +1.3 (flat)
     - 0
     - +6.4
     -
     - 0 router violations
     - 14,114 um2
   * - ``ilex_dir_signoff_6``
     - top
     - whole sign-off, SIGNOFF PASS, 29 passed
     - 18.2
     -
     - 2.6
     -
     - pass
     - 14,114 um2
   * - ``bank_macro_window_2``
     - bank
     - trial, not kept: macro window, SLVT clock gates, final and views; the top rebuilt on them missed timing
     - +6.0 (bank), -73.3 (top)
     -
     - +11.8 (bank), -1.1 (top)
     -
     - 0 router violations
     -
   * - ``strip_second_stage``, run 3
     - top
     - trial, not kept: second strip stages, BIRsp stamps; routed
     - -2.1
     - -2.1
     - +3.4
     -
     - 0 router violations
     - 14,493 um2
   * - ``strip_second_stage``, run 5
     - top
     - trial, not kept: BIRsp stamps and second completion update stage; detailed routing failed
     -
     -
     -
     -
     - 25 router violations
     -
   * - ``strip_second_stage``, run 6
     - top
     - trial, not kept: run 3 with clock gates amid their registers; routed
     - -53.6
     - -2,596.5
     - +3.1
     -
     - 0 router violations
     - 14,467 um2
   * - ``strip_second_stage``, run 7
     - top
     - trial, not kept: BIRsp turn counts; routed, flat timing and host port clock missed
     - +5.4
     - 0
     - +2.8
     -
     - 0 router violations
     - 14,350 um2
   * - ``bench_birsp_order``
     - top
     - bench with the BIRsp order test: fails on the committed RTL, passes with either fix
     -
     -
     -
     -
     -
     -
   * - ``ilex_dir_route_15``
     - top
     - final, BIRsp turn counts in the RTL, banks' and host port registers' clock against the slice's mean
     - +3.8 (flow), +0.5 (flat)
     - 0
     - +7.5
     -
     - 0 router violations
     - 14,358 um2
   * - ``ilex_dir_signoff_7``
     - top
     - whole sign-off, SIGNOFF FAIL: 28 passed, levels failed (the partitions' GDS files written again after their runs)
     - 4.1
     -
     - 5.3
     -
     - pass
     - 14,357 um2
   * - ``ilex_bank_signoff_5``
     - bank
     - whole sign-off again on the present GDS file, SIGNOFF PASS, 27 passed
     - 23.6
     -
     - 11.4
     -
     - pass
     - 9,062.5 um2
   * - ``ilex_snoop_signoff_5``
     - snoop engine
     - whole sign-off again on the present GDS file, SIGNOFF PASS, 27 passed
     - 31.4
     -
     - 12.5
     -
     - pass
     - 6,093.3 um2
   * - ``ilex_dir_signoff_8``
     - top
     - whole sign-off of ``ilex_dir_route_15`` after the partitions' runs, SIGNOFF PASS, 29 passed
     - 4.1
     -
     - 5.3
     -
     - pass
     - 14,357 um2

   * - ``ilex_bank_route_4``
     - bank
     - routed on the repaired RTL at 62%: 112.752 um wide, 134 router violations at the register file's pins (failed)
     - +37.0 (repair)
     -
     - +11.4
     -
     - 134 (20 shorts)
     - 13,994.5 um2 at the floorplan
   * - ``ilex_bank_route_5``
     - bank
     - final at 63%, 111.024 um wide; pins placed anew; whole sign-off ``ilex_bank_signoff_6`` PASS (+37.0, +11.1)
     - +33.8 (flow)
     - 0
     - +11.3
     -
     - 0 router violations
     - 13,994.5 um2 at the floorplan
   * - ``ilex_dir_route_16``
     - top
     - on ``ilex_bank_route_5`` (16a), ``_6`` (16b) and ``_7`` (16c): moved bank pins, then setup missed (failed)
     - -449.1, -217.2, -309.3 (global route); 16c routed -173.4
     -
     - -37.1, -193.9, -10.1
     -
     - 3,283 (16a); 0 (16c)
     -
   * - ``ilex_bank_route_6``
     - bank
     - final, pins fixed to the places of the bank before the repairs (RTL before the wait table's load fix)
     - +40.7 (flow)
     - 0
     - +11.0
     -
     - 0 router violations
     -
   * - ``bench_four_faults``
     - top
     - bench phases for the four RTL faults: each fails before the repairs; all twelve runs pass after the load fix
     -
     -
     -
     -
     -
     -
   * - ``ilex_bank_route_7``
     - bank
     - final on the present RTL, pins fixed
     - +38.2 (flow)
     - 0
     - +11.4
     -
     - 0 router violations
     - 13,965.1 um2 at the floorplan
   * - ``ilex_bank_signoff_7``
     - bank
     - whole sign-off of ``ilex_bank_route_7``, SIGNOFF PASS, 27 passed
     - 37.6
     -
     - 11.3
     -
     - pass
     - 9,206.0 um2
   * - ``ilex_snoop_signoff_7``
     - snoop engine
     - whole sign-off with the bench's new phases, SIGNOFF PASS, 27 passed (``ilex_snoop_signoff_6`` before them, the
       same figures)
     - 31.4
     -
     - 12.5
     -
     - pass
     - 6,093.3 um2
   * - ``ilex_dir_route_17``
     - top
     - final on ``ilex_bank_route_7``, host hold trim mended: setup missed
     - -173.5 (flow), -173.0 (flat)
     - -16,517
     - +10.0
     -
     - 0 router violations
     - 14,555 um2
   * - ``ilex_dir_signoff_9``
     - top
     - whole sign-off of ``ilex_dir_route_17``, SIGNOFF FAIL: 26 passed; slack, clocks (port skew) and levels failed
       (levels passes run alone after the partitions' runs)
     - -168.3
     - -12,560
     - 6.8
     -
     - pass
     - 14,555 um2
   * - ``ilex_bank_route_8``
     - bank
     - final, the strip outputs laid out at 60% of the cycle, the register file 5.4 um above the port edge (trials a
       to d left a short on its lowest pin)
     - +34.0 (flow)
     - 0
     - +11.7
     -
     - 0 router violations
     - 13,965.1 um2 at the floorplan
   * - ``ilex_bank_signoff_8``
     - bank
     - whole sign-off of ``ilex_bank_route_8``, SIGNOFF PASS, 27 passed
     - 37.4
     -
     - 11.3
     -
     - pass
     - 9,187.0 um2
   * - ``ilex_dir_route_18``
     - top
     - final on ``ilex_bank_route_8``, stacked repeaters out, no crosstalk buffering (trials a to g at global
       routing)
     - +4.3 (flow), +2.8 (flat)
     - 0
     - +10.5
     -
     - 0 router violations
     - 12,009.2 um2
   * - ``ilex_dir_signoff_10``
     - top
     - whole sign-off of ``ilex_dir_route_18``, SIGNOFF PASS, 29 passed (``ilex_bank_signoff_8`` before it)
     - 6.7
     - 0
     - 10.3
     -
     - pass
     - 12,009.2 um2
   * - ``ilex_bank_route_9``
     - bank
     - final, the macro clock pins in a window 100 ps below the latest register (the setting of the trial in
       ``bank_macro_window_3``)
     - +25.4 (flow)
     - 0
     - +11.3
     -
     - 0 router violations
     - 13,965.1 um2 at the floorplan
   * - ``ilex_bank_signoff_9``
     - bank
     - whole sign-off of ``ilex_bank_route_9``, SIGNOFF PASS, 27 passed (in ``ilex_dir_signoff_11``)
     - 29.1
     -
     - 10.9
     -
     - pass
     - 9,297.5 um2
   * - ``ilex_snoop_signoff_8``
     - snoop engine
     - whole sign-off of the snoop engine rebuilt from the checkout (final DEF as in ``ilex_snoop_signoff_7``),
       SIGNOFF PASS, 27 passed (in ``ilex_dir_signoff_11``)
     - 31.4
     -
     - 12.5
     -
     - pass
     - 6,093.3 um2
   * - ``ilex_dir_route_19``
     - top
     - final on ``ilex_bank_route_9``, routed repair 20 ps under the slew limit; clock insertion and the top's and the
       hierarchy's skews met
     - +8.4 (flow), +6.6 (flat)
     - 0
     - +11.3
     -
     - 0 router violations
     - 11,916.7 um2
   * - ``ilex_dir_signoff_11``
     - top
     - whole sign-off of ``ilex_dir_route_19``, SIGNOFF PASS, 29 passed (``ilex_bank_signoff_9`` and
       ``ilex_snoop_signoff_8`` before it)
     - 9.8
     - 0
     - 8.8
     -
     - pass
     - 11,916.7 um2
   * - ``bench_turn``
     - top, bank
     - bench phase of host reads and BISnps in turn: fails on the turn held either way, at 84 and 24 entries; function
       checks pass with the figures of ``ilex_dir_signoff_11``
     -
     -
     -
     -
     -
     -

Records of the first full pass: ``routing_first`` (every routing run above), ``signoff_partitions``, ``fix_function``,
``flat_timing_final``, ``own_checks_final``, ``route_gate_check`` and the counts in ``tracker_depth``, and the top's
first whole sign-off run in ``ilex_dir_signoff_1``, all at 86 tracker entries. At the frozen RTL:
``ilex_dir_route_9`` (with the top's trials that led to it), ``signoff_frozen`` (``ilex_bank_signoff_3``,
``ilex_snoop_signoff_3``), ``flat_timing_route_9``, ``own_checks_route_9``, ``bank_macro_window`` and the top's
whole sign-off in ``ilex_dir_signoff_2``. With the partitions' port cells at their pins: ``signoff_port_cells``
(``ilex_bank_signoff_4``, ``ilex_snoop_signoff_4``), ``throughput_second``, ``ilex_dir_route_10`` (with this round's
trials), ``flat_timing_route_10`` (flat timing and every own check) and the top's whole sign-off in
``ilex_dir_signoff_3``. With copies of the top's leaf clock buffers against clock slew: ``ilex_dir_route_11`` (with
its trials and the own checks on it) and the whole sign-off in ``ilex_dir_signoff_4``; the same layout with the copies' names mended and a partial sign-off
in ``ilex_dir_route_12``. With the host port registers' clock moved toward the slice's mean: ``ilex_dir_route_13``
(with its trial and the own checks on it) and the whole sign-off in ``ilex_dir_signoff_5``. The stronger bench's
mutant runs at each level are in ``mutants_second``. With the host ports' hold padding trimmed: ``ilex_dir_route_14``
(with its two trials and the own checks on it), the whole sign-off in ``ilex_dir_signoff_6``, and the top's
equivalence in two steps in ``equivalence_top``. The bank's third skew attempt, with its top rebuilt, is
``bank_macro_window_2``. After RTL freeze, the second strip stages and the BIRsp order fix, none kept:
``strip_second_stage`` and ``bench_birsp_order``. With the BIRsp order fix in the RTL and the banks' and host port
registers' clock set against the slice's mean: ``ilex_dir_route_15`` (with its two trials and the own checks on it)
and the whole sign-off in ``ilex_dir_signoff_7``, which failed only the levels check; the partitions' and the top's
whole sign-offs run again on the present GDS files, all three SIGNOFF PASS, in ``ilex_dir_signoff_8``. With the four
RTL repairs: the bench's phases in ``bench_four_faults``, the bank in ``ilex_bank_route_4`` to ``ilex_bank_route_7``, the
top in ``ilex_dir_route_16`` (failed) and ``ilex_dir_route_17`` (setup missed), and the whole sign-offs in
``ilex_dir_signoff_9`` (``ilex_bank_signoff_7`` and ``ilex_snoop_signoff_7`` pass, the top fails). With the bank's strip
outputs laid out early, the top's stacked repeaters taken out and no crosstalk buffering: the bank in
``ilex_bank_route_8``, the top in ``ilex_dir_route_18`` (with its trials and the own checks on it), the whole sign-offs
in ``ilex_dir_signoff_10`` (``ilex_bank_signoff_8`` and ``ilex_dir_signoff_10`` pass), and a trial of the bank's macro
clocks in ``bank_macro_window_3``. With the bank's macro clocks in a 100 ps window and the top's routed repair under a
slew margin: the bank in ``ilex_bank_route_9``, the top in ``ilex_dir_route_19`` (with the own checks on it), and the
whole sign-offs of all three levels in ``ilex_dir_signoff_11``. The bench's phase of host reads and BISnps in turn,
with sign-off's function checks on it, is ``bench_turn``.

``signoff.csv`` is written by ``signoff run --record`` at the end of each whole run, one row a figure.
