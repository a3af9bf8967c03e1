Whole sign-off on the present RTL: partitions pass, the top fails
=================================================================

Each level ran ``signoff run signoff/NAME.toml --record``: the bank of ``ilex_bank_route_7`` and the snoop engine
(unchanged layout) with ``-j 4``, then the top of ``ilex_dir_route_17`` with ``-j 6``. The first runs of this round,
``ilex_bank_signoff_6`` on ``ilex_bank_route_5`` (SIGNOFF PASS, +37.0 ps setup, +11.1 ps hold) and
``ilex_snoop_signoff_6`` (SIGNOFF PASS, the figures below), ran before the bench's phases for the four faults and are
superseded.

Verdicts::

   SIGNOFF PASS ilex_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ilex_snoop: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL ilex_dir (not signed off): 26 passed; failed: slack, clocks, levels; not applicable: frozen, antenna,
   rebuilt, faults, record

The runs are ``ilex_bank_signoff_7`` (2,275 s), ``ilex_snoop_signoff_7`` and ``ilex_dir_signoff_9`` (5,721 s, most of it
in DRC). Lines from the top's report::

   FAIL  slack        35 of 36 items passed, 863 s
           fail setup/func/SS: -0.16831 ns (at least 0), u_bank0/sj_addr[21] to u_bank_xbar.g_bank[0].u_sj.out_data[25]$_DFF_P_/D;
           395 of 43743 endpoints miss, by 12.56 ns in all
   FAIL  clocks       15 of 16 items passed, 2432 s
           fail port_skew/func/SS/clk: 0.056168 ns (at most 0.0476), u_cxl_port.u_req_port.entry0[47]$_DFF_P_/CLK at 0.6117,
           mean 0.5555; 218 of 3133 port registers over
   FAIL  levels       1 of 2 items passed, 0 s
           fail ilex_snoop: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  drc          3 of 3 items passed, 5721 s
   PASS  mutants      2 of 2 items passed, 3883 s

The levels check failed because the top's run started while ``ilex_snoop_signoff_7`` was still running, and a run
empties its folder at its start. The snoop engine's GDS was not written again (20:32 for the file and the run alike).
``signoff run signoff/ilex_dir.toml --only levels`` after both partition runs had ended gave ``PASS levels 2 of 2 items
passed``. The setup miss is that of ``ilex_dir_route_17``. The port skew miss is new: 218 of the CXL.mem and host port
registers stand more than 47.6 ps from the slice's mean at SS (56.2 ps at most), against none in ``ilex_dir_signoff_8``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_bank_signoff_7``
     - ``ilex_snoop_signoff_7``
     - ``ilex_dir_signoff_9``
   * - Setup, worst over modes and corners
     - +37.6 ps
     - +31.4 ps
     - -168.3 ps (395 endpoints)
   * - Hold, worst over modes and corners
     - +11.3 ps
     - +12.5 ps
     - +6.8 ps
   * - Static IR drop
     - 0.46%
     - 0.39%
     - 1.40% VDD, 1.67% VSS
   * - Bench
     - 15 of 15 items, 51 s
     - 15 of 15 items, 49 s
     - 16 of 16 items, 51 s; 1.99 operations a cycle, BISnp miss in 9 cycles
   * - Coverage, lines and branches
     - 99.80%, 99.16%
     - 100%, 100%
     - 99.878%, 99.329%
   * - Mutants caught, drawn and control
     - 26 of 30, 18 of 20
     - 30 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - Power, TT
     - 73.4 mW
     - 21.7 mW
     - 308.7 mW

The bank's surviving mutants are 4, 9, 10, 23, 95 and 97, the top's 3, 11, 16 and 100. Bank 23 is new: bit 39 of the
parked-BISnp match stuck at 0, which a second BISnp of a line whose first BISnp is parked in tracker entry 39 would
show; the bench does not aim at it (``mutant_survivors`` in ``signoff/pending``).
