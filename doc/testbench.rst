Ilex-DIR testbench
==================

The testbench ``ilex_tb`` checks the slice at its pins and registers against the interface notes (Ilex-DIR interface)
and the specification (Ilex-DIR specification). It was written from those documents alone. It places the design once as
``dut``, drives every input, reaches into nothing inside it and writes no files, so the same bench runs on RTL and on
netlists. One plusarg, ``+test=NAME``, picks the run, and ``+seed=N`` seeds the bench's own random generator.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/ilex_tb.sv``
     - Top: clocks, resets, the design, the models, the reset and handshake checks, the watchdog and the tests.
   * - ``tb/ilex_tb_pkg.sv``
     - State shared by the models: reads, BISnps, host caches, device memory, logs, knobs and the random generator.
   * - ``tb/ilex_tb_host.sv``
     - The 24 host caching-agent groups on ``hreq_``, ``hrsp_``, ``snp_req_`` and ``snp_rsp_``.
   * - ``tb/ilex_tb_device.sv``
     - The CXL.mem device on ``m2s_req_``, ``m2s_rwd_``, ``m2s_birsp_``, ``s2m_bisnp_``, ``s2m_ndr_`` and ``s2m_drs_``.
   * - ``tb/ilex_tb_apb.sv``
     - APB3 master on ``pclk``.
   * - ``tb/ilex_tb_channel.sv``
     - Valid/ready rule checker, one per output channel.
   * - ``tb/files.f``
     - File list for the simulator, RTL first.

``clk`` takes its period from ``+period_ns``. ``pclk`` runs at 10 ns with a start phase drawn from the seed, so it has no
fixed relation to ``clk``. Every model decides on the rising edge and drives on the falling edge, so no flop behind any
clock buffer of a netlist can see an input move on its own edge. ``scan_en`` and ``scan_in`` are held at 0.

Host groups
~~~~~~~~~~~

Each group keeps I, S, E or M per line. The host as a whole issues RdShared and RdOwn reads (RdOwn of a held S line is
an upgrade). A read either reuses a line that some group holds or takes a line of the address pool. When a group is
granted a line, it writes fresh data into a share of its exclusive grants and silently drops a share of the clean ones,
as the run sets. A group never asks for what it already holds. Conflicts between groups are left to the slice, which
must recall the line first. A snoop takes effect
when its beat arrives, and the group answers later without waiting for its own read:

- SnpInv drops the line and returns dirty data from M.
- SnpData keeps S at most and returns dirty data from M.
- SnpCur keeps the state, and M becomes E with the dirty data returned.

The host delivers an ``hrsp_`` beat before a ``snp_req_`` beat of the same edge, which keeps the integration rule of the
interface notes. ``hrsp_ready`` and ``snp_req_ready`` are drawn at random per cycle. A directed phase can give the snoops
of one line a fixed answer delay.

Device
~~~~~~

The device keeps a sparse memory of lines (an unwritten line holds a pattern of its address) and its own record of the
state it granted to the host. A MemRd waits a random time and is then served: its data is taken and its Cmp and DRS are
scheduled with independent random delays, so either may come first. A RdShared is completed with Cmp-E one time in
five when the device records the host as holding nothing. While a BISnp of a line is outstanding, the device serves no MemRd of that line, as a CXL device must. A
BIConflict is answered with BIConflictAck behind any Cmp already queued for the read. For a read served but without its
Cmp, the device either queues the Cmp first (the read is ordered before the BISnp) or sends the ack first and holds the
Cmp until the BIRsp (the read is ordered after). An RwD is written and answered with Cmp after a random delay. The
device issues BISnps of every opcode, a share of them to lines that some group holds and the rest to lines of the
address pool. A generated BISnp normally avoids a line that still has a BISnp outstanding, and the same-line stress
lifts that rule so that several BISnps of a line meet in the slice. Its ready outputs are drawn at random per
cycle, toggled every cycle, or held low for long stretches, as each run asks. A directed phase can also hold every MemRd unserved, so that the
reads stay in the slice's trackers for as long as the phase needs, and can hold ``m2s_birsp_ready`` low.

What is checked
---------------

Every message is checked as it crosses the pins:

- Reads. Every accepted read gets exactly one ``hrsp_`` beat with its tag and group. It is rejected, with zero data and
  no MemRd, exactly when the window (as the core holds it), the group or the enable says so. The bench's copy of the
  core's configuration takes the whole configuration at every completed configuration write (``INJECT`` included) and
  is cleared by a core reset, also one that meets a write. A core reset also clears ``CTRL`` in the bench's copy of the
  APB registers, so a later write of another register leaves the window off until ``CTRL`` is written. A read accepted
  while a configuration write is in flight may go either way. A served read has had exactly one MemRd, with MetaValue A
  for RdOwn and S for RdShared, is answered only after the device sent both its Cmp and its DRS, returns the DRS data,
  and is exclusive only for a RdOwn completed with Cmp-E.
- Order of reads. A MemRd comes only after every earlier read of its line has its ``hrsp_`` beat and its
  BIConflictAcks, and only after the line's dirty data and its Cmp have reached the device. Its tag names the bank of
  its address and is not reused while the device still owes it a Cmp, a DRS or an ack, nor before its response.
- Recall. At a MemRd and at every grant, no other group holds the line E or M, and for RdOwn no other group holds it at
  all.
- BISnps. Exactly one BIRsp per BISnp, in arrival order per line. BISnpInv gets BIRspI and BISnpData never BIRspE.
  Directed phases also check the exact outcome of the directory state. A BIConflict names a read of its line, and a
  read never gets more BIConflicts than there were BISnps of its line that it could meet. A BIConflict may arrive
  after the device has completed the read, and is answered then too.
- Coherence at every BIRsp. After BIRspI no group holds the line, and no read ordered before the BISnp still has its
  response to come. After BIRspS no group holds it E or M, and no exclusive grant ordered before the BISnp is still to
  come. A read is ordered before the BISnp when the device queued its Cmp ahead of the BIConflictAck, or without one.
- Completion before BIRsp. The snoop job that answers the BISnp, and every job of the line whose ``snp_req_`` beat came
  before the BISnp, has all its responses, its dirty data written back and the RwD's Cmp sent. A snoop is taken as the
  BISnp's own job when its opcode is the one the BISnp calls for; any other is an eviction or recall. A job begun after
  the BISnp came in may still run when its BIRsp leaves, because the BIRsp can be decided before the job starts.
- Snoops. A target vector is never empty, an id is not reused while its responses are due, SnpCur and SnpData come only
  for an outstanding BISnpCur or BISnpData of the line, and an eviction never snoops a line that has a read with its
  MemRd out. No snoop of a line names a group that an earlier job of the line still targets, where a job lasts until
  its last response is transferred and its RwD, if any, has its Cmp. Every RwD carries the dirty data of a response of
  its line, and its tag is not reused before its Cmp.
- Handshakes. On every output channel a beat that waits for ready keeps valid high and its fields unchanged, and no
  valid beat carries unknown bits. No input ready and no output valid is seen from five edges after ``rst_n`` falls until
  256 edges after it rises. ``hreq_ready`` and ``s2m_bisnp_ready`` must then rise within 64 more cycles, and
  ``s2m_ndr_ready`` stays high from then on.
- Tracker depth. With 86 reads held in every bank (``+tracker_depth=N`` for another depth), every bank sends exactly
  86 MemRds and uses every tracker index below 86 once. A further read of each bank sends no MemRd while the device
  still holds them all.
- Response merge. Rejected reads compete at ``hrsp_`` with a run of 384 served responses whose Cmps are all in, and each
  must be answered within 40 cycles of being queued at ``hreq_``. The bound is ours, not the specification's. It would
  catch a merge that lets served data starve rejected reads.
- Ways in flight in every tracker entry. Ten full sets a bank have a read in flight to every way, held in consecutive
  tracker entries and served one set after another, and a miss into each set must evict nothing before one of those
  reads is answered. A second pass moves the reads four entries up, so that every entry holds such a read once.
- Waits on a set in every tracker entry. A read that the device holds for 3,000 cycles keeps entry 0 of every bank,
  and the other entries fill with misses into a set whose eight ways are transient under held snoops. Every miss must
  send its MemRd before the held read is answered, since only the completion updates of its set can release it.
- Victim choice. Twelve misses in turn into a full set of bank 0 must not all evict the same way. A miss takes the lowest
  invalid way, so the new line lands in the way just freed and the bench can follow which way each eviction chose. A
  victim LFSR that never advances would pick the same way every time.
- Job slots. Every job slot of every bank runs a recall for an upgrade from S, whose reader already holds the line. The
  recalled group is snooped exactly once before the MemRd, and a later BISnpInv snoops the reader alone. Every slot also
  runs a BISnpInv of a modified line, and the 64 dirty answers reach ``snp_rsp_`` in one run while the writebacks read
  the dirty buffer. The idle bit must come back in the flush that follows.
- Completion order. With every job slot of bank 3 busy and ``m2s_birsp_ready`` high in one cycle of ten, a finished
  BISnp job (its last answer transferred) may be passed by at most 28 BIRsps of other jobs of the bank. The bound is
  ours: one round of the other fifteen slots and the BIRsps already on their way.
- Host reads and BISnps in turn. For each bank in turn, sixteen read misses and sixteen BISnp misses of the bank, in
  sets that the two kinds don't share, are offered together, so both of the bank's queues hold work through the burst.
  Since the bank takes host reads and BISnps in turn, neither kind may run ahead of the other at the pins: before the
  k-th BIRsp of the burst at most k + 3 of its MemRds may have left, and before its k-th MemRd at most k + 3 of its
  BIRsps. The bound of three is ours and allows for the two paths' latencies. A bank that always served one of the
  queues first would put 15 or 16 of one kind ahead of the other.
- BIRsp order on one line. Two BISnpInvs of a held line are answered while ``m2s_birsp_ready`` is low, the first by
  its snoop job and the second after that job's completion update. Two BISnps of other lines fill the port register
  first, so the pair waits in the return queues. Both of the pair's BIRsps must leave within six cycles of ready
  rising, behind the two of the other lines, and the second BISnp must snoop nobody. The six cycles are ours and show
  that the pair was waiting when ready rose, which is the case that the per-line order check of BISnps must judge.
- Wait table. With every job slot of bank 0 held and seven BISnps from the queue waiting for a slot, a BISnp released by
  an early conflict waits in the last entry of the wait table and must still snoop the upgrading group.
- BISnp order around a recall. Group 17 holds a line exclusive, and a BISnpCur snoops it with a 30 or 33 cycle answer.
  A RdOwn of group 1, a BISnpCur and a BISnpData then wait behind that job, and three BISnpInvs arrive while the
  RdOwn's recall runs, the last one in each cycle from 8 before to 14 after the recall's answer (46 arrival times).
  Since the device holds the MemRd while BISnps of the line are outstanding, every waiting BISnp meets an early
  conflict. The per-line order check judges the BIRsps.
- BISnp streams. Sixty BISnpCur of an exclusive line, one every 7 cycles, with snoop answers drawn from 0 to 12 and
  then 0 to 30 cycles, must each get BIRspE, in order. Thirty BISnps back to back, the three opcodes in turn, of a line
  whose set has a poisoned way, with every snoop answered in the next cycle, must also be answered in order.
- Early conflict with no target left. A RdShared or RdOwn of group 1 to a line that no group holds meets a BISnp that
  is ordered before it, with the MemRd held at the device or served with its Cmp held behind the ack. Every opcode must
  get BIRspI with no snoop, and a later BISnpInv must still snoop group 1.
- Window after a core reset. The window is set to lines 0x1000 to 0x1FFF and enabled, and a core reset of 11 cycles
  follows. ``CTRL`` must then read 0 and ``STATUS`` 0x3. A write of ``WIN_LIMIT_LO`` (0x3FFF), ``WIN_BASE_LO``,
  ``WIN_BASE_HI``, ``WIN_LIMIT_HI`` or ``INJECT``, one after each of five resets, must leave the window bit clear and
  a read inside the window rejected. A write of ``CTRL`` then serves the same read.
- Double error under a live job. Group 13's RdOwn recalls a line that group 4 has modified in way 0 of an empty set of
  bank 0, and the device holds the writeback's Cmp for 1,000 cycles. A double error is injected into that way, and the
  set is then looked up by a RdShared of another line of the set or by a BISnpInv of the line. The line must not be
  snooped again, and group 13's MemRd must not leave, before that Cmp. ``ECC_LOG`` must show the double error, and a
  new line of the set must then be recalled from every other group, which shows that the way is still poisoned. The
  lines are 0x0E840001FE and 0x0E840005FF in set 0x7F, and 0x0E840001FA in set 0x7E.
- Registers. Reset values, read-back, ``pslverr`` on unmapped and misaligned offsets and on core registers during a
  core reset, writes to read-only registers that change nothing, the window bit of ``STATUS``, ``ECC_LOG`` and
  ``ECC_COUNTn``. The idle bit of ``STATUS`` is clear while one bank's BIRsps wait for ``m2s_birsp_ready`` and is set
  again once they are taken, for each bank in turn.
- Idle bit during a BISnp miss. A ``STATUS`` read that begins at least four cycles after a BISnp's transfer and ends at
  most two cycles after its BIRsp must show idle clear. The BISnp is then in its bank or its BIRsp in the top, and the
  two cycles allow for the registers between the banks and ``STATUS``.
- End of every run. All requests are answered (drain), the window is disabled, the directory is flushed and ``STATUS``
  shows idle. Every host cache must then be empty and every dirty line written back, because a core reset after this
  sequence is allowed to lose nothing.

A core reset drops every read, BISnp and device message that the bench has outstanding, and empties the host caches.
This stands for the reset of the device's link and the invalidation by software that the specification asks for after
a core reset with the idle bit clear. Any later message for an old tag then fails its check.

The directed phases turn the findings of the design review (Ilex-DIR design review) and the counterexamples of the
protocol model (Ilex-DIR protocol model) into tests, and their checks carry the same names (O1 to O4, L1 to L4, R1 to
R6, M1, M2 and P1).

A run fails with a ``BENCH FAIL`` line that names the check. A watchdog ends a run that passes its cycle limit or sees
no transfer, register accesses included, for 4,000 cycles with work outstanding.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - ``+test=workload``
     - Sustained mix of reads, upgrades, recalls, evictions, BISnps of all kinds and conflicts on every bank. Prints
       ``FIGURE ops_per_cycle``.
   * - ``+test=bisnp_latency``
     - One BISnp miss of each opcode in each bank on an idle slice. Prints ``FIGURE bisnp_miss_latency_cycles``. Then,
       for each bank in turn, six BISnp misses with ``m2s_birsp_ready`` held low and the idle bit read before and
       after their BIRsps. Then, with ``clk`` at 40 ns, a ``STATUS`` read at each of twelve offsets from a BISnp miss
       in each bank. Last, host reads and BISnps in turn in each bank, and a flush.
   * - ``+test=conflicts``
     - Cmp before and after BIConflictAck with the DRS later than both, a BISnp during a long ``hrsp_`` stall before
       and after the Cmp and between the Cmp and the DRS, DRS ahead of Cmp under tag reuse, an ack later than the
       response, a BISnp replayed behind a second read, a recall whose completion releases a RdOwn and a BISnpData of
       its line together, an upgrade from S against an early BISnpInv and BISnpCur, a recall from a group holding E, M
       and S, a RdShared completed with Cmp-E, and a read that meets a retiring entry in each of ten cycles. Last,
       every tracker entry of every bank holds an upgrade from S that the device holds, and a BISnpInv of each line
       (eight a bank at a time, so that job slots stay free) must snoop the upgrading group. Three more phases hold a
       read in every tracker entry of every bank. In the first, every read meets a late conflict (its Cmp is queued
       by the BIConflict, ahead of the ack) and a second BISnp of its line, and each BISnpData must wait for the read's
       response and snoop its group, with one BIConflict a line. In the second, every read has its Cmp and waits at
       ``hrsp_``, and a BISnpInv of each line must send no BIConflict and snoop nothing before the read's response.
       In the third, a second read of a line must send no MemRd while the first is held, with the first reads placed
       in ever higher entries (halves of the free entries, down to five a bank). Then every job slot of every bank
       holds a recall for an upgrade from S, and a BISnp released by an early conflict waits in the last entry of
       bank 0's wait table while every job slot of the bank is held. Last, early conflicts that leave no target, for
       each opcode.
   * - ``+test=full_set``
     - A flush that starts while a snoop job holds the last line read into bank 0's full set 0 transient. ``STATUS``
       must show the flush running until the job completes, then idle, with no line of the set held. Then a full set
       with reads in flight to seven and then all eight ways, twelve misses into a full set of bank 0 that must not all
       evict the same way, and in every tracker entry of every bank in turn a read in flight to a way of a full set
       whose miss must wait, and a miss that waits on a set of transient ways while entry 0 is held. Then a replayed
       read that sends its MemRd in each of six cycles around the match of a read of another line of its full set,
       and an eviction-heavy stream in bank 0 while reads to the other banks must keep flowing at 0.5 a cycle or more.
       Before the eviction stream, every tracker entry of every bank is filled with a read that the device holds, each
       held read meets a BISnp, one more read a bank waits, and the device then answers them all while rejected reads
       compete at ``hrsp_``.
   * - ``+test=ecc``
     - Single errors injected in each way of a full set, then a miss and a hit in the set, with the miss latency and
       ``ECC_LOG``. A double error, the all-group snoop of the lost line, and reads into the poisoned set. The double
       error and the reads are repeated in bank 0 with lines whose address bit 32 is clear, and ``ECC_COUNT0`` must
       then show no corrected error. A double error in banks 1 and 3 follows, where the lost line's BISnp must wait
       while sixteen snoops hold every job slot, and a RdOwn into the set recalls the line from the other 23 groups.
       Then a read into bank 0's poisoned set meets sixteen held snoops and must not recall before a slot frees.
       Last, for each way n of bank 0, a new line fills way n of set 200 + n, and a second group reads it again, each
       in the cycle after a single error in another way of the set. A BISnpInv of the line must snoop both groups.
       Then the double error under a live job, and three rounds of random reads and BISnps on four lines of one set,
       in banks 1, 2 and 3 in turn, with 60% of exclusive grants written, writeback Cmps 100 to 300 cycles late and
       three double errors a round in the low ways of the set.
   * - ``+test=apb_regs``
     - Reset values, unmapped and misaligned offsets, writes to read-only registers, read-back, the window at its
       boundaries and disabled, BISnps outside the window, an APB reset alone and core registers during a core reset.
   * - ``+test=core_reset``
     - Core reset alone, at its minimum length, after the flush and idle bit with dirty lines in the hosts and then
       BISnps to those lines, and in mid-traffic with the idle bit clear. After the mid-traffic reset, a BISnpInv of
       each of up to 16 lines that were held at the reset must snoop nobody, because the directory clear leaves every
       line not present. Requests are held at the ports so they go in on the first ready edge. Last, three core resets
       at 0, 4 and 8 cycles after the BIRsp of a snoop job, while seven BISnps of its line replay from bank 0's wait
       table, and no BIRsp may follow for them. Then the window after a core reset, with five more resets.
   * - ``+test=apb_reset_window``
     - APB reset alone in mid-traffic, then the window moved away from held lines, disabled and restored, with BISnps to
       held lines throughout.
   * - ``+test=resets``
     - Both resets at their minimum length from a random start state, then the APB reset, the core reset and both
       together in each ``pclk`` cycle of a configuration write, with a register access in the first cycle after each.
   * - ``+test=backpressure``
     - Ready toggled every cycle on all five output channels, then random ready with every output held off 180 cycles in
       every 500. Then a BISnpInv of a modified line in every job slot of every bank, with the snoop answers held back
       and sent in one run, and a stream of BISnpCur that keeps every job slot of bank 3 busy while ``m2s_birsp_ready``
       is high in one cycle of ten. Last, the BIRsp order check on sixty pairs of BISnpInvs of one line, fifteen in
       every bank. The line is held S or A, and the second BISnp is sent once the first one's snoop is out, so it waits
       for that job's completion update. The snoops of the line are answered 12 cycles late. ``m2s_birsp_ready`` is low
       from the first BISnp until 40, 50 or 60 cycles after the second, and two BISnps of other lines fill the port
       register ahead of the pair. These are misses in each bank in turn, or snoop jobs. Then the BISnp order around a
       recall and the BISnp streams.
   * - ``+test=random +seed=N``
     - Random knobs per seed: load, RdOwn share, dirty rate, pool size, bad groups, ack-first share, device delays and
       ready rates, with long stalls on even seeds. Then 2,500 cycles of same-line stress: random reads and up to twelve
       BISnps at a time, several to one line, on 4 to 10 lines of set 0 of one bank, with snoop answers drawn from 0 to
       30 cycles and ``m2s_birsp_ready`` high in 50% to 100% of cycles.

The ``resets`` run is given ``+verilator+rand+reset+2`` and a seed so that the design starts from a random state. The
four-state simulator starts it from unknown values instead. The bench is built with a time unit of 1 ns and a precision
of 1 ps, and ``+trace_from=N +trace_to=M`` prints every transfer between those cycles.

Operation count
~~~~~~~~~~~~~~~

The workload takes each setting of the workload table in the specification (Ilex-DIR specification, Sustained
throughput). The host presents a read in every cycle in which it has a free tag, and the device a BISnp in every cycle
in which none is waiting at its port, with equal shares of the three opcodes. The window starts 2,000 cycles after the
traffic and lasts 20,000 cycles (``+window=N`` shortens it for debugging). Some settings need a rule for how the bench
applies them:

.. list-table::
   :header-rows: 1

   * - Setting
     - How the bench applies it
   * - RdOwn share, reuse share, BISnps at held lines
     - The kind of the next request is drawn once and kept until a request of that kind is presented, so the shares
       hold among the requests offered and not among the draws.
   * - Reuse of a recently used line
     - The line is one that some group holds at the time.
   * - Lines written by their holder
     - A group writes 20% of the lines it is granted exclusive (only a RdOwn with Cmp-E is) at the grant.
   * - Lines dropped silently
     - A group drops 3% of the clean lines it is granted, at the grant.
   * - Device Cmp and DRS delay
     - Counted from the MemRd, which the device serves on the edge it arrives. The Cmp of an RwD takes the same delay.
   * - Address pool
     - Sets 0, 8, 16 and so on, and 48 tags in bits 39 to 10. The two low address bits spread every set and tag over
       the four banks.
   * - Every bank's queues non-empty
     - The host and the device each take the banks in turn, and draw the line (held or from the pool) within that
       bank. The ports keep the order of arrival, so a random bank order lets one bank's full queue hold a port while
       the other banks run dry.

The run prints the shares that it offered, how often ``hreq_`` and ``s2m_bisnp_`` were valid and taken, the snoop jobs
and the share of dirty answers, so the mix behind a figure can be seen. The reuse share comes out a little under 45%,
because no line is held in the first cycles of the traffic.

The bench reads ``OPS0`` to ``OPS3`` at the start and end of the window and divides each bank's difference by the
``clk`` cycles between the midpoints of its two register reads. The sum over the banks is the figure.

The bench cannot see a bank's arbitration, so its own count is a lower bound built from what crosses the pins: one
operation for every served read, one for every BISnp (a parked BISnp still replays once), and one completion update for
every snoop job (one ``snp_req_`` beat each). Replays of waiting reads and BISnps cannot be told from the pins. The run
therefore checks, over the whole traffic phase from idle to drained, that the counters moved at least as far as this
count and at most three times as far. The upper bound is ours, not the specification's: it would catch a counter that
counts every cycle or every retry loop, not a bank that replays a little more than expected. The specification's check
of 16 operations a bank needs a count at each bank's arbitration, which the pins do not show.

Not checked
-----------

- Exact replay counts, which way a line lands in, and the specification's agreement within 16 operations a bank.
- The directory state behind a BISnp in the random runs, beyond what coherence, the opcode rules and the snoop opcodes
  imply. The exact outcome is checked only in directed phases.
- ECC errors in bits other than 0 and 1 of an entry. ``INJECT`` flips only those two, so the correction of the other
  positions is never exercised at the pins.
- The order in which the snoop engine finishes BISnp jobs and evictions that are ready in the same cycle. It only
  delays a BIRsp by a run of eviction completions, and the specification gives no bound for a BISnp that needs a snoop.
- Response order across lines. The slice answers reads in DRS order once each Cmp is in, so a read can wait behind the
  DRS of another line whose Cmp is late. The interface allows any order, so the full-set phases time a read by its
  MemRd, not by its response.
- A double and a single error found by one lookup (only two single errors are combined), and a flush while reads are
  still being accepted.
- Scan shift, which has its own simulation. Because ``scan_en`` is held at 0, a fault on a clock gate's test enable is
  seen only where the gate, held open, corrupts state that a run reads back (a tracker entry's update gate, for
  example).
- Correction of a stored bit other than bits 0 and 1, because ``INJECT`` flips only those.
- The idle bit in the first cycles of a BISnp miss. At 40 ns, ``STATUS`` reads idle at two of the twelve offsets, while
  the BISnp passes from the top's queue to its bank, and the interface notes do not say whether that step counts as a
  queue. Apart from that sweep, every bank state that we can hold from the pins also keeps a queue of the top or a
  directory entry busy, so a bank's own busy flag is seen only in the sweep. A BIRsp request in a bank is such a state.
  The bank's flag passes two registers on its way to ``STATUS``, and a BIRsp sits in the top's return queue two cycles
  after its request is sent (Ilex-DIR specification, BISnp miss latency). A request that waits for return credit is
  covered too, because the bank's earlier BIRsps hold that queue or the ``m2s_birsp_`` port until its own arrives. The
  idle bit is therefore clear for it whether the bank counts it or not, and no run can tell the two apart.
- Which way the LFSR picks as a victim among several eligible ones.
- Which BISnp a snoop job answers when several BISnps of one line with the same opcode are outstanding. The bench
  takes the oldest one without a job, which is right only while the slice keeps their order, so after an order fault
  the completion check may judge a BISnp by the job of another.
- Which invalid way a miss takes. The flush and ECC write phases aim at particular ways by assuming the lowest one,
  as this design does. With another choice they still check the same rules, on other ways.
- Fairness among snoop jobs and between the completions of BISnps and of evictions. The interface notes bound the
  latency of an uncontended miss alone (Ilex-DIR interface, Directory behaviour), so a snoop engine that lets ready
  evictions finish ahead of BISnp jobs every time still meets them. Such an order only delays BIRsps, and a stream long
  enough to starve one of them is not driven.
