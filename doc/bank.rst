Ilex-DIR bank micro-architecture
================================

The bank ``ilex_bank`` holds 256 sets of eight directory ways, the tracker of its reads and the pipeline that serves
both. It starts one operation every two cycles: a host read, a BISnp, a replay, a completion update, a flush step or an
injection, plus one extra cycle (a scrub) when a lookup finds an ECC error. Its ports are those of the partition notes
(Ilex-DIR partition ports, Bank), unchanged. Every output comes from a flop, and every input goes to a flop or to a match
port compare that ends in a flop.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``dir_way`` (8)
     - One ``ilex_sram_256x64``, the tag compare, the syndrome and correction (``dir_ecc_dec``), the register of the
       corrected entry, and the write word formed beside the SRAM
   * - ``bank_pipe``
     - Match port candidates, arbitration, operation registers, the decision, the write enables and the ``mr_``,
       ``br_`` and ``sj_`` outputs
   * - ``tracker``
     - ``TRACKER_DEPTH`` entries, the two match ports, parked BISnps, retirement, the payload file
       (``ilex_rf_128x64``), the DRS order queue and the replay fetch
   * - ``bank_queues``
     - Host-read queue, BISnp queue, BISnp wait table and the replay register
   * - ``job_slots``
     - The 16 job slots and their completion updates
   * - ``victim_select``
     - Lowest invalid way, else an LFSR pick among eligible ways
   * - ``dir_init``, ``dir_flush``
     - The clear after reset and the flush walk
   * - ``bank_counters``
     - ``st_ops``, ECC counts and events, and the count of ways in S, A or T
   * - ``dir_ecc_enc``, ``dir_ecc_dec``, ``bank_fifo``, ``bank_pick``
     - SEC-DED encoder and decoder, the queue used for the host-read, BISnp, DRS and M2S Req queues, and the
       lowest-index pick (prefix OR, logarithmic depth) used for free entries, retirements, replays and job slots

Pipeline
--------

An operation takes three cycles of the bank, and a new one can start every second cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registered at its end
   * - Match
     - Port A (reads) compares its candidate's line and set with every valid entry. Port B (BISnps) compares its
       candidate's line. The wait table compares the port B candidate's set with its entries.
     - Match vectors, the candidates and which source each port holds
   * - Arbitration
     - A BISnp on port B that meets a read in flight is parked, or goes to the wait table. The slot goes to a completion
       update, then an injection, then the replay register, then a flush step, then host reads and BISnps in turn. The
       winner drives the set address to all eight SRAMs.
     - SRAM read, operation registers, the two fill words, the tracker entry to allocate and the free job slot
   * - Lookup
     - Tags are compared on the raw SRAM data beside the eight syndromes. Each way forms its write word from its own
       data, or takes a fill word. The decision sets the eight write enables.
     - SRAM write, tracker update, payload file write, M2S Req queue, BIRsp request flop, ``sj_`` flops, job slot,
       wait table
   * - Fix (after an error only)
     - The decision is taken again from the corrected entries of the set.
     - The decision's write, the scrubbed ways, poisoned ways, and all the lookup's outputs

Match runs in every cycle. Arbitration is allowed in any cycle with no lookup or fix in progress, so an idle bank
arbitrates in the cycle after a candidate arrives. A BISnp that parks or goes to the wait table takes no slot, and the
next cycle may then arbitrate again. The match registered beside such a BISnp is dropped, because it belongs to the BISnp
that left.

Port A takes, in this order: the pending completion update's set (to wake reads waiting on it), a replayed read, the
flush walk's set, and the host-read queue head. Port B takes a replayed BISnp, else the BISnp queue head, else the BISnp
arriving on ``bq_`` when its queue is empty. A queue head is matched only while no replay of its kind holds the port.

Registered matches are used with the live state of the entries, so a retirement after the match only removes hits, and a
change of phase (such as a replayed read sending its MemRd on the match edge) is seen at once. The entry allocated on the
match edge is compared alone in the arbitration cycle, against its registered address, way and phase. This covers both
the newest allocation and a replayed read that sends its MemRd on the match edge (finding P1 of the Ilex-DIR protocol
model).

BISnp miss latency
~~~~~~~~~~~~~~~~~~

A BISnp that arrives on ``bq_`` at an idle bank is compared on port B in its arrival cycle (cycle 4 of the
specification's table), arbitrated and read in cycle 5, decided into the BIRsp request flop in cycle 6 and moved to the
``br_`` flop in cycle 7, so ``br_valid`` is first sampled high on the fourth edge after the edge that took
``bq_valid``. A corrected error adds one cycle.

Tracker
-------

Each entry holds its line address, its phase, its way, the group's earlier presence bit, its wait, a parked BISnp and
its conflict flags. The payload file holds the rest.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``phase``
     - Waiting (no MemRd), MemRd out, Cmp arrived, ``hrsp_`` taken
   * - ``tail``
     - Newest entry of its line. A new read of a line that has entries waits on the tail and becomes the tail.
   * - ``waiting``, ``wait_kind``, ``wait_index``
     - Waiting on an entry's retirement, on its set, or on any completion update (job slot busy)
   * - ``replay``
     - Woken, in the replay queue
   * - ``way``, ``has_way``
     - Way named by the read's MemRd, for the mask of ways with a read in flight
   * - ``prior``
     - The group's presence bit before the lookup that sent the MemRd
   * - ``parked``, ``opcode``, ``tag``
     - A BISnp held in the entry
   * - ``ack_wait``
     - A BIConflict from this entry is waiting for its BIConflictAck. Set by each park with a conflict.
   * - ``release``, ``fetched``, ``keep``
     - The parked BISnp is released (``keep`` for an early conflict), or already fetched into the replay register

Payload file word: bits 9 to 0 host tag, 14 to 10 group, 15 RdOwn, 55 to 16 line address, 63 to 56 zero. Replays read
their line address here, so the entries need no address mux.

An entry retires when its ``hrsp_`` has been taken (which follows its Cmp), no BIConflictAck is outstanding and no
BISnp is held in it. One entry retires per cycle, lowest index first. Its index and set are broadcast in the next cycle.

Parked BISnps
~~~~~~~~~~~~~

- MemRd out: the BISnp parks and its BIConflict is queued on M2S Req with the entry's index.
- Cmp arrived: the BISnp parks with no BIConflict.
- BIConflictAck while the phase is still MemRd out (early conflict): the BISnp is released at once with ``keep``. It
  replays ignoring its own entry, leaves the group out of its targets unless ``prior`` is set, and the group keeps its
  bit in the final state.
- Otherwise the BISnp is released by the ``hrsp_`` handshake, or by the BIConflictAck when that comes after the
  handshake. It replays with the group among the targets.

A released BISnp leaves its entry at its own arbitration, whatever it does next, and the entry can then retire. A second
BISnp of the line that finds a BISnp held in an entry goes to the wait table.

A BISnp released with ``keep`` that then waits in the wait table stores its entry index, ``keep``, ``prior`` and group
in its table entry, and its replay from the table uses them as a tracker replay would. Without them it would park on its
own read again and send a second BIConflict. Its entry cannot retire meanwhile, because the device holds the read's Cmp
until the BISnp is answered. A BISnp released without ``keep`` ignores no entry once it has waited, because its entry
may retire and be reused by a later read of the line, which it must then meet.

Waits and wake-ups
------------------

.. list-table::
   :header-rows: 1

   * - Waiter
     - Cause
     - Woken by
   * - Read
     - Another entry of its line (new reads only)
     - Retirement of that entry
   * - Read
     - Line in state T, its own recall or eviction, no way free, the line of an open all-group snoop, or a lost job in
       its set
     - A completion update of its set (at its arbitration) or a retirement in its set
   * - Read
     - Recall or eviction needed while every job slot is busy
     - Any completion update
   * - BISnp (wait table)
     - Line in state T, a lost job in its set, an earlier BISnp of its line held in an entry or in the table, or (from
       the queue) an earlier BISnp of its set in the table
     - A completion update of its set, or a BISnp of its set that leaves (answered or given a job)
   * - BISnp (wait table)
     - Job needed while every job slot is busy
     - Any completion update

A read whose decision is to wait, while the event that would release it is broadcast in the lookup cycle (or was
broadcast during an errored lookup), goes straight to the replay queue instead. This covers a blocking entry that
retires between the match edge and the allocation edge.

A replayed read never waits on an entry of its own line: it is the oldest read of its line, since every newer one waits
on it through the tail. A re-wait raises no event, so waits cannot loop.

Replays go through the replay register, one at a time. Tracker replays (reads and released BISnps, lowest index first)
read the payload file in the cycle before the register loads, and give way to the DRS payload reads. Wait-table replays
load the register directly, oldest first among the woken entries that no earlier entry of their line holds back.

Each table entry records the entries of its line that arrived before it. A BISnp from the queue arrived after every
entry of its line. A BISnp released from a tracker entry arrived before all of them, because they waited while it was
parked, so it is inserted ahead of them. A woken entry stays in the table while an earlier entry of its line is there,
and a table replay that finds one on port B (inserted while the replay sat in the register) waits again. With the
queue's wait behind an earlier BISnp of its set and every wait behind a parked BISnp, BISnps of one line keep their
arrival order through the queue, the table, the replay register and the tracker.

Directory decisions
-------------------

Host read, in order:

#. A new read that hits an entry of its line waits on the tail entry.
#. A line in state T, the line of the open all-group snoop, or any line of a set with a lost job (see ECC) waits on
   its set.
#. A hit in S or A with other groups named, for RdOwn or in state A: the way is marked T and a recall job goes out
   (eviction kind, SnpInv, targets the other groups). The read waits on its set. The completion update keeps the way's
   state and clears only the recalled bits.
#. A hit in S or A: the group's bit is set, the state becomes A for RdOwn or when it was A, else S, and the MemRd goes
   out.
#. A miss in a set with a poisoned way and an invalid way: the lowest invalid way is written as T, held by all 24
   groups, and a recall of the other 23 goes out. The read waits on its set.
#. A miss with an invalid way: the lowest invalid way is filled and the MemRd goes out.
#. A miss in a full set: an LFSR choice among ways in S or A with no read in flight is marked T, and its eviction job
   goes out. The read waits on its set.
#. Otherwise the read waits on its set.

A job that finds every slot busy makes the read wait for any completion update instead.

BISnp, in order: a line in T (or the open all-group snoop's line, or any line of a set with a lost job) waits; a hit whose targets are empty gets BIRspI and
no write; a hit in S with BISnpCur or BISnpData gets BIRspS; a hit gets a job (the way is marked T); a miss in a set
with a poisoned way gets a job to all 24 groups with no way and no final state, one such job at a time; any other miss
gets BIRspI.

Completion update: the slot is freed and the waiters are woken at its arbitration, and the final state is written at its
lookup. The engine reports the targets' state, so the bank adds the kept group's bit, and a line left with no group is
written invalid. A kept group leaves the state A when the state was A at the job's start or the engine reports A, else S.

ECC
---

The entry is tag (29 to 0), state (32 to 30), presence (56 to 33) and check bits (63 to 57): a Hamming code over the 57
data bits at the codeword positions that are not powers of two, and an overall parity bit. The check bits of a modified
entry are the old check bits plus the code of the changed state and presence bits. Fill words are encoded in the
arbitration cycle.

- Any error in any way of the set holds every write and output of the lookup. The corrected entries and error flags
  are registered, and the fix cycle decides from them. It writes the decision, rewrites each single-error way with its
  corrected entry, and writes each double-error way as poisoned (tag 0, state 7, no groups).
- A double error in the way of a live job erases its state T. The fix cycle compares the poisoned ways with the ways
  that the set's live jobs own, and marks each such job slot as lost. Until a lost job's completion update, every read
  and BISnp of its set waits, the fix cycle's own decision included, and the completion update leaves the poisoned way
  as it is.
- The fix cycle counts as one operation (a scrub). The counters add every single and double error of the set, and
  ``st_ecc_event`` reports one error per lookup: a double one ahead of a single one, then the highest way.
- An injection reads the set and writes the chosen way back with bit 0 (and bit 1 for a double) inverted and the check
  bits unchanged. It takes no notice of errors in the set.

Flush
-----

``cmd_flush`` starts a walk of the 256 sets. A step is an operation on the walk's set, which needs a free job slot to
win arbitration. It sends one eviction job for the lowest way in S or A with no read in flight, and moves to the next set
once every such way has been sent. A way in T that the walk did not send, or a way whose read is still in flight, holds
the walk until the next completion update or retirement. ``st_flush_busy`` falls after the last set. ``st_dir_empty`` is
a count of ways in S, A or T, updated from every write.

Queues and tables
-----------------

.. list-table::
   :header-rows: 1

   * - Queue or table
     - Depth
     - Flow control
   * - Host-read queue
     - 8
     - ``hq_credit`` at each dequeue
   * - BISnp queue
     - 8
     - ``bq_credit`` at each dequeue, including a park or a move to the wait table
   * - BISnp wait table
     - 8
     - A queue BISnp needs two free entries, so that one is always spare for a released BISnp, which reserves it from
       its fetch
   * - Replay register
     - 1
     - Loads only when empty
   * - DRS order queue
     - 8
     - At most 8 DRS outstanding (partition notes)
   * - M2S Req queue
     - 2
     - A park with a BIConflict needs one free entry, and a read needs one after it. 4 credits toward the top.
   * - BIRsp request flop
     - 1
     - A BISnp wins arbitration only if the flop is empty or drains in that cycle. 4 credits toward the top.
   * - Job slots
     - 16
     - The slot is the credit. ``sj_`` has no back-pressure.

Clocks, resets and scan
-----------------------

Clock gates (``ilex_clock_gate``, test enable on ``scan_en``) cover the line address, lookup result and parked BISnp of
each tracker entry, every queue and wait-table entry, the job slots, the replay register, the corrected entry of each
way, the operation and fill registers, and the ``mr_`` and ``sj_`` data flops. Every gate's enable includes ``!rst_n``.
Control flops have a synchronous reset. ``dir_init`` writes zero, a valid code word of an invalid entry, to all eight
ways of one set per cycle after reset, and no queue is served until ``st_init_done``. ``scan_out`` is tied low until the
chains are stitched.

Timing structure
----------------

- Match broadcast: the candidate is a two-level mux of flops (or the ``bq_`` input) that drives 40 bits into both ports
  of every entry. Each entry's compare ends in a flop, and the hit is combined with live state only in the next cycle.
- Write enables: raw SRAM data, a 2:1 mux with the corrected register, the 30-bit tag compare and the state decode stay
  inside the way. Each way has its own copy of the fix-cycle flag, which selects that mux. Only hit, state class,
  error and a few flags per way reach the decision, and only the eight enables go back. The syndromes run beside the
  compare and join as one error flag at the last gate of each enable.
- The way's write word depends on its own data and on operation registers, except the choice of the poisoned fill word
  (one global flag) and, in the fix cycle only, whether the way is the decision's target.

Decisions
---------

- A valid entry always names a group, because a completion update that leaves no group writes the way invalid. A hit
  with no group therefore occurs only on an early conflict, which is answered BIRspI with no write, as the Ilex-DIR
  protocol model decides. There is no separate invalidation path.
- The all-group snoop of a poisoned set marks no way, so its line is held in one register of ``job_slots``. Reads and
  BISnps of that line wait, and a second such BISnp waits for a job slot until the first one ends.
- A read that must install a line held by all groups in a poisoned set does so only with a free job slot, and otherwise
  waits for a completion update. A BISnp in between misses and snoops all groups, with the same targets.
- A set whose eight ways are all poisoned can install no line, so a read that misses it waits until a core reset.
- The flush waits for ways with a read in flight rather than evicting them.

Known limits
------------

- A double error in the state bits of a way can leave the count behind ``st_dir_empty`` off by one, because the old
  state of a poisoned way is read from the corrupted word.
- Replays go one at a time through one register, so at most every second slot serves a replay.
- A queue BISnp that finds an earlier BISnp of its set in the wait table waits behind it, even for another line.
- A lost job holds every line of its set, not only its own, since the poisoned way no longer gives its tag.
