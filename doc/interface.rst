Ilex-DIR interface
==================

This note gives what the slice shows at its pins and registers. It is written so that a testbench can check the slice from it
alone. Widths and codes are those of the RTL package ``ilex_pkg``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 952 ps. Every port except APB is sampled and driven on its rising edge.
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion at the pin. At least 8 ``clk`` cycles long.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion at the pin. At least 4 ``pclk`` cycles long.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[54:0]``, ``scan_out[54:0]``
     - in, out
     - Scan chains, at most 1,500 flops each: bits 8b+7 to 8b for bank b, 38 to 32 for the snoop engine, 53 to 39 for
       the top's ``clk`` flops and 54 for its ``pclk`` flops.

Every valid/ready port transfers a beat on a rising edge of ``clk`` at which both valid and ready are high. Once valid is
high it stays high, with its fields unchanged, until the beat is transferred. Ready may rise and fall freely. Every port
is held not ready, and every output not valid, while the logic behind it is in reset and while the directory is being
cleared after a core reset.

Host ports
----------

Host read request (in, ``hreq_``)

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``hreq_valid``, ``hreq_ready``
     - 1, 1
     - Handshake. ``hreq_ready`` is an output.
   * - ``hreq_opcode``
     - 1
     - 0 RdShared, 1 RdOwn.
   * - ``hreq_addr``
     - 40
     - Line address (byte address bits 45 to 6).
   * - ``hreq_tag``
     - 10
     - Host tag, returned in the response. The host keeps at most one read per tag outstanding.
   * - ``hreq_group``
     - 5
     - Requesting caching-agent group, 0 to 23.

Host read response (out, ``hrsp_``)

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``hrsp_valid``, ``hrsp_ready``
     - 1, 1
     - Handshake. ``hrsp_ready`` is an input.
   * - ``hrsp_tag``, ``hrsp_group``
     - 10, 5
     - Tag and group of the request.
   * - ``hrsp_status``
     - 2
     - 0 shared, 1 exclusive (a RdOwn that the device completed with Cmp-E), 2 rejected. A RdShared is answered shared
       even when the device sends Cmp-E.
   * - ``hrsp_data``
     - 512
     - The line from the device's DRS. Zero for a rejected read.

A read is rejected, with no message to the device, when the window is disabled in the core, when its address lies outside
``WIN_BASE`` to ``WIN_LIMIT`` (both inclusive), or when its group is 24 or more. Responses may return in any order.

Snoop request (out, ``snp_req_``): ``snp_req_valid``, ``snp_req_ready``, ``snp_req_addr`` (40), ``snp_req_target`` (24,
one bit a group, never zero), ``snp_req_opcode`` (2: 0 SnpCur, 1 SnpData, 2 SnpInv) and ``snp_req_id`` (6, the snoop job).
One beat goes to every group named in ``snp_req_target``.

Snoop response (in, ``snp_rsp_``): ``snp_rsp_valid``, ``snp_rsp_ready``, ``snp_rsp_id`` (6), ``snp_rsp_group`` (5),
``snp_rsp_dirty`` (1) and ``snp_rsp_data`` (512, read only when dirty). Each targeted group returns exactly one response.
A response is dropped without effect when its id names no snoop in progress, or when its group was not targeted by that
snoop or has already answered it.
After SnpInv the group holds nothing. After SnpData it holds the line shared at most. After SnpCur it keeps its state, and
a modified line becomes clean. A group returns dirty data only for a line that it had modified.

Integration requirement: the host mesh delivers an ``hrsp_`` beat and a later ``snp_req_`` beat to the same group in that
order.

CXL.mem ports
-------------

.. list-table::
   :header-rows: 1

   * - Channel
     - Direction
     - Fields (width)
   * - M2S Req, ``m2s_req_``
     - out
     - ``opcode`` (1: 0 MemRd, 1 BIConflict), ``meta`` (1: MetaValue 0 S for RdShared, 1 A for RdOwn; 0 for
       BIConflict), ``addr`` (40), ``tag`` (9)
   * - M2S RwD, ``m2s_rwd_``
     - out
     - ``addr`` (40), ``tag`` (6), ``data`` (512). Always a full-line MemWr.
   * - M2S BIRsp, ``m2s_birsp_``
     - out
     - ``opcode`` (2: 0 BIRspI, 1 BIRspS, 2 BIRspE), ``tag`` (12, the BISnp's)
   * - S2M BISnp, ``s2m_bisnp_``
     - in
     - ``opcode`` (2: 0 BISnpCur, 1 BISnpData, 2 BISnpInv), ``addr`` (40), ``tag`` (12)
   * - S2M NDR, ``s2m_ndr_``
     - in
     - ``opcode`` (2: 0 Cmp for an RwD, 1 Cmp-S, 2 Cmp-E, 3 BIConflictAck), ``tag`` (9)
   * - S2M DRS, ``s2m_drs_``
     - in
     - ``tag`` (9), ``data`` (512)

Each channel has ``_valid`` and ``_ready``. The tag of a MemRd or BIConflict is ``{bank, tracker index}``. The tag of an
RwD is its snoop job. The device completes each MemRd with one DRS beat and one NDR Cmp-S or Cmp-E, in either order, and
each RwD with one NDR Cmp. It answers each BIConflict with a BIConflictAck on NDR, sent after any Cmp that it has sent for a
read of the same line. The slice keeps ``s2m_ndr_ready`` high outside reset. It holds the DRS of a read until that read's
Cmp has arrived, so the device must not make NDR wait for DRS.

Directory behaviour
-------------------

The slice hashes a line address to a bank (``bank = addr[1:0] ^ addr[11:10] ^ addr[21:20] ^ addr[31:30]``), a set
(``addr[9:2]``) and a tag (``addr[39:10]``). Each bank has 256 sets of eight ways.

Host reads. Every accepted read that is not rejected leaves as one MemRd. The bank records the group in the directory
when it sends the MemRd. The entry's state becomes A for RdOwn, or when it was A, and S otherwise. A bank has at most
one MemRd out for a line: a second read of that line waits in the slice until the first has returned its response and
has every BIConflictAck that it awaits, and reads of one line leave in the order in which they were accepted. A read of
a line that is not in the directory, to a set with no free way, first evicts a way: every group that the way names is
sent SnpInv, dirty data is written back, and the read then proceeds. The freed way is not kept for that read, so a read
that finds the set full again evicts again. A read of a line that other groups hold first recalls it from them when they
conflict with it: a RdOwn sends SnpInv to every other group that the directory names, and a RdShared sends SnpInv to the
other groups while the state is A. Dirty data is written back, and the read's MemRd follows the last response and any
writeback Cmp. Reads are limited only by tracker entries, 4 x ``TRACKER_DEPTH`` in the slice.

BISnps. Every BISnp is answered with exactly one BIRsp, whatever the window. Outcomes, by the directory's state for the
line:

.. list-table::
   :header-rows: 1

   * - State
     - BISnpCur
     - BISnpData
     - BISnpInv
   * - not present
     - BIRspI
     - BIRspI
     - BIRspI
   * - S
     - BIRspS
     - BIRspS
     - SnpInv to the groups, then BIRspI
   * - A
     - SnpCur to the groups, then BIRspE
     - SnpData to the groups, then BIRspS
     - SnpInv to the groups, then BIRspI

Dirty data from any response is written back with an RwD, and the BIRsp follows that RwD's Cmp. After BISnpInv the line
leaves the directory, and after BISnpData its state is S with the same groups.

A BISnp that meets a read of its line in flight:

- MemRd sent, Cmp not yet arrived: the slice sends BIConflict for the read's tag. If the Cmp reaches the slice before the
  BIConflictAck, the BISnp is ordered after the read. It waits until the read's ``hrsp_`` beat is transferred, and then
  snoops the requesting group with the others. Otherwise the BISnp is ordered before the read. It is then answered at once,
  without the requesting group, unless that group held the line before its read, in which case it is snooped too and keeps
  its presence bit.
- Cmp arrived: no BIConflict. The BISnp waits until the read's ``hrsp_`` beat is transferred, and then snoops the requesting
  group with the others.

A BISnp to a line whose snoop or eviction is in progress waits for it to end and is then looked up again. BISnps to one
line are answered in the order in which they arrived. BISnps to different lines, and reads against BISnps of different
lines, are free in order.

The order holds while ``m2s_birsp_ready`` is low: a BIRsp that waits in one of the CXL.mem port's return queues leaves
only after every BIRsp that entered another return queue in an earlier cycle (Ilex-DIR design review, C2).

Uncontended latency. A BISnp that misses both the directory and every read in flight, on an otherwise idle slice, has its
BIRsp valid at the pins at most 10 cycles after the edge that transferred the BISnp.

ECC. Each directory entry carries SEC-DED. A lookup that finds a single error corrects it, writes the corrected entry back
and costs one extra slot. A double error makes the way poisoned: it is never allocated again until a core reset, and a
BISnp that misses the other ways of that set snoops all 24 groups with the opcode of state A. A read that misses the other
ways of such a set is recorded as held by every group in state A, so it recalls the line from the other 23 groups first.
When one lookup finds errors in several ways, ``ECC_LOG`` shows a double error ahead of a single one, and then the highest
way. When two banks log an error in the same cycle, ``ECC_LOG`` keeps the lower bank.

Registers
---------

APB3, 32 bits, ``paddr`` of 12 bits, word aligned. Registers marked core are held in the ``clk`` domain. A read of one takes
the value across the clocks while ``pready`` is low, and a write of a configuration register completes only when the core
has taken the whole configuration. While the core is in reset or clearing its directory, such an access completes with
``pslverr`` and changes nothing. An unmapped address, or one whose bits 1 and 0 are not both zero, also gives ``pslverr``.
Bits not listed read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - [0] window enable. Reset 0.
   * - 0x004
     - ``CMD``
     - WO
     - [0] flush the directory (taken only while the window is disabled), [1] inject the ECC error that ``INJECT`` describes.
   * - 0x008, 0x00C
     - ``WIN_BASE_LO``, ``WIN_BASE_HI``
     - RW
     - Lowest line address of the window, bits 31 to 0 and 39 to 32. Reset 0.
   * - 0x010, 0x014
     - ``WIN_LIMIT_LO``, ``WIN_LIMIT_HI``
     - RW
     - Highest line address of the window. Reset 0.
   * - 0x018
     - ``INJECT``
     - RW
     - [1:0] bank, [4:2] way, [12:5] set, [13] double. The command flips bit 0 (and bit 1 for double) of that stored entry.
       An injection counts no error, so a second one of the same kind into the same entry before another lookup of its
       set restores the entry.
   * - 0x020
     - ``STATUS``
     - RO, core
     - [0] idle, [1] directory cleared after reset, [2] flush in progress, [3] window enable as the core holds it.
   * - 0x024
     - ``ECC_LOG``
     - RO, core; a write clears [0]
     - [0] valid, [1] double, [3:2] bank, [6:4] way, [14:7] set of the latest error.
   * - 0x040 to 0x04C
     - ``OPS0`` to ``OPS3``
     - RO, core
     - Operations started by each bank, wrapping at 32 bits.
   * - 0x050 to 0x05C
     - ``ECC_COUNT0`` to ``ECC_COUNT3``
     - RO, core
     - [15:0] corrected and [31:16] uncorrected errors of each bank, saturating.

The idle bit is set when no tracker entry, snoop job or tag is outstanding, every queue is empty and the directory holds no
valid entry. An operation is one lookup with its update in a bank: a host read, a BISnp, a replay, a completion update, a
scrub, a flush step or an injection.

Resets
------

``rst_n`` alone clears the core, its copy of the configuration (window disabled) and the directory, which takes 256
cycles after the reset ends. Only a new write of ``CTRL`` turns the window on again. Reads and BISnps in flight are lost,
and so is the record of every line that the hosts hold, so a core reset alone in mid-traffic is allowed only after software
has disabled the window, flushed the directory and seen the idle bit. ``presetn`` alone clears the APB registers and leaves
the core's copy of the configuration in place until the next write. A configuration transfer cut by either reset is
dropped whole.
