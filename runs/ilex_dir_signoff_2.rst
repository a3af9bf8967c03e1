Whole sign-off of the top at the frozen RTL
===========================================

``signoff run signoff/ilex_dir.toml -j 4 --record`` on the top of ``ilex_dir_route_9`` and the partitions' views of
the builds signed off in ``ilex_bank_signoff_3`` and ``ilex_snoop_signoff_3``, started at 00:13 with the pending list
of that time. Three of that list's rows (slack, lvs, routing) described the layout at 86 entries and covered nothing
that failed on this one, and sign-off fails a row that covers nothing: those checks' own items all passed, and the
rows have since left the list.

Lines of the report:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - all 36 items pass, setup and hold in ``func`` and ``shift`` at SS, TT and FF (the 37th item is the stale row);
       setup +10.2 ps, hold +9.8 ps
   * - routing, lvs
     - every item passes (the failing item of each is its stale row); no router marker, no open or short in the trace
   * - electrical
     - open: 700 pins over the 0.32 ns slew limit at SS (520 at TT, 450 at FF), worst ``u_snoop/wb_data[477]`` at
       0.669 ns, and ``m2s_rwd_ready`` meets logic with no port buffer
   * - ir
     - open: VDD 2.1629 % (15.1 mV at ``u_bank3`` (434.376, 186.954)) and VSS 2.3111 % (16.2 mV at ``u_bank1``
       (191.592, 186.57)) against 2 %, fed at 882 and 792 points of the bumps' pads
   * - power
     - pass; each bank counts with the 73.25 mW of its own run and the snoop engine with its 21.69 mW
   * - lock, size, structure, equiv, placement, crossings, design, grid, bench, rtl, parasitics, corners, macros,
       coverage, exceptions, constrained, clocks, sdc, gatesim
     - pass
   * - drc
     - pass, on 354 of the die's 1,770 windows (the deck's own draw), in 7,328 s
   * - mutants
     - pass
   * - levels
     - open: the bank's run says OPEN (its mutants); the snoop engine's says PASS
   * - goals
     - open: ``bench_ops_per_cycle`` 1.927 against 1.95

Verdict::

   SIGNOFF FAIL ilex_dir (not signed off): 22 passed; failed: routing, lvs, slack; open: ir, electrical, levels,
     goals; not applicable: frozen, antenna, rebuilt, faults, record

   figures: power_mw=328.55 setup_slack_ns=0.010155 hold_slack_ns=0.009841 cell_area_um2=13507
     wire_length_um=1.54e+06 timed_endpoints=89052

With the three stale rows gone from the pending list, the same items leave the top OPEN on ir, electrical, levels
and goals.

The IR drop's worst nodes and its largest branch currents (up to 5.3 mA on M8) sit on each bank's centre column,
where the analysis draws the partition's whole current from its M6 supply stripes. The slew misses all sit on the
partitions' output pins and the first buffer behind them: the views give those pins 0.4 to 0.67 ns of slew at a few
femtofarads, since each carries about 41 fF of the partition's own wire (the bank's ``sj_`` outputs, the snoop
engine's ``wb_data``).
