First four-state reset check
============================

The testbench in ``tools/xcheck`` drives only the pins of ``ilex_dir``. Every register starts unknown. Both
resets are held for their minimum length (8 ``clk`` and 4 ``pclk`` cycles), and from then on the twelve one-bit
outputs of the core are checked at every ``clk`` edge and ``apb_pready`` and ``apb_pslverr`` at every ``pclk``
edge. The run opens the window over APB and sends host reads to every bank, BISnps that miss and BISnps that
hit. It then applies a core reset alone in traffic, an APB reset alone during a write, and both resets together.
A second RTL run drives x on the fields of every idle input channel. The netlist run takes the three
synthesized netlists with the kit's cell models. Each run took under 4 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Unknown control outputs
     - Verdict
   * - ``rtl``, ``rtl_idle_x``
     - RTL as checked in
     - 421, ``m2s_birsp_valid`` from edge 863 to 1283
     - FAIL
   * - ``netlist``
     - ``synth.v`` of the three levels
     - 5,940
     - FAIL
   * - ``rtl``, ``rtl_idle_x``
     - RTL copy with the directory clear fixed
     - 0 (37 responses, 18 M2S requests, 24 BIRsps and 6 snoops at the pins)
     - PASS
   * - ``netlist``
     - the same copy's bank netlist with the other two
     - 1,686, ``m2s_req_opcode`` and ``m2s_req_meta`` only
     - FAIL
   * - ``rtl``, ``rtl_idle_x``
     - that copy with the reset of ``check_valid`` in ``host_port`` removed
     - 173,290, ``hrsp_valid`` from edge 13 and then ``hreq_ready``, so 42 host reads were never taken
     - FAIL

Directory clear writes unknown bits
-----------------------------------

The unknowns start in the bank. ``tools/xcheck/first_unknown.py`` on a dump of the run showed ``decide`` and
``err_go`` of ``bank_pipe`` unknown on the first lookup after the window opened. The lookup computes its
syndromes on directory words whose tag, presence and check bits are unknown, and those words were written by
the clear after reset. During the clear, ``dir_way`` picks its write word through ``kind_inject`` and
``set_poisoned``. Both come from ``op_kind``, a register that no reset sets, so the zero fill word is mixed
with unknown data::

   0 xcheck_tb.dut.u_bank0.g_way[0].u_way.wdata x011xxxxxxxxxxxxxxxxxxxxxxxxxxxx
   3332 xcheck_tb.dut.u_bank0.g_way[0].u_way.wdata x0000xxxxxxxxxxxxxxxxxxxxxxxxxx0xxxxxxxx

This is more than pessimism of the simulator. In silicon the clear writes whatever ``op_kind`` leaves
selected (after an injection, the old SRAM word with a flipped bit), so the directory is not certain to be
clear. In a scratch copy of the RTL we gave ``kind_init`` the first place in the write-word choice of
``dir_way`` (``if (kind_init) wdata = fill_word;``), and both RTL runs then passed. The fix belongs in the bank
RTL.

Unknown payload bits at the M2S request port
--------------------------------------------

With the bank fixed, the netlist still shows ``m2s_req_opcode`` and ``m2s_req_meta`` unknown on 843 edges each,
always while ``m2s_req_valid`` is low. They come from the two data entries of ``ilex_port_out``, which no reset
sets. The RTL shows 0 there only because the clock-gate model turns an unknown enable into a clock edge while
the clocks start. Either those two bits get a reset value, or the check accepts them unknown while their valid
is low. Until one of these is decided, the netlist run fails.

What was not checked
--------------------

- The placed and routed netlists. Their scan flops run with ``scan_en`` at 0 and would need the chains'
  ``SI`` pins driven, and the top's chains are not stitched yet.
- Reset at every cycle of a transfer between the clocks, and from a random two-state start. The run starts
  with every register unknown, at one fixed phase between ``clk`` and ``pclk``.
- Multi-bit outputs. Data buses, tags and ``hrsp_status`` may be unknown.
