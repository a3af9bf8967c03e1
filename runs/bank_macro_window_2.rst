Bank: macro clock window with faster clock gates
================================================

A third attempt at the bank's 60 ps skew limit, after the flow's own balancing to the earliest macro pin (106.6 ps)
and the window below the latest register (``bank_macro_window``, 54.4 ps and setup -15.5 ps). Each step was run as
``ILEX_MACRO_CLOCKS=... make final-ilex_bank`` in a build folder of its own, at the frozen RTL and the present flow.
The committed bank keeps the flow's own balancing, because the top built on the last step's views missed timing
(below).

Steps
-----

1. The window alone, repeated on the present flow (``skew_window``), missed setup after the routed repair by 3.1 ps,
   on the enables of the tracker entries' allocation clock gates and of the snoop-job gate (-25.0 ps at global
   route). Detailed routing left 3 violations and a short on one net, which stopped the final extraction.
2. Every ``ICGx1`` whose enable had less than 40 ps of setup slack after the tree took the SLVT cell (235 gates),
   with the window. Setup met, but the faster gates pulled their registers up to 16 ps earlier:
   ``u_tracker.g_entry[9].prior_q`` and its neighbours behind the entries' update gates became the earliest sinks.
3. A buffer (``BUFx4``) below every faster gate took those registers back, and pushed others past the latest free
   register, so the spread stayed.
4. The committed trial (``skew_window_fast_gates``): the faster gates first, a buffer below only those 93 of 232
   gates whose registers' mean lies more than 5 ps before the registers' mean, and the macro window last, on the
   registers' new range.

Skew is the project's clock check (``make clock-check``) with the trial bank in all four placements and the committed
top and snoop engine. Slack is the bank's own final report.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, hold (ps, flow)
     - Routing
     - Skew within each bank (limit 60 ps)
     - Skew across the slice (limit 120 ps)
   * - committed (``ilex_bank_signoff_4``)
     - +16.7, +11.7
     - 0 violations
     - 106.6 ps
     - 195.4 ps
   * - 1, window
     - -3.1, +12.1 (route step)
     - 3 violations, a short
     - not extracted
     -
   * - 2, window and SLVT gates
     - +5.2, +11.0
     - 0 violations
     - 61.0 ps
     - 152.9 ps
   * - 3, and a buffer below every faster gate
     - +5.2, +11.3
     - 0 violations
     - 61.4 ps
     - 145.5 ps
   * - 4, a buffer below the early gates only
     - **+6.0, +11.8**
     - 0 violations
     - **57.0 ps**
     - 148.3 ps

In step 4 the macro clock pins arrive at 551.6 to 568.9 ps and the registers at 559.0 to 609.7 ps (late arrival at
SS, one corner), against 499.0 to 519.2 ps and 564.4 to 616.2 ps in the committed bank. The bank meets its own skew
limit there.

The top on these views
----------------------

The partitions' views were written from step 4 and the top was built on them from synthesis (``make final-ilex_dir``).
It did not close. After the tree the top read -286.2 ps, on the reset path from ``u_reset_sync.core_rst_n`` into
``u_cxl_port.u_bisnp_port.in_ready``, where an ``INVx1`` drove 86.7 fF with a 1,089 ps slew. After routing and the
routed repair the flow's report read -73.3 ps of setup (``hrsp_valid``, the banks' snoop-job stage registers, the
BIRsp port's entries) and -1.1 ps of hold (``u_host_port.u_port.port_valid``). The new bank views changed the top's
synthesized netlist, and the placement that followed left that net unrepaired. We did not analyse it further in
this round, and no flat timing or sign-off of the slice was run on it.

What was not checked
--------------------

- A top that closes on these views, and the slice's flat timing with them.
- The whole sign-off of the trial bank on step 4 (``signoff run signoff/ilex_bank.toml -j 6``, in the trial's own
  folder) gave ``SIGNOFF PASS ilex_bank: 26 passed`` in 1,582 s, with +10.4 ps of setup and +11.6 ps of hold. Its
  figures stand only for the trial and are not in ``signoff.csv``.
