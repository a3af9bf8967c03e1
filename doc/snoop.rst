Snoop engine
============

The snoop engine (``ilex_snoop``) runs up to 64 jobs at once. A job comes from a bank with a line address, a target
vector of host groups and its kind. The engine sends one multicast ``snp_req_`` beat for it, takes one response from
each targeted group, and keeps a dirty line in its buffer. It writes that line back as an RwD and waits for the Cmp.
It then ends the job with a completion update to the bank, together with a BIRsp when the job came from a BISnp. The
ports are those of the Snoop engine section in the partition notes, and the codes are those of ``ilex_pkg``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``snoop_table``
     - Job port flops, the 64 entries (fields and phase), read ports, ``st_busy``
   * - ``snoop_issue``
     - Round-robin choice among jobs waiting to snoop, the ``snp_req_`` port (``ilex_port_out``)
   * - ``snoop_collect``
     - The ``snp_rsp_`` port (``ilex_port_in``), the groups still due and a dirty flag per job, buffer writes
   * - ``dirty_buffer``
     - Two ``ilex_sram_64x256``, the low and high half-line at the job id, shared by writes and reads
   * - ``writeback``
     - Choice among dirty jobs, buffer read, ``wb_`` output flops and credits, ``wc_`` input flops
   * - ``snoop_complete``
     - Choice among finished jobs, ``er_`` and ``cu_`` output flops, BIRsp credits
   * - ``snoop_arbiter``
     - Two-level round-robin over the 64 jobs, used by the three choices above

Job life cycle
--------------

Each entry holds one flop per phase, and a free entry has none set. A job moves through the phases below. Every event
belongs to exactly one phase, so an event never has to be checked against the phase before it is applied.
Assertions in ``snoop_table`` flag a job written into a busy entry, a last response for a job that is not collecting,
and a Cmp for a job that is not waiting for one. They judge only after the engine's first reset, because from a random
start the engine runs for a few cycles before the synchronized reset reaches it.

.. list-table::
   :header-rows: 1

   * - Phase
     - Entered on
     - Left on
   * - issue
     - the job arriving at its port
     - its choice by ``snoop_issue``
   * - collect
     - the choice by ``snoop_issue``
     - its last response
   * - writeback
     - the last response, when any response of the job was dirty
     - its choice by ``writeback``
   * - Cmp wait
     - the choice by ``writeback``
     - ``wc_valid`` with its id
   * - done
     - the last response of a clean job, or the Cmp
     - its choice by ``snoop_complete``, after which the entry is free

The bank may reuse a slot once it has seen that slot's completion update. The entry is free one cycle before the
update leaves, and its fields are read in that cycle, so a new job can never overwrite them early.

Table fields
------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Read by
   * - kind (0 BISnp, 1 eviction)
     - 1
     - the completion choice
   * - snoop opcode, from kind and BISnp opcode
     - 2
     - the snoop request and the outcome
   * - BISnp tag
     - 12
     - the BIRsp
   * - line address (bits 39 to 0)
     - 40
     - the snoop request and the RwD
   * - targets
     - 24
     - the snoop request and the completion's presence
   * - phase (issue, collect, writeback, Cmp wait, done)
     - 5
     - the three choices, ``st_busy``
   * - groups still due, in ``snoop_collect``
     - 24
     - the pending check and the last-response test
   * - dirty, in ``snoop_collect``
     - 1
     - the choice between writeback and done

The fields are written in the cycle after the job reaches its port flops, and each entry's fields sit behind one
clock gate enabled by its write. The bank that owns a slot is the only writer of that entry, so the four job ports
never compete for an entry. The groups still due are loaded with the targets when the entry is written.

Pipeline
--------

The 64-way choices and the 64-way reads do not fit one cycle together, so every choice is registered before the
table is read.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycle 1
     - Cycle 2
     - Cycle 3
   * - Job in
     - ``sj_`` port flops
     - entry written, phase issue
     -
   * - Snoop
     - choice, id held
     - address, targets and opcode read into ``ilex_port_out``
     - ``snp_req_valid`` high
   * - Response
     - ``ilex_port_in`` port flop
     - popped, pending check, group's bit cleared, dirty half-lines written into the SRAMs, id held
     - last response found when no bit is left, phase set
   * - Writeback
     - choice, credit taken
     - SRAM read
     - ``wb_`` flops loaded from the SRAM outputs and the table
   * - Completion
     - choice
     - one-hot choice held, tag, opcode and presence read into ``er_`` and ``cu_`` flops
     - ``cu_valid`` and ``er_valid`` high

Without contention the latencies are as follows, counted from the edge that transfers the input:

- ``snp_req_valid`` rises after the third edge following the ``sj_`` beat.
- For a clean job, ``cu_valid`` rises after the fourth edge following the last response.
- For a dirty job, ``wb_valid`` rises after the fifth edge following the last response, and ``cu_valid`` after the third
  edge following ``wc_valid``.

Each choice takes one job per cycle. The engine takes up to four jobs in a cycle and sends one snoop, takes one
response and ends one job per cycle, so the response port sets the job rate once jobs have more than one target.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Job
     - Snoop opcode
     - BIRsp
     - ``cu_state``
     - ``cu_presence``
   * - eviction
     - SnpInv
     - none
     - I
     - 0
   * - BISnpInv
     - SnpInv
     - BIRspI
     - I
     - 0
   * - BISnpData
     - SnpData
     - BIRspS
     - S
     - the targets
   * - BISnpCur
     - SnpCur
     - BIRspE
     - A
     - the targets

A job from a poisoned-set miss arrives with all 24 targets and is handled like any other. The engine treats every job
of kind 1 the same way, so a bank can send any snoop that invalidates and needs no BIRsp (a recall before a read, for
example) as that kind. ``er_valid`` and
``cu_valid`` rise in the same cycle for a BISnp job. Dirty data from any response is written back before the job ends,
whatever the opcode.

Responses
---------

Each job keeps a vector of the targeted groups that have not answered yet, loaded from the targets when the entry is
written. A response is pending when its job is in the collect phase and the bit of its group is set. The response
clears that bit as it leaves the port FIFO, and in the next cycle the job's collection ends if no bit is left.

A response that is not pending is dropped without effect. It writes nothing into the buffer, changes neither the
vector nor the dirty flag, and ends no job. This covers a group that was not targeted or has already answered, a group
code of 24 or more, and an id whose job is free or in any phase other than collect.

The check has to be made before the buffer write, so it reads the 64 vectors in the cycle that the response leaves
the FIFO. The id and group come from the port flops or the FIFO entry, each is decoded to one-hot, and the 64 x 24
selection is an AND-OR tree in front of the SRAM enables. This is the engine's latest path after synthesis, with about
100 ps to spare by the layout estimate. Only the result of the check is registered for the last-response test. The
clear does not wait for the check, since clearing a bit that is already clear changes nothing, and a dropped dirty
response still waits for the SRAM port like a pending one. This keeps the check off the port's ready and the FIFO
pointers.

Note that the collect phase begins when the snoop is chosen, two cycles or more before its beat is offered at the pins.
A response from a targeted group that arrives in that window is taken. A group cannot answer a snoop that it has not
received, so only a faulty host can send one.

Flow control
------------

- ``snp_req_`` and ``snp_rsp_`` are valid/ready at the pins. The request port has nine copies of its head select, eight
  data bits each, and the response port has a two-entry FIFO behind its port flops, so both run at one beat per cycle.
- ``wb_`` starts with 2 credits and ``er_`` with 4. Each ``wb_credit`` or ``er_credit`` pulse is registered and counts
  from the next cycle.
- A BISnp job is chosen only while a BIRsp credit remains after the one that the job being read may take. BISnp and
  eviction jobs therefore have separate round-robins that take turns, and the credit check acts on the BISnp choice
  once it is made. An eviction never waits for a BIRsp credit.
- The buffer SRAMs have one port. A writeback read has priority, and a dirty response then waits one cycle in the
  response FIFO, which back-pressures ``snp_rsp_`` only when it fills.
- ``snp_rsp_ready`` stays low while ``dir_ready`` is low. The top drives ``dir_ready`` from a flop that rises once every
  bank has cleared its directory after a core reset.

Decisions
---------

- Responses are matched by group, not counted, so that a stray or repeated response can neither end a job early nor
  overwrite its dirty line. The vectors take 1,536 flops, where 5-bit counters took 320.
- The writeback starts after the last response, so a second dirty response for a job simply overwrites the first in
  the buffer and one RwD is sent.
- The arbiter gives the four banks turns, and each bank's 16 jobs turns within the bank. The two levels decide in
  parallel, which keeps the choice near half the depth of a flat 64-way round-robin.
- The completion's presence is cleared through each entry's read select when the snoop was SnpInv, so the 24
  presence bits never wait for the opcode read.
- Clock gates (``ilex_clock_gate``, test enable on ``scan_en``) cover the job port flops, each entry's fields, each
  job's vector of groups still due, each dirty flag and the ``wb_``, ``er_`` and ``cu_`` data flops. Only the
  dirty-flag gates drive flops with a reset, and their enables include the reset. The other gated flops hold data and
  have none. A vector is read only while its job collects, and it is loaded before that.
- Control flops have a synchronous reset on ``rst_n``. After reset every entry is free and both credit counters are
  full.
- The engine has seven scan chains (``scan_in[6:0]``), and ``scan_out`` is tied to 0 until they are stitched.

Known limits
------------

- The BIRsp rate is at most 4 divided by the ``er_`` credit loop in cycles. A loop of five cycles gives 0.8 BISnp jobs
  per cycle.
- After SnpInv the update carries presence 0. Where a BISnp was ordered before a read and snooped the requesting group
  that held the line before its read, that group keeps its presence bit, and the bank must keep it when it applies the
  update.
- A response with a wrong id that names another collecting job, from a group still due for it, is taken for that job.
  It can end that job early and leaves the right one waiting.
- Synthesis gives 9,837 flops, which six chains of at most 1,500 cannot hold. A seventh chain is needed before the
  chains are stitched.
