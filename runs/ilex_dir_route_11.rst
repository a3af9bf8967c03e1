Top with copies of the leaf clock buffers against clock slew
============================================================

``ilex_dir_signoff_3`` failed only its clock check: 12 register clock pins of the top over the 60 ps clock slew limit
at TT, worst 75.3 ps. Reading its TT extraction (own timing session with the TT libraries on sign-off's
``parasitics/TT.spef``): the pins hung at the far ends of two clock nets, 8 registers of
``u_cxl_port.g_req[3].u_queue.g_entry[3]`` and 4 of bank 1's snoop-job stage ``u_bank_xbar.g_bank[1].u_sj``. The first
net is 115.7 um long for 16 registers within 21 x 10 um (54.3 um on M7, round the crowded top rows of the strip), and
the wire made the slew: 36 ps at the leaf buffer's output, 75 ps at the pins. At the slow corner the same pins read
1.06 to 1.30 times their TT slew.

``flow/ilex_dir/clock_slew.tcl`` runs after global routing (``post_global_route.tcl``). Each clock net whose register
clock pins read over 62 ps at the slow corner on global-route parasitics gets, for each cluster of such pins within
12 um, a copy of its leaf buffer fed from the leaf buffer's own input net, placed at the cluster's middle; clock gates
are left alone. The copies are legalized and routed incrementally.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Final setup, hold (ps, flow)
     - What decided it
   * - ``ilex_dir_trial_x``
     - one new buffer stage after the leaf buffer for the pins over the bar, clock gate pins included, buffer at the
       middle of all of a net's pins over the bar
     - -2.2, +10.1
     - own TT session: 4 register pins still 59 to 61 ps, clock gate pins up to 82 ps; not kept
   * - ``ilex_dir_trial_y``
     - clusters of 12 um, as above otherwise
     - +6.2, +9.7
     - TT: no clock pin over 50 ps, but a stage ahead of bank 1's snoop-job clock gate delayed its whole tree:
       insertion 740.5 ps (limit 646), skew within the top 245.0 ps (flat timing); not kept
   * - ``ilex_dir_trial_z``
     - clock gates left alone, still a new stage after the leaf buffer
     - -1.4, +10.4
     - insertion 655.9 ps at ``u_sj.out_data[31]``; not kept
   * - ``ilex_dir_route_11``
     - copies of the leaf buffer instead of a new stage (the committed flow)
     - **-1.1, +10.4**
     - below

``ilex_dir_route_11`` (``make final-ilex_dir``; 14 copies; global routing 6 min, detailed routing with 0 violations):

- Clock slew at TT (own session, TT libraries and the flow's extracted SPEF, which read 76.9 ps where sign-off read
  75.3 ps on ``ilex_dir_route_10``): no register clock pin over 50 ps; the worst clock gate pin 62.5 ps.
- ``signoff run --only slack`` (``slack_r11``): PASS, +1.3 ps setup, +10.1 ps hold.
- Own checks (``make flat-timing clock-check cell-check``, ``flat_timing_route_11``): insertion 636.1 ps (limit 646);
  skew within the top 144.1 ps, the banks 106.6, the snoop engine 26.4, the slice 195.6 ps; host port registers
  -30.1 to -4.6 ps from the slice's mean (limit 30); flat setup at SS -17.1 ps on ``hreq_addr[10]`` into
  ``u_host_port.u_port.port_data[25]``, hold +25.5 ps; FF setup +125.9, hold +10.4 ps; hold buffers 3.15% of the top's
  cell area, SLVT 21.3%.
- The whole sign-off of this layout (``ilex_dir_signoff_4``) failed to read its netlist: each copy and its net had the
  same name. The copy's net is now named ``net_`` and the copy's name; the layout with that change was not rebuilt and
  signed off in this round.

The layout picture is that of the same layout with the mended names, ``ilex_dir_route_12.png``.

Why the host input path misses flat: global routing's estimate put the host port registers 14 to 18 ps later against
the top's mean than the extracted layout does (own sessions on ``5_1_grt.odb`` with the routes rebuilt, and on
``6_final``), so the hold repair padded their input paths for a later clock. In the extracted layout the worst one
holds 31.5 ps of hold slack at FF and misses setup by 1.1 ps at SS in the flow (17.1 ps flat, whose reference is the
slice's mean, about 12 ps after the top's). A step after detailed routing that puts a BUFx2 ahead of the leaf buffers
(or of a copy) of the 58 registers that take a host input and drive no host output was tried on this layout (4 leaves,
detailed routing at 6 threads where the flow uses 8): flow +4.6 / +10.2 ps, 0 router violations; the registers moved
by about 30 ps; flat setup -10.5 ps (``hreq_group[0]`` into ``port_data[0]``), host port registers -30.0 to +6.7 ps
from the slice's mean, insertion 636.3 ps, skew within the top 144.4 ps. It stands on the branch ``top-host-clock``
and has not been signed off.
