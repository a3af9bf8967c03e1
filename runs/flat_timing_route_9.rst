Flat timing across the routed levels at the frozen RTL
======================================================

``make flat-timing clock-check cell-check FLAT_OUT=build/flat/final BANK_STAGE=6_final SNOOP_STAGE=6_final
TOP_STAGE=6_final`` on the routed databases and extracted SPEF of all three levels: the bank and the snoop engine of
this round's build (bank +30.4 ps, snoop engine +19.3 ps setup in their flows' reports) and the top of
``ilex_dir_route_9``. Each bank copy reads the bank's SPEF by its instance path. One timing session per mode and
corner. The three tables below are the scripts' own output.

Flat timing (``flat_timing.txt``)::

   ilex_dir   build/ilex_dir/orfs/results/asap7/ilex_dir/base/6_final.odb, parasitics extracted (6_final.spef)
   ilex_bank  build/ilex_bank/orfs/results/asap7/ilex_bank/base/6_final.odb, parasitics extracted (6_final.spef)
   ilex_snoop build/ilex_snoop/orfs/results/asap7/ilex_snoop/base/6_final.odb, parasitics extracted (6_final.spef)
   
   mode  corner  setup (ps)  hold (ps)
   func  slow       -15.1 open       14.9 pass
   func  fast       124.2 pass       10.2 pass
   shift slow       157.8 pass       14.9 pass
   shift fast       496.5 pass       10.2 pass
   
   paths across partition edges, worst slack (ps)
   mode  corner  partition       in setup        in hold      out setup       out hold
   func  slow    u_bank0             57.5          111.6            7.5           88.9
   func  slow    u_bank1             36.9          124.9           13.2          117.0
   func  slow    u_bank2             25.6          116.7           34.7          125.5
   func  slow    u_bank3             32.8          125.0           11.0          111.8
   func  slow    u_snoop             16.8           93.9            5.3          121.8
   func  fast    u_bank0            267.3           40.8          253.1           37.6
   func  fast    u_bank1            250.1           44.7          238.6           48.2
   func  fast    u_bank2            247.7           45.3          235.9           51.9
   func  fast    u_bank3            254.9           45.1          239.4           52.3
   func  fast    u_snoop            210.3           30.7          222.9           35.9
   shift slow    u_bank0           4609.9          111.6         4559.2           88.9
   shift slow    u_bank1           4599.6          124.9         4539.3          117.0
   shift slow    u_bank2           4594.8          116.7         4558.7          125.5
   shift slow    u_bank3           4604.2          125.0         4568.9          111.8
   shift slow    u_snoop           4539.8           93.9         4581.7          121.8
   shift fast    u_bank0           4791.3           40.8         4777.1           37.6
   shift fast    u_bank1           4774.1           44.7         4762.6           48.2
   shift fast    u_bank2           4771.7           45.3         4759.9           51.9
   shift fast    u_bank3           4778.9           45.1         4763.4           52.3
   shift fast    u_snoop           4733.3           30.7         4746.9           35.9
   
   port budgets, func at the slow corner (ps; margin is budget minus what flat timing uses)
   partition  clock mean  ports  worst input (port, margin)       worst output (port, margin)      untimed
   u_bank0     459 / 580    450  hd_valid -260.1                  sj_opcode[0] -628.1              8 open
              untimed in flat (no path through the pin): scan_en dp_index[6] dp_index[5] dp_index[4] dp_index[3] dp_index[2] dp_index[1] dp_index[0]
   u_bank1     458 / 580    450  bq_tag[6] -92.5                  sj_addr[8] -634.7                8 open
              untimed in flat (no path through the pin): scan_en dp_index[6] dp_index[5] dp_index[4] dp_index[3] dp_index[2] dp_index[1] dp_index[0]
   u_bank2     457 / 580    450  bq_tag[7] -161.4                 mr_addr[14] -594.4               8 open
              untimed in flat (no path through the pin): scan_en dp_index[6] dp_index[5] dp_index[4] dp_index[3] dp_index[2] dp_index[1] dp_index[0]
   u_bank3     457 / 580    450  mr_credit -230.0                 mr_addr[13] -657.9               8 open
              untimed in flat (no path through the pin): scan_en dp_index[6] dp_index[5] dp_index[4] dp_index[3] dp_index[2] dp_index[1] dp_index[0]
   u_snoop     455 / 580   1570  sj_tag[30] -262.0                cu_state[0] -648.9               1 open
              untimed in flat (no path through the pin): scan_en
   
   reports: build/flat/final/MODE.CORNER.rpt
   open   flat_setup/func/slow: -15.1 ps, u_cxl_port.u_rwd_port.rd_sel[41]$_SDFFE_PP0P_/QN m2s_rwd_data[327] (listed in signoff/pending)
   open   flat_budget/u_bank0: 323 ports over budget, worst: sj_opcode[0] -628.1, sj_targets[5] -614.1, sj_targets[15] -613.6, sj_targets[13] -613.1 (listed in signoff/pending)
   open   flat_budget/u_bank1: 271 ports over budget, worst: sj_addr[8] -634.7, sj_slot[2] -615.5, sj_slot[3] -612.5, sj_targets[1] -601.9 (listed in signoff/pending)
   open   flat_budget/u_bank2: 275 ports over budget, worst: mr_addr[14] -594.4, mr_opcode -571.9, mr_valid -568.1, mr_addr[13] -561.4 (listed in signoff/pending)
   open   flat_budget/u_bank3: 277 ports over budget, worst: mr_addr[13] -657.9, mr_addr[31] -651.5, mr_index[6] -649.1, mr_valid -645.7 (listed in signoff/pending)
   open   flat_budget/u_snoop: 937 ports over budget, worst: cu_state[0] -648.9, wb_data[290] -635.4, wb_data[494] -620.7, wb_data[255] -618.7 (listed in signoff/pending)
   flat-timing: OPEN

Clocks (``clock_check.txt``)::

   ilex_dir   build/ilex_dir/orfs/results/asap7/ilex_dir/base/6_final.odb, parasitics extracted (6_final.spef)
   ilex_bank  build/ilex_bank/orfs/results/asap7/ilex_bank/base/6_final.odb, parasitics extracted (6_final.spef)
   ilex_snoop build/ilex_snoop/orfs/results/asap7/ilex_snoop/base/6_final.odb, parasitics extracted (6_final.spef)
   
   func at the slow corner
   clock  group      sinks  macros  insertion (ps)  skew (ps)  mean (ps)
   clk    top        20425       0           513.3       40.0      455.2  pass
   clk    u_bank0    11017      10           526.8      137.6      458.9  open
   clk    u_bank1    11017      10           525.9      137.6      457.9  open
   clk    u_bank2    11017      10           524.1      137.6      456.5  open
   clk    u_bank3    11017      10           525.1      137.6      457.2  open
   clk    u_snoop     9839       2           502.1       26.7      455.1  pass
   clk    slice      74332      42           526.8      140.0      456.7  open
   pclk   top          223       0           213.3        6.6      196.2  
   pclk   slice        223       0           213.3        6.6      196.2  
   host port registers: 1187, mean clk arrival 456.7 ps, offsets -14.7 (u_drs_path.u_rsp_port.rd_sel[67]$_SDFFE_PP0P_) to +2.4 (u_drs_path.u_rsp_port.entry0[533]$_DFF_P_) pass
   
   func at the fast corner (for information; the limits are at SS)
   clock  group      sinks  macros  insertion (ps)  skew (ps)  mean (ps)
   clk    top        20425       0           313.7       27.3      280.4  
   clk    u_bank0    11017      10           348.4      100.4      294.1  
   clk    u_bank1    11017      10           347.7      100.4      293.3  
   clk    u_bank2    11017      10           344.8      100.4      290.8  
   clk    u_bank3    11017      10           345.9      100.4      291.7  
   clk    u_snoop     9839       2           314.1       20.1      280.8  
   clk    slice      74332      42           348.4      103.7      287.6  
   pclk   top          223       0           129.7       10.5      115.0  
   pclk   slice        223       0           129.7       10.5      115.0  
   host port registers: 1187, mean clk arrival 287.6 ps, offsets -21.3 (u_drs_path.u_rsp_port.entry0[532]$_DFF_P_) to -4.0 (u_drs_path.u_rsp_port.full[1]$_SDFF_PP0_) 
   open   clock_skew/u_bank0: 137.6 ps of skew, limit 60 (listed in signoff/pending)
   open   clock_skew/u_bank1: 137.6 ps of skew, limit 60 (listed in signoff/pending)
   open   clock_skew/u_bank2: 137.6 ps of skew, limit 60 (listed in signoff/pending)
   open   clock_skew/u_bank3: 137.6 ps of skew, limit 60 (listed in signoff/pending)
   open   clock_skew/slice: 140.0 ps of skew, limit 120 (listed in signoff/pending)
   clock-check: OPEN

Cells (``cell_check.txt``)::

   level       database                      cells  SLVT (%)  hold buffers  hold area (%)
   ilex_bank   base/6_final.odb              60773   18.4 pass     6667      5.11 pass
               cell area 9162.1 um2, hold buffers 468.6 um2
   ilex_snoop  base/6_final.odb              33936    0.1 pass     4990      5.89 pass
               cell area 6048.4 um2, hold buffers 356.4 um2
   ilex_dir    base/6_final.odb              84824   22.1 pass     3048      1.78 pass
               cell area 13506.9 um2, hold buffers 240.1 um2
   cell-check: PASS

Against the first flat run (``flat_timing_final``, the top at 86 entries on placement estimates): setup at SS went
from -272.5 to -15.1 ps, on one top path from the RwD port's read select to ``m2s_rwd_data``; every path across a
partition edge meets setup and hold in both modes at both corners; the host port registers now sit within -14.7 to
+2.4 ps of the mean arrival (limit 30). The banks' skew (137.6 ps) still comes from their macro clock pins, balanced to
the earliest of them (``bank_macro_window``), and the partitions' port budgets are still far from what the slice
uses: the budgets were set before the strip's layout and are not the figures that close the slice.
