Where the workload's slots go
=============================

The testbench's ``workload`` run gives 1.879 operations per cycle against the goal of 1.95 (First testbench runs on
the whole slice). We counted, bank by bank and cycle by cycle, what every arbitration cycle did during the
20,000-cycle measurement window, found the cause and tried a fix in a scratch copy. The change is not yet in the RTL.

Method
------

A passive probe was added to a scratch copy of the bench. It samples each bank's pipeline at the falling edge while the
bench's ``measuring`` flag is set. A bank cycle is either the lookup cycle of a slot, an arbitration cycle that starts
an operation, or an idle arbitration cycle, which costs half a slot. Every idle cycle gets one cause, checked in this
order: a BISnp that parked or went to the wait table with no read beside it, a registered candidate held back (M2S Req
room, tracker full, BIRsp credit, wait-table room), a candidate that reached its port after the match edge (replay,
completion update, queue head), a replay waiting on its payload read, and with nothing in the bank: an entry in the
top's per-bank queue waiting for a credit, an entry on its way (top queue or strip repeater), the port head holding
another bank's entry, or nothing offered at all. The probe also sums the occupancy of the bank's and the top's queues.
The build was the bench's own (Verilator 5.046, ``--binary --timing --timescale 1ns/1ps -Wno-fatal``), run with
``+test=workload +period_ns=0.952``. The probe does not change the figure (1.879 with and without it), and the idle
share it finds gives a ceiling of 1.882, which agrees with the figure read over APB.

Where the slots go
------------------

Slot use over the window, four banks together (seed 1, current RTL): 9,696 completion updates, 8,749 read replays,
9,845 host reads, 9,286 BISnps and 54 BISnp replays. Almost half the read lookups (8,700 of 18,594) end in a wait on
their set behind an eviction or a recall, so a new read costs nearly three slots.

Idle arbitration cycles by cause, summed over the four banks (80,000 bank cycles):

.. list-table::
   :header-rows: 1

   * - Cause
     - Current RTL
     - 16-entry top queues
   * - bank queues empty, port head holding another bank's entry
     - 2,119 (2.65%)
     - 789 (0.99%)
   * - entry in the top's queue or strip repeater, not yet in the bank
     - 1,129 (1.41%)
     - 424 (0.53%)
   * - completion update reached port A after the match edge
     - 428 (0.54%)
     - 166 (0.21%)
   * - queue head arrived after the match edge
     - 392 (0.49%)
     - 147 (0.18%)
   * - replay arrived after the match edge
     - 278 (0.35%)
     - 104 (0.13%)
   * - replay payload read in progress
     - 276 (0.35%)
     - 106 (0.13%)
   * - nothing offered for the bank
     - 105 (0.13%)
     - 42 (0.05%)
   * - BISnp parked or sent to the wait table, no read beside it
     - 9 (0.01%)
     - 6 (0.01%)
   * - tracker full, M2S Req room, BIRsp credit, wait-table room, job slots, top credits
     - 0
     - 0
   * - all idle cycles
     - 4,736 (5.92%)
     - 1,784 (2.23%)

The late arrivals in rows three to six are not a pipeline fault of their own. They happen only in a bank that has
already run dry, since a bank with a queued candidate matches it while the previous slot is in its lookup. Parking
costs almost nothing, and no slot was lost to the tracker, credits or job slots. The slot has no fixed phase,
since a bank arbitrates in any cycle that is not a lookup or a fix.

Cause
-----

The banks starve behind the head of the two in-order ports. ``hreq_`` and ``s2m_bisnp_`` each feed the four banks
through one port FIFO, and a head whose bank has no room (2 entries in the top and 8 credits) holds back the entries
for every other bank. Those banks drain their queues meanwhile. With the current RTL both of a bank's queues were empty
in 8.1% to 11.9% of the cycles, and its queues, replay register and completion update all at once in 5.0% to 8.0%. The
mean bank read-queue occupancy was 3.8 to 4.3 of 8.

The workload offers enough at the pins. ``hreq_`` was valid in every cycle of the window and taken in 49%, so the
slice, not the bench, held the reads back. The bench offers a BISnp in about half the cycles where the specification
asks for every cycle (``s2m_bisnp_`` valid 53%, taken 47%). With BISnps offered in every cycle (a scratch override of
the bench) the figure rose only to 1.893, because the BISnp port then blocks in the same way (valid 100%, taken 51%).

Fix
---

The per-bank queues of ``host_port`` and ``cxl_port`` go from 2 to 16 entries (``build/throughput/fix.patch``, two
parameters with a comment each, and the depth table and a sentence in the top notes). The credits toward the banks,
the banks, the protocol and the BISnp path are unchanged. The queue's head is registered as before, so the uncontended
BISnp still takes nine cycles. The patch applies to the checkout with ``git apply --check``.

.. list-table::
   :header-rows: 1

   * - Top per-bank queue depth
     - ``ops_per_cycle``, seed 1
     - seeds 2 to 6
   * - 2 (current RTL)
     - 1.879
     - 1.838, 1.843, 1.856, 1.851, 1.852
   * - 8
     - 1.923
     - not run
   * - 12
     - 1.905
     - 1.895, 1.934 (seeds 2, 3)
   * - 16 read queue, 2 BISnp queue
     - 1.905
     - not run
   * - 16 (proposed)
     - 1.955
     - 1.933, 1.941, 1.907, 1.911, 1.921
   * - 32
     - 1.958
     - 1.954, 1.947, 1.960, 1.973, 1.958

All twelve bench runs pass with the patch applied to a scratch copy. The workload gives 1.955 (was 1.879), the BISnp
miss latency stays at 9 cycles and the corrected-error latency at 10. The counters moved by 44,411 operations against
the bench's 34,300, inside the one-to-three bound::

   FIGURE ops_per_cycle 1.955
   FIGURE bisnp_miss_latency_cycles 9
   bench: worst BISnp miss latency over a corrected error 10 cycles
   bench: test workload seed 1, 26276 cycles, 12271 reads, 0 rejected, 10948 BISnps, 12094 snoops, 60 BIConflicts, 3202 RwDs

Weaknesses and open points
--------------------------

- The margin is thin. Sixteen entries meet the goal only at the bench's own seed. At seeds 2 to 6 the figure lies
  between 1.907 and 1.941 (mean of all six 1.928, against 1.853 with the current RTL). Results also move by about
  0.02 from one depth to the next (8 entries gave more than 12), so the table above is not a smooth curve.
- Thirty-two entries give 1.947 to 1.973 over the six seeds. Beyond that depth the limit is one bank that gets more
  work than it can serve over the whole window. With seed 3 and 32 entries, bank 3's top read queue held 27.9 entries
  on average while the other banks still ran dry. The hash gives every bank the same share of each port, so the
  costliest bank sets the rate of both ports, and no depth removes that.
- Cost, not yet measured: 14 more entries per queue is 6,160 flops in the top's columns (56-bit read and 54-bit BISnp
  entries, four banks, two ports), and 32 entries doubles that. Each queue's head mux grows from 2:1 to 16:1 in front
  of the strip repeater. Neither synthesis nor timing was run on the change, and the floorplan's column space
  for these flops was not checked.
- The bench's workload differs from the specification's table in several settings (RdOwn 50% against 30%, reuse 30%
  against 45%, 64 tags against 48, BISnps in about half the free cycles against every one, 25% BISnp hits against
  35%). The figure depends on that mix, and the two have not been reconciled.
- The runs with the patch used the testbench as it stood in the checkout at the time, which held other uncommitted
  directed checks. The same RTL with the committed testbench (plus the probe) also passed all twelve runs, with the
  same workload figure.
- Gate-level runs, the reference model and the protocol models were not rerun. The queues add no ordering of their
  own, since each stays first-in first-out per bank.
