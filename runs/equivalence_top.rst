Equivalence of the routed top
=============================

The top's equivalence run in CI gave no answer on the routed netlist of ``ilex_dir_route_13`` after 703 s of its
1,800 s budget. The checker found no relation between the registers and left 3,808 registers of the RTL unknown,
with the ``hrsp_data`` outputs among the points that it could not settle.

Cause
-----

We took the layout apart step by step. The synthesized netlist that the layout started from (``1_2_yosys.v``)
proves equal to the RTL in 4 s, and the routed netlist proves equal to that netlist, register by register, in
5 s. The routed repair, the clock changes, the hold and rebuffer cells, the chains and the copies of the DRS
response port's ``rd_sel`` therefore do not stop the proof. The same synthesized netlist with every flop swapped
for ``SDFHx*`` (``SE`` on ``scan_en``, ``SI`` tied to 0, nothing else changed) ends exactly as CI did, with the same
3,808 registers unknown. The direct search with free registers finds no relation once the top's flops are scan
flops, even with ``SE`` tied to 0 in the netlist. The 26 s pass of ``equivalence_first`` was on the smaller top
before the 16-entry bank queues. We did not find which property of the scan flop defeats the direct search.

Fix
---

The top is now proved in two steps: the synthesized netlist against the RTL with free registers, as before, and
the layout against the synthesized netlist with its registers paired by name. Together they claim what the single
proof claimed. The partitions keep the single proof, since in the second step the chains' scan inputs read as
loads that the synthesized netlist lacks. The settings are in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Proof
     - Result
     - Time
   * - routed top (``ilex_dir_route_13``)
     - against the RTL, one step (CI)
     - no answer
     - 703 s
   * - ``1_2_yosys.v``
     - against the RTL
     - equal
     - 4 s
   * - routed top
     - against ``1_2_yosys.v``, registers paired
     - equal
     - 5 s
   * - routed top, every ``SI`` tied to 0
     - against the RTL, one step
     - no answer after 240 s, stopped
     -
   * - ``4_cts.odb`` of the same layout
     - against the RTL, one step
     - no answer after 300 s, stopped
     -
   * - ``1_2_yosys.v`` with scan flops, ``SE`` on ``scan_en``
     - against the RTL, one step
     - no answer, the same 3,808 registers unknown
     - 890 s
   * - the same with ``SE`` tied to 0
     - against the RTL, one step, one thread
     - no answer
     - 538 s
   * - routed top (``ilex_dir_route_13``)
     - ``make equiv-ilex_dir``, two steps
     - PASS
     - 11 s

Failure on a bad netlist
------------------------

One gate of the routed top's netlist (``_50827_``, ``AND2x2_ASAP7_75t_R`` made ``OR2x2_ASAP7_75t_R``), in a copy
outside the repository named with ``EQCHECK_NETLIST``, failed in the second step in 8 s, and the checker named
``_50827_`` as the gate to mend. A copy of ``1_2_yosys.v`` with one gate changed (``_56174_``), named with
``EQCHECK_SYNTH``, failed in the first step in 7 s. The partitions still pass their single proof (bank 17 s, snoop
engine 9 s).

What was not checked
--------------------

- Glitches and crossings at the top stay unchecked, since it has two clocks, as before.
- The scan outputs and ``scan_en`` at 1 are not compared. The scan shift simulation covers the chains.
