Top synthesis with the partitions as cells
==========================================

The top was synthesized from the top RTL with the four banks and the snoop engine read as Liberty cells (slow
corner), through the project's synthesis script and ``tools/top.mk``. The partition views are abstracts that we wrote
from the partitions' placement stage, before their timing repair, so the boundary figures below are estimates.

::

   cells 26917
   registers 14415
   worst slack -1245.3210
   the latest path runs from u_bank_xbar.g_bank[0].u_bq.out_data[28]$_DFF_P_/QN to u_bank0/bq_addr[16]

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Top cells
     - 25,000
     - 26,912 (14,415 flops, 135 clock gates)
   * - SLVT share
     - at most 32%
     - 8.7%
   * - Worst slack, top alone (partitions as black boxes)
     - 0
     - -46.7 ps, ``u_drs_path.u_rsp_port.rd_sel`` to ``hrsp_data``

The count is 8% over the plan's estimate, inside the 50,000 cells that the specification allows the top. The
worst slack with the partition views in place comes from the bank abstract, whose ``bq_addr`` inputs still carry the
unbuffered 40-bit broadcast into the tracker. It is not a top path and it changes once the bank is repaired.

The top-alone miss is in the RTL. ``hrsp_data`` leaves through the response FIFO's read mux rather than straight from
a port flop, so the 620 ps output budget leaves about 300 ps for a 512-bit select. The same holds for ``hreq_ready``,
which ``ilex_port_in`` computes from ``hreq_valid`` in the same cycle.
