First whole sign-off of the top
===============================

``signoff run signoff/ilex_dir.toml -j 3 --record`` on the top of ``ilex_dir_route_7`` and the partitions' views of
``ilex_bank_route_3`` and ``ilex_snoop_route_2``. The flow's final report had stopped on the router's violations,
after it had written ``6_final.def`` and the netlist, so the GDS was merged by hand from that DEF with the flow's
own merge step (``do-gds``). Sign-off extracted the parasitics itself.

Lines of the report::

   FAIL  slack        31 of 36 items passed
         fail setup/func/SS: -0.25605 ns, u_snoop/wb_addr[32] to u_bank_xbar.u_wb.out_data[544]$_DFF_P_/D;
              413 of 43203 endpoints miss
         fail output_setup/func/SS: -0.19811 ns, u_drs_path.u_rsp_port.rd_sel[16]$_SDFFE_PP0P_/QN to hrsp_data[124];
              426 of 1323 endpoints miss
         fail setup/func/TT: -0.032063 ns, hrsp_ready to u_drs_path.u_rsp_port.rd_sel[48]$_SDFFE_PP0P_/D
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 706 pins over; worst load_slew64130/A 0.7182 ns (at most 0.32), u_snoop/wb_data[477]
   ERROR ir           0 of 2 items passed
         error drop/VDD: power.sources: ['M9', 20.0, 14.0] lies on no wire of VDD
   FAIL  lvs          6 of 7 items passed
         fail shorts: 140 shorts: _19506_ to hrsp_data[145] to hrsp_data[60] to net67377, ...
   PASS  lock, size, structure, placement, design, crossings, grid, rtl, equiv, coverage, corners, macros, power

The slack misses sit where the flat timing found them: the RwD data from the snoop engine's wb_ pins into the top's
writeback register, whose pins drive long wires at 0.72 ns of slew, and the ``hrsp_`` outputs. The shorts are the
router's, at the east end of the strip. The power sources of this run stood on the edges of the M9 straps and on the
other rail's straps, and the configuration now puts them on the straps' centres; the rerun of power and IR alone on the same
layout (``--only power,ir``) reads::

   FAIL  ir  0 of 2 items passed
         fail drop/VDD: 3.0974 % (at most 2), 21.7 mV at u_bank2 (314.496, 186.954)
         fail drop/VSS: 3.8649 % (at most 2), 27.1 mV at u_bank1 (192.672, 186.57)

The worst drop lies at the banks' north ends, farthest along the M7 straps from the bumps' points. The limit allows
any pitch up to 40 um, so closer bumps and more points a pad are the next step.

The remaining checks (DRC, routing, clocks, constraints, levels, gate-level simulation) had not finished when this
record was written; their lines are in ``build/signoff/ilex_dir`` and ``runs/signoff.csv`` holds the figures once the
run ends. The top's layout was built at 86 tracker entries and is not the frozen design.
