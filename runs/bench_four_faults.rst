Bench phases for the four RTL faults
====================================

Each fault that was found at the pins has a phase in an existing bench run, written from the interface notes and the
specification. Sign-off runs at most twelve bench runs, and the bench already has twelve, so no run was added. Each
phase was run on the RTL before the repairs (commit 40b3aa7) and on the repaired RTL, in the simulator that sign-off
uses and in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Run, phase
     - Drives and checks
     - Before the repairs
   * - ``backpressure``, ``bisnp_order_recall``
     - the slice case of the BISnp order fault, with the last BISnpInv moved from 8 cycles before to 14 after the
       recall's answer (46 arrival times) at snoop answer delays of 30 and 33 cycles; BIRsps of a line in arrival order
     - ``BIRsp order: BISnp 6e9 of 5000100191 answered before an earlier BISnp of the line`` at 9 of 46 arrival times
   * - ``backpressure``, ``bisnp_order_stream``
     - 60 BISnpCur of a line held A, one every 7 cycles, snoop answers drawn from 0 to 12 and then 0 to 30 cycles,
       each answered BIRspE in order; then 30 BISnps of all three opcodes to a line of a set with a poisoned way
     - BIRsp order failures
   * - ``random`` (seeds 3 and 4), ``same_line_stress``
     - 2,500 cycles of random reads and up to 12 BISnps at once on 4 to 10 lines of one set; order, and the watchdog
     - more than 10 BIRsp order failures a seed
   * - ``conflicts``, ``early_conflict_alone``
     - a RdShared or RdOwn of group 1 meets an early-conflict BISnpCur, BISnpData or BISnpInv; BIRspI with no snoop,
       and a later BISnpInv still snoops group 1
     - ``BIRsp opcode: BIRspS for 0600100281, the directory state calls for opcode 0`` (4 cases)
   * - ``core_reset``, ``window_after_core_reset``
     - window on, an 11-cycle core reset; ``CTRL`` reads 0, and a write of each ``WIN_*`` register or ``INJECT`` leaves
       the window off until ``CTRL`` is written
     - ``CTRL after a core reset: reads 00000001``; the read of 0x3800 served although it must be rejected
   * - ``ecc``, ``double_error_in_job`` and ``double_error_traffic``
     - a double error injected into the way of a line whose recall waits 1,000 cycles for its writeback Cmp, then a
       read or a BISnpInv of the line; no second snoop and no MemRd before that Cmp, and the way stays poisoned; then
       three rounds of random traffic with slow writebacks and injected double errors
     - ``snoop overlap``, ``MemRd order`` and ``way 0 is no longer poisoned``

A new bench-wide check refuses a snoop of a line that names a group which an earlier job of the line still has open.
The bench's configuration model clears ``CTRL`` at a core reset and takes ``INJECT`` writes as configuration writes.

On the first repaired RTL the order phases of ``backpressure`` still failed: one tag was answered again and again and
later BISnps of the line never were (``BIRsp with tag 0000070c, which has no BISnp outstanding``). The wait table
loaded the replay register whenever an entry was woken, also when every woken entry was held behind an earlier one of
its line, and then loaded entry 0 whether it was valid or not. With the load waiting for a loadable entry, the twelve
runs pass in both simulators (sign-off's bench check: 16 of 16 items, the runs 55 s in all against the 40 s pace that
sign-off notes for gate simulation and mutants), and forty further random seeds ran with no failure or hang.

Two cases of the fault report did not fail at the pins on the earlier RTL as written: the stream with answers at 3 to 20
and 12 to 30 cycles (it fails once some answers come back at once, hence 0 to 12 and 0 to 30), and the poisoned-set
stream with BISnpInv alone (it fails with the three opcodes mixed, from a BISnpData answered BIRspS from S ahead of
earlier waiters).
