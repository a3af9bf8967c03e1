Tracker depth from the first counts
===================================

``TRACKER_DEPTH`` sets the size of the slice. The specification asks for the value whose placed total comes nearest
290,000 cells, within 24 to 128. We counted the standard cells of each placed level, taps and macros left out, on a
clean build of the current RTL at the planned 96 entries (the CI flow: the bank and snoop engine at placement, the top
after its clock tree and repair).

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Copies
   * - Bank
     - 50,815
     - 56,319
     - 4
   * - Snoop engine
     - 25,289
     - 28,477
     - 1
   * - Top
     - 27,737
     - 42,070
     - 1
   * - Slice
     -
     - 295,823
     -

From two synthesis runs of the bank at 64 and 128 entries (``ilex_bank_synth_1``), an entry costs about 380 cells
and 83 flops, or about 425 cells once placed, so a step of one entry moves the slice by about 1,700 cells. By these
counts 93 entries would come nearest (about 290,700), and 96 lies 2% above.

We keep 96 for now. The throughput record (``throughput_first``) shows that the top's per-bank queues must grow to
reach the 1.95 operations a cycle, which adds some 6,200 flops to the top, and the depth will be set again from the
counts of that RTL at RTL freeze. 96 entries also keep the bank at 11,893 flops, within eight chains of 1,500.

Counts at 86 entries
--------------------

With the top's 16-entry per-bank queues, the depth was first set to 86 from synthesis estimates of the queues. The
layouts of ``ilex_bank_route_3``, ``ilex_snoop_route_2`` and the top's last build counted, taps, fillers and macros
left out, 52,528 cells for the placed bank, 28,396 for the placed snoop engine and 54,500 for the top after its clock
tree and repair:

.. list-table::
   :header-rows: 1

   * - Depth
     - Slice (placed cells)
   * - 86
     - 293,008 (4 x 52,528 + 28,396 + 54,500)
   * - 85
     - about 291,300
   * - 84
     - about 289,600

An entry moves the slice by about 1,700 cells, and the wait-table fix adds about 600, so 84 comes nearest 290,000 and
is the frozen value. The placed counts of the routed routes were not measured at 84.
