Top on the bank with early strip outputs, without stacked repeaters or crosstalk buffering
==========================================================================================

``make final-ilex_dir`` on the views of ``ilex_bank_route_8`` and of the snoop engine of ``ilex_snoop_signoff_7``.
Setup and hold close in the flow's extracted report and in flat timing across the levels.

.. image:: ilex_dir_route_18.png
   :width: 600

What the top of ``ilex_dir_route_17`` showed
--------------------------------------------

- Behind the clock tree, on placement estimates, that top stood at -180.0 ps (TNS -6,252 ps); at global routing it
  fell to -309.3 ps (TNS -65,620 ps). There the repair found 18,064 nets into or over the partitions that it buffered
  for sharper edges against switching neighbours and inserted 37,560 buffers in 30,853 nets. No limit
  of the slice asks for that, and sign-off does not time it.
- In the routed top, bank 0's snoop-job path ran 31 buffers over 431 um of strip, 1.4 ns a millimetre, where the
  report of the routed top's failing paths gives 0.34 ns a millimetre as the best wire.
- The host and CXL.mem regions adopt repeaters within 10 um of their edge and set them on it. The repeaters of one
  wire then stood on one spot: the RwD path from the halfway stage passed twelve ``BUFx2`` at (36 to 43, 37) um, some
  280 ps, and the BIRsp port's path nine, some 170 ps. The placed top held 2,835 buffer pairs within 3 um of each
  other. Taking the 2,124 stacked buffers out of that top's database behind the tree moved the placement estimate
  from -180.0 ps to -85.0 ps (TNS -2,920 ps).
- The bank's strip outputs left up to 153 ps later than ``ilex_bank_route_8``'s (``ilex_bank_route_8`` has the
  figures).

Changes
-------

- ``flow/ilex_dir/buffer_runs.tcl``, called after each adoption (``host_cells.tcl``) and after the first setup repair
  behind the tree (``post_cts.tcl``): every buffer of a run that stands within 3 um of the next, each driving only
  the next, is taken out but the run's last. Hold buffers, clock nets, dont-touch cells and nets with a pin stay. In
  this run it took out 1,596 buffers after global placement, 763 after the first repair, 9 and 375 behind the
  tree, and 1,029 and 32 at global routing.
- ``tools/hooks/noise_cures.tcl`` turns that buffering against switching neighbours off before the first repair of
  the placement. At global routing the repair then inserted 2,357 buffers in 1,828 nets.

Trials
------

Each trial is the top from the checkout with the changes named, on the bank views named, up to global routing; the
figures are the flow's reports behind the tree (``cts_report.log``) and at global routing (``grt_report.log``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Changes, bank views
     - Behind the tree: setup, TNS (ps)
     - Global routing: setup, hold, TNS (ps)
   * - a
     - stacked repeaters out, ``ilex_bank_route_7``
     - -64.9, -2,624
     - -240.5, -14.7, -61,301
   * - b
     - a, and the layers M6 and M7 for every net whose pins span 150 um or more with under 100 ps of slack (1,093
       nets)
     - -385.2, -9,497: the host's ``snp_rsp_`` wires, which cross the snoop engine, where M6 is the partition's
     - stopped
   * - c
     - b, and wider rules for long late nets at global routing
     - as b
     - stopped
   * - d
     - a, and the upper layers only for the nets that stay in the strip (593 nets)
     - -43.0, -1,745
     - stopped for trial f
   * - e
     - a, ``ilex_bank_route_8``
     - -103.1, -4,372
     - stopped for trial f
   * - f (this run)
     - a, no buffering against switching neighbours, ``ilex_bank_route_8``
     - -81.9, -3,208
     - -37.3, +8.4, -381
   * - g
     - f, and the upper layers for the nets that stay in the strip
     - -71.0, -481
     - -93.7, +8.6, -1,544

Trial f went on to detailed routing. The routed repair took setup from -9.5 ps to +5.4 ps in its first round and
the flow's extracted report ends::

   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 4.3
   worst slack min 10.5
   tns max 0.0
   Design area 117687 um^2 69% utilization.

Own checks
----------

``make flat-timing clock-check cell-check FLAT_OUT=build/flat/route_18 BANK_STAGE=6_final SNOOP_STAGE=6_final
TOP_STAGE=6_final``, with ``make scan xcheck equiv-ilex_dir floorplan-check-ilex_dir`` and the slack and routing
gates of the test command:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_route_15``
     - ``ilex_dir_route_17``
     - ``ilex_dir_route_18``
   * - Flat setup at SS, hold at SS and FF (func)
     - +0.5, pass
     - -173.0, +25.2, +9.5
     - +2.8, +23.8, +10.5
   * - Clock insertion (limit 646 ps)
     - 641.0
     - 670.1
     - 548.1
   * - Skew within a bank (limit 60 ps)
     - 106.6
     - 117.8
     - 139.2
   * - Skew within the top (limit 60 ps)
     - 96.7
     - 110.7
     - 74.4
   * - Skew across the hierarchy (limit 120 ps)
     - 151.5
     - 170.2
     - 163.3
   * - Port budgets over: banks, snoop engine (ps)
     - 552.9, 541.5
     - 553.4, 685.7
     - 550.0, 481.4
   * - Host port registers from the slice's mean (limit 30 ps)
     -
     - -19.0 to +3.2
     - -14.9 to +14.9
   * - SLVT share: bank, snoop engine, top
     -
     - 17.2, 0.4, 24.9%
     - 19.5, 0.4, 6.4%
   * - Hold-buffer area: bank, snoop engine, top
     -
     - 4.05, 6.41, 1.56%
     - 3.94, 6.41, 4.69%

Scan (55 chains, longest 1,406, every chain shifts clean), four-state, the top's equivalence, its floorplan check and
the slack and routing gates of every level pass.

Skew within the banks is worse than before. In flat timing the banks' registers span 64.4 ps (429.3 to 493.7 ps at
bank 0) and their macros' clock pins stand at 354.5 to 382.6 ps, the register file's first: all ten are clocked ahead
of the registers. Timed in the bank alone, the paths from the ways' read data into registers keep 36.3 to 55.5 ps of
slack and those into the ways' and the register file's inputs 34.0 to 65.7 ps, so each macro clock could take the 5
to 33 ps of delay that brings it to within 106.6 ps of the latest register; no such layout was built in this round.
