Bank placement with setup repair
================================

Same netlist as ``ilex_bank_place_1``, with a setup repair after the placement's resize step.

::

   worst slack max -56.6
   tns max -8552.9
   Design area 14729 um^2 65% utilization.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Path
   * - ``u_tracker.fetch_tag[11]``
     - -56.6
     - from ``u_tracker.g_entry[92].release_q``, a chain of some 30 AO331 and OA331 cells that picks the
       first releasing entry of 96
   * - ``u_pipe.op_set_blocker_index[1]``
     - -56.2
     - from ``u_tracker.g_entry[95].has_way_q``, the same kind of chain over the set match
   * - ``g_way[3].u_way.u_sram.u_macro/wd_in[63]``
     - -53.5
     - the way's own read data, through the tag compare and the check bits of the write word
   * - ``u_tracker.g_entry[*].replay_q``
     - -52.5
     - the replay decision over all entries

The first-one chains are what synthesis builds when it does not try to reach the clock: written as loops,
they are restructured into trees only on paths that it works on. We changed the synthesis to aim at a free
period with a 900 ps floor (``ilex_bank_synth_1``), which rebuilt these chains, and placed again as
``ilex_bank_place_3``.
