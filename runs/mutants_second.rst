Better tests for the surviving mutants
======================================

The whole sign-offs ``ilex_dir_signoff_5``, ``ilex_bank_signoff_4`` and ``ilex_snoop_signoff_4`` left 6, 7 and 3 drawn
mutants alive. The bench's existing tests now also run recalls in every job slot of every bank, a BISnp waiting in the
last entry of bank 0's wait table, dirty snoop answers from every slot in one run, BIRsp completion order under
``m2s_birsp_ready`` back-pressure and the victim choice in a full set (``doc/testbench.rst``). No test was added, and
the RTL was not changed.

Runs, each ``signoff run ... --only lock,design,bench,coverage,mutants -j 4`` with its own output folder, on the
committed bench:

.. list-table::
   :header-rows: 1

   * - Level
     - Before (all, control)
     - After (all, control)
     - Still alive
   * - top (``mut_top``)
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 3, 11, 16 (all); 100 (control)
   * - bank (``mut_bank``)
     - 26 of 30 (3 proved equivalent), 17 of 20
     - 26 of 30 (3 proved equivalent), 18 of 20
     - 4, 9, 10, 22 (all); 95, 97 (control)
   * - snoop engine (``mut_snoop``)
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - none

::

   top    mutants pass  90 % (at least 85), 27 of 30 caught; 95 % (at least 70), 19 of 20 caught
   bank   mutants pass  86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent); 90 % (at least 70), 18 of 20
   snoop  mutants pass  100 % (at least 85), 30 of 30 caught; 100 % (at least 70), 20 of 20 caught

- The bench passes at every level and coverage is unchanged (top 99.875% of lines and 99.313% of branches).
- The bench now runs 47 to 49 s in all, over the 40 s that the design files give it, which sign-off notes as slowing
  gatesim and mutants.
- The first version of these phases let the top's mutant 108 (``u_bank3.u_tracker.g_entry[54].wait_kind_q[0]`` stuck
  at 0) and the bank's mutant 29 survive, which the old bench had caught by chance. Two ``full_set`` phases over every
  tracker entry now catch both; the figures above are from runs on that final bench.
- Survivor 16 is a correction of bit 52, which ``INJECT`` cannot reach, since it flips only bits 0 and 1. Top 100 and
  bank 97 need an ``hrsp_`` completion at an entry that is invalid or not waiting, which no run produced; bank 4, 9,
  10, 22 and 95 are judged unobservable at the pins (see ``doc/testbench.rst``). Top 3 and 11 were later judged
  unobservable as well: bank 3's BIRsp request reaches the idle bit only while the top's return queue already holds
  one, and an order that always lets evictions finish ahead of BISnp jobs keeps every rule of the interface notes.
  Both survive the twelve runs on scratch copies of the RTL, and the bench was not changed for them.
- These runs did not repeat the layout checks; the layouts are those of the whole sign-offs named above.
