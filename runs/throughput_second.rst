Where the workload's slots go, at the frozen RTL
================================================

With the 16-entry per-bank queues in the top, the testbench's ``workload`` run gives 1.927 operations per cycle at seed
1 and 1.913 to 1.946 over seeds 1 to 6, against the goal of 1.95. We counted again what every bank cycle did during
the 20,000-cycle window. A bank that has work never idles by its own fault. Its idle cycles all follow from a bank whose
queues have run dry, and they run dry because the two in-order ports stop behind whichever bank's queue is full. The
bench offers a request at both ports in every cycle, but it draws the bank of each request at random, so its workload
does not keep every bank's queues non-empty as the specification asks (Ilex-DIR specification, Sustained throughput).
With the banks taken in turn, and the mix unchanged, the current RTL gives 1.970 to 1.992. None of the RTL changes
that we tried meets the goal at every seed with the present bench.

Method
------

A passive probe like that of the earlier record on this figure (Where the workload's slots go) was written for the
current RTL and kept as ``build/throughput/ilex_probe.sv``. A scratch copy of the bench instantiates it, and it reaches
into the design only to read. It samples at every rising ``clk`` edge while the bench's ``measuring`` flag is set, so
each sample describes the cycle that ends there. A bank cycle is a lookup or fix cycle, an arbitration cycle that starts
an operation, or an idle arbitration cycle. Every idle cycle gets one cause, checked in this order:

- a BISnp that parked or went to the wait table with nothing else ready,
- a registered candidate held back (tracker full, M2S Req room, BIRsp credit, wait-table room, flush),
- a candidate that reached its match port after the match edge (completion update, replay, read queue head, BISnp),
- a replay whose payload read is in progress or that waits for the replay register,
- with both bank queues empty, an entry in the strip repeater, a top queue entry sent in this cycle, a top queue entry
  waiting for a credit, a port head that holds another bank's entry, an entry in the port or window-check stage, or
  nothing offered for the bank.

The probe also records queue occupancy, how often each port head waits for a full bank queue, the reads and BISnps
that the bench has open, and each bank's operations by kind. The bench was built as sign-off builds it, in the
two-state simulator, with a time unit of 1 ns and a precision of 1 ps, and run with ``+test=workload +seed=N``. The
figure is the same with and without the probe (1.927 at seed 1), and the idle share that the probe finds gives a
ceiling of 1.929. The four-state simulator gives the same six figures as the two-state one, before and after the bench
change below.

Where the slots go
------------------

Idle arbitration cycles by cause, summed over the four banks (79,996 bank cycles a seed). The last two columns are the
bench change proposed below, on the same RTL.

.. list-table::
   :header-rows: 1

   * - Cause
     - Current, seed 1
     - Current, seeds 1 to 6
     - Banks in turn, seed 1
     - Banks in turn, seeds 1 to 6
   * - bank queues empty, port head holds another bank's entry
     - 1,117 (1.40%)
     - 1.02 to 1.88%
     - 81 (0.10%)
     - 0.05 to 0.31%
   * - bank queues empty, top queue entry sent in this cycle
     - 331 (0.41%)
     - 0.28 to 0.46%
     - 49 (0.06%)
     - 0.04 to 0.19%
   * - bank queues empty, entry in the strip repeater
     - 186 (0.23%)
     - 0.18 to 0.26%
     - 58 (0.07%)
     - 0.04 to 0.17%
   * - bank queues empty, entry in the port or window-check stage
     - 92 (0.12%)
     - 0.08 to 0.13%
     - 6 (0.01%)
     - 0.01 to 0.03%
   * - nothing offered for the bank
     - 106 (0.13%)
     - 0.11 to 0.17%
     - 0
     - 0 to 0.01%
   * - read queue head arrived after the match edge
     - 253 (0.32%)
     - 0.23 to 0.35%
     - 86 (0.11%)
     - 0.06 to 0.28%
   * - BISnp arrived after the match edge
     - 256 (0.32%)
     - 0.20 to 0.35%
     - 51 (0.06%)
     - 0.04 to 0.20%
   * - completion update arrived after the match edge
     - 228 (0.29%)
     - 0.24 to 0.36%
     - 58 (0.07%)
     - 0.05 to 0.20%
   * - replay arrived after the match edge
     - 123 (0.15%)
     - 0.09 to 0.16%
     - 14 (0.02%)
     - 0.01 to 0.07%
   * - replay payload read in progress or replay waiting
     - 141 (0.18%)
     - 0.13 to 0.21%
     - 21 (0.03%)
     - 0.01 to 0.08%
   * - BISnp parked or sent to the wait table, nothing else ready
     - 22 (0.03%)
     - 0.02 to 0.04%
     - 21 (0.03%)
     - 0.01 to 0.03%
   * - BISnp held for a BIRsp credit
     - 0
     - 0 to 0.02%
     - 0
     - 0
   * - tracker full, M2S Req room, wait-table room, top credits
     - 0
     - 0
     - 0
     - 0
   * - all idle cycles
     - 2,855 (3.57%)
     - 2.69 to 4.33%
     - 445 (0.56%)
     - 0.38 to 1.51%

As in the earlier record, the late arrivals only happen in a bank that has already run dry. Only the last three causes
belong to a bank with work, and together they cost 0.04% at most. A bank's tracker held about 7 of its 84
entries on average and was never full.

Offer, room and queues
----------------------

- The bench offers enough at the pins. ``hreq_`` was valid in 19,998 or more of the 19,999 window cycles at every seed,
  and ``s2m_bisnp_`` in all of them. They were taken in 56 to 57% and 57 to 59% of the cycles.
- The hosts' room does not limit. The bench held 74 to 80 reads open on average and 125 at most, against its limit of
  600 and 1,024 host tags. The device held at most 97 BISnps open, against its limit of 2,000.
- The bank queues do not stay non-empty. At seed 1 both of a bank's queues were empty in 2.6%, 5.2%, 8.3% and 6.3% of
  the cycles (banks 0 to 3), and in 0.7% to 8.3% over the six seeds. The head of ``hreq_``'s port waited for a full
  bank queue in 43 to 44% of the cycles, and that of ``s2m_bisnp_`` in 41 to 43%.

Cause
-----

The top's per-bank queues decouple the banks only for as long as they last (Ilex-DIR top, Queues and credits). With a
random bank order, one bank at a time gets ahead of the others, its read or BISnp queue fills, and the port waits for
it while the other banks drain. Over the window, the busiest bank runs at its full rate and the figure comes close to
twice the mean of the four banks' operations over the busiest bank's.

Deeper queues do not cure this. With 32 entries at seed 1, bank 1 was busy in 99.97% of its cycles for the whole
window while the others idled 4.4 to 5.1%. It did 9,997 operations against 9,495 to 9,562, because it sent 1,672
eviction and recall jobs against 1,399 to 1,481 in the other banks, with its directory fuller (239 valid ways on
average against 232). The longer wait in front of the busiest bank seems to raise its share of the work, so depth
absorbs short imbalances but enlarges the long ones. We did not isolate the mechanism further. With the bank drawn
at random first and then the line within it (a scratch bench), the current RTL gave 1.932 to 1.957, and 64-entry queues
gave 1.908 to 1.999.

.. list-table::
   :header-rows: 1

   * - RTL, with the bench as committed
     - ``ops_per_cycle``, seeds 1 to 6
     - Lowest
   * - current (16-entry top queues)
     - 1.927, 1.945, 1.946, 1.913, 1.932, 1.940
     - 1.913
   * - 32-entry top queues (``build/throughput/queues32.patch``)
     - 1.931, 1.956, 1.954, 1.969, 1.946, 1.961
     - 1.931
   * - 64-entry top queues (``build/throughput/queues64.patch``)
     - 1.984, 1.951, 1.986, 1.998, 1.988, 1.952
     - 1.951
   * - fuller bank queue first in each bank's arbitration (``build/throughput/fuller_first.patch``)
     - 1.955, 1.937, 1.947, 1.927, 1.911, 1.927
     - 1.911

The 32-entry queues add 7,040 flops (16 entries of 56 and 54 bits, four banks, two ports) and turn each queue's head
mux in front of the strip repeater from 16:1 into 32:1. The 64-entry queues add 21,120 flops. The arbitration change
adds two flops and two 4-bit compares to each bank, and moves the mean over the six seeds not at all (1.934 against
1.934). None of them was synthesized or timed, since none meets the goal with margin.

Fix
---

The bench change follows the specification's workload. The host and the device each take the banks in turn, and draw
the line of each request within that bank, from the lines that some group holds for the reuse and aimed shares and
from that bank's part of the pool otherwise. A request that cannot be used is drawn again in the same bank. Every
share of the workload table still holds, and the RTL is unchanged. The patch
(``build/throughput/bench_rotation.patch``) touches the bench's host, device, package and workload test, adds a row to
the testbench notes' table (Ilex-DIR testbench, Operation count), and applies to the checkout with ``git apply
--check``::

   bench: hreq valid 1.00 and taken 0.58, s2m_bisnp valid 1.00 and taken 0.59 of 19999 cycles
   bench: offered 13581 reads (29.7% RdOwn, 44.7% reuse) and 13950 BISnps (34.9% at held lines)
   FIGURE ops_per_cycle 1.989
   bench: counters 45411 operations, bench count 37613 (reads, BISnps and snoop jobs)

.. list-table::
   :header-rows: 1

   * - Bench
     - ``ops_per_cycle``, seeds 1 to 6
     - Lowest
     - Bank idle
   * - as committed
     - 1.927, 1.945, 1.946, 1.913, 1.932, 1.940
     - 1.913
     - 2.69 to 4.33%
   * - banks in turn
     - 1.989, 1.978, 1.992, 1.992, 1.972, 1.970
     - 1.970
     - 0.38 to 1.51%

The offered shares over the six seeds were 29.6 to 30.1% RdOwn, 44.3 to 45.3% reuse and 34.5 to 35.3% BISnps at held
lines. All twelve bench runs pass with the patch in both simulators, and ``bisnp_latency`` still prints
``FIGURE bisnp_miss_latency_cycles 9``. The twelve runs also pass on the bench as committed, in the two-state
simulator.

Weaknesses and open points
--------------------------

- The margin is 0.020 at the lowest seed (1.970 at seed 6). Taking the banks in turn evens the arrivals, not the work,
  so the busiest bank still sets the pace. Both queues of a bank were still empty in up to 4.7% of its cycles.
- With a random bank order, which is closer to what the hosts will send, the slice gives 1.913 to 1.946, and no
  queue depth that we tried gives 1.95 at every seed. The specification's figure excludes this by its workload, but it
  does not state a throughput for a random bank order. If one is wanted, the ports need a different design, not
  deeper queues.
- The bench change was written from the specification, not by the bench's author, and needs that author's review.
- The probe's causes are checked in a fixed order, so a cycle with two causes counts only under the first.
- Gate-level runs, mutants, coverage, the reference model and the protocol models were not rerun. The bench patch
  changes no check, only how the workload draws its addresses.
