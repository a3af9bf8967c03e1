Host reads and BISnps in turn
=============================

A bank's arbiter serves the completion queue, then replays, then host reads and BISnps in turn (Ilex-DIR
specification, Bank pipeline). The turn is one register in the bank pipeline that flips to the other queue whenever
one of the two queues is granted. With the register held at host reads, a bank serves its BISnp queue only when its
host-read queue is empty. No earlier bench check measured how a bank shares its slots between the two queues, so every
run passed with the register held. The ``bisnp_latency`` run now ends with a phase that does.

Test
----

For each bank in turn, sixteen RdShared misses and sixteen BISnpInv misses of the bank, in sets that the two kinds don't
share, are pushed together, and the run waits until all are answered. The phase then takes the burst's sixteen MemRd
times and sixteen BIRsp times at the pins and finds, over k, the most MemRds out before the k-th BIRsp less k, and the
most BIRsps out before the k-th MemRd less k. Either above 3 fails (``turn``); the bound is the bench's own and allows
for the two paths' latencies. A flush ends the test, since the reads leave their lines in the directory. The bench stays
at twelve runs.

Results
-------

Scratch builds of the checkout with the simulator that sign-off uses, ``+test=bisnp_latency``, and with a one-line
change in a copy of the bank pipeline where a row says so. The tracker depth of 24 is set in a copy of the bank's
parameter default.

.. list-table::
   :header-rows: 1

   * - RTL
     - Tracker entries
     - MemRds ahead of BIRsps, BIRsps ahead of MemRds (each bank)
     - Result
   * - as committed
     - 84
     - 0, 1
     - ``BENCH PASS``
   * - as committed
     - 24
     - 0, 1
     - ``BENCH PASS``
   * - turn updated only when neither queue is granted (stays at host reads)
     - 84
     - 15, 1
     - ``BENCH FAIL 4 checks failed in test bisnp_latency``: ``bank N: 15 more of the burst's MemRds than its BIRsps
       out at once, limit 3; BISnps wait behind host reads``, banks 0 to 3
   * - the same
     - 24
     - 15, 1
     - the same four failures
   * - turn held at BISnps
     - 84
     - 0, 16
     - ``BENCH FAIL 4 checks failed in test bisnp_latency``: ``bank N: 16 more of the burst's BIRsps than its MemRds out
       at once, limit 3; host reads wait behind BISnps``, banks 0 to 3

The four-state simulator gave the same figures and verdicts on the committed RTL and on the first mutant, both at 84
entries. At 24 entries the other eleven runs were also run on the committed RTL: nine pass, and ``conflicts`` and
``full_set`` fail their checks that every one of 84 tracker entries is used (``96 MemRds after 2000 cycles, expected
336``, ``bank 0 used 24 tracker indexes for 84 reads held``), as they should on a smaller tracker.

Sign-off's function checks on the committed RTL, ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4``, the two levels side by side:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir``
     - ``ilex_bank``
   * - Bench
     - 16 of 16 items, the runs 66 s in all (``bisnp_latency`` 1.7 s)
     - 15 of 15 items, 67 s
   * - Coverage, lines and branches
     - 99.878%, 99.329%
     - 99.804%, 99.162%
   * - Mutants caught, drawn and control
     - 27 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - Survivors
     - 3, 11, 16, 100
     - 4, 9, 10, 23, 95, 97

The figures and survivors are those of ``ilex_dir_signoff_11``; the runs took longer there than the 46 s and 52 s of
that run with the two levels' benches sharing the cores. Each run ended ``SIGNOFF PARTIAL``, as a run of some checks
does; the whole sign-off was not run again, since the RTL and the layouts did not change.

The test command on a clean clone of commit b946003, which adds the phase (``.ci/run`` with an empty home and an empty
build folder, alone on the machine), ended ``23 passed, 0 failed`` with ``utilization_ilex_bank`` open as listed, in
41 minutes. Its top function step passed with bench 16 of 16 items in 274 s, coverage in 356 s and mutants in
1,475 s, beside the layout of all three levels.
