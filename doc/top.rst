Ilex-DIR top
============

The top (``ilex_dir``) holds the port registers of every pin, the strip that joins the ports to the four banks and the
snoop engine, and the APB registers. It has no SRAM. Every partition port meets a flop in the top, and every top port
is registered close to its pin, so no combinational path runs from an input pin to an output pin.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Contents
   * - ``cxl_port``
     - west end of the strip (the port registers within 45 um of the edge)
     - ``s2m_bisnp_`` port and per-bank BISnp queues, ``s2m_ndr_`` port and its route, the ``m2s_req_``, ``m2s_birsp_``
       and ``m2s_rwd_`` arbiters and ports
   * - ``bank_xbar``
     - strip, under each bank and beside ``u_snoop``
     - one repeater flop on every partition channel, snoop job address restore, completion update route
   * - ``drs_path``
     - strip
     - ``s2m_drs_`` port, halfway flop, DRS FIFO, ``hrsp_`` port
   * - ``host_port``
     - east end of the strip (the ``hreq_`` port registers within 45 um of the edge)
     - ``hreq_`` port, window check, per-bank read queues, rejected-read queue
   * - ``apb_regs``
     - north, below the APB pins
     - APB pin flops, APB copy of the configuration, request side of the register crossing (``pclk``)
   * - ``cfg_sync``
     - strip
     - core copy of the configuration, commands, register snapshot, ECC log, idle bit (``clk``)
   * - ``reset_sync``
     - south, beside the reset pins
     - reset synchronizers and their registered copies

The window check has a register stage of its own in ``host_port``, because its two 40-bit compares behind the port
FIFO's output mux did not fit in front of a queue's write enable.

Helpers used by these units are ``strip_repeater`` (one gated pipeline stage), ``strip_queue`` (in-order queue with a
registered head), ``strip_arbiter`` (round robin) and ``strip_credits`` (credit counter).

Port registers
--------------

Valid/ready inputs use ``ilex_port_in``: port flops that load every cycle, a two-entry FIFO behind them and a ready
flop that looks one beat ahead. ``s2m_ndr_`` is never held back, so we give it port flops and a ready flop but no FIFO.
Valid/ready outputs use ``ilex_port_out``: two entries and an output mux. The raw ready pin drives only the two full
flops, the copies of the head select and, on ``hrsp_`` and ``m2s_rwd_``, one flop that records the handshake. The
select copies are sized so that none drives more than 8 mux selects. This shortens the path to the ``hrsp_`` pins,
where the 620 ps output delay leaves little more than the select register's clock-to-output and one mux.

.. list-table::
   :header-rows: 1

   * - Output port
     - Entry width
     - Select copies
   * - ``hrsp_``
     - 539 (529 at the pins, plus bank, index and a read flag)
     - 68
   * - ``m2s_rwd_``
     - 558
     - 70
   * - ``m2s_req_``
     - 51
     - 7
   * - ``m2s_birsp_``
     - 14
     - 1

The APB pins are registered in ``pclk`` flops, and ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from flops.
The snoop engine holds the ``snp_req_`` and ``snp_rsp_`` port flops at its own east edge.

Pipelines
---------

Cycle 1 is the cycle that ends with the edge transferring the beat at the input pin. The last column is the cycle whose
edge loads the output port register or the partition input.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages in the top
     - Cycles
   * - ``hreq_`` to bank ``hq_``
     - port flop, window check, per-bank queue, strip repeater
     - 4
   * - ``s2m_bisnp_`` to bank ``bq_``
     - port flop, hash and per-bank queue, strip repeater
     - 3
   * - ``s2m_ndr_`` to bank ``nd_`` or engine ``wc_``
     - port flop, strip repeater
     - 2
   * - bank ``br_`` or engine ``er_`` to ``m2s_birsp_``
     - return queue entry, arbitration into the port register
     - 2
   * - bank ``mr_`` to ``m2s_req_``
     - return queue entry, arbitration into the port register
     - 2
   * - ``s2m_drs_`` to DRS FIFO
     - port flop, halfway flop, FIFO entry
     - 3
   * - DRS FIFO head to ``hrsp_``
     - merge with rejected reads into the port register
     - 1
   * - engine ``wb_`` to ``m2s_rwd_``
     - strip repeater, halfway flop, port register
     - 3
   * - bank ``sj_`` to engine
     - strip repeater with address bits 1 and 0 restored
     - 1
   * - engine ``cu_`` to bank
     - strip repeater chosen by ``cu_bank``
     - 1

A BISnp that misses both the directory and the tracker has its BIRsp at the pins after nine cycles on an idle slice.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Register at its end
   * - 1
     - ``cxl_port``
     - ``s2m_bisnp_`` port flop
   * - 2
     - ``cxl_port``
     - per-bank BISnp queue entry, after the hash
   * - 3
     - ``bank_xbar``
     - strip repeater in front of the bank
   * - 4 to 7
     - bank
     - BISnp queue, arbitration and SRAM read, decision, ``br_`` output flop
   * - 8
     - ``cxl_port``
     - BIRsp return queue entry under the bank
   * - 9
     - ``cxl_port``
     - arbitration into the ``m2s_birsp_`` port register

The BIRsp and M2S Req return queues are the strip flops on those channels, so their arbiters read a queue head in the
cycle after it is written. A queue head under ``u_bank3`` or ``u_snoop`` therefore reaches the west column in one cycle,
which the floorplan must allow for.

Queues and credits
------------------

.. list-table::
   :header-rows: 1

   * - Queue
     - Depth
     - Flow control
   * - ``hreq_`` and ``s2m_bisnp_`` port FIFOs
     - 2 each
     - ready flop
   * - per-bank read queue (``host_port``)
     - 16 per bank
     - 8 credits toward the bank's ``hq_`` queue
   * - per-bank BISnp queue (``cxl_port``)
     - 16 per bank
     - 8 credits toward the bank's ``bq_`` queue
   * - rejected-read queue
     - 2
     - taken by the ``hrsp_`` merge
   * - M2S Req return queue
     - 4 per bank
     - returns ``mr_credit`` as each entry leaves
   * - BIRsp return queue
     - 4 per bank and 4 for the engine
     - returns ``br_credit`` or ``er_credit`` as each entry leaves
   * - ``m2s_rwd_`` port entries
     - 2
     - returns ``wb_credit`` on the pin handshake
   * - ``s2m_drs_`` port FIFO
     - 2
     - ready flop
   * - DRS FIFO
     - 8
     - a slot is taken as the beat leaves the port FIFO

A host read or BISnp at the head of the port FIFO waits only for room in its own bank's queue, so the head blocks the
other banks only while that queue and its eight credits are used up. While it waits, the other banks drain their own
queues and can run out of work. In the testbench's workload run the banks were idle in 5.9% of their cycles with two
entries per bank and in 2.2% with 16. The M2S Req and BIRsp arbiters are round robin. The BIRsp arbiter takes only
heads whose older BIRsps in the other return queues have left: each entry records, for every other queue, that queue's
sent count plus the entries it holds (3 bits), and its head waits until every other queue has sent that many. BIRsps
thus leave in the order in which they entered the queues, apart from those entered in the same cycle, which are of
different lines (Ilex-DIR design review, C2).
The ``hrsp_`` merge alternates between the DRS FIFO head and the rejected-read queue when both are ready.

DRS path
--------

A DRS beat takes the next DRS FIFO slot as it leaves the port FIFO. In that cycle the top sends ``dr_`` with the tag's
index to the bank that the tag names, and the data reaches the slot one cycle later through the halfway flop. A bank
answers its ``dr_`` arrivals in order with ``dp_``, and only once the read's Cmp has arrived. Each ``dp_`` completes
the oldest open slot of its bank with the host tag, group and ``dp_exclusive``. The FIFO head leaves only when its
payload has arrived, so a read whose Cmp is late holds back the reads behind it.

The head is written into the ``hrsp_`` port with status 0 (Cmp-S) or 1 (Cmp-E). A rejected read is written with status
2 and zero data. When a DRS response is transferred at the pins, the top sends ``hd_`` with its index to its bank one
cycle later, through the strip repeater, so the tracker entry retires only after the host has the data.

Registers and crossings
-----------------------

``apb_regs`` answers reads of ``CTRL``, ``WIN_BASE_*``, ``WIN_LIMIT_*``, ``INJECT`` and ``CMD`` (which reads 0) from
its own copy. Every other mapped access is a core operation, which crosses on one request and acknowledge pair:

#. The APB side registers the kind (configuration write, command, ECC log clear or read), the word offset and
   ``pwdata``, and raises ``req``. These flops and the APB copy stay still until the acknowledge returns.
#. The core sees ``req`` through ``ilex_sync``. For a configuration write it loads the whole configuration (the APB
   copy with the written word replaced) into its own copy in one edge. For a read it loads the addressed register into
   a 32-bit snapshot. It then raises ``ack``.
#. The APB side sees ``ack`` through ``ilex_sync``, updates its copy on a configuration write or samples the snapshot on
   a read, drops ``req`` and asserts ``pready``.
#. The core drops ``ack`` when ``req`` has dropped. A new core operation starts only after the APB side sees ``ack``
   low.

A core reset disables the core's window, so the APB side clears ``CTRL[0]`` of its copy while it sees ``core_ready`` low
and holds no request. A later write of a window register or ``INJECT`` then carries the enable as 0, and only a write of
``CTRL`` turns the window on again.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - ``req``
     - ``pclk``, ``clk``
     - two-flop synchronizer
   * - ``ack``, ``core_ready``
     - ``clk``, ``pclk``
     - two-flop synchronizer each
   * - kind, offset, command bits, next configuration (95 bits)
     - ``pclk``, ``clk``
     - held while ``req`` is high, sampled on the synchronized ``req``
   * - snapshot (32 bits)
     - ``clk``, ``pclk``
     - held from ``ack`` rising until the next read, sampled on the synchronized ``ack``
   * - ``rst_n``, ``presetn``
     - pins
     - two-flop synchronizer each

``core_ready`` is high once the core is out of reset and every bank reports ``st_init_done``. Every port's ready is
held low until then. While the APB side sees ``core_ready`` low, a core operation completes at once with ``pslverr``.
A request already waiting ends the same way, and the core never takes a request while ``core_ready`` is low.

.. list-table::
   :header-rows: 1

   * - Access
     - Core ready
     - Result
   * - read of ``CTRL``, ``WIN_*``, ``INJECT``, ``CMD``
     - either
     - data from the APB copy, no error
   * - write of ``CTRL``, ``WIN_*``, ``INJECT``
     - yes
     - both copies take the whole configuration, then ``pready``
   * - write of ``CMD``
     - yes
     - flush pulse to every bank if bit 0 is set and the core window is off, inject pulse to the bank in ``INJECT``
       if bit 1 is set
   * - write of ``ECC_LOG``
     - yes
     - clears ``ECC_LOG[0]``, unless an error is logged in the same cycle
   * - read of ``STATUS``, ``ECC_LOG``, ``OPS*``, ``ECC_COUNT*``
     - yes
     - snapshot taken in the core
   * - write of ``STATUS``, ``OPS*``, ``ECC_COUNT*``
     - yes
     - ignored, no error
   * - any access above except the first row
     - no
     - ``pslverr``, nothing changes
   * - unmapped offset
     - either
     - ``pslverr``, read data 0

The core takes the configuration in one edge, so neither reset can leave it partly written. A ``presetn`` that arrives
after the core has taken a write but before ``pready`` leaves that write in the core copy. ``STATUS[3]`` shows the
window enable that the core holds.
Because a configuration write sends the whole APB copy, the first write after ``presetn`` also sends the reset values
of the registers not written since, so software rewrites ``WIN_*`` before ``CTRL``.

``STATUS[0]`` (idle) is high when every bank reports ``st_busy`` low and ``st_dir_empty`` high, the snoop engine reports
``st_busy`` low, and every queue, FIFO, port register and strip repeater of the top is empty. It is registered and low
while ``core_ready`` is low.

Resets
------

``reset_sync`` passes each reset pin through a two-flop synchronizer of its own domain. The ``rst_n`` synchronizer
feeds one registered copy for the top's units and one for each partition, so the top and all five partitions leave
reset on the same edge. Every control flop has a synchronous reset, and every clock gate whose flops have a reset value
is enabled by the reset as well. Data flops behind gates (queue and FIFO entries, repeaters, the snapshot) have no
reset, because a valid flop or pointer with its own reset always guards them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Stages it must clear
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The pin is sampled within 1 cycle, so a pulse of N cycles holds the registered copies low for at least N - 1
       edges. Every flop of the top clears on the first of them, gated flops included, because a gate whose enable
       holds the reset opens for that same edge. A partition that registers its reset once more needs 1 edge more.
       That makes 3 cycles, and the minimum of 8 leaves 5 for partition pipelines that clear in several steps.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The pin is sampled within 1 cycle, and every APB flop clears on the first reset edge. That makes 2 cycles, and
       4 leaves 2 spare. The ``ack`` and ``core_ready`` synchronizers are not reset, so the APB side never starts a
       request while the core still holds ``ack`` from a request that the reset cut.

``rst_n`` alone clears the top's queues, the core copy of the configuration (window off) and the ECC log, and the banks
then clear their directories for 256 cycles with ``core_ready`` low. The APB side learns of a core reset from
``core_ready``, which stays low for the whole clear, so the length of the reset pulse does not have to cover ``pclk``.
``presetn`` alone clears the APB pin flops, the APB copy and the request, and leaves the core copy in place until the
next configuration write.

Clock gating and scan
---------------------

``ilex_clock_gate`` cells, with ``test_en`` on ``scan_en``, gate every queue entry, FIFO entry, strip repeater, the
halfway flops, the port output entries, the APB copy, the held request, ``apb_prdata``, the core copy, the ECC log
fields and the snapshot. Valid flops, pointers and counters are not gated.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
   * - 8b+7 to 8b
     - ``u_bank``\ b, for b = 0 to 3
   * - 38 to 32
     - ``u_snoop``
   * - 53 to 39
     - the top's ``clk`` chains, stitched after placement (``scan_out`` tied to 0 until then)
   * - 54
     - the top's ``pclk`` chain, stitched after placement (tied to 0 until then)
