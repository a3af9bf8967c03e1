First scan shift simulation
===========================

We traced and shifted every scan chain of the three levels with ``make scan-NAME`` (``tools/scansim``). Each
run writes the level's newest placed database as a Verilog netlist, follows each chain from ``scan_in[i]``
through ``SI`` and ``QN`` to ``scan_out[i]``, and checks the chains. It then shifts random bits through every
chain in a four-state gate-level simulation with the kit's cell models, ``scan_en`` at 1 and every clock at
10 ns, for as many cycles as the longest chain plus 64. Each ``scan_out`` must give back exactly what it was
fed after exactly the traced length, inverted when the chain has an odd number of ``QN`` outputs, and never
unknown. The seed was 1, and seed 2 gave the same results.

The top was run with the partitions' own netlists, not as black boxes. Its chains 0 to 36 are followed
through the four bank copies and the snoop engine, so the top's figures include the partitions' flops.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Note
   * - ``ilex_bank``
     - ``3_place.odb``
     - the placement that also wrote ``ilex_bank.placed.def``
   * - ``ilex_snoop``
     - ``3_place.odb``
     - newer than its ``4_cts.odb``, which is left from an earlier placement
   * - ``ilex_dir``
     - ``4_cts.odb``
     - the top's first stitched run, with the two partition databases above

No level had a routed database yet. The partitions' placements were run again after the clock tree
databases from which the top's partition views were made, so their chains were stitched anew. We therefore
ran the top a second time with those clock tree databases (the copies under ``build/ilex_dir/abstracts``) in
place of the placements, and got the same chain counts, lengths and results.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Longest
     - Flops
     - Bits checked, wrong, unknown
     - Verdict
   * - ``ilex_bank``
     - 8 (1,486 and 1,487)
     - 1,487
     - 11,892
     - 524, 0, 0
     - PASS
   * - ``ilex_snoop``
     - 5 (1,721 and 1,722)
     - 1,722
     - 8,606
     - 329, 0, 0
     - FAIL, every chain over 1,500
   * - ``ilex_dir``
     - 43: 32 through the banks, 5 through the snoop engine, 5 on ``clk`` (2,838 and 2,839), 1 on ``pclk``
       (223)
     - 2,839
     - 70,590 (14,416 in the top)
     - 54,282, 0, 0
     - FAIL, 10 chains over 1,500

At every level each chain could be traced, every flop was on exactly one chain, every chain had one clock,
every scan flop and clock gate had ``SE`` on ``scan_en``, and no chain ended on a synchronizer's first stage.
The three ``pclk`` first stages (``u_reset_sync.u_apb_sync``, ``u_apb_regs.u_ready_sync`` and
``u_apb_regs.u_ack_sync``) sit at positions 1, 20 and 21 of chain 42. Every ``scan_out`` gave back its pattern.
The verdict lines of the top::

   scantrace:   scan_in[41] -> scan_out[41]: 2839 flops, clock clk, inverting
   scantrace:   scan_in[42] -> scan_out[42]: 223 flops, clock pclk, inverting
   scan ilex_dir: FAIL, 43 chains, 43 traced, longest 2839, 70590 flops, shift: 43 chains, 2903 shift cycles,
   54282 bits checked, 0 wrong, 0 unknown, trace failures: 15 (first: ilex_snoop: scan_in[0]: 1721 flops, over 1500)

The only misses are chain lengths. The snoop engine's 8,606 flops need six chains, which its RTL now
declares. The top's 14,193 ``clk`` flops on five chains give 2,839 each, and they need at least ten chains, so
the top needs at least five more ``scan_in`` and ``scan_out`` pins than the six chains it has for its own
flops. The five snoop chains count twice among the top's 15 failures, once for the partition and once as
chains 32 to 36 of the top.

Failure demonstrations
----------------------

Each check was made to fail on an edited copy of a netlist written by the run above. The copies were made by a
scratch script in ``build/scansim/demo``, which is not kept in the repository, and run with
``SCANSIM_NETLIST``. To see what the shift finds without the trace, the same copies were also run with
``SCANSIM_EXPECT`` set to the chains of the unedited netlist.

.. list-table::
   :header-rows: 1

   * - Copy
     - Edit
     - Trace
     - Shift against the unedited chains
   * - bank, ``SI`` moved
     - ``SI`` of flop 701 of chain 2 (``u_tracker.g_entry[27].addr_q[19]``) put on the ``QN`` net of flop 701 of
       chain 5
     - chain 2 stops after 700 flops, chain 5 forks into two scan inputs, 1,572 flops on no chain; not
       simulated, since two chains can't be traced
     - chain 2: 34 of 66 bits wrong, 1 unknown
   * - bank, flop left off
     - ``u_counters.lost[1]`` (flop 501 of chain 3) taken out, its successor's ``SI`` on its predecessor's
       ``QN``, its own ``SI`` tied to 0
     - 1 flop on no chain; the shift of the traced 1,486 flops passes
     - chain 3: 30 of 65 bits wrong
   * - top, synchronizer at the end
     - ``u_cfg_sync.u_req_sync.meta`` (a ``clk`` flop fed from ``pclk``) moved from chain 39 to behind the
       last flop of chain 42
     - chain 42 mixes ``clk`` and ``pclk``, and ends on a synchronizer's first stage (fed from ``pclk``)
     - not run; both clocks are one in the shift

The length check failed on the real snoop engine and top above. The trace lines of the two bank copies::

   scantrace: FAIL scan_in[2]: the chain stops after u_tracker.g_entry[6].addr_q[19]$_DFF_P_ (700 flops), which reaches no scan input or scan_out
   scantrace: FAIL scan_in[5]: the chain forks after u_tracker.g_entry[28].addr_q[31]$_DFF_P_ into 2 scan inputs (u_tracker.bisnp_line_q[16]$_SDFF_PP0_, u_tracker.g_entry[27].addr_q[19]$_DFF_P_)
   scantrace: FAIL 1 flop on no chain, such as u_counters.lost[1]$_SDFF_PP0_

What was not run
----------------

- The snoop engine with six chains and a bank with nine. Neither had been placed when we ran.
- Routed netlists. None existed.
- Shift timing. The simulation has no delays but a 20 ps clock-to-output on every flop, and drives ``clk``
  and ``pclk`` from one clock. Hold and setup in the shift mode are left to sign-off timing.
- Capture with ``scan_en`` at 0.
- The synchronizer check looks only at the last flop of each chain, and sees no clock on an input port.
