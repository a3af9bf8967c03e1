Bank placement without setup repair
===================================

The first bank placement used the synthesis built against the given 952 ps clock (47,781 cells) and the stock
placement steps, which repair slew, capacitance and fan-out but not setup. Slack is from the ``func`` SDC at
the slow corner, with ideal clocks and parasitics estimated from placement.

::

   worst slack max -168.5
   tns max -117095.4
   Design area 14697 um^2 65% utilization.

The worst path runs from ``u_tracker.fresh_addr[19]`` through the one-entry compare of the newest allocation,
the decision and the check-bit encoder of the fill word to ``u_pipe.fill_word[63]``, some 30 cells deep. Next
come ``u_tracker.bisnp_line_q`` to ``u_counters.st_ops[30]`` (-167 ps) and the ways' ``wd_in[63]`` (-158 ps).
Most of the depth is logic that synthesis left slow once it had judged the clock out of reach.

We added a setup repair on the placed cells (``flow/common/place_repair.tcl`` after the resize step), so that
placement is judged by the slack it can reach, and ran it again as ``ilex_bank_place_2``.
