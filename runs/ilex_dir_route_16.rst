Top on the repaired banks: moved bank pins, then a setup miss (failed)
======================================================================

Each run is ``make final-ilex_dir`` from the checkout, the top's flow unchanged since ``ilex_dir_route_15``, on the
bank views named. Global-route figures are the flow's report at that step (``grt.log``); the routed figures are the
routed repair's last report. The two cross-checks ran the top of commit 40b3aa7 (before the repairs) in clones of
their own, up to global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Top, bank views
     - Global route: setup, hold (ps), TNS
     - Detailed route and routed repair
   * - ``ilex_dir_route_16a``
     - present, ``ilex_bank_route_5`` (pins placed anew)
     - -449.1, -37.1; -138,000 (43,067 buffers from the repair at global routing)
     - 3,283 violations after 10 rounds (953 s), most under banks 1 and 3 (more nets than tracks at (198.8, 73.5)
       um); extraction found 20 shorts and stopped
   * - cross-check
     - 40b3aa7, ``ilex_bank_route_5``
     - -346.7, -74.5; -79,295
     - not run
   * - cross-check
     - 40b3aa7, the bank of 40b3aa7
     - -111.3, -4.7; -5,903
     - not run
   * - ``ilex_dir_route_16b``
     - present, ``ilex_bank_route_6`` (pins fixed)
     - -217.2, -193.9; -40,483
     - stopped when the bank's RTL changed
   * - ``ilex_dir_route_16c``
     - present, ``ilex_bank_route_7``
     - -309.3, -10.1; -65,620
     - 0 violations (113 s); routed repair ended at -173.4 setup (517 endpoints, TNS -17,536) and +10.0 hold; the
       host ports' hold trim then stopped on ``ODB-0368`` (it tried to swap the master of a dont-touch port cell,
       ``port_hrsp_ready28566``)

What decided it:

- The bank's pins followed the bank's own placement. The cross-checks show that the old top on the new bank views is
  as bad as the new top, so the top's own change (the APB copy's enable) is not the cause. With the pins fixed
  (``ilex_bank_route_6``), the top routed with no violations.
- The setup miss is on the channels from the banks to their strip registers. The worst path at global routing starts
  at ``u_bank0/sj_addr[21]``, which leaves the bank 677 ps after its clock pin, crosses the strip through 30 buffers
  (about 550 ps) to ``u_bank_xbar.g_bank[0].u_sj.out_data[25]`` near the snoop engine, and misses by 84.6 ps. The
  top's own BIRsp path into ``u_cxl_port.u_birsp_port`` also misses, by 309.3 ps against 111.3 ps in the second
  cross-check.
- The new bank's outputs are later at the strip's load. From the slow views (largest-load arc of each output), against
  the bank of 40b3aa7: ``sj_addr`` up to +93.4 ps, ``sj_targets`` up to +80.3 ps, ``mr_addr`` up to +117.7 ps,
  ``br_valid`` +37.7 ps. The bank meets its 20% output budget either way; the top does not have that room on these
  channels (see ``flat_budget/u_*`` in ``signoff/pending``).

The next run asks the bank's layout for 30% of the cycle on the ``sj_``, ``mr_`` and ``br_`` outputs (sign-off still
holds the bank to 20%), and the hold trim leaves dont-touch cells alone (``ilex_dir_route_17``).
