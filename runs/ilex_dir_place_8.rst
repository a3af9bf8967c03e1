Rows in the channels for buffers
================================

The flow of ``ilex_dir_place_6`` with rows in the channels between partitions. Netlist, views and databases for
flat timing are those of ``ilex_dir_place_6`` (bank ``4_cts.odb`` with sha256 ``820bdf2d``, snoop engine
``4_cts.odb`` with sha256 ``df70da03``), and parasitics are estimated from placement at every level, so every
figure here is an estimate. This is the placed top in the build folder.

.. image:: ilex_dir_place_8.png

Cause
-----

The 47 slew misses of ``ilex_dir_place_5`` and ``ilex_dir_place_6`` are all APB inputs. The APB pins stand over the
channel between ``u_bank0`` and ``u_bank1``, and with rows stopping 5 um short of every partition the channel had
none. The first buffer of each input sat at the foot of the channel, 208 um from its pin, and the BUFx2 that the
constraints put behind every input pin drove that wire to 420 ps against a limit of 320.

Fix
---

- Rows stop 1.08 um short of a partition on every side, as in the partitions, so each channel keeps 8.2 um of
  rows. The tap cells' end caps stand at both ends of each of those rows.
- Soft blockages over the channels keep global placement out of them, so they hold only repair buffers and
  wires, as the plan has it.

Result
------

The top alone, ``func``::

   worst slack max -3.2
   tns max -12.8
   slow corner: hold 21.8 (clk), 56.3 (pclk); setup -3.2 (clk)
   fast corner: hold 2.9 (clk), 14.0 (pclk)
   max slew, max capacitance, max fanout: no violations
   clk registers: 14193 pins, 483.5 to 515.1 ps, mean 495.0
   clk partitions: 5 pins, 195.3 to 254.6 ps, mean 208.8
   clk port registers: 3110, 460.5 to 486.3 ps nominal at the slow corner, mean arrival 462.0 ps
   cells 41729, area 7905 um2, hold cells 613, 43 um2 (0.5% of cell area)
   shift mode: setup 249.9, hold 10.2

Flat, with all five partitions::

   func  slow       -43.5 FAIL       21.8 pass
   func  fast       128.0 pass        9.8 pass
   clk    top        14193       0           515.1       31.2      462.0  pass
   clk    slice      70409      42           526.1      119.7      458.0  pass
   host port registers: 1187, mean clk arrival 458.0 ps, offsets -4.4 to +21.1 pass

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ilex_dir_place_1``
     - ``ilex_dir_place_6``
     - This run
   * - WNS, top alone (ps)
     - -150
     - 10.9
     - -3.2
   * - TNS (ps)
     - -28,620
     - 0
     - -12.8
   * - Worst hold, top alone (ps)
     - -215
     - 7.5
     - 2.9 (FF, at ``scan_out[39]``)
   * - Hold cells
     - 10,733
     - 644
     - 613, 0.5% of cell area
   * - Slew misses
     - 5 clock nets
     - 47
     - 0
   * - Tree levels
     - 43
     - 14
     - 14
   * - Latency, top registers (ps)
     - 1,135 to 1,438
     - 490 to 515
     - 484 to 515
   * - Latency, partition pins (ps)
     -
     - 191 to 234
     - 195 to 255
   * - Skew across the hierarchy, flat (ps)
     -
     - 118.5
     - 119.7
   * - Flat hold, slow and fast (ps)
     -
     - 21.1, 4.9
     - 21.8, 9.8
   * - Cells
     - not recorded
     - 43,022
     - 41,729

The worst ends are ``hreq_addr`` bits into ``u_host_port.u_port.port_data`` (-3.2 to -1.1 ps). Their budget counts
from the late arrival at the mean register for setup and from its early one for hold, so the 5% derates on some
470 ps of clock cost each check about 47 ps, and the hold repair's delay cells in front of these flops take the
rest. Moves of a few ps between runs come from placement, not from these changes. The worst hold end,
``scan_out[39]`` at 2.9 ps, is an output of the top's own chain against its zero minimum delay.

Every path across a partition edge meets setup and hold at both corners, with 12.1 ps of hold into ``u_snoop`` at
FF the least. ``signoff run --early`` passes on this layout.

Open
----

- The flat setup miss of -43.5 ps and each bank's own skew of 116.2 ps lie inside the bank.
- Every partition still has ports over their budgets in flat timing, the worst of each by 464 to 550 ps, for the
  reasons given in ``ilex_dir_place_6`` and ``ilex_dir_place_7``.
- The top's five ``clk`` chains hold 2,838 or 2,839 flops each, over the 1,500 of the specification, and the
  floorplan check fails on it. That check also counts 10,382 of 14,416 flops stitched, where a walk of the six
  chains finds all of them (see ``ilex_dir_place_5``).
- The RTL has moved on since this netlist (see ``ilex_dir_place_5``).
