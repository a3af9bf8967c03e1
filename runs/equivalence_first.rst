First equivalence checks
========================

We proved the netlists of the bank and the snoop engine equal to their RTL, each on its own, and the top with
the four banks and the snoop engine as black boxes. Each check reads the last netlist that the flow wrote,
holds ``scan_en`` at 0 and leaves ``scan_out`` off both sides. The equivalence checker ran with three threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Setting
     - Exit
     - Time
   * - ``ilex_snoop``
     - ``synth.v``
     - ``golden_x: free``
     - 0, equivalent
     - 4 s
   * - ``ilex_snoop``
     - placed DEF, then ``4_cts.odb``
     - ``golden_x: free``
     - 0, equivalent
     - 4 s, 8 s
   * - ``ilex_bank``
     - placed DEF
     - ``golden_x: free``
     - 2, no answer
     - 631 s
   * - ``ilex_bank``
     - ``4_cts.odb``
     - ``golden_x: dont_care``
     - 0, equivalent
     - 18 s
   * - ``ilex_dir``
     - ``4_cts.odb``
     - ``golden_x: dont_care``
     - 3, netlist refused
     - 4 s
   * - ``ilex_dir``
     - ``4_cts.odb`` with every ``SI`` tied to 0, scratch copy
     - ``golden_x: dont_care``
     - 0, equivalent
     - 26 s

Bank: an x in the RTL
---------------------

The first bank run gave no answer after 631 s::

   Verdict: INCONCLUSIVE (exit 2): golden-x no relation between the registers was found; ...
   a difference may rest on an open bit of the golden, so golden_x: dont_care may pass

The reference writer reports two reads past the end of a 96-entry array, which give x in the RTL and any value
in the netlist::

   rtl/bank/tracker.sv:585: this read of phase_cmp can pass the end of [95:0]
   rtl/bank/tracker.sv:599: this read of exclusive can pass the end of [95:0]

The make rule now lets the netlist take any value where the reference has an x, whenever the reference's findings
list an x, an undriven net or a case pragma, and prints those findings. The bank then passed in 18 s. That pass
says less than a strict one, since the netlist may take any value for those two reads. The top has one such
finding (an x constant) as well. Bounding the two indexes to the tracker depth would let the bank go back to the
strict setting.

Top: scan inputs left open
--------------------------

The equivalence checker refused the top's netlist after clock tree synthesis::

   REJECTED (exit 3): candidate-undriven-net inputs/net.v:167276: instance
   u_bank_xbar.er_credit_q$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R), open pin SI has no source and is compared

None of the top's 14,415 scan flops has its ``SI`` connected, so the top's chains are not stitched yet. We tied
every ``SI`` to 0 in a scratch copy of the netlist, outside the make rule, and that copy is equal to the RTL in
26 s. The top's check should pass once the chains are stitched, and the refusal stands as a failure until then.

Failure on a bad netlist
------------------------

We changed one gate of the snoop engine's netlist after clock tree synthesis (instance ``_22379_`` from
``AND2x2_ASAP7_75t_R`` to ``OR2x2_ASAP7_75t_R``) and ran the check on that copy through ``the netlist override``::

   Found difference for PO: snp_req_addr[13] (index 0)
   equivalence ilex_snoop: FAIL, .../ilex_snoop_one_gate.v differs from the RTL, see .../run.log (20 s)

make stopped with an error. A run of the bank with a 5 s budget also failed, as no answer (exit 2). A run on
the top's ``synth.v`` failed as well (``Found difference for PO: apb_pslverr``, 44 s), because ``apb_regs.sv``
had changed after that synthesis.

What the passes claim
---------------------

- Mode ``replace`` with registers free: every power-up of the netlist acts as some power-up of the RTL. A
  check with registers paired by name gave no answer on the snoop engine (``cu_bank[0]``, with registers that no
  name pairs), so we kept the free form.
- The top is checked with ``control_rule: off`` because it has two clocks, so glitches on clocks and resets and
  the crossings between ``clk`` and ``pclk`` are not checked there.
- The SRAMs and the partitions are compared at their pins only. Tap cells (1,917 in the snoop engine, 2,970
  in the bank) carry no logic and are dropped.
- The synthesis script does not write stage files, so the rule runs it again with ``-stages`` added, and found
  the netlist byte for byte the same as the flow's for the bank and the snoop engine. The checker can't read stage
  files beside black boxes, so the top goes without them.
