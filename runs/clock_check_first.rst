First clock check of the slice
==============================

``make clock-check`` reads the clock arrival at every flop and macro clock pin of the flat functional
sessions, from the slice's ``clk`` pin. It ran on the same two database sets as the first flat timing
(``flat_timing_first``): the newest databases, whose partitions have no clock tree, and the clock tree
databases of the bank and the snoop engine under the top's ``4_cts.odb``. Parasitics are estimated from
placement, so all figures are estimates.

Results at SS, with trees
-------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks (macro pins)
     - Insertion (ps)
     - Skew (ps)
     - Mean (ps)
   * - top
     - 14,193 (0)
     - 515.8
     - 24.0
     - 468.5
   * - ``u_bank0``
     - 11,902 (10)
     - 518.0
     - 116.2
     - 447.9
   * - ``u_bank1``
     - 11,902 (10)
     - 499.4
     - 116.2
     - 430.6
   * - ``u_bank2``
     - 11,902 (10)
     - 491.9
     - 116.2
     - 423.7
   * - ``u_bank3``
     - 11,902 (10)
     - 502.7
     - 116.2
     - 433.7
   * - ``u_snoop``
     - 8,608 (2)
     - 505.1
     - 28.7
     - 456.4
   * - slice
     - 70,409 (42)
     - 518.0
     - 140.4
     - 443.7

Insertion meets the 646 ps limit by 128 ps. Skew within the top and the snoop engine meets its 60 ps.
``pclk`` reaches its 223 registers in the top at up to 248 ps with 6.3 ps of skew.

The banks fail on skew, and the slice with them::

   FAIL   clock:skew/u_bank0: 116.2 ps of skew, limit 60
   FAIL   clock:skew/slice: 140.4 ps of skew, limit 120
   FAIL   clock:host_ports: 36.6 ps from the mean, limit 30

The bank flops alone span 34 ps (437 to 471 ps in ``u_bank0``). The macro clock pins do not: three of the
ten in ``u_bank0`` are clocked 49 to 70 ps before the earliest flop (``g_way[5]`` at 367 ps, ``g_way[0]`` at
372 ps, ``g_way[2]`` at 388 ps), and ``g_way[4]`` 12 ps after the latest. The other copies show the same
116.2 ps. The leaf buffer copies that carry
the macro pins are therefore not at the flops' latency. The 1,187 registers on host port paths sit 21 to
37 ps after the slice's mean arrival, which is pulled early by the banks.

At FF the same spread gives 66.7 ps in each bank and 92.7 ps across the slice, for information.

Newest databases
----------------

With the partitions taken after placement, their clock nets are unbuffered, and the check fails on every
partition (insertion up to 2,602 ps, skew 492 to 1,509 ps). Only the top's own 14,193 registers pass.

Failure on a bad input
----------------------

In a scratch copy of the tree run, the 944 clock buffers were removed from the bank netlist, so all four bank
copies lost their tree. The check failed on the banks and the slice::

   FAIL   clock:skew/u_bank2: 501.6 ps of skew, limit 60
   FAIL   clock:insertion: 2047.7 ps at u_bank3/u_pipe.op_addr[0]$_DFF_P_/CLK, limit 646
   clock-check: FAIL (7 not met and not pending)

Not checked
-----------

- Arrivals with extracted parasitics, and the bank's tree as the flow now builds it.
- The top's tree is being reworked, so the top's figures hold for this ``4_cts.odb`` only.
