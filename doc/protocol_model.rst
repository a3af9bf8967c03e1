Ilex-DIR protocol model
=======================

We check the slice's coherence and ordering rules with two explicit-state Murphi models before the bank RTL is written.
The message model treats each bank operation as one atomic step and checks the rules of the specification (Ilex-DIR
specification, Protocol rules) against a CXL.mem device and two host groups. The pipeline model takes one bank cycle by
cycle, with its queues, tracker, match registers and the same environment, and checks that the pipelined bank keeps the
same invariants. Both models are in ``model/murphi`` and use the names and codes of ``ilex_pkg`` and the interface notes.

``make -C model/murphi model`` translates each model with rumur, compiles the C with ``-O2 -mcx16``, runs it on three
threads and fails on any assertion, invariant, deadlock or liveness failure. ``make -C model/murphi counterexamples``
builds each model again with one rule turned off and passes only when the verifier fails with the expected message.
Generated C, verifiers and logs go to ``build/model``. Neither target runs in CI.

Message model
-------------

``messages.m`` holds the host groups, one bank set of the slice, the snoop engine and the device, joined by the channels
below. Every receiving rule checks that its state expects the message, and an unexpected message is an assertion
failure.

.. list-table::
   :header-rows: 1

   * - Part
     - What the model holds
   * - Host groups (2)
     - Cache state I, S, E or M and value per line, at most one read outstanding. A group reads from I (RdShared or
       RdOwn) or upgrades from S (RdOwn), drops clean lines silently, and writes lines it holds E or M. It answers a
       snoop from what it holds at that moment, without waiting for its own read.
   * - Host channels
     - One ordered queue per group carries ``hrsp_`` beats and ``snp_req_`` beats, so an ``hrsp_`` is delivered ahead
       of a later snoop. Snoop responses are one slot per group.
   * - Directory
     - One set of one way, so a read of the second line must evict the first. State S, A or T with a presence bit per
       group.
   * - Tracker (2 entries)
     - Waiting or MemRd out, with the saved presence bit, Cmp and its kind, DRS, the ``hrsp_`` handshake and an
       outstanding BIConflictAck. Entries are taken lowest index first, so indices are reused as soon as possible.
   * - BISnp state
     - Parked in an entry, waiting for a retirement, waiting for its set, ready to replay, or in a snoop job, with the
       entry it was ordered before.
   * - Snoop engine (1 job)
     - BISnp, eviction or recall job: multicast, response count, dirty data, RwD and its Cmp, then BIRsp and the
       completion update together.
   * - Device
     - Memory value and its record of the host (I, S or E) per line, one BISnp outstanding per line, and a MemRd held
       while a BISnp of its line is outstanding. It answers MetaValue A with Cmp-E, and MetaValue S with Cmp-S, or with
       Cmp-E when it records the host as holding nothing. It sends BIConflictAck in NDR order behind any Cmp it has sent.
       A peer write changes memory only while the host holds nothing.
   * - CXL channels
     - M2S Req (MemRd, BIConflict), RwD and BIRsp, and S2M BISnp and NDR, are ordered queues. DRS is a queue of its own
       with no order against NDR.

Properties:

- Single writer or many readers among the groups, in every state.
- Every valid copy holds the latest value written by a group or a peer.
- The device's record covers the groups: a group that holds a line has the device recording at least S, and E for E or
  M.
- At each BIRsp, memory holds the latest value (BIRspI and BIRspS), no group holds the line or will get it from a read
  that the device has already served (BIRspI), and no group holds it E or M or will get it exclusive (BIRspS).
- Every message is expected in its state.
- Every request completes: from every reachable state, a state with no read, BISnp, job or message outstanding can be
  reached (a Rumur liveness property), and no state is stuck.

The model runs in two sizes. ``messages_line`` has one line, so every conflict between two reads, a BISnp and the
device is explored with all three BISnp opcodes. ``messages_set`` has two lines in the one-way set, so that reads evict
each other, and the device sends BISnpInv only, to keep the run short.

What it leaves out:

- ECC, scrubs, poisoned ways and the install with all groups that follows a double error.
- Flush and resets.
- More than one BISnp per line at a time. The device waits for each BIRsp before its next BISnp of the line, so the
  arrival order of BISnps of one line is not checked.
- Credits and queue depths. Every channel is deep enough for what can be outstanding.
- The timing of waiting reads. A waiting read replays as soon as the condition that held it has cleared, which is the
  ideal wake-up. The pipeline model checks the real wake-up events.

Pipeline model
--------------

``pipeline.m`` holds one bank cycle by cycle, and the same host groups, snoop engine and device as the message model,
without data values. A bank slot is two cycles:

- Arbitration cycle. A BISnp whose registered match shows a read with its MemRd out is parked in that entry, with a
  BIConflict if the read's Cmp had not arrived at the start of the cycle, and leaves its queue without taking the slot.
  The completion queue then wins, then the replay queue head, then the host-read and BISnp queue heads in turn. A host
  read is given its tracker entry here, and the directory is read at the end of the cycle.
- Lookup cycle. The operation decides from the directory, its registered match and the entry states at the start of
  the cycle, and writes the directory, the tracker and its outputs at the end of the cycle. In the same cycle both match
  ports compare the next candidates against the entries as they stood at the start of the cycle, and the one-entry
  compare adds the entry written on that edge.

NDR, DRS arrivals and ``hd_`` reach the bank at most one each a cycle, in any cycle. An entry retires on the edge that
takes its last event, and its retirement releases the reads waiting on it, the reads waiting for a way and a BISnp
parked in it.

.. list-table::
   :header-rows: 1

   * - Table
     - Size
     - Notes
   * - Directory set
     - 1 way
     - State S, A or T and a presence bit per group
   * - Tracker
     - 2 entries
     - Waiting (on an entry, its set, a way, or in the replay queue) or MemRd out, with its parked BISnp
   * - Host-read queue, BISnp queue
     - 2 each
     - Only the head is matched
   * - Replay queue
     - 4
     - Reads and BISnps, released by retirements, BIConflictAcks and completion updates
   * - BISnp wait table
     - one a line
     - BISnps on a transient line, or with the job slot busy
   * - Completion queue, job slot
     - 1 each
     -
   * - Match registers
     - 2 ports
     - Read port: line hits over valid entries and the ways with a read in flight. BISnp port: line hits. The replay
       head takes the port of its kind ahead of the queue head.
   * - Retirement window
     - 1 bit an entry
     - Retirements from the match edge up to and including the lookup edge

The model has the stalls and bypasses that the specification states and no others: the one-entry compare, the
retirement bypass, parking without a slot, and a host-read head that waits only while no tracker entry is free.

Properties, in addition to the message model's ownership and BIRsp checks, which it repeats without the data ones:

- At most one MemRd out per line.
- Every message, NDR, DRS arrival and ``hd_`` is expected by its entry.
- Every request completes (liveness), so no waiting entry or BISnp is lost.
- No queue head waits for an event. A matched head that loses arbitration is counted, and in ``pipeline_line`` none
  loses more than six slots in a row. ``pipeline_set`` leaves this count out to stay within its time.

It runs in the same two sizes as the message model. ``pipeline_set`` also keeps the device from granting Cmp-E to
MetaValue S, which ``pipeline_line`` covers.

What it leaves out, besides the message model's list:

- Data values, modified lines and the writeback path. The message model covers them.
- The ECC slot, scrubs, flush steps and injections.
- More than one set, and the LFSR victim choice. The victim is the first eligible way.
- Credits on ``mr_``, ``br_`` and ``sj_`` beyond the one job slot. The top's pipeline flops are covered only as
  arbitrary delays on the inputs.

Results
-------

Measured with three threads on the project machine, each run alone.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Memory
     - Result
   * - ``messages_line``
     - 51,076
     - 155,532
     - 1 s
     - 6 MB
     - pass
   * - ``messages_set``
     - 1,869,539
     - 7,061,898
     - 62 s
     - 153 MB
     - pass
   * - ``pipeline_line``
     - 780,405
     - 2,170,133
     - 17 s
     - 60 MB
     - pass
   * - ``pipeline_set``
     - 5,366,326
     - 17,722,238
     - 185 s
     - 448 MB
     - pass

``make model`` takes about five minutes in all, and ``make counterexamples`` about three. Most of the time of the two
``_set`` runs goes into the liveness proof after the states have been explored (the states of ``pipeline_set`` take
43 s of its 185 s). A first ``messages_set`` with all three BISnp opcodes explored its 12.3 million states in 120 s but
had not finished the liveness proof after five minutes, so that size runs with BISnpInv only.

Rules and their counterexamples
-------------------------------

Each rule below has a constant in one of the models. Turned off, the model gives the counterexample shown, which must
become the directed test in the last column. The counterexample runs use one thread, so that the search order, and the
shortest trace it finds, are the same on every run (``build/model/NAME.log``). Findings are named as in the Ilex-DIR design review. P1 is new.

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - Finding, constant
     - Rule
     - Counterexample with the rule off
     - Directed test
   * - O1, ``NDR_ORDER_DECIDES``
     - The order of Cmp against BIConflictAck on NDR decides early or late.
     - Group 1 sends RdShared and the device serves it with Cmp-S. A BISnpInv parks on the entry and its BIConflictAck
       arrives behind the Cmp, while the DRS is still on its way. Judged by the DRS the conflict looks early, group 1 is
       left out and BIRspI returns although the device has served group 1's read.
     - Cmp, then BIConflictAck, with the DRS held until both have arrived. Expect the BISnp to wait for the ``hrsp_``
       handshake and snoop the group.
   * - O2, ``RETIRE_AT_HANDSHAKE``
     - The entry lives until the ``hrsp_`` handshake, and a BISnp that meets a read whose Cmp has arrived waits for it.
     - Group 1's Cmp arrives, its DRS does not. A BISnpInv meets the entry, is looked up at once, and snoops group 1,
       which answers miss. BIRspI returns and group 1 then gets the line.
     - BISnpInv between the Cmp and the DRS, and again while ``hrsp_`` is held off. Expect no snoop to reach the group
       before its ``hrsp_`` beat.
   * - O3, ``VICTIM_SKIPS_READS``
     - The victim is never a way with a read in flight.
     - Group 1 reads line X into the only way. Group 2 reads line Y, evicts X, snoops group 1 (no data yet) and frees
       the way. Group 1 then gets X, and a BISnpInv for X misses and returns BIRspI.
     - A full set with a read in flight to every way, then a read of another line of the set. Expect it to wait until a
       read retires.
   * - R1, ``RETIRE_AFTER_ACK``
     - The entry lives until the BIConflictAck of its BIConflict.
     - Group 1's MemRd is served and a BISnpCur parks on the entry. The Cmp arrives ahead of the BIConflictAck, the
       ``hrsp_`` handshake retires the entry, and the BIConflictAck then arrives for a free index (unexpected message).
       With the index reused, it would be taken as the new read's.
     - BIConflictAck delayed past the ``hrsp_`` handshake, with a new read allocated to the index in between. Expect
       the index to stay busy until the ack.
   * - R2, ``REPLAY_MATCH``
     - Replays pass through the match ports ahead of the queue heads.
     - The completion update of a recall releases group 2's RdOwn and a BISnpData of the same line into the replay
       queue. The read goes first and sends its MemRd (state A). The BISnp follows without a match, so it does not
       park. It snoops group 2 before its data and its completion update writes state S. Group 2 then gets the line
       exclusive, and the next BISnpCur gets BIRspS at once. With BISnpInv the same order clears group 2's bit.
     - A parked BISnp and a waiting read of one line released by one retirement. Expect the BISnp to park on the
       replayed read.
   * - R3, ``SNOOP_EARLIER_HOLDER``
     - On an early conflict a group that held the line before its read is snooped too.
     - Group 1 holds X in S, alone, and upgrades with RdOwn. A BISnpCur parks, its BIConflictAck beats the Cmp, group
       1 is left out, no target is left and BIRspI returns while group 1 still holds its S copy.
     - Upgrade by the only holder against BISnpInv and BISnpCur, ack before Cmp. Expect a snoop to the upgrading group
       and BIRspI only after its answer.
   * - R6, ``RETIREMENT_BYPASS``
     - A retirement between the match edge and the lookup edge sends a read that would wait on it to the replay queue.
     - Read A of X is in flight when read B of X is matched. A retires before B's lookup, B is written as waiting on A,
       and nothing releases it. A later read of X takes A's index and waits on B, so both wait forever (liveness
       failure).
     - A retirement in each cycle from the match edge to the lookup edge of a read of the same line. Expect the read
       to replay and complete.
   * - M1, ``READ_RECALLS_PEERS``
     - A read first recalls its line from conflicting groups.
     - Group 1 reads X with RdOwn and gets E. Group 2 then reads X with RdShared, which the device serves with Cmp-S
       from memory. Group 1 holds E and group 2 holds S.
     - RdShared and RdOwn against a line held by another group in E, M and S. Expect SnpInv to the other group before
       the MemRd.
   * - M2, ``SHARED_READ_STAYS_SHARED``
     - A RdShared is answered shared whatever the Cmp.
     - Group 1's RdShared of a line nobody holds gets Cmp-E and is answered exclusive. A BISnpCur finds state S and
       returns BIRspS at once while group 1 holds E.
     - RdShared completed with Cmp-E. Expect status shared at ``hrsp_``.
   * - B2, ``NEWEST_ALLOCATION_COMPARE``
     - The one-entry compare adds the entry allocated on the match edge.
     - Two reads of one line in consecutive slots. The second is matched on the edge that allocates the first, sees no
       read of its line, and also sends a MemRd.
     - Reads of one line from two groups on back-to-back slots. Expect one MemRd until the first read retires.
   * - P1, ``NEWEST_COMPARE_COVERS_REPLAY``
     - The one-entry compare also adds a replayed read that sends its MemRd on the match edge.
     - A replayed read of X sends its MemRd into the only way on the edge that matches a read of Y in the same set.
       The way mask misses X's read, Y evicts X, and a later BISnpInv for X gets BIRspI while its reader holds it.
     - A replayed read and a read of another line of a full set on back-to-back slots. Expect the second read to wait.

P1 was found by the pipeline model. The specification's one-entry compare covers only the entry allocated on the match
edge. It must also cover a replayed read that sends its MemRd on that edge, because the read port's mask of ways with a
read in flight is taken from the entries as they stood before the edge. The line compare needs no change, since a
waiting entry is already valid there.

Decisions
---------

The models needed these choices. The ones that concern the bank belong in the specification, and the bank RTL follows
them.

- A tracker entry can send more than one BIConflict in its life. After an early conflict the device may send another
  BISnp for the line before it serves the MemRd that it held, and that BISnp parks on the same entry. The entry keeps one
  flag for an outstanding BIConflictAck, which the park sets and the ack clears, and retirement waits for it to clear.
- An early-conflict BISnp whose targets are empty after the requesting group is left out is answered BIRspI at once,
  whatever its opcode, and the directory entry stays as the read set it.
- After an early conflict the completion update keeps the state that the read set for the kept group (A for a RdOwn),
  even for BISnpData, which would otherwise leave S.
- A recall uses SnpInv for RdShared as well as RdOwn. It keeps the state of the way and clears only the recalled
  groups' bits.
- A BISnp that meets a read whose Cmp has arrived is held in that read's entry without a BIConflict, in the same place
  as a parked BISnp, and replays at the entry's retirement.
- A park decision takes the Cmp bit as it stood at the start of the arbitration cycle. A Cmp that arrives in that cycle
  makes the conflict late, which is safe.
- The match registers line hits over every valid entry. Whether a hit has its MemRd out, and whether its Cmp has
  arrived, is read from the entry when it is used, so only an entry written on the match edge needs the one-entry
  compare.
- A new read waits on any valid entry of its line. A replayed read waits only on an entry of its line with its MemRd
  out. This keeps the order of acceptance without an age matrix, and two waiting reads of one line never wait on each
  other.
- A replay or queue head that arrives after the match edge has no match yet and loses that slot.
- A read that needs a recall or eviction while the job slot is busy waits for the next completion update of its set. A
  BISnp that needs a job while the slot is busy waits in the BISnp wait table and replays on the next completion update.
- The device may answer a MetaValue S read with Cmp-E only when it records the host as holding nothing. Cmp-E for
  MetaValue S while the host holds the line is not modelled.
- A group never drops a modified line without a snoop, because the slice has no write request. A group may drop a clean
  line silently, and its presence bit then stays set.

Not checked
-----------

- Flush before a core reset (the second review's flush case) is not in either model. The flush is a walk of eviction
  jobs, which the models check one at a time, but the walk against reads that arrive during it is unchecked.
- The double-error install with all groups (M3) is not modelled.
- Both models have one set and two groups. Cases that need three groups or a second set, such as a recall of two
  holders or a BISnp that waits on a job of another set, are unchecked.
