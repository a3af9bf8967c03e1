Whole sign-off of the top on the partitions with their port cells at the pins
=============================================================================

``signoff run signoff/ilex_dir.toml -j 8 --record`` on the top of ``ilex_dir_route_10`` and the views of the partitions
signed off in ``ilex_bank_signoff_4`` and ``ilex_snoop_signoff_4``, with the pending list of this round before the
clock row was added. It took 5,089 s, most of it the DRC deck on 354 of the die's 1,770 windows.

.. list-table::
   :header-rows: 1

   * - Check
     - ``ilex_dir_signoff_2``
     - ``ilex_dir_signoff_3``
   * - slack
     - pass, +10.2 ps setup, +9.8 ps hold
     - pass, all 36 items; +3.4 ps setup (``hreq_addr[33]`` into the host port), +9.7 ps hold at FF
   * - electrical
     - open, 700 pins over the slew limit at SS
     - pass, 0 pins over in every mode and corner, no port meets logic unbuffered
   * - ir
     - open, 2.16% VDD and 2.31% VSS
     - pass, 1.40% VDD (9.82 mV at ``u_bank1``) and 1.67% VSS (11.7 mV at ``u_bank3``) against 2%
   * - levels
     - open, the bank OPEN
     - pass, both partitions PASS
   * - goals
     - open, 1.927 operations a cycle
     - pass, 1.989 against 1.95; BISnp miss latency 9 cycles against 10
   * - mutants
     - pass
     - pass, 26 of 30 drawn and 18 of 20 in control
   * - coverage
     - pass
     - pass, 99.875% of lines and 99.313% of branches
   * - drc, lvs, routing, power, gatesim, bench and the rest
     - pass
     - pass; power 329.8 mW at TT on the workload
   * - clocks
     - pass
     - **fail**: 12 of 20,648 register clock pins over the 60 ps clock slew limit at TT, worst 75.34 ps at
       ``u_cxl_port.g_req[3].u_queue.g_entry[3].word[26]``; the same pins in ``shift``; SS and FF pass

Verdict::

   SIGNOFF FAIL ilex_dir (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt,
     faults, record

   figures: bench_ops_per_cycle=1.989 bench_bisnp_miss_latency_cycles=9 synth_cells=38455 cell_area_um2=14111
     wire_length_um=1.6367e+06 power_mw=329.8 setup_slack_ns=0.003429 hold_slack_ns=0.009695

The clock slew miss was not seen before this run, since the checks run between layouts (slack, electrical, IR, power,
routing and LVS) leave the clock check out. It now stands in the pending list as ``ilex_dir:clocks``, so the same
items would leave the top OPEN. The failing pins take their clock from a leaf buffer (BUFx8) that drives 16 registers
within a box of 21 x 10 um in the strip under bank 1, behind another BUFx8. The router took that net 115.7 um long,
54.3 um of it on M7, so it detours round a crowded stretch of the strip's top rows, where the repeaters now stand under
the bank pins. Global routing of ``ilex_dir_route_10`` ended with an overflow of 1,366 tracks (122 for
``ilex_dir_route_9``), most of its 1,248 congested gcells between y = 40 and 80 um under banks 1 and 3. That reading
of the DEF and the congestion report is all that was done: whether the other eleven pins hang on the same net, and a fix, were not
looked at. Nothing else changed between ``ilex_dir_route_10`` and this run, and the own checks of the same
layout are in ``flat_timing_route_10``.
