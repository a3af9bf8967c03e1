Ilex-DIR design review
======================

The plan was reviewed before any design work, from the requirements and the plan alone, by reviewers who had no part in
it. Three reviews ran side by side: ordinary operation (O), limits, errors and mode changes (L), and budgets (B). A second
review of the plan added six cases (R1 to R6). Rows M1 to M3 and P1 came from the models, and T1 from the testbench.
A review of a second strip stage on the snoop job and completion update channels, tried after RTL freeze and not
kept (run ``strip_second_stage``), added C1 to C3.
Each row gives the failing case as found, its severity, the fix now in the
specification, and the test or run that covers it. Every fix is written into the specification (Ilex-DIR specification)
and, where it concerns the directory's behaviour, into the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 14 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - O1
     - A read's Cmp-E arrives on NDR, a BISnpInv for its line parks, and its BIConflictAck arrives before the read's
       delayed DRS. Judged by the DRS, the conflict looked early, the group was left out and BIRspI returned while the
       group was about to own the line.
     - high
     - Cmp and BIConflictAck reach the bank on one in-order NDR path, and their order decides early or late.
     - message model, and testbench ``conflicts``, both orders of Cmp and ack, with the DRS delayed past both
     - message model passes, testbench passes (run ``bench_first``)
   * - O2
     - With ``hrsp_`` held off, the read's data waits in the top. A replayed BISnp snoops the group before it has the
       line, the group answers miss, and BIRspI returns just before the group gets the line.
     - high
     - The entry retires on the ``hrsp_`` handshake, and a BISnp that meets a read whose Cmp has arrived waits for that
       handshake. The mesh keeps ``hrsp_`` ahead of a later ``snp_req_`` to the same group.
     - message model, and testbench ``conflicts``, a BISnp during a long ``hrsp_`` stall, before and after the Cmp
     - message model passes, testbench passes (run ``bench_first``)
   * - O3
     - A read installs a line in way 7 and waits for memory. A second read finds the set full and the LFSR picks way 7.
       The eviction snoops a group with no copy yet, the way is reused, and the group later holds a line the directory
       no longer lists.
     - high
     - Tracker entries keep their way, the read match port compares the set, and the victim is never a way with a read
       in flight.
     - message model, and testbench ``full_set``, reads in flight to all ways of a set but one, and to all eight
     - message model passes, testbench passes (run ``bench_first``)
   * - O4
     - A read that waits for an eviction at its queue head blocks its bank. The bank's queue in the top fills, and
       ``hreq_ready`` drops for all four banks, giving about 0.13 reads per cycle.
     - high
     - A waiting read takes a tracker entry and replays on the freeing event. A BISnp on a transient line waits in the
       wait table.
     - testbench ``full_set``, an eviction-heavy stream on one bank while the others' reads flow
     - testbench passes (run ``bench_first``)
   * - O5
     - With a quarter of the BISnps hitting and a tenth of the reads evicting, demand is 2.45 slots per cycle. Counting
       accepted requests caps the figure at 1.63, so the 1.95 target was undefined.
     - medium
     - The figure counts operations of every kind from the banks' counters over APB, checked against the testbench's
       own count, under a stated mix that keeps every bank busy.
     - testbench ``workload`` (``ops_per_cycle``), with the banks taken in turn at each port
     - 1.989 operations a cycle against at least 1.95 (1.970 to 1.992 over seeds 1 to 6); with the bank of each
       request drawn at random, 1.913 to 1.946, for which no goal is set (runs ``throughput_second``,
       ``ilex_bank_signoff_4``)
   * - L1
     - A stuck bit makes every lookup of its set show an error, the scrub cannot mend it and the replay reads it again
       forever. A single soft error took 13 cycles, breaking the BISnp bound.
     - high
     - The lookup registers the corrected entries and the next cycle decides from them. A double error poisons the way,
       which is never allocated, and a BISnp that misses that set's good ways snoops all groups.
     - testbench ``ecc``, single and double errors injected over APB, in the hit way and others, with the latency measured
     - testbench passes (run ``bench_first``)
   * - L2
     - After a core reset alone, a BISnpInv for a line a group holds modified misses and gets BIRspI, and the first new
       read reuses a tag whose old DRS is still on its way.
     - high
     - The core's enable resets to off and only a new write turns it on. A core reset in mid-traffic is allowed only
       after the idle bit, and the loss otherwise is stated.
     - testbench ``core_reset``, core reset alone in mid-traffic, with idle set and clear, and an access in the first cycle after the sweep
     - testbench passes (run ``bench_first``)
   * - L3
     - After an APB reset alone the window returns to its reset value, and the next BISnp for a held line gets BIRspI
       without a lookup or is never answered.
     - high
     - BISnps take no window check, and an APB reset leaves the core's copy of the configuration in place.
     - testbench ``apb_reset_window``, APB reset alone and a window change in mid-traffic, with BISnps to held lines
     - testbench passes (run ``bench_first``)
   * - L4
     - Gated flops get a clock only on their enable, which is low in reset. A tracker entry that powers up valid stays
       valid and reads to its address wait forever.
     - high
     - Every gate's enable includes its domain's reset, and each reset's minimum length is derived from the stages it
       must clear.
     - testbench ``resets``, each reset at its minimum length from a random start state, and the four-state simulation
     - testbench passes (run ``bench_first``); four-state run passes on the RTL and the top's netlist (run ``ci_flow_first``)
   * - B1
     - Some 1,500 wires cross the middle of the top against about 1,240 free tracks on M4 and M6 in a 36 um strip, and
       the snoop engine blocked the strip's east exit.
     - high
     - The strip is about 60 um tall under a single row of banks, with the snoop engine at the row's east end.
     - global and detailed route of the top with its congestion map
     - the top routes with 0 violations, with the host and CXL.mem port logic fenced at the strip's ends and the
       repeaters under their partition pins (runs ``ilex_dir_route_10`` to ``ilex_dir_route_13``); layouts that crowded the strip's upper half
       under the last bank did not route (the trials of ``ilex_dir_route_9``)
   * - B2
     - SRAM output, compare, decision, an 8:1 mux across the bank and the write-data fan-out came to 1,067 ps, and
       arbitration with the match to about 950 ps before skew.
     - high
     - Each way forms its write word beside its SRAM so only enables cross the bank, and the match vectors are
       registered a cycle ahead with a one-entry compare for the newest allocation.
     - timing of the routed bank at SS and FF on extracted parasitics
     - setup +23.6 ps, hold +11.4 ps, every mode and corner, with the port cells at the pins (run
       ``ilex_bank_signoff_4``)
   * - B3
     - The bank's port band was at most 20 um, the register file is 33.6 um tall, and the tracker needs about 3,100 um2.
     - medium
     - The bank is two columns of four ways, about 100 x 206 um, with the tracker and register file in the south band.
     - bank floorplan, routing and the floorplan check
     - 111.024 x 206.28 um at 61.98% starting utilization, routed with 0 violations, sign-off's routing, DRC and LVS
       pass (runs ``flat_timing_route_10``, ``ilex_bank_signoff_4``)
   * - B4
     - The top's 2% share of the IR drop could not feed the banks' 2.2 W/mm2 from bumps 50 um apart (3.7%).
     - medium
     - Bumps at most 40 um apart per rail (40 um, on the M9 straps that alternate VDD and VSS every 20 um), modelled
       as sources on the M9 strap under each pad.
     - IR-drop analysis of the top with those sources
     - top 1.40% on VDD and 1.67% on VSS against 2%, with bumps 40 um apart, three M9 straps under each bump column and an M7 strap of each rail over
       each partition's centre column, where the analysis draws the partition's current (2.16% and 2.31% without
       those straps); the partitions' own 1% passes at 0.46% and 0.39% (runs ``ilex_dir_signoff_6``,
       ``ilex_bank_signoff_4``, ``ilex_snoop_signoff_4``)
   * - B5
     - The snoop table alone has about 5,900 flops against 4 chains of 1,500, and the top has at least 5,500.
     - low
     - Chain counts set from the synthesis: eight a bank, seven in the snoop engine, fifteen on ``clk`` and one on
       ``pclk`` in the top, 55 at the top pins.
     - scan shift simulation through every chain
     - all 55 chains of the routed top, traced pin to pin, shift clean (longest 1,406); bank 8 chains (longest 1,376)
       and snoop engine 7 (longest 1,406) on their own routed databases (run ``flat_timing_route_10``)
   * - R1
     - A read's DRS arrives before its Cmp, the ``hrsp_`` handshake retires the entry, and a new read reuses the tag.
       The late Cmp completes the new read, which then holds a BISnp for its ``hrsp_`` while the device holds that read
       for the BIRsp, and both wait forever. A BISnp parked on an entry that retires before its BIConflictAck is lost
       the same way.
     - high
     - An entry retires only after its ``hrsp_`` handshake, its Cmp and the BIConflictAck of any BIConflict sent from
       it. The slice holds DRS until Cmp, so the handshake implies the Cmp.
     - message model, and testbench ``conflicts``, DRS ahead of Cmp with the index reused at once, and a BIConflictAck later than the ``hrsp_`` handshake
     - message model passes, testbench passes (run ``bench_first``)
   * - R2
     - A BISnp parked on group 1's read of X and group 2's waiting read of X both replay when group 1's read retires.
       Group 2's read sends its MemRd first. The BISnp follows without a new match, snoops group 2 before it has data,
       clears its bit and returns BIRspI, so group 2 later holds X unrecorded.
     - high
     - Replayed reads and BISnps pass through the two match ports in the cycle before their arbitration, ahead of the
       queue heads, with the same wait, park and victim rules.
     - testbench ``conflicts``, a parked BISnp and a waiting read of one line released by one retirement
     - testbench passes (run ``bench_first``)
   * - R3
     - Group 5 holds X in S and upgrades with RdOwn. A BISnpInv parks, and its BIConflictAck beats the Cmp. The replay
       leaves group 5 out, no other group holds X, and BIRspI returns while group 5 still has its old copy.
     - high
     - The entry saves the group's earlier presence bit. On an early conflict a group that held the line is snooped too
       and keeps its new presence bit. The host answers a snoop without waiting for its own read.
     - message model, and testbench ``conflicts``, an upgrade by a holding group against a BISnpInv, ack before Cmp
     - message model passes, testbench passes (run ``bench_first``)
   * - R4
     - Group 3 holds X modified. Software disables the window, sees idle and resets the core. The directory is cleared,
       the next BISnp for X gets BIRspI and group 3's data is lost.
     - high
     - A ``CMD`` flush evicts every directory entry through the snoop engine, and the idle bit also needs an empty
       directory. The allowed sequence is: disable the window, flush, wait for idle, reset.
     - testbench ``core_reset``, the allowed sequence with dirty lines held by the hosts, then BISnps to those lines
     - testbench passes (run ``bench_first``)
   * - R5
     - The slice sees an output channel's ready only after a port flop, so a beat taken in one cycle is still shown
       valid in the next and a ready host takes it twice. Dropping valid after each beat halves the rate.
     - high
     - Every output channel has two registered entries and an output mux. The raw ready drives only the valid flops and
       replicated select flops beside the pins, as a stated exception to the port-flop rule.
     - testbench ``backpressure``, random ready on every output channel, and port skew and timing at ``hrsp_``
     - testbench passes (run ``bench_first``)
   * - R6
     - Read B's match vector shows read A of the same line. A retires after the match is registered but before B is
       allocated as waiting, so the event that would release B has already passed and B never replays.
     - high
     - A retirement is compared with the registered match up to and including the allocation edge, and a read whose
       blocker has retired goes straight to the replay queue.
     - testbench ``conflicts``, a retirement in each cycle between the match and the allocation of a read of the same line
     - testbench passes (run ``bench_first``)

Found after the reviews
-----------------------

The message model carries two rules that the plan lacks (M1, M2), writing the reference model showed a third fault
(M3), and the pipeline model found a fourth (P1). All four change the architecture, so they are listed here with the same
columns.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 14 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - M1
     - Group 1 holds X in S. Group 2 sends RdOwn X, the slice sends MemRd with MetaValue A and the device grants Cmp-E.
       Group 2 writes X while group 1 still reads its old copy, because nothing in the plan snoops other groups on a
       read.
     - high
     - A read first recalls its line from conflicting groups (every other holder for RdOwn, other holders of a line in
       A for RdShared) with SnpInv through the snoop engine, and sends its MemRd after the recall's completion update.
     - message model, and the host agents' recall check in every testbench run
     - message model passes, testbench passes (run ``bench_first``)
   * - M2
     - The device grants Cmp-E to a RdShared for a line the host does not hold. The group takes the line exclusive and
       writes it silently, while the directory records S, so a later BISnpData gets BIRspS without a snoop and the
       device keeps stale data.
     - high
     - A RdShared is answered shared whatever the Cmp. Only a RdOwn completed with Cmp-E is answered exclusive.
     - message model, and the testbench's ``hrsp_`` status check, with a fifth of RdShared reads completed with Cmp-E
     - message model passes, testbench passes (run ``bench_first``)
   * - M3
     - A double error poisons the way that held X for group 4. Group 7 then reads X, which misses the good ways and is
       installed naming group 7 alone. A later BISnpInv for X snoops only group 7, and group 4 keeps a stale copy.
     - high
     - A read that misses the good ways of a set with a poisoned way is installed as held by every group in state A, so
       the recall rule snoops the other groups before the MemRd.
     - reference model self-test, and testbench ``ecc`` with a read of a line in the poisoned set
     - reference model passes, testbench passes (run ``bench_first``)
   * - P1
     - A replayed read of X sends its MemRd into the only free way on the edge that matches a read of Y in the same set.
       The read port's mask of ways with a read in flight was taken before that edge, so Y evicts X's way while X's read
       is in flight, and a later BISnpInv for X gets BIRspI while its reader holds it.
     - high
     - The one-entry compare also covers a replayed read that sends its MemRd on the match edge.
     - pipeline model (``pipeline_set``), and a testbench case of a replayed read and a read of another line of a full
       set on back-to-back slots
     - pipeline model passes, testbench passes (run ``bench_first``)
   * - T1
     - A BISnp released by an early conflict that then waits in the wait table for a job slot replays with its own
       read back in the match. It parks on that read again and sends a second and a third BIConflict, and with only
       the match fixed it drops the reading group's presence bit.
     - high
     - Each wait-table entry keeps the release (keep, prior, group and the entry it came from), and a replay with keep
       leaves its origin out of the match.
     - testbench ``random +seed=4`` and ``+seed=7``, which found it once the workload followed the specification
     - testbench passes, 16 of 16 items (run ``fix_function``)
   * - C1
     - Every repeater's valid flop into a partition also feeds the slice's busy term, so the layout script that sets
       repeater flops under their partition pins leaves each of them where global placement put it (``hd_valid``,
       ``cu_valid`` and the others into the banks, ``sj_valid`` and ``wc_valid`` into the snoop engine).
     - medium
     - None kept. The script was changed to move such a flop whatever else it drives in three runs with the second
       stages. One ended detailed routing with 183 violations, and none was kept. The miss stays under ``flat_budget``.
     - project's flat timing check (port budgets)
     - open, listed as ``flat_budget`` (run ``strip_second_stage``)
   * - C2
     - Two BISnps of one line: the first becomes a snoop job, the second waits for its completion update and is then
       answered BIRspI by the bank. With ``m2s_birsp_ready`` low for about 11 cycles both BIRsps wait in the CXL.mem
       port, one in the snoop engine's queue and one in the bank's, and the round-robin choice could send the second
       first. The fault was in the frozen RTL.
     - low
     - Fixed in the RTL after freeze: each return queue entry records the other queues' turn counts, and its head
       waits for them. The top was rebuilt with it (``ilex_dir_route_15``).
     - testbench ``backpressure``, BIRsp order phase: 60 pairs, every bank, stalls of 40, 50 and 60 cycles
     - closed. The test failed on the frozen RTL with 25 order errors (run ``bench_birsp_order``) and passes on the
       present RTL, 60 pairs met (runs ``ilex_dir_signoff_7``, ``ilex_dir_signoff_8``)
   * - C3
     - The specification gave the sustained workload's job rate as 0.05 a bank a cycle, so 5 of 16 job slots busy. The
       bench's workload run starts about 0.105 (11,030 snoop requests in 26,139 cycles), so about 10 slots are busy at
       the system's round trips.
     - low
     - The specification's figures are corrected. The slots run out only above 0.18 jobs a bank a cycle.
     - testbench ``workload`` (``ops_per_cycle``)
     - 1.989 operations a cycle (run ``ilex_dir_signoff_6``)
