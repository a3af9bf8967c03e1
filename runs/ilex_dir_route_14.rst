Top with the host ports' hold padding trimmed
=============================================

Flat timing on ``ilex_dir_route_13`` missed setup at SS by 8.2 ps on the host input path from ``hreq_tag[2]`` into
``u_host_port.u_port.port_data[7]``, which the top's own report met with +7.1 ps. The data path was 220 ps of hold
padding: an HB2xp67 delay cell, three BUFx2 and a second HB2xp67. At FF the same endpoint kept 20.9 ps of hold
against the top's mean, so the hold repairs after the tree had padded it by about 10 ps more than its 10 ps margin.
Flat timing counts the host ports' 620 ps from a register at the slice's mean, which shares less of the clock tree
with the port registers than the top's own reference does, and reads host input setup about 14 ps and host output
setup about 17 ps worse than the top.

Fix
---

``ilex_trim_host_hold`` in ``flow/ilex_dir/host_clock.tcl`` runs in the route step after the routed repair, at the top
only. On the layout's own extraction with both corners loaded, every host port path whose setup slack is under 22 ps
(the 17 ps offset and 5 ps of margin) gets one change:

- the slowest hold cell on the path (a hold buffer or delay cell that drives one load) is removed, where every path
  through it keeps at least 6 ps of hold at FF;
- else a BUFx4 or BUFx3 hold buffer on it becomes a BUFx2;
- else its three slowest LVT or RVT gates take SLVT, which has the same footprint and pins.

The nets of the removed and resized cells are routed again. Placement, the tree and the host registers' clock were
not changed.

Runs
----

Each run is ``make final-ilex_dir`` from the same placed database (route step about 10 minutes), with the own checks
``make flat-timing clock-check cell-check`` after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Trim
     - Final setup, hold (ps, flow)
     - Flat setup at SS (ps)
     - Cells changed
   * - ``ilex_dir_route_13``
     - none
     - +6.1, +10.4
     - -8.2 (``hreq_tag[2]``)
     - none
   * - first trial (``flat/trim_trial_1``)
     - one BUFx2 of the data pin's buffer chain on host inputs under 19 ps, where hold keeps 18 ps
     - +7.0, +3.7
     - -5.7 (``hreq_group[3]`` into ``port_data[3]``, whose chain holds BUFx4 only)
     - 24 removed
   * - second trial (``flat/trim_trial_2``)
     - the slowest buffer of the chain that leaves 6 ps of hold, else a BUFx2 in place of a BUFx4
     - +7.0, +6.4
     - -0.3 (``entry0[12]`` of the DRS response port to ``hrsp_data[2]``, an output path behind two delay cells)
     - 26 removed, 13 smaller
   * - ``ilex_dir_route_14``
     - every host port path under 22 ps, as above (the committed flow)
     - **+7.0, +6.4**
     - **+1.3**
     - 152 removed, 18 smaller, 274 SLVT

Detailed routing left 0 violations and 0 antenna violations. The layout picture is ``ilex_dir_route_14.png``.

Own checks (``FLAT_OUT=build/flat/route_14``, on the flow's 6_final databases and extracted parasitics of the three
levels)::

   mode  corner  setup (ps)  hold (ps)
   func  slow         1.3 pass       25.5 pass
   func  fast       130.9 pass       10.4 pass
   shift slow       146.7 pass       25.5 pass
   shift fast       513.3 pass       10.4 pass

   clk    top        20425       0           635.8      143.2      475.4  open
   clk    slice      74332      42           635.8      195.4      486.8  open
   host port registers: 1187, mean clk arrival 486.8 ps, offsets -18.8 (u_drs_path.u_rsp_port.rd_sel[66]$_SDFFE_PP0P_)
     to +6.3 (u_host_port.u_port.port_data[0]$_DFF_P_) pass

   ilex_dir    base/6_final.odb              91024   21.7 pass     5555      3.10 pass
               cell area 14113.8 um2, hold buffers 437.5 um2

- Flat setup and hold now pass in both modes at both corners, and every path across a partition edge meets both. The
  worst flat setup is +1.3 ps, on ``u_drs_path.u_rsp_port.entry1[360]`` to ``hrsp_data[350]``.
- The worst hold in the flow's report moved from +10.4 ps to +6.4 ps, on trimmed host input paths
  (``port_data[20]``, ``port_data[22]``).
- Skew, the partitions' port budgets and the clock insertion are unchanged.
- The equivalence run of the top passes on this layout (``make equiv-ilex_dir``, 10 s).
- Sign-off of this layout is ``ilex_dir_signoff_6``.
