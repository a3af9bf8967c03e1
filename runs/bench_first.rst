First testbench runs on the whole slice
=======================================

The twelve runs of the top-level testbench ran under the sign-off command's bench check (Verilator, ``+period_ns``
of 0.952) on the RTL as it stood, twice: once on the first complete RTL and once after the bank fixes that the first
run called for.

First run
---------

Eight of the twelve runs failed. The testbench named three design faults, each against the interface notes::

   BENCH FAIL BIConflict: BIConflict of 000010acc3 for tag 00000087, more BIConflicts than BISnps of the line
   BENCH FAIL coherence: BIRspS for 0000101482 while group 23 holds it M
   BENCH FAIL coherence: BIRspI for 0000108d03 while group 6 holds it
   %Error: cxl_port.sv:398: Assertion failed in ilex_tb.dut.u_cxl_port

- A BISnp replayed after an early conflict parked again on the read it had been ordered before, and sent a second
  BIConflict and a second snoop job.
- A RdOwn's state A was lost at a later update of its way, so a BISnpCur was answered BIRspS without a snoop.
- From a random start, the top's credit assertions judged the start state before the synchronized reset arrived,
  and some bank control flops had no reset, so reads were accepted and never answered.

The bank's RTL was reworked between the two runs (its pipeline and decisions are in the bank notes, Ilex-DIR bank), and
the top's assertions now wait for the first reset. Which change cured which fault was not traced run by run.

Second run
----------

All twelve runs pass (16 of 16 items of the bench check, 63 s in all).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Goal
   * - ``ops_per_cycle`` (run ``workload``)
     - 1.849
     - 1.879
     - at least 1.95
   * - ``bisnp_miss_latency_cycles`` (run ``bisnp_latency``)
     - 9
     - 9
     - at most 10
   * - BISnp miss latency over a corrected error (run ``ecc``)
     - 10
     - 10
     - at most 10

The workload ran 26,107 cycles with 11,758 reads, 10,657 BISnps, 11,660 snoop jobs, 41 BIConflicts and 3,227
RwDs. The banks' counters gave 42,681 operations against the bench's own count of 33,066 first-pass operations
(reads, BISnps and snoop jobs), inside the bound of one to three times that count.

Open
----

- Throughput is 1.879 operations a cycle against the goal of 1.95. Not yet analysed: the share of slots lost to
  replays that arrive after their match edge, and to queue heads waiting for credits.
- Gate-level runs, coverage and mutants are not in these runs.
