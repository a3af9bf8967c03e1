BIRsp order on one line
=======================

The interface notes promise that BISnps to one line are answered in the order in which they arrived. A review of the
strip found a case that breaks it (design review, C2): the first of two BISnps of a held line becomes a snoop job, the
second waits for that job's completion update and is answered BIRspI by its bank, and ``m2s_birsp_ready`` is low while
both wait in the CXL.mem port. The job's BIRsp then sits in the snoop engine's return queue and the BIRspI in the
bank's, and the round-robin arbiter can send the BIRspI first. The fault was in the frozen RTL. At the time of these
runs no top rebuilt with the fix met the targets that the committed top met (``strip_second_stage``), and the fix and
its test were kept aside. Both are now in the RTL and the bench, on the top of ``ilex_dir_route_15``.

Test
----

The ``backpressure`` run ends with a BIRsp order phase: 60 pairs of BISnpInvs of one line, 15 in every bank, with the
snoops of the line answered 12 cycles late, ``m2s_birsp_ready`` low for 40, 50 or 60 cycles after the second BISnp, and
two BISnps of other lines ahead of the pair so that the pair waits in the return queues and not in the port register.
The scoreboard's per-line order check judges the result. The phase adds about 7,500 cycles to the run, and the bench
stays at twelve runs.

Fixes
-----

- Stamps. Each return queue entry carries a 6-bit stamp of its push cycle, and the arbiter takes the oldest head. In
  the top its compare was mapped to a ripple of full adders and missed setup by 53.6 ps (``strip_second_stage``, run 6).
- Turn counts, the form now in the RTL. Each entry records, for every other return queue, that queue's sent count plus
  the entries it holds (3 bits each). A head is eligible once every other queue has sent up to its record, or one
  entry more, which is the one that may have been pushed in the same cycle. Round robin chooses among eligible heads,
  and an assertion holds that some head is eligible whenever one is valid. A first version that wanted the counts to
  be equal stopped on that assertion in nine of the twelve runs, since a same-cycle entry of another queue can leave
  first.

Results
-------

Each row is ``signoff run signoff/ilex_dir.toml --only design,bench``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``backpressure``
     - Other runs
     - Figures
   * - committed, round robin
     - FAIL, ``BIRsp order: BISnp 0000063c of 3c001000b1 answered before an earlier BISnp of the line (cycle 11818)``,
       25 order errors, the run stopped at the bench's limit
     - 11 of 11 pass
     - 1.989 operations a cycle, 9-cycle BISnp miss
   * - stamps
     - PASS, 18,075 cycles
     - 11 of 11 pass
     - 1.968 operations a cycle, 9-cycle BISnp miss
   * - turn counts
     - PASS
     - 11 of 11 pass, 16 of 16 bench items
     - 1.991 operations a cycle, 9-cycle BISnp miss

With the committed RTL and the test, the sign-off's coverage and mutant checks cannot run, since both need every bench
run to pass first (``coverage: run test=backpressure of ilex_tb does not pass``). That is a further reason why the test
waits for the fix. The bench's twelve runs took 41 to 53 s in all, over the 40 s that the sign-off notes as its pace for
gate-level runs and mutants.
