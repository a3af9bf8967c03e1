First snoop engine clock tree
=============================

A trial beyond the placement goal. The tree was built with the flow's default buffers, since
``CTS_ARGS`` had dropped our list, and hold was repaired with BUFx2 alone.

::

   Latency 290.4 - 315.0 ps, skew 24.6 ps
   Found 3474 endpoints with hold violations.
   Inserted 5218 hold buffers, stopped at the repair's buffer limit
   worst hold slack after repair -42.5 ps, at u_collect.u_port.port_data[263]

The worst hold paths are inputs straight into port flops, such as ``snp_rsp_data[315]`` into
``u_collect.u_port.port_data[315]``: that flop is clocked 33 ps after the mean arrival at the fast corner,
so a zero minimum input delay misses it by 36 ps. The other large group is scan links, where the 5% derates
on two clock branches that part near the root outweigh one flop's clock to QN.

We moved the engine to the bank's tree settings and freed the kit's HB delay cells for the hold repair alone
(``ilex_snoop_cts_2``).
