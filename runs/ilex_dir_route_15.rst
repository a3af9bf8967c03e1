Top with the BIRsp order fix and the banks' clock against the top's
=====================================================================

The RTL change of design review C2 (BIRsp turn counts in the CXL.mem port's return queues) rerolls the top's placement.
On that placement (run 7 of ``strip_second_stage``) the top's own mean clock arrival lay 24.6 ps after the slice's,
while in ``ilex_dir_route_14`` it lay 11 ps before it. The tree builder balances the top's registers to the latest
registers inside each partition, which the views give as the clock pin's insertion, so the partitions' registers end
up before the top's by a figure that varies with the placement. The flow had taken the slice's mean as the top's mean
plus a fixed 12 ps lead, measured on one layout. On run 7 it therefore aimed the host port registers 33 ps late; they
stood 14.2 to 36.6 ps after the slice's mean (limit 30), and flat timing missed setup by 31.7 ps (``hrsp_data[240]``)
and hold by 8.7 ps (``hreq_opcode``).

Changes
-------

All in the top's route step, after detailed routing (``flow/ilex_dir/host_clock.tcl``, ``tools/hooks/route_repair_top.tcl``):

- The slice's mean is measured in the top's session. ``flow/ilex_dir/partition_clocks.tcl`` times each partition's
  views (netlist and SPEF) at SS and FF from its clock pin, and writes the count of its register clock pins and their
  mean arrival (``build/ilex_dir/partition_clocks.txt``: bank 11,007 registers at 279.8 ps and 172.6 ps, snoop engine
  9,837 at 243.8 ps and 145.8 ps). The top adds them to the arrival at each partition's pin. On ``ilex_dir_route_14``
  this gives 483.8 ps against flat timing's 486.8 ps, over the same 74,290 registers.
- ``ilex_bank_clock_lead``: where the top's mean lies more than 8 ps after the slice's, each bank's clock pin gets up to
  two buffers ahead of it, sized so that the four pins reach a common arrival that moves the slice's mean to 8 ps
  before the top's.
- ``ilex_speed_late_host_groups``: a leaf group of host port registers more than 10 ps after the slice's mean (27 ps
  where most are capture-only, since the SDC times the host inputs from the top's mean) has the clock cells above it
  take SLVT one at a time, while at least half of the registers under a cell are host port registers.
- ``ilex_host_port_budgets``: for the routed repair and the hold trim, each side of the host port is timed from the
  SDC's reference register or from the top register farthest from the host pins within 2 ps of the slice's mean at
  both corners, whichever gives the lower setup slack at SS. Hold counts from the same register, shifted by the two
  references' difference at FF, so that neither reference's hold is left unmet. The hold trim no longer adds a fixed
  17 ps to its setup threshold.

Trials
------

Each trial ran the route step of ``make final-ilex_dir`` on the same placed and globally routed database, which the
committed flow rebuilds unchanged (no placement or global routing input changed). The own checks are
``make flat-timing clock-check cell-check``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Route step
     - Final setup, hold (ps, flow)
     - Flat setup at SS, hold at FF (ps)
     - Host port registers from the mean (ps)
   * - run 7 of ``strip_second_stage``
     - the flow of ``ilex_dir_route_14``
     - +5.4, +2.8
     - -31.7 (``hrsp_data[240]``), -8.7 (``hreq_opcode``)
     - +14.2 to +36.6
   * - first
     - slice's mean measured, budgets against it, late groups to SLVT (25 ps for capture-only groups), hold shift
       taken at the corner where the references differ most
     - -47.7, +10.6
     - -28.8 (``hreq_tag[8]``), +8.6
     - -8.8 to +24.8
   * - second
     - hold shift taken at FF, groups mostly capture-only allowed 27 ps
     - -18.6, +9.1
     - +0.1, -2.0 (``hreq_group[4]``)
     - -8.6 to +25.1
   * - ``ilex_dir_route_15``
     - the second with the bank clock lead
     - **+3.8, +7.5**
     - **+0.5, +7.8**
     - **-6.4 to +16.1**

In the first two trials the SLVT cells moved the host input registers earlier, about 16 ps, after the repairs of the
tree and global routing had padded their input paths for hold against the later clock (five to six hold cells, about
180 ps at SS). The SDC times those inputs from the top's mean, and their setup failed in the flow's report (the
figure there) while flat timing, which counts from the slice's mean, nearly met it. A register cannot sit within
30 ps of the slice's mean and meet its input setup from the top's when the two means are 24.6 ps apart. With the
bank clock lead the banks' pins took 2, 2, 1 and 1 buffers (+41.1, +41.2, +32.9 and +15.9 ps; the second stage on
banks 0 and 1 overshot the aim of 248.7 ps by 10 ps), the gap closed to 3.9 ps, and only three clock cells took SLVT.

Results
-------

Detailed routing left 0 violations and 0 antenna violations. The layout picture is ``ilex_dir_route_15.png``. The
equivalence run of the top passes on this layout (``make equiv-ilex_dir``, 15 s).

Own checks (``FLAT_OUT=build/flat/route_15``, on the flow's 6_final databases and extracted parasitics of the three
levels)::

   mode  corner  setup (ps)  hold (ps)
   func  slow         0.5 pass       24.5 pass
   func  fast       126.4 pass        7.8 pass
   shift slow        37.4 pass       24.5 pass
   shift fast       483.8 pass        7.8 pass

   clock  group      sinks  macros  insertion (ps)  skew (ps)  mean (ps)
   clk    top        20695       0           641.0       96.7      539.8  open
   clk    u_bank0    11017      10           610.5      106.6      544.7  open
   clk    u_bank3    11017      10           597.5      106.6      533.0  open
   clk    u_snoop     9839       2           590.3       26.4      538.6  pass
   clk    slice      74602      42           641.0      151.5      539.6  open
   host port registers: 1187, mean clk arrival 539.7 ps, offsets -6.4 (u_drs_path.u_rsp_port.entry0[96]$_DFF_P_)
     to +16.1 (u_host_port.u_port.port_data[27]$_DFF_P_) pass

   ilex_dir    base/6_final.odb              92818   26.0 pass     4997      2.61 pass

   scan ilex_dir: PASS, 55 chains, 55 traced, longest 1406, 74783 flops, 6122 bits checked, 0 wrong, 0 unknown
   xcheck: PASS, rtl PASS; rtl_idle_x PASS; netlist PASS
   FLOORPLAN PASS: 0 misses

- Flat setup and hold pass in both modes at both corners. The worst flat setup is +0.5 ps, on the host input path
  from ``hreq_addr[14]`` into ``u_host_port.u_port.port_data[29]``.
- The skew across the slice falls from 195.4 to 151.5 ps and within the top from 143.2 to 96.7 ps, since the banks'
  registers now lie around the top's; both still miss (120 and 60 ps). The insertion is 641.0 ps (limit 646), at
  the same snoop-job stage registers as before.
- Ports over the partitions' budgets: 253, 245, 232, 187 at banks 0 to 3 and 414 at the snoop engine, worst
  -552.9 ps (``sj_opcode[1]`` of bank 0) and -541.5 ps (``cu_state[2]``).
- Sign-off of this layout is ``ilex_dir_signoff_7`` (failed the levels check only) and ``ilex_dir_signoff_8`` (SIGNOFF PASS).

What was not checked
--------------------

- The bank clock lead's second stage overshoots: a stage is kept even where no size brings the pin nearer than it
  stood. A version that drops such a stage was not run.
- The first two trials' sign-off, and a fresh placement with the new route step on the committed RTL of
  ``ilex_dir_route_14``.
