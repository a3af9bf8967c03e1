Top with the host port registers' clock moved toward the slice's mean
=====================================================================

The flow's extracted report of ``ilex_dir_route_12`` read -1.1 ps of setup at the top (sign-off +1.4 ps on its own
extraction), and the project's CI gate on that report failed. The host port registers sat up to 30.1 ps from the
slice's mean clock arrival (limit 30), and flat setup missed by 17.1 ps on a host input path.

``flow/ilex_dir/host_clock.tcl`` runs in the route step after detailed routing and ahead of the routed repair, at
the top only (``tools/hooks/route_repair_top.tcl``). On the layout's own extraction at SS it:

- puts a BUFx2 ahead of the leaf buffer of the registers that capture a host input and launch no host output (or
  ahead of a copy of the leaf buffer that takes them, where the leaf clocks others too): 58 registers on 4 leaves,
  about 25 ps later;
- gives the registers that launch a host output, grouped by the first buffer below their clock gate or else by their
  leaf buffer, the regular threshold voltage in that buffer (same footprint and pins, so its wires stay) where the
  group's mean lies more than 20 ps before the slice's mean (the top's mean plus 12 ps): both gated roots of the DRS
  response port's 1,058 entry registers, and 6 ungated leaves with 71 launching registers, most of them its read
  selects.

Placement and the tree were not changed, and the make include now redoes placement only when the content of what it
reads changes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Final setup, hold (ps, flow)
     - Host port registers against the slice's mean (ps)
     - Flat setup at SS (ps)
   * - ``ilex_dir_route_12``
     - none (the layout before)
     - -1.1, +10.4
     - -30.1 to -4.6 (``ilex_dir_route_11``)
     - -17.1 (``ilex_dir_route_11``)
   * - trial (``flat/trial_launch_gates``)
     - capture stages, and the slower buffer below the two clock gates only
     - +5.5, +10.4
     - -30.0 (``u_drs_path.u_rsp_port.rd_sel[66]``, which has no clock gate) to +6.4
     - -9.1
   * - ``ilex_dir_route_13``
     - and the slower leaf buffer for ungated groups (the committed flow)
     - **+6.1, +10.4**
     - **-18.8 to +6.3**
     - **-8.2**

``ilex_dir_route_13`` (``make final-ilex_dir``; global routing, detailed routing with 0 violations, 12 minutes from
the placed database). The layout picture is ``ilex_dir_route_13.png``.

Own checks (``make flat-timing clock-check cell-check FLAT_OUT=build/flat/route_13``, on the flow's 6_final databases
and extracted parasitics of the three levels):

::

   mode  corner  setup (ps)  hold (ps)
   func  slow        -8.2 open       25.5 pass
   func  fast       127.4 pass       10.4 pass
   shift slow       146.7 pass       25.5 pass
   shift fast       513.3 pass       10.4 pass

   clk    top        20425       0           635.8      143.2      475.4  open
   clk    u_bank0    11017      10           546.5      106.6      484.3  open
   clk    u_snoop     9839       2           555.4       26.4      505.1  pass
   clk    slice      74332      42           635.8      195.4      486.8  open
   host port registers: 1187, mean clk arrival 486.8 ps, offsets -18.8 (u_drs_path.u_rsp_port.rd_sel[66]$_SDFFE_PP0P_)
     to +6.3 (u_host_port.u_port.port_data[0]$_DFF_P_) pass

   ilex_dir    base/6_final.odb              91176   21.3 pass     5707      3.18 pass
   cell-check: PASS

- Insertion 635.8 ps (limit 646). The host port registers now lie within the 30 ps window, and that row left the
  pending list.
- Flat setup at SS misses by 8.2 ps on ``hreq_tag[2]`` into ``u_host_port.u_port.port_data[7]``. The top's whole
  sign-off (``ilex_dir_signoff_5``) reads +7.9 ps on the same path on its own extraction: in the flat session its
  reference register's clock reads 9.5 ps later and the capture clock 6.2 ps earlier. Every path across a partition
  edge meets setup and hold flat.
- Skew within the top 143.2 ps, the banks 106.6 ps, the slice 195.4 ps: open as before.
- Paths across the partition edges at SS, worst slack: into a bank 46.6 ps, into the snoop engine 5.3 ps, out of a
  bank 16.2 ps, out of the snoop engine 20.6 ps; hold at FF 35 ps or more. The partitions' port budgets stay open as
  before (up to 592.9 ps over).

Tried and not kept: a step after the host clock step that takes one BUFx2 out of the hold padding on host input paths
whose setup slack at the top is under 19 ps where the endpoint's hold slack is at least 22 ps. In a session of its
own on this layout it found 116 such endpoints with 21 to 27 ps of hold (flat hold at FF on ``port_data[7]``: 30.3 ps),
but inside the route step it found none in four runs, with the clocks set propagated again and then with the SDC
read again just ahead of the search, and we did not find why in the time left. It is not in the flow, and the flat setup miss stays open.
