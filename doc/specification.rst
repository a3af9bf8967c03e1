Ilex-DIR specification
======================

Ilex-DIR is the CXL 3 back-invalidate directory slice of one CXL root port. It records which of 24 host caching-agent
groups may hold each line of the fabric memory window. Host reads pass through the slice to the device as M2S MemRd and
leave their group in the directory. A BISnp from the device is looked up and answered either at once or after a snoop of
exactly the groups that the directory names. The slice is built in ASAP7 for a core clock of 1.05 GHz (952 ps).

What the slice shows at its pins and registers is given in the interface notes (Ilex-DIR interface), and the ports of
the partitions in the partition notes (Ilex-DIR partition ports). This document gives the design behind them, its rules
and its budgets. All figures here are estimates until a run is named beside them.

Levels
------

We build the slice as three levels. Four copies of one hardened bank and one hardened snoop engine are placed in a top
that holds the crossbar, the CXL.mem and host ports and the APB registers.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros
   * - bank partition
     - ``ilex_bank``
     - ``u_bank0`` to ``u_bank3``
     - 58,000 each
     - 8 x ``fakeram_256x64``, 1 x ``fakeregfile_128x64``
   * - snoop partition
     - ``ilex_snoop``
     - ``u_snoop``
     - 35,000
     - 2 x ``fakeram7_64x256``
   * - top
     - ``ilex_dir``
     -
     - 25,000
     - none

The four banks come from one netlist. The sizing parameter is ``TRACKER_DEPTH``, the tracker entries of each bank. We
planned 96 and accept 24 to 128. It is set to 84, the value whose slice total comes nearest 290,000 placed cells by
the counts of the routed layouts at 86 entries (run record tracker_depth). A tracker entry is held from the lookup
that allocates it until its read retires, so the slice holds at most 4 x ``TRACKER_DEPTH`` reads (336 at 84),
waiting reads included.

Names used throughout:

- Clocks ``clk`` (core, 952 ps) and ``pclk`` (APB, 10 ns, asynchronous to ``clk``). Partitions have ``clk`` only.
- Modes ``func`` and ``shift`` (``scan_en`` high, both clocks at 10 ns).
- Resets ``rst_n`` (core) and ``presetn`` (APB).
- Scan ports ``scan_en``, ``scan_in[N-1:0]`` and ``scan_out[N-1:0]`` at every level.

Data flow
---------

Host reads
~~~~~~~~~~

A host read enters at ``hreq_`` on the east edge. ``host_port`` checks it against the window and the group, and a read
that fails is answered on ``hrsp_`` with status rejected and sends nothing to the device. A read that passes is hashed
to its bank and queued for it in ``bank_xbar``:

- bank = ``addr[1:0] ^ addr[11:10] ^ addr[21:20] ^ addr[31:30]``
- set = ``addr[9:2]``
- directory tag = ``addr[39:10]``

The bank looks the read up, records the group, allocates a tracker entry and emits a MemRd. The top arbitrates the four
banks' MemRd and BIConflict messages onto ``m2s_req_`` on the west edge, with tag ``{bank, tracker index}``.

The device answers with one DRS beat and one NDR Cmp-S or Cmp-E, in either order. Every NDR message for a bank (Cmp-S,
Cmp-E, BIConflictAck) reaches it on one in-order path, so the bank sees Cmp and BIConflictAck in the order of the link.
``drs_path`` holds the DRS data in the top and tells the bank its index. The bank returns the tracker payload (host tag,
group, exclusive) once the read's Cmp has arrived, and ``drs_path`` sends the line across the strip to ``hrsp_``. The
bank hears of the ``hrsp_`` handshake on ``hd_``.

BISnps
~~~~~~

A BISnp enters at ``s2m_bisnp_`` on the west edge and always goes to its bank, with no window check, so that neither a
window change nor an APB reset can hide a tracked line. The bank answers a BISnp that misses both the directory and the
tracker with an immediate BIRspI on ``br_``. For a directory hit it applies the outcome table below. Where a snoop is
needed it sends a snoop job (address, targets, BISnp opcode and tag) to the snoop engine.

The snoop engine multicasts one ``snp_req_`` beat to the target groups, counts the ``snp_rsp_`` beats, buffers a dirty
line in its two 64x256 SRAMs (one half-line each, addressed by job id), writes it back as M2S RwD with the job id as
tag, waits for the NDR Cmp, and then returns the BIRsp and the completion update to the bank together. The completion
update gives the final state of the targeted groups, and the bank merges it with the bits of groups that were not
targets (a group kept by an early conflict, or a reader whose recall this was). Evictions and recalls use the same path
and end with the completion update alone.

Outcome table
~~~~~~~~~~~~~

The outcome of a BISnp depends on the directory state of its line (interface notes, Directory behaviour). We repeat it
here because the bank and the reference model are written from it.

============  ===================================  ===================================  ==============================
State         BISnpCur                             BISnpData                            BISnpInv
============  ===================================  ===================================  ==============================
not present   BIRspI                               BIRspI                               BIRspI
S             BIRspS                               BIRspS                               SnpInv, then BIRspI
A             SnpCur, then BIRspE                  SnpData, then BIRspS                 SnpInv, then BIRspI
============  ===================================  ===================================  ==============================

The final state written by the completion update:

- After BISnpInv the line leaves the directory, except for a group kept by an early conflict (below).
- After BISnpData the state is S with the same groups.
- After BISnpCur the state and groups are unchanged.
- After an eviction the way is invalid.

A line is "not present" when no valid way of its set holds its tag. A host read that finds its group already named still
sends its MemRd. The state after a read is A for RdOwn, or when it was A, and S otherwise.

Bank pipeline
-------------

A bank starts one operation every two cycles. An operation is one lookup with its update, of whatever kind: a host read,
a BISnp, a replay, a completion update, a scrub, a flush step or an injection. Each way is its own SRAM, so a slot is
one read edge and one write edge of all eight ways. Four banks give the slice two operations per cycle.

Normal operation:

- Match, the cycle before arbitration. The tracker compares two candidates against every valid entry on its two match
  ports and registers the match vectors. The read port takes a replayed read ahead of the host-read queue head, and the
  BISnp port takes a replayed BISnp ahead of the BISnp queue head. The read port also compares the set field, which
  gives the mask of ways that have a read in flight. A one-entry compare covers the entry allocated on the same edge,
  and also a replayed read that sends its MemRd on that edge, whose way the mask would otherwise miss (found by the
  pipeline model, rule P1).
- Arbitration. The completion queue wins, then replays, then host reads and BISnps in turn. A BISnp whose registered
  match shows a read with its MemRd out is parked in that entry, and its BIConflict is queued. Parking takes no
  directory slot, so the slot still serves a host read and is not counted as an operation. The chosen operation drives
  the set address, and the SRAMs read at the end of the cycle.
- Lookup. Tags are compared on the raw SRAM data while the eight syndromes are computed beside them. Each way forms its
  own write word beside its SRAM, either from its read data or, for a fill, from the operation's registers, with the
  check bits updated from the changed bits. Only the eight write enables and the error flag cross the bank. The write
  lands at the end of the cycle, together with the tracker allocation and the registered outputs.

The critical paths are the 40-bit broadcast into both match ports and the eight-way fan-in into the write enables. Both
are closed in the RTL and the floorplan, never by a stage added to the BISnp path.

ECC
~~~

Each stored entry is 64 bits: tag in bits 29 to 0, state in bits 32 to 30, presence in bits 56 to 33 and seven SEC-DED
check bits in bits 63 to 57. The reference model uses a Hamming code over the 57 data bits with an overall parity bit.
Any SEC-DED code serves, since only the outcome is seen at the pins.

- Single error. The lookup writes nothing and sends nothing, and registers the corrected entries of the set. The next
  cycle decides from them and writes the scrubbed ways with the decision. A corrected error costs one slot and never
  loops.
- Double error. The way is written as poisoned (state code 7). It is never allocated and never chosen as a victim until
  a core reset. A BISnp that misses the good ways of that set snoops all 24 groups with the opcode that state A gives,
  and its final state is not recorded. When the poisoned way belonged to a line with a snoop or eviction in progress,
  every read and BISnp of that set waits until the job's completion update, which leaves the way poisoned.
- A read whose line misses the good ways of a set with a poisoned way is installed with all 24 presence bits in state A,
  because the lost entry may have named its line. The recall rule then snoops the other 23 groups before the MemRd.
- Every error is counted once (``ECC_COUNTn``), at the first lookup of its set after the fault. When one lookup finds
  several, ``ECC_LOG`` takes a double error ahead of a single one, and then the highest way. When two banks log in the
  same cycle, it keeps the lower bank.

Protocol rules
--------------

The rules below are checked by the message model and the pipeline model (Ilex-DIR protocol model), and each
counterexample they find becomes a test. Both models pass at both of their sizes (runs ``messages_line``,
``messages_set``, ``pipeline_line`` and ``pipeline_set``), and each rule turned off gives its counterexample. The
choices that the models had to make are part of this specification (Ilex-DIR protocol model, Decisions). The main ones:

- A tracker entry keeps one flag for an outstanding BIConflictAck, which every park sets and the ack clears, so an entry
  can send more than one BIConflict in its life.
- An early-conflict BISnp with no targets left after the requesting group is left out is answered BIRspI at once, and
  the kept group keeps the state that its read set.
- A BISnp that meets a read whose Cmp has arrived is held in that read's entry without a BIConflict and replays at its
  retirement. A park decision takes the Cmp bit as it stood at the start of the arbitration cycle.
- A new read waits on any valid entry of its line, and a replayed read only on one with its MemRd out.
- A read or BISnp that needs a job while the bank has no free job slot waits for the next completion update.

Reads
~~~~~

- A bank holds at most one read per line with its MemRd out. Reads of one line leave in the order of acceptance.
- A read sets its group's presence bit and the state at the lookup that sends its MemRd. Its tracker entry saves the
  group's presence bit as it was before that lookup.
- A read whose line is named for another group in a way that conflicts with it first recalls the line from those groups
  and waits. RdOwn conflicts with any other group, and RdShared with another group while the state is A. The recall goes
  to the snoop engine as an eviction job (SnpInv to the conflicting groups, no BIRsp). At its completion update the bank
  clears only those groups' bits, keeps the reader's own bit, and frees the way if no bit is left. The read then
  replays. Without the recall, the device could grant a line exclusive to one group while another still held a copy.
- A RdShared is answered shared even when the device sends Cmp-E, because the directory records S for it. Only a RdOwn
  with Cmp-E is answered exclusive.
- A read that must wait takes a tracker entry in a waiting state and re-enters through the replay queue on the event
  that frees it. It waits for another read of its line (released by that read's retirement), for a transient line or its
  own recall (released by the completion update of its set), or for a free way (released by a retirement or a completion
  update in its set). No request waits at a queue head, so one bank never stalls the shared ports.
- A read whose line misses takes an invalid way of its set. In a full set it marks a victim and sends an eviction job.
  The victim is an LFSR choice among ways that are stable (S or A) and have no read in flight. With no such way the read
  waits. No entry is overwritten before its holders have been snooped.
- A retirement is compared with the registered match vectors up to and including the allocation edge. A read whose
  blocking entry has retired in that window goes straight to the replay queue instead of waiting. The same holds for a
  BISnp that would wait on a retired entry.
- An entry waiting for an event of its set is written at the end of the lookup that decided the wait, before the next
  slot's lookup, so a completion update of that set cannot pass it unseen.

Retirement
~~~~~~~~~~

A tracker entry retires, and its index becomes free, only when all of these have happened:

- its ``hrsp_`` handshake at the pins, which implies its Cmp because the slice holds DRS until Cmp,
- the BIConflictAck of every BIConflict sent from the entry.

An entry can send more than one BIConflict in its life, because after an early conflict the device may send another
BISnp of the line before it serves the held MemRd, and that BISnp parks on the same entry. The entry keeps one flag for
an outstanding BIConflictAck, which a park sets and the ack clears. A late Cmp or BIConflictAck therefore always finds
the entry it belongs to. A Cmp or BIConflictAck for an index with no entry is dropped.

BISnp against a read in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- MemRd sent, Cmp not arrived. The BISnp is parked in the entry and BIConflict is sent with the entry's tag.

  - If the read's Cmp reaches the bank before the BIConflictAck (late conflict), the BISnp is ordered after the read.
    It waits for the ``hrsp_`` handshake and replays with the requesting group among the targets.
  - If the BIConflictAck comes first (early conflict), the BISnp is ordered before the read and replays at once. It
    leaves the requesting group out of the targets unless the saved earlier presence bit was set, in which case the
    group is snooped too. In both cases the group keeps its new presence bit and the state that its read set (A for a
    RdOwn, even after BISnpData), and the replayed BISnp ignores the entry it was ordered before. If no target is
    left, the BISnp is answered BIRspI at once, whatever its opcode, and the entry stays as the read set it. These
    rules still hold when the replayed BISnp has to wait in the BISnp wait table, so it sends no second BIConflict.

- Cmp already arrived. No BIConflict is sent. The BISnp waits for the ``hrsp_`` handshake and replays with the group
  included.
- A BISnp whose line is transient (state T) waits in the bank's BISnp wait table and replays on the completion update of
  its set. BISnps of one line are answered in arrival order, so a BISnp that finds an earlier BISnp of its line parked
  or waiting queues behind it.

These rules rest on the following assumptions about the host and the device, which the message model also makes:

- The host answers a snoop without waiting for its own outstanding read, from what it holds at that moment.
- The host mesh delivers an ``hrsp_`` beat and a later ``snp_req_`` beat to the same group in that order (an integration
  requirement, stated in the interface notes).
- A group may drop a clean line silently, and its presence bit then stays set. It never drops a modified line without a
  snoop, because the slice has no write request.
- The device holds a MemRd while a BISnp of its line is outstanding, sends BIConflictAck behind any Cmp it has sent for
  the read, and answers MetaValue S with Cmp-E only when it records the host as holding nothing.

Credits and progress
~~~~~~~~~~~~~~~~~~~~

- The bank sends a snoop job only into a free job slot of its own (16 per bank). A slot is free again at its completion
  update.
- Completion updates win arbitration and need no credit, so they always make progress and free the events that replays
  wait for.
- Every other channel between the top and a partition either has credits or is taken in the cycle it arrives (partition
  notes).

Flush
~~~~~

``CMD[0]`` is taken only while the window is disabled in the core. Each bank then walks its 256 sets and sends an
eviction job for every valid way, waiting on transient ways and on job slots as a read would. The flush steps are
operations. The idle bit in ``STATUS`` needs an empty directory as well as no tracker entry, job, queue entry or tag
outstanding. A read accepted before the window was disabled can still install a line after the walk has passed its set.
Software then finds the flush ended and idle clear, and flushes again.

A poisoned way has lost its line, so the flush cannot snoop its holders. After an uncorrected error (``ECC_LOG[1]``), a
core reset loses that line's record, and software must have the hosts drop the set's lines first.

BISnp miss latency
------------------

A BISnp that misses both the directory and the tracker, on an otherwise idle slice, returns its BIRsp within 10 cycles,
pin to pin. We use nine, and ten when its lookup corrects an ECC error.

=====  =====================  =====================================================
Cycle  Where                  Register at the end of the cycle
=====  =====================  =====================================================
1      top, west column       ``s2m_bisnp_`` port flop (the transfer edge)
2      top, west column       per-bank BISnp queue entry, after the hash
3      top strip              repeater flop in front of the bank
4      bank                   BISnp queue entry with its registered match vector
5      bank                   arbitration, SRAM read
6      bank                   compare and decision, BIRsp request flop
7      bank                   ``br_`` output flop at the bank edge
8      top strip              BIRsp return queue entry under the bank
9      top, west column       arbitration into the ``m2s_birsp_`` port register
=====  =====================  =====================================================

The testbench counts the latency as the number of ``clk`` edges after the edge that transferred the BISnp up to and
including the first edge that samples ``m2s_birsp_valid`` high. The table gives nine.

Snoop engine and jobs
---------------------

The engine has 64 jobs, 16 per bank, with id ``{bank, slot}``. The count comes from the dirty buffer, whose two 64x256
SRAMs give 64 full lines, and a job needs at most one line because only one group can return dirty data for a line.

We check the count against the round trips. We size for a host snoop answer within 40 cycles of ``snp_req_`` and a
device Cmp within 100 cycles of the RwD. These are our assumptions for the system, and the testbench's agents answer
faster.

======================  =============  ==============================================
Job                     Life (cycles)  Jobs a bank can start per cycle with 16 slots
======================  =============  ==============================================
clean (no writeback)    about 60       16 / 60 = 0.27
dirty (with writeback)  about 160      16 / 160 = 0.10
======================  =============  ==============================================

Each job, whether a BISnp snoop, an eviction or a read's recall, costs two slots in its bank (the lookup that starts it
and the completion update), so a bank starts at most 0.25 jobs per cycle. Clean jobs never run out of slots. Dirty jobs
run out above 0.10 per bank per cycle, which is 20% of the bank's slots. The sustained workload starts about 0.1 jobs
per bank per cycle (11,030 snoop requests in its 26,139 cycles, run ``ilex_dir_signoff_6``). At the system's round
trips, with about a third of the jobs dirty, the mean life is about 90 cycles, so about 10 of the 16 slots are busy,
and the slots run out only above 16 / 90 = 0.18 jobs per bank per cycle. The ``snp_rsp_`` port takes one response per cycle, so a job that
targets every group holds it for 24 cycles.

Reads in flight are checked the same way. At 1.2 reads per cycle and a device read round trip of 200 cycles plus about
20 in the slice, 264 reads are in flight against 336 entries at 84. At the bottom of the range (24, 96 entries) the
slice keeps the same rate only for a device round trip of about 60 cycles.

Memories
--------

All 38 macros have only a typical timing view and take a 10% derate. Their pins are on the left edge on M4, they block
M1 to M4, and M5 and M6 cross them. They are placed only in R0, MY, MX or R180. The project has its own simulation model
of each behind the wrappers ``ilex_sram_256x64``, ``ilex_rf_128x64`` and ``ilex_sram_64x256``.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Power (estimate)
   * - Directory ways, 256 sets of one 64-bit entry
     - ``fakeram_256x64``
     - 32
     - 16.72 x 42.00
     - 4 mW
   * - Tracker payload (host tag, group, opcode), ``rclk`` and ``wclk`` on ``clk``
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.60
     - 3 mW
   * - Dirty line buffer, one 256-bit half each
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.80
     - 6 mW

Floorplan
---------

The outline is 2:1 landscape. The four banks stand in one row, all in R0, with the snoop engine at the east end of the
row. A strip of top logic runs under the row from the west edge to the east edge and carries every east-west wire: the
DRS data east, the RwD data west, and the requests, jobs and responses between the ports, the banks and the snoop
engine. Every bank has its pins on its south edge, facing the strip. The CXL.mem port flops stand in a west column,
``hreq_`` and ``hrsp_`` at the east end of the strip, ``snp_`` at the east edge of the snoop engine, APB on the north
edge above the channel between ``u_bank0`` and ``u_bank1``, and clock, resets and scan on the south edge with ``clk`` at
the centre.

Outline derivation
~~~~~~~~~~~~~~~~~~

These are first estimates from the plan's cell counts. We take 0.15 um2 as the mean placed cell area (ASAP7, flop-heavy
logic), and the flow engineers replace it with the first synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Result
   * - Bank macros
     - 8 x 16.72 x 42.00 + 8.36 x 33.60
     - 5,900 um2
   * - Bank logic
     - 58,000 x 0.15 um2 at 62%, plus 800 um2 of macro halos
     - 14,800 um2
   * - Bank outline
     - four ways (168 um) over a 38 um south band that holds the register file and tracker, and the width from the area
     - 100 x 206 um
   * - Snoop engine
     - 2 x 33.25 x 46.80 macros, 400 um2 halos, 35,000 x 0.15 um2 at 64%, at the row height
     - 57 x 206 um
   * - Row
     - 4 x 100 + 57 + 4 channels of 12 um
     - 505 um
   * - Height
     - 4 um north margin + 206 row + 60 strip + 4 um south margin
     - 274 um
   * - Width for 2:1
     - 2 x 274, giving a 33 um west column and a 10 um east column
     - 548 um
   * - Die
     - 548 x 274
     - 150,152 um2

The snoop engine comes out at 57 um against the plan's 51 um because we use one cell area for both partitions. Once
synthesis has counted the cells, the row, the strip height and the port columns are sized again to keep exactly 2:1, and
the resulting outline is locked on ``die_area_um2`` at RTL freeze.

The first floorplans have replaced these estimates. The partitions are sized from their netlists at the stated
utilization, with flops counted as the scan flops that replace them.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - First floorplan
     - Run
   * - Bank
     - 100 x 206 um
     - 114.912 x 206.28 um
     - ``ilex_bank_place_3``
   * - Snoop engine
     - 57 x 206 um
     - 60.048 x 206.28 um
     - ``ilex_dir_place_1``
   * - Channels
     - 12 um
     - 10.368 um
     - ``ilex_dir_place_1``
   * - Row
     - 505 um
     - 561.17 um, with 15 um port columns
     - ``ilex_dir_place_1``
   * - Outline
     - 548 x 274 um
     - 591.30 x 295.65 um
     - ``ilex_dir_place_1``
   * - Strip
     - 60 um
     - 89.37 um
     - ``ilex_dir_place_1``

The wider banks make the row, not the strip, set the 2:1 outline, so the strip has more height than its wires need.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline below follows from the frozen RTL (``TRACKER_DEPTH`` 84, 16-entry per-bank queues in the top) and is
the one that the flow builds. Each partition's core is 204.12 um tall, the height of four ways and the south band,
with a 1.08 um margin on every side. Its width is the cell area, macros included and flops counted as the scan flops
that replace them, over the starting utilization and the core height, rounded up to 0.432 um, the step where the
0.054 um sites and the 0.048 um M5 tracks meet.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Result
   * - Bank
     - 13,965.1 um2 / 0.63 / 204.12 um = 108.59 um, rounded to 108.864 um, plus 2 x 1.08 um
     - 111.024 x 206.28 um
   * - Snoop engine
     - 8,372.1 um2 / 0.64 / 204.12 um = 64.09 um, rounded to 64.368 um, plus 2 x 1.08 um
     - 66.528 x 206.28 um
   * - Row
     - 4 x 111.024 + 66.528 + 4 channels of 10.368 um
     - 552.096 um
   * - Height
     - the larger of the row plus a 60.48 um strip (266.76 um) and half the row plus two 15 um port columns
       (291.05 um), rounded up to whole 0.27 um rows
     - 291.06 um
   * - Outline
     - 2:1, so twice the height
     - 582.12 x 291.06 um (169,432 um2)
   * - Strip
     - height less the row
     - 84.78 um

The bank's core is sized at 63%, not at the 62% that the requirements set: the RTL repairs of the wait table's
order, the early-conflict answer and jobs whose way a double error poisoned added 206 um2 of cells (13,965.1 against
13,758.9 um2), and at 62% the width rounds up to 112.752 um, which widens the row and the outline by 6.9 um. It
measures 62.90%, a miss that the pending list carries as ``utilization_ilex_bank``.

Since the row sets the height, the strip is 24 um taller than its wires first needed, and the port columns are 15.0 um
wide on each side of the row. The bank's figure is that of its floorplan at 84 entries with the wait-table fix, and
the row, height and outline follow from it by the top's floorplan script; the top was not floorplanned at 84 entries
in this round.

Partitions and strip
~~~~~~~~~~~~~~~~~~~~

- Bank. The eight ways stand in two columns of four, the west column in MY and the east one in R0, so that both face a
  central logic region. The tracker, its register file and the queues sit in the south band along the port edge, the
  register file 5.4 um above it, clear of the port cells' wires at its lowest pin. The tracker takes about 2,750 um2 at
  84 entries.
- Snoop engine. Its two SRAMs are stacked and face the logic. ``snp_`` ports come straight from the east edge.
- Strip, at least 60 um. About 1,500 wires cross its middle, 1,084 of them in the two 512-bit buses. M4 (48 nm pitch)
  and M6 (64 nm) give 1,250 and 937 tracks over 60 um. We keep about 85% after the power via stacks, about 1,850, so the
  middle of a 60 um strip is about 80% full. The first floorplan's 89.37 um strip brings that to about 55%. Each 512-bit
  bus has a pipeline flop halfway. The crossbar and repeater flops sit under each bank's port edge.
- Channels between partitions are at most 12 um and hold only buffers and routing. APB reaches ``apb_regs`` down the
  channel between ``u_bank0`` and ``u_bank1``.

Pins by edge
~~~~~~~~~~~~

We place pins on M4 and M6 on the west and east edges and on M5 and M7 on the north and south edges, each on every
second track. That gives about 18 pins per um on an east or west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Room
   * - west
     - ``m2s_req_``, ``m2s_rwd_``, ``m2s_birsp_``, ``s2m_bisnp_``, ``s2m_ndr_``, ``s2m_drs_``
     - 1,221
     - 67 um of the 274 um edge
   * - east
     - ``hreq_``, ``hrsp_`` at the strip's end
     - 589
     - 33 um of the strip's 64 um
   * - east
     - ``snp_req_``, ``snp_rsp_``
     - 600
     - 33 um of the engine's 206 um
   * - north
     - ``apb_``
     - 82
     - over a 12 um channel
   * - south
     - clocks, resets, scan (55 chains)
     - 115
     - on the 548 um edge

Clocking
--------

Insertion
~~~~~~~~~

One balanced top tree from the ``clk`` pin drives the five partition clock pins and the top's own clusters at equal
latency. Insertion from the pin to any flop or macro clock pin must be at most 646 ps at SS.

==========================================  ======
Share                                       ps
==========================================  ======
top tree, ``clk`` pin to partition pins     280
partition tree, pin to any sink             300
reserve                                     66
total                                       646
==========================================  ======

The reserve covers what the shares leave out: the slope of the ``BUFx2`` that drives the ``clk`` pin, the 5% late derate
on the 580 ps of tree (29 ps) and the spread of the five partition pins.

Skew
~~~~

Skew must stay under 60 ps within a partition and under 120 ps across the hierarchy. We divide the 120 ps as follows:

- 60 ps inside a partition (sinks between 240 and 300 ps of its pin, target mean 270 ps),
- 20 ps between the five partition pins,
- 20 ps between the snoop engine's mean and the banks' mean,
- 20 ps for derate between the branches.

The top's own flops are delayed to the partitions' total insertion, at most 580 ps. A bank's ten macro clock pins hang
on its register tree beside the tracker flops, not on a separate macro tree. The layout clocks them ahead of the
bank's registers, in a window 75 to 97 ps below the latest register, since the ways' read paths into the tracker's
clock gates need the earlier clock; the skew within a bank then misses the 60 ps, a miss that the pending list
carries as ``clock_skew/u_bank*``.

Port registers are held to 30 ps of the mean arrival. This matters most at the host ports, whose 300 ps margin (below)
sets setup on one side and hold on the other. A late input flop gains setup and loses hold, and a late output flop loses
setup and gains hold.

Bank clock latency budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The bank SDC takes the top's 280 ps as source latency. The bank's own tree must put every register and macro clock pin
between 240 and 300 ps of the bank's ``clk`` pin. The snoop engine follows the same budget. Flat timing with extracted
parasitics confirms it in all four placements.

Gating and ``pclk``
~~~~~~~~~~~~~~~~~~~~

``pclk`` has its own small tree in the top. Clock gates (``ICGx1``, behind ``ilex_clock_gate``, test enable on
``scan_en``) cover the tracker entries, queues, snoop jobs, data pipelines and APB registers. Every gate's enable
includes its domain's reset, so gated flops take their synchronous reset.

Resets
------

Both resets are active low and asynchronous at their pins. ``reset_sync`` passes each through a two-flop synchronizer
(``ilex_sync``) of its own domain. The ``rst_n`` synchronizer feeds one registered copy for the top and one for each
partition, so the top and the five partitions take the reset on the same edge. A partition may register its copy once
more. Every control flop has a synchronous reset, so every flop can be scanned, and every clock gate in front of flops
with a reset value has the reset in its enable. Data flops behind gates have no reset, because a valid flop or pointer
with its own reset always guards them.

``core_ready`` is high once the core is out of reset and every bank reports its directory cleared. Until then every port
is held not ready and no output is valid. No message or credit crosses between the top and a partition before
``core_ready``, so the one-edge offset of a partition that registers its reset again cannot lose or double a credit.

Core reset alone
~~~~~~~~~~~~~~~~

- The core, the core's copy of the configuration (window disabled), the ECC log, and every tracker entry, queue and job
  are cleared.
- ``dir_init`` then writes all 256 sets of every bank as invalid, one set per cycle, with ``core_ready`` low.
- Only a new write of ``CTRL`` turns the window on again.
- The APB side keeps its registers, except that it clears ``CTRL[0]`` of its copy, so ``CTRL`` reads what the core
  holds. It sees the core reset as ``core_ready`` low, which lasts through the 256-cycle sweep, so even an 8-cycle core
  reset (shorter than one ``pclk`` cycle) is seen. While ``core_ready`` is low, an access to a core register completes
  at once with ``pslverr`` and changes nothing, and a request already waiting ends the same way. The core never takes a
  request while ``core_ready`` is low.

The allowed sequence for a core reset in mid-traffic is: disable the window, flush, wait for ``STATUS`` idle, then
reset. Without it, reads and BISnps in flight are lost and never answered, the directory forgets lines that hosts still
hold (a later BISnp for such a line gets BIRspI), and a late DRS or NDR for an old tag can complete a new read that
reuses the tag. The system must then reset the device's link as well.

APB reset alone
~~~~~~~~~~~~~~~

- The APB pin flops, the APB copy of the configuration (``CTRL``, ``WIN_*``, ``INJECT``) and a waiting request are
  cleared.
- The core keeps its copy of the configuration, so BISnps and reads go on unchanged until the next configuration write,
  which sends the whole configuration again.
- ``STATUS``, ``OPS``, ``ECC_LOG`` and ``ECC_COUNT`` are held in the core and are not cleared.

Crossings under reset
~~~~~~~~~~~~~~~~~~~~~

A core register access crosses on one request and acknowledge pair (top notes, Registers and crossings). The core takes
a configuration write whole in one edge, so neither reset can leave it partly written.

- A ``presetn`` that comes after the core has taken a write but before ``pready`` leaves that write in the core copy. A
  ``presetn`` before that drops the request, and the core never takes it.
- The ``ack`` and ``core_ready`` synchronizers on the APB side are not reset by ``presetn``, so after an APB reset the
  APB side never starts a request while the core still holds ``ack`` from a request that the reset cut.
- A transfer cut by either reset is therefore dropped whole or kept whole.

Minimum lengths
~~~~~~~~~~~~~~~

The pin is sampled within one cycle, so a pulse of N cycles holds the registered copies low for at least N - 1 edges.
Every flop clears on the first reset edge that reaches it, gated flops included, because a gate whose enable holds the
reset opens for that same edge. Pipelines need nothing more, because every control flop is reset directly rather than
through its neighbour.

.. list-table::
   :header-rows: 1

   * - Reset
     - Stages it must clear
     - Needed at the pin
     - Minimum
   * - ``rst_n``
     - synchronizer, registered copy, one edge at every flop, one more where a partition registers its copy again
     - 3 ``clk`` cycles
     - 8 ``clk`` cycles
   * - ``presetn``
     - synchronizer, one edge at every APB flop
     - 2 ``pclk`` cycles
     - 4 ``pclk`` cycles

The minimums leave five ``clk`` edges and two ``pclk`` edges of margin. The crossing to the other domain needs no length
from the pulse, because ``core_ready`` stays low through the sweep and the APB side keeps its ``ack`` synchronizer. The
sweep and the ports that stay not ready follow the end of the core reset, whatever its length.

Scan
----

Scan is mux-D. Every flop is swapped for ``SDFHx1`` after the floorplan, so chains invert through QN. Chains are
stitched by location within each level, one clock domain per chain, at most 1,500 flops each, and no chain ends on a
synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Chains
     - Flops a chain
   * - bank (each, ``TRACKER_DEPTH`` 84)
     - 11,892 (``ilex_bank_synth_1``)
     - 8
     - 1,486 or 1,487 (``ilex_bank_place_3``)
   * - snoop engine
     - 8,606 (``ilex_snoop_synth_1``)
     - 7
     - about 1,230
   * - top, ``clk`` and ``pclk``
     - about 20,650 in all (14,415 in ``ilex_dir_synth_1``, and 6,232 more for the 16-entry per-bank queues)
     - 15 on ``clk``, 1 on ``pclk``
     - about 1,380 on ``clk``

The plan's first estimate of five chains in the snoop engine and five on ``clk`` in the top does not hold these counts,
so the engine needs more chains and the top fifteen ``clk`` chains. All chains come out at top pins, 32 + 7 + 16 = 55
in each direction. A bank at ``TRACKER_DEPTH`` above 97 needs a ninth chain, since an entry adds about 83 flops.

Power
-----

Partitions use M1 to M6, with their supply pins on M6. The top routes signals on M1 to M7, joins the partitions with M7
straps and carries M8 and M9 for power. The static IR-drop limit of 3% per rail is shared because the drops of the
levels add along the path from a bump to a cell:

- 1% inside each partition, from its M6 supply pins to its cells,
- 2% in the top, from the bumps to the partition pins and to its own cells.

The banks draw about 2.2 W/mm2 (about 45 mW a bank, of which 35 mW in its macros). The review's estimate for one source
per bump at 50 um pitch was 3.7% in the top. The drop of a grid fed at points scales roughly as the square of the pitch,
which gives 2.4% at 40 um and 2.0% at 36 um. The M9 straps stand 20 um apart, alternating VDD and VSS, so a bump
of each rail lands on its own strap at the 40 um bound, and each is modelled as three sources on the strap under
its 16 um pad. That estimate lies above the top's 2%, and only the measured drop decides.

Vt mix. SLVT is at most 32% of cells, LVT is unrestricted. Hold buffers stay under 7% of cell area.

Constraints
-----------

SDC files are per level and mode (``constraints/ilex_dir.func.sdc``, ``ilex_dir.shift.sdc``, ``ilex_bank.func.sdc`` and
so on), in ps and fF. They use the mean-arrival helper for port budgets, 5% derates on cells and nets, 10% on the SRAMs,
and 30 ps setup and 8 ps hold uncertainty. The largest minimum delay on every port is zero.

Top port budgets
~~~~~~~~~~~~~~~~

A budget below is what remains inside the slice, counted from the mean clock arrival at the port registers. It is the
period less the external delay and the 30 ps setup uncertainty. The port register may lie 30 ps from the mean, which the
path must also absorb.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - External in / out (ps)
     - Inside, in / out (ps)
   * - ``hreq_``, ``hrsp_``
     - east
     - 620 / 620
     - 302 / 302
   * - ``snp_req_``, ``snp_rsp_``
     - east
     - 475 / 475
     - 447 / 447
   * - ``m2s_*``, ``s2m_*``
     - west
     - 380 / 340
     - 542 / 582
   * - ``apb_`` (``pclk``)
     - north
     - 5,000 / 5,000
     - 4,970 / 4,970
   * - other ports in ``func``
     - south
     - 476 / 476
     - 446 / 446
   * - every port in ``shift`` (10 ns)
     -
     - 5,000 / 5,000
     - 4,970 / 4,970

The loads are 10 fF on host and snoop outputs and 5 fF elsewhere, with a ``BUFx2_ASAP7_75t_L`` driver on every input.

Every top port is registered close to its pin, and no combinational path runs from an input port to an output port. The
one exception is the ready input of an output channel. Each output channel (``hrsp_``, ``snp_req_``, ``m2s_req_``,
``m2s_rwd_``, ``m2s_birsp_``) has two registered entries and an output mux (``ilex_port_out``). The unregistered ready
drives only the full flops and replicated head-select flops beside the pins, so that a beat is never shown twice and the
channel still moves one beat a cycle. At ``hrsp_`` the ready has 302 ps, and its fan-out is the two full flops, the
handshake flop and 34 select copies, each driving at most 16 bits of the mux (top notes, Port registers). The output
side of the same port must fit the select copy's clock-to-output (109 ps), the 16-load fan-out and the mux into the 272
ps that remain after the port register's 30 ps. Input channels keep a registered ready (``ilex_port_in``).

Bank port budgets
~~~~~~~~~~~~~~~~~

Every bank output comes from a flop, and every bank input reaches a flop within a short path, because the strip puts a
repeater flop under the bank's edge on every channel. The bank SDC gives the strip side of each path as the external
delay, counted from the mean arrival at the bank's registers:

- The repeater flop may lie up to 120 ps from that mean, the skew allowed across the hierarchy.
- An input arrives after the repeater's clock-to-output (109 ps for ``SDFHx1`` at SS) and 30 ps of wire and buffer, so
  259 ps after the mean. We round it to 28% of the period, 267 ps, which leaves the bank 655 ps from its pin to a flop,
  setup included.
- An output needs the same 120 ps, the 30 ps of wire and the repeater's 40 ps setup, 190 ps or 20% of the period, which
  leaves the bank 732 ps from a flop's clock to its pin, 623 ps after the flop's own clock-to-output.
- Minimum delays are zero on both sides, since the strip flops are balanced to the partitions' insertion. Hold across
  the boundary is closed in flat timing at SS and FF in all four placements.
- The bank's layout asks 60% of the period on its ``sj_``, ``mr_`` and ``br_`` outputs, whose channels cross the strip
  to registers up to 450 um away; sign-off holds the bank to the 20% above.

The snoop engine takes the same budgets on its strip ports. Its ``snp_`` port flops stand at its east edge, so its
``snp_`` ports carry the top's 475 ps, 25 ps for the top's port buffer and wire, and the same 120 ps of skew, 620 ps
each way.

The layout does not yet give every channel that repeater. Flat timing on ``ilex_dir_route_14`` meets setup and hold on
every path across the partition edges, but the budgets hold on fewer than half of the bank's ports. A snoop job and a
completion update cross the 130 to 450 um between a bank and the snoop engine through one strip register, and the
BIRsp and MemRd outputs go straight into the CXL.mem port's queues at the west column. A second register on those
channels is an RTL change, and on the BIRsp path it would use the tenth cycle of the BISnp miss latency, which the
ECC correction already takes. The miss stands in the pending list as ``flat_budget``.

Modes
~~~~~

``func`` is the main mode. In ``shift`` ``scan_en`` is high and both clocks run at 10 ns, and every port has 5 ns.
Crossings between ``pclk`` and ``clk`` are bounded to one core cycle, and every timing exception carries a written
reason in its SDC.

Figures and their definitions
-----------------------------

Sustained throughput
~~~~~~~~~~~~~~~~~~~~

``FIGURE ops_per_cycle`` is the operations of all four banks per ``clk`` cycle over the measurement window. The limit is
at least 1.95, against a ceiling of 2.0.

- The window starts at least 1,500 cycles after the workload starts and lasts at least 6,000 cycles.
- The testbench reads ``OPS0`` to ``OPS3`` over APB at both ends of the window. It dates each reading at the middle of
  its APB access, which places it within about 16 cycles, and sums the four banks' rates. The error is about 0.5% of the
  figure.
- The counters are checked against the testbench's own count of what it sees at the pins: every read answered with data,
  every BISnp and every snoop job is at least one operation. After the workload drains, the counters must lie between
  that count and three times it, since replays, scrubs and completion updates add operations that the pins do not show.
- The workload keeps every bank's queues non-empty throughout the window, with the mix below.

.. list-table::
   :header-rows: 1

   * - Workload setting
     - Value
   * - Host reads and BISnps
     - offered in every cycle that the agents have room for one
   * - RdOwn share of reads
     - 30%
   * - Reads that reuse a recently used line (hits, conflicts, upgrades)
     - 45%
   * - Lines written by their holder (dirty snoop answers)
     - 20%
   * - Lines dropped silently by their holder
     - 3%
   * - BISnps aimed at lines that hosts hold
     - 35%
   * - RdShared completed with Cmp-E
     - 20%
   * - BIConflictAck ahead of the Cmp
     - 30%
   * - Address pool per bank
     - 32 sets of 48 tags, so that full sets and evictions are common
   * - Device Cmp and DRS delay
     - 2 to 14 cycles
   * - Ready of every output channel
     - 97% of cycles
   * - Bank of each generated read and BISnp
     - the four banks in turn at each port, the line drawn within that bank

The offered load exceeds two slots per cycle. Because each port takes the banks in turn, no bank's full queue holds a
port while the other banks run dry, so every bank stays busy and the figure measures the pipeline, not the stimulus.
With the bank of each request drawn at random, the in-order ports run every bank at the pace of the busiest one, and
the slice gives 1.913 to 1.946 over seeds 1 to 6 (run ``throughput_second``). No goal is set for that order.

BISnp miss latency
~~~~~~~~~~~~~~~~~~

``FIGURE bisnp_miss_latency_cycles`` comes from an uncontended miss test on an idle slice, counted as in the latency
section above. Its limit is 10.

Checked by our own scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization, insertion delay, skew, hold-buffer area, the Vt mix, channel widths, the outline, pin sides, macro
orientation and scan chains are measured by the project's own scripts against the figures above.
