First flat timing of the slice
==============================

The slice was timed flat for the first time with ``make flat-timing``: the top's netlist linked with the bank
netlist in all four placements and the snoop engine netlist, each level's parasitics read under its instance,
and the top's SDC of each mode, at SS and FF in sessions of their own. No level has been routed, so every
figure rests on wires estimated from placement and on the typical-only SRAM views, and is an estimate.

Databases
---------

We ran twice, because the newest partition databases have no clock tree. The bank flow was last run through
placement only, and the snoop engine was placed again after its clock tree run, so its ``4_cts.odb`` is older
than its ``3_place.odb``.

.. list-table::
   :header-rows: 1

   * - Level
     - Newest (``build/flat/run``)
     - With trees (``build/flat/cts``)
   * - top
     - ``ilex_dir/.../4_cts.odb``, under rework
     - the same
   * - bank
     - ``ilex_bank/.../3_place.odb``
     - ``build/ilex_dir/abstracts/ilex_bank/.../4_cts.odb``, the tree database that the top's bank views were
       written from (``BANK_DB``)
   * - snoop engine
     - ``ilex_snoop/.../3_place.odb``
     - ``ilex_snoop/.../4_cts.odb`` (``SNOOP_STAGE=4_cts``)

Results
-------

Worst slack over the whole slice (ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, newest
     - Hold, newest
     - Setup, with trees
     - Hold, with trees
   * - ``func``, SS
     - -2555.1
     - -2141.1
     - -43.5
     - 10.8
   * - ``func``, FF
     - -626.6
     - -859.8
     - 138.0
     - 0.6
   * - ``shift``, SS
     - 227.1
     - -2141.1
     - 227.1
     - 10.8
   * - ``shift``, FF
     - 574.6
     - -859.8
     - 574.6
     - 0.6

On the newest databases the partitions' clock nets are still unbuffered, with clock arrivals up to 2,602 ps,
so those figures say only that the trees are missing. With the trees, the worst setup path lies inside
``u_bank1``, from an SRAM read into a tracker clock gate enable. It is the bank's own worst path, which the
bank alone misses by the same 43.5 ps (``ilex_bank_cts_2``). Hold at FF is met by 0.6 ps, on a scan input of
the top.

Every path across a partition edge meets in both modes and at both corners, with trees. Worst slack (ps) in
``func``:

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup in, SS
     - Setup out, SS
     - Hold in, FF
     - Hold out, FF
   * - ``u_bank0``
     - 72.5
     - 108.1
     - 33.7
     - 34.8
   * - ``u_bank1``
     - 94.4
     - 96.8
     - 52.8
     - 13.3
   * - ``u_bank2``
     - 64.4
     - 103.6
     - 58.3
     - 13.3
   * - ``u_bank3``
     - 40.3
     - 90.9
     - 51.9
     - 12.4
   * - ``u_snoop``
     - 76.3
     - 34.8
     - 5.3
     - 51.0

Port budgets
------------

The budgets are not confirmed in any placement. The paths meet, but they spend their time in other places
than the budgets assume::

   u_bank0     448 / 580    450  hd_valid -80.3                   sj_targets[8] -446.7             8 FAIL
   u_bank3     434 / 580    450  mr_credit -87.8                  br_valid -513.6                  8 FAIL
   u_snoop     456 / 580   1560  er_credit -167.3                 wb_data[434] -512.0              6 FAIL

Between 215 and 282 ports of each bank copy and 756 of the snoop engine are over. There are two causes:

- The top's strip flops do not stand beside the partition pins. From the pin of ``u_bank0/sj_targets[8]``
  to ``u_bank_xbar.g_bank[0].u_sj.out_data[8]`` the top spends 460 ps in five buffers, against the 30 ps of
  wire and buffer that the budget allows. Outputs are over by up to 514 ps and inputs by up to 167 ps.
- The partitions' registers are clocked at 424 to 456 ps on average, against the latency budget of 580 ps,
  and the top's own flops at 469 ps. Neither level is clocked at the budget, and the partitions run 124 to
  156 ps ahead of it.

The scan inputs of the banks are over by up to 18 ps in ``func`` too. The top gives its scan pins half the
cycle (476 ps) and the bank asks the same at its own pins, which leaves nothing for the wire between.

Eight bank ports and six of the snoop engine have no path in flat timing and were not judged: ``scan_en``
(case analysis), ``dp_index[6:0]`` of each bank and ``snp_rsp_group[4:0]`` of the snoop engine, which nothing
loads.

Failure on a bad input
----------------------

With a pending list that holds the budget rows but not the setup row, the check failed, and with the row it
gave OPEN and exit 0::

   FAIL   flat:setup/func/slow: -43.5 ps, u_bank1/g_way[4].u_way.u_sram.u_macro/rd_out[25] u_bank1/u_tracker.g_entry[1].u_update_gate.u_icg/ENA
   flat-timing: FAIL (1 not met and not pending)

   flat-timing: OPEN

Not checked
-----------

- Extracted parasitics: no level writes SPEF yet.
- The bank as the flow now builds it: its clock tree stage has not been run since the last placement.
- The top's placement and tree are being reworked, so these figures hold for its ``4_cts.odb`` of this run
  only.
- ``signoff/pending`` does not exist, so ``make flat-timing`` fails on both database sets.
