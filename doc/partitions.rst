Ilex-DIR partition ports
========================

The top talks to the four banks and to the snoop engine over the channels below. Every output of a partition comes
straight from a flop, and every input goes to flops within a short path, because the strip adds a repeater flop on every
channel in each direction. A channel with credits starts with the receiver's queue depth as credits in the sender, and
the receiver returns one credit pulse for every entry that it frees. A channel without back-pressure must be taken in the
cycle that it arrives. All resets inside a partition are synchronous to ``clk`` and active low on ``rst_n``, which the top
registers.

Bank (``ilex_bank``)
--------------------

Parameter ``TRACKER_DEPTH`` (24 to 128). Scan: ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Direction
     - Signals
     - Flow control
   * - Host read
     - in
     - ``hq_valid``, ``hq_opcode``, ``hq_addr[39:0]``, ``hq_host_tag[9:0]``, ``hq_group[4:0]``
     - credits, ``hq_credit`` out, 8
   * - BISnp
     - in
     - ``bq_valid``, ``bq_opcode[1:0]``, ``bq_addr[39:0]``, ``bq_tag[11:0]``
     - credits, ``bq_credit`` out, 8
   * - NDR
     - in
     - ``nd_valid``, ``nd_opcode[1:0]`` (Cmp-S, Cmp-E, BIConflictAck codes of ``s2m_ndr_opcode``), ``nd_index[6:0]``
     - none
   * - DRS arrival
     - in
     - ``dr_valid``, ``dr_index[6:0]``
     - none; at most 8 outstanding per bank
   * - Payload
     - out
     - ``dp_valid``, ``dp_index[6:0]``, ``dp_host_tag[9:0]``, ``dp_group[4:0]``, ``dp_exclusive``
     - none
   * - Response sent
     - in
     - ``hd_valid``, ``hd_index[6:0]``
     - none
   * - M2S Req
     - out
     - ``mr_valid``, ``mr_opcode``, ``mr_meta``, ``mr_addr[39:0]``, ``mr_index[6:0]``
     - credits, ``mr_credit`` in, 4
   * - Immediate BIRsp
     - out
     - ``br_valid``, ``br_opcode[1:0]``, ``br_tag[11:0]``
     - credits, ``br_credit`` in, 4
   * - Snoop job
     - out
     - ``sj_valid``, ``sj_slot[3:0]``, ``sj_kind`` (0 BISnp, 1 eviction), ``sj_opcode[1:0]`` (BISnp code), ``sj_tag[11:0]``,
       ``sj_addr[39:2]``, ``sj_targets[23:0]``
     - the bank owns 16 job slots; a slot is free again at its completion update
   * - Completion update
     - in
     - ``cu_valid``, ``cu_slot[3:0]``, ``cu_state[2:0]`` (0 I, 1 S, 2 A), ``cu_presence[23:0]``
     - none
   * - Commands
     - in
     - ``cmd_flush`` (pulse), ``cmd_inject`` (pulse), ``cmd_inject_set[7:0]``, ``cmd_inject_way[2:0]``,
       ``cmd_inject_double``
     - none
   * - Status
     - out
     - ``st_ops[31:0]``, ``st_ecc_corrected[15:0]``, ``st_ecc_uncorrected[15:0]``, ``st_ecc_event`` (pulse),
       ``st_ecc_double``, ``st_ecc_set[7:0]``, ``st_ecc_way[2:0]``, ``st_busy``, ``st_dir_empty``, ``st_init_done``,
       ``st_flush_busy``
     - none

``dp_`` answers each ``dr_`` in the order of arrival, once the read's Cmp has reached the bank. ``hd_`` tells the bank
that the read's ``hrsp_`` beat was transferred at the pins. ``sj_addr`` leaves out bits 1 and 0, which the top restores
from the bank number. ``st_busy`` is high while any tracker entry, queue entry or job slot is in use. ``st_dir_empty`` is
high while no way of any set is in state S, A or T.

Snoop engine (``ilex_snoop``)
-----------------------------

Scan: ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``. The engine holds the top's ``snp_req_`` and ``snp_rsp_`` ports
itself, with their port flops at its east edge.

.. list-table::
   :header-rows: 1

   * - Channel
     - Direction
     - Signals
     - Flow control
   * - Snoop jobs, one port a bank
     - in
     - ``sj_valid[3:0]``, ``sj_slot[15:0]``, ``sj_kind[3:0]``, ``sj_opcode[7:0]``, ``sj_tag[47:0]``, ``sj_addr[159:0]``,
       ``sj_targets[95:0]``, bank ``b`` in bits ``b*w`` upwards
     - none; job id is ``{bank, slot}``
   * - Host snoops
     - out and in
     - the top's ``snp_req_`` and ``snp_rsp_`` ports
     - valid/ready
   * - Writeback
     - out
     - ``wb_valid``, ``wb_id[5:0]``, ``wb_addr[39:0]``, ``wb_data[511:0]``
     - credits, ``wb_credit`` in, 2
   * - Writeback Cmp
     - in
     - ``wc_valid``, ``wc_id[5:0]``
     - none
   * - BIRsp
     - out
     - ``er_valid``, ``er_opcode[1:0]``, ``er_tag[11:0]``
     - credits, ``er_credit`` in, 4
   * - Completion update
     - out
     - ``cu_valid``, ``cu_bank[1:0]``, ``cu_slot[3:0]``, ``cu_state[2:0]`` (0 I, 1 S, 2 A), ``cu_presence[23:0]``
     - none
   * - Status
     - out
     - ``st_busy``
     - none
   * - Directory ready
     - in
     - ``dir_ready``, high once every bank has cleared its directory, from a flop in the top
     - none; ``snp_rsp_ready`` stays low while it is low

A BISnp job ends with its BIRsp and its completion update, sent together once every response has arrived and any
writeback has its Cmp. An eviction job ends with its completion update alone.
