Flat timing and own checks on the layouts of this round
=======================================================

``make flat-timing clock-check cell-check FLAT_OUT=build/flat/route_10``, then ``make scan``, ``make xcheck`` and
``scripts/check_floorplan.py`` as ``make signoff`` calls it, on the routed databases and extracted SPEF of the bank of
``ilex_bank_signoff_4``, the snoop engine of ``ilex_snoop_signoff_4`` and the top of ``ilex_dir_route_10``. Each bank
copy reads the bank's SPEF by its instance path, one timing session per mode and corner. The verdicts were read against
the pending list of this commit.

Flat timing (``flat_timing.txt``)::

   mode  corner  setup (ps)  hold (ps)
   func  slow       -13.5 open       13.5 pass
   func  fast       123.1 pass       10.6 pass
   shift slow       141.8 pass       13.5 pass
   shift fast       509.3 pass       10.6 pass

   paths across partition edges, worst slack (ps)
   mode  corner  partition       in setup        in hold      out setup       out hold
   func  slow    u_bank0             56.4          129.3           16.2          102.1
   func  slow    u_bank1             79.9          113.9           13.2          155.0
   func  slow    u_bank2             81.0          114.8           17.2          104.8
   func  slow    u_bank3             39.5          115.3           32.1           65.9
   func  slow    u_snoop              4.2          107.8           17.0          109.4
   func  fast    u_bank0            238.5           45.4          250.9           37.4
   func  fast    u_snoop            235.1           37.9          213.3           46.4

   open   flat_setup/func/slow: -13.5 ps, hreq_tag[4] u_host_port.u_port.port_data[9]$_DFF_P_/D
   open   flat_budget/u_bank0: 257 ports over budget, worst: sj_kind -597.7, ...
   open   flat_budget/u_snoop: 419 ports over budget, worst: cu_presence[11] -516.0, ...
   flat-timing: OPEN

Clock arrivals at SS (``clock_check.txt``)::

   clock  group      sinks  macros  insertion (ps)  skew (ps)  mean (ps)
   clk    top        20425       0           633.8      143.7      474.0  open
   clk    u_bank0    11017      10           546.5      106.6      484.3  open
   clk    u_snoop     9839       2           555.7       26.4      505.4  pass
   clk    slice      74332      42           633.8      194.2      486.3  open
   host port registers: 1187, mean clk arrival 486.3 ps, offsets -30.8 (u_drs_path.u_rsp_port.entry1[207]$_DFF_P_)
     to -4.6 (u_drs_path.hd_valid_q$_SDFF_PP0_) open
   clock-check: OPEN

Cells (``cell_check.txt``)::

   level       database                      cells  SLVT (%)  hold buffers  hold area (%)
   ilex_bank   base/6_final.odb              59596   18.3 pass     5296      3.81 pass
   ilex_snoop  base/6_final.odb              34916    0.4 pass     5457      6.41 pass
   ilex_dir    base/6_final.odb              91050   21.4 pass     5641      3.14 pass
   cell-check: PASS

Scan, four-state and floorplan:

- ``make scan``: PASS at every level; the top traces 55 chains from pin to pin, longest 1,406 flops, 74,513 flops,
  6,392 bits checked, 0 wrong, 0 unknown.
- ``make xcheck``: PASS on the RTL, the RTL from an idle unknown state and the top's netlist (3,471 ``clk`` and 328
  ``pclk`` edges).
- Floorplan checks: PASS at every level; starting utilization 61.98% (bank) and 63.75% (snoop engine), channels
  10.368 um, every pin on its planned side.

Against ``flat_timing_route_9``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flat_timing_route_9``
     - ``flat_timing_route_10``
   * - Flat setup, hold at SS
     - -15.1 ps (RwD output), +14.9 ps
     - -13.5 ps (host input), +13.5 ps
   * - Insertion, clk
     - 526.8 ps
     - 633.8 ps (limit 646)
   * - Skew within a bank, the top, the snoop engine
     - 137.6, 40.0, 26.7 ps
     - 106.6, 143.7, 26.4 ps
   * - Skew across the slice
     - 140.0 ps
     - 194.2 ps
   * - Host port register offsets from the mean
     - -14.7 to +2.4 ps
     - -30.8 to -4.6 ps (limit 30)
   * - Hold-buffer area (bank, snoop engine, top)
     - 5.11, 5.89, 1.78%
     - 3.81, 6.41, 3.14%
   * - SLVT share
     - 18.4, 0.1, 22.1%
     - 18.3, 0.4, 21.4%

The top's skew and the host port offsets got worse with the CXL.mem port region at the west edge, whose registers take
the clock last (up to 556 ps), and the host registers now stand ahead of a mean that the repeaters under the partitions
and the CXL.mem registers pulled later. Both stand in the pending list. The earlier port budgets stay far from what the
slice uses.
