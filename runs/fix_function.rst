Function after the wait-table fix
=================================

``signoff run signoff/ilex_dir.toml --only lock,design,bench,coverage,mutants -j 4`` on the RTL with the wait table's
early-conflict fix, at 86 tracker entries, with the testbench whose workload follows the specification's mix.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the fix
     - After
   * - Bench runs
     - 15 of 16 items (``random +seed=4`` fails, three BIConflicts for one BISnp)
     - 16 of 16
   * - ``ops_per_cycle``
     - 1.927
     - 1.927
   * - BISnp miss latency
     - 9 cycles
     - 9 cycles
   * - Line coverage
     - not run (a failing run stops it)
     - 99.875% (1,600 of 1,602)
   * - Branch coverage
     - not run
     - 99.313% (578 of 582)
   * - Mutants, all modules
     - not run
     - 26 of 30 (86.7%)
   * - Mutants, control
     - not run
     - 17 of 20 (85.0%)

The checks of coverage and mutants read FAIL in this run only because the pending list still named them. Survivors
of the draw over all modules: a bank's BIRsp request in its busy flag (``u_bank3.u_pipe.br_req`` into
``pipe_busy``), the snoop engine's completion turn (``u_snoop.u_complete.bisnp_turn``), the round robin of the snoop
arbiter and ECC decoder bit 52. Uncovered: ``bank_pipe.sv`` lines 837 and 838, two arms in ``bank_counters.sv`` and
one in ``apb_regs.sv``.

Random seeds 1 to 12 pass with the fix, where 4 and 7 failed before. The run was not repeated at 84 entries.
