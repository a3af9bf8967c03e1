module ilex_tb_device
  import ilex_pkg::*;
  import ilex_tb_pkg::*;
(
  input  logic                   clk,
  input  logic                   m2s_req_valid,
  output logic                   m2s_req_ready,
  input  logic                   m2s_req_opcode,
  input  logic                   m2s_req_meta,
  input  logic [LINE_ADDR_W-1:0] m2s_req_addr,
  input  logic [MEM_TAG_W-1:0]   m2s_req_tag,
  input  logic                   m2s_rwd_valid,
  output logic                   m2s_rwd_ready,
  input  logic [LINE_ADDR_W-1:0] m2s_rwd_addr,
  input  logic [JOB_W-1:0]       m2s_rwd_tag,
  input  logic [DATA_W-1:0]      m2s_rwd_data,
  input  logic                   m2s_birsp_valid,
  output logic                   m2s_birsp_ready,
  input  logic [1:0]             m2s_birsp_opcode,
  input  logic [BISNP_TAG_W-1:0] m2s_birsp_tag,
  output logic                   s2m_bisnp_valid,
  input  logic                   s2m_bisnp_ready,
  output logic [1:0]             s2m_bisnp_opcode,
  output logic [LINE_ADDR_W-1:0] s2m_bisnp_addr,
  output logic [BISNP_TAG_W-1:0] s2m_bisnp_tag,
  output logic                   s2m_ndr_valid,
  input  logic                   s2m_ndr_ready,
  output logic [1:0]             s2m_ndr_opcode,
  output logic [MEM_TAG_W-1:0]   s2m_ndr_tag,
  output logic                   s2m_drs_valid,
  input  logic                   s2m_drs_ready,
  output logic [MEM_TAG_W-1:0]   s2m_drs_tag,
  output logic [DATA_W-1:0]      s2m_drs_data
);

  // DRIVEN VALUES
  logic                   next_req_ready   = 0;
  logic                   next_rwd_ready   = 0;
  logic                   next_birsp_ready = 0;
  logic                   next_bisnp_valid = 0;
  bisnp_request_t         next_bisnp;
  logic                   next_ndr_valid   = 0;
  ndr_t                   next_ndr;
  logic                   next_drs_valid   = 0;
  int                     next_drs_tag     = 0;
  int                     seen_resets      = 0;

  initial begin
    m2s_req_ready    = 0;
    m2s_rwd_ready    = 0;
    m2s_birsp_ready  = 0;
    s2m_bisnp_valid  = 0;
    s2m_bisnp_opcode = 0;
    s2m_bisnp_addr   = 0;
    s2m_bisnp_tag    = 0;
    s2m_ndr_valid    = 0;
    s2m_ndr_opcode   = 0;
    s2m_ndr_tag      = 0;
    s2m_drs_valid    = 0;
    s2m_drs_tag      = 0;
    s2m_drs_data     = 0;
    next_bisnp       = '{default: 0};
    next_ndr         = '{default: 0};
  end

  always @(negedge clk) begin
    m2s_req_ready    <= next_req_ready;
    m2s_rwd_ready    <= next_rwd_ready;
    m2s_birsp_ready  <= next_birsp_ready;
    s2m_bisnp_valid  <= next_bisnp_valid;
    s2m_bisnp_opcode <= next_bisnp.opcode;
    s2m_bisnp_addr   <= next_bisnp.addr;
    s2m_bisnp_tag    <= BISNP_TAG_W'(next_bisnp.tag);
    s2m_ndr_valid    <= next_ndr_valid;
    s2m_ndr_opcode   <= next_ndr.opcode;
    s2m_ndr_tag      <= next_ndr.tag;
    s2m_drs_valid    <= next_drs_valid;
    s2m_drs_tag      <= MEM_TAG_W'(next_drs_tag);
    s2m_drs_data     <= device_reads[next_drs_tag].data;
  end

  // DELAYS
  function automatic int delay_for(int table_value, bit present, int low, int high);
    if (present) return table_value;
    return pick_between(low, high);
  endfunction

  function automatic void free_read(int tag);
    if (!device_reads[tag].busy) return;
    if (!device_reads[tag].cmp_sent || !device_reads[tag].drs_sent || device_reads[tag].acks_open != 0) return;
    device_reads[tag].busy = 0;
    foreach (device_active[i]) begin
      if (device_active[i] == tag) begin
        device_active.delete(i);
        break;
      end
    end
  endfunction

  function automatic void grant(logic [LINE_ADDR_W-1:0] addr, bit exclusive);
    if (exclusive) begin
      granted[addr] = 2;
    end else if (!granted.exists(addr) || granted[addr] == 0) begin
      granted[addr] = 1;
    end
  endfunction

  // A RdShared may be completed with Cmp-E while the device records the host as holding nothing,
  // and is still answered shared.
  function automatic void queue_cmp(int tag);
    int host_tag;
    bit exclusive;
    exclusive = device_reads[tag].meta ||
                ((!granted.exists(device_reads[tag].addr) || granted[device_reads[tag].addr] == 0) && chance(cmp_e_percent));
    ndr_queue.push_back('{exclusive ? NDR_CMP_E : NDR_CMP_S, MEM_TAG_W'(tag)});
    device_reads[tag].cmp_queued = 1;
    host_tag = device_reads[tag].host_tag;
    if (host_tag >= 0) host_reads[host_tag].cmp_queued = 1;
    grant(device_reads[tag].addr, exclusive);
  endfunction

  // The data is taken here and the order against BISnps is set when the Cmp is queued.
  function automatic void serve(int tag);
    logic [LINE_ADDR_W-1:0] addr;
    int                     host_tag;
    addr     = device_reads[tag].addr;
    host_tag = device_reads[tag].host_tag;
    device_reads[tag].data   = memory_of(addr);
    device_reads[tag].state  = DEVICE_SERVED;
    device_reads[tag].cmp_at = cycle + delay_for(line_cmp_delay.exists(addr) ? line_cmp_delay[addr] : 0,
                                              line_cmp_delay.exists(addr), cmp_delay_min, cmp_delay_max);
    device_reads[tag].drs_at = cycle + delay_for(line_drs_delay.exists(addr) ? line_drs_delay[addr] : 0,
                                              line_drs_delay.exists(addr), drs_delay_min, drs_delay_max);
    if (host_tag >= 0) begin
      host_reads[host_tag].data   = device_reads[tag].data;
      host_reads[host_tag].status = device_reads[tag].meta ? HRSP_EXCLUSIVE : HRSP_SHARED;
    end
  endfunction

  // M2S REQ
  function automatic void memory_read(logic meta, logic [LINE_ADDR_W-1:0] addr, int tag);
    int host_tag;
    int found;
    memrd_log.push_back('{cycle, tag, addr, 2'(meta)});
    last_progress = cycle;
    if (device_reads[tag].busy) begin
      fail("MemRd tag", $sformatf("tag %h reused for %h while the read of %h still waits for %s", tag, addr,
                                  device_reads[tag].addr,
                                  !device_reads[tag].cmp_sent ? "its Cmp" : !device_reads[tag].drs_sent ? "its DRS" : "a BIConflictAck"));
    end else if (device_reads[tag].host_tag >= 0 && host_reads[device_reads[tag].host_tag].busy &&
                 host_reads[device_reads[tag].host_tag].sent && host_reads[device_reads[tag].host_tag].mem_tag == tag) begin
      fail("MemRd tag", $sformatf("tag %h reused before the response of its last read was transferred", tag));
    end
    if (tag[MEM_TAG_W-1 -: BANK_W] != bank_of(addr)) begin
      fail("MemRd tag", $sformatf("tag %h of %h names bank %0d, the address hashes to bank %0d", tag, addr,
                                  tag[MEM_TAG_W-1 -: BANK_W], bank_of(addr)));
    end
    found = -1;
    foreach (unsent_reads[i]) begin
      if (host_reads[unsent_reads[i]].addr == addr &&
          !(host_reads[unsent_reads[i]].mode == 1 && host_reads[unsent_reads[i]].epoch == config_epoch)) begin
        found = i;
        break;
      end
    end
    host_tag = -1;
    if (found < 0) begin
      fail("MemRd", $sformatf("MemRd of %h with no accepted read of the line waiting for one", addr));
    end else begin
      host_tag = unsent_reads[found];
      unsent_reads.delete(found);
      if (host_reads[host_tag].epoch == config_epoch && host_reads[host_tag].mode == 1) begin
        fail("MemRd", $sformatf("MemRd of %h for a read that the window or group rejects", addr));
      end
      if (meta != host_reads[host_tag].opcode) begin
        fail("MemRd meta", $sformatf("MemRd of %h with MetaValue %s for %s", addr, meta ? "A" : "S",
                                     host_reads[host_tag].opcode ? "RdOwn" : "RdShared"));
      end
      if (lines[addr].inflight > 0) begin
        fail("MemRd order", $sformatf("second MemRd of %h before the earlier read's response", addr));
      end
      if (memory_of(addr) != truth_of(addr) || (dirty_pending.exists(addr) && dirty_pending[addr].size() > 0) ||
          lines[addr].snoop_responses > 0 || lines[addr].rwd_open > 0) begin
        fail("MemRd order", $sformatf("MemRd of %h before the line's dirty data and its Cmp reached the device", addr));
      end
      if (lines[addr].owner != 0 && lines[addr].owner != host_reads[host_tag].group + 1) begin
        fail("recall", $sformatf("MemRd of %h for group %0d while group %0d holds the line %s", addr,
                                 host_reads[host_tag].group, lines[addr].owner - 1, lines[addr].dirty ? "M" : "E"));
      end else if (meta && (lines[addr].shared & ~(GROUPS'(1) << host_reads[host_tag].group)) != 0) begin
        fail("recall", $sformatf("MemRd of %h for RdOwn of group %0d while group %0d holds the line S", addr,
                                 host_reads[host_tag].group, first_holder(addr)));
      end
      foreach (device_active[i]) begin
        if (device_reads[device_active[i]].addr == addr && device_reads[device_active[i]].acks_open > 0) begin
          fail("MemRd order", $sformatf("second MemRd of %h while the earlier read awaits a BIConflictAck", addr));
        end
      end
      host_reads[host_tag].sent    = 1;
      host_reads[host_tag].mem_tag = tag;
      lines[addr].inflight++;
    end
    device_reads[tag]          = '{default: 0};
    device_reads[tag].busy     = 1;
    device_reads[tag].state    = DEVICE_WAIT;
    device_reads[tag].host_tag = host_tag;
    device_reads[tag].addr     = addr;
    device_reads[tag].meta     = meta;
    device_reads[tag].serve_at = cycle + delay_for(line_serve_delay.exists(addr) ? line_serve_delay[addr] : 0,
                                                line_serve_delay.exists(addr), 0, serve_delay_max);
    device_reads[tag].first_bisnp = lines[addr].bisnp_serial - lines[addr].bisnps_open;
    device_active.push_back(tag);
  endfunction

  function automatic void conflict(logic meta, logic [LINE_ADDR_W-1:0] addr, int tag);
    int host_tag;
    int delay;
    conflict_log.push_back('{cycle, tag, addr, 0});
    count_conflicts++;
    last_progress = cycle;
    if (meta != 0) begin
      fail("BIConflict", $sformatf("BIConflict of %h with MetaValue set", addr));
    end
    if (device_reads[tag].addr != addr) begin
      fail("BIConflict", $sformatf("BIConflict of %h with tag %h, which was last used for %h", addr, tag, device_reads[tag].addr));
      return;
    end

    // The read may be complete at the device: the slice keeps its tag until the response and every ack.
    if (!device_reads[tag].busy) begin
      device_reads[tag].busy = 1;
      device_active.push_back(tag);
    end

    // Every BIConflict answers a BISnp of the line that the read could meet, each BISnp once.
    if (lines[addr].bisnp_serial - device_reads[tag].first_bisnp - device_reads[tag].conflicts <= 0) begin
      fail("BIConflict", $sformatf("BIConflict of %h for tag %h, more BIConflicts than BISnps of the line since its MemRd",
                                   addr, tag));
    end
    device_reads[tag].conflicts++;
    host_tag = device_reads[tag].host_tag;
    device_reads[tag].acks_open++;
    if (device_reads[tag].state != DEVICE_SERVED) begin
      device_reads[tag].ack_first = 1;
      device_reads[tag].state     = DEVICE_HELD;
    end else if (!device_reads[tag].cmp_queued) begin
      if (line_ack_first.exists(addr) ? line_ack_first[addr] != 0 : chance(ack_first_percent)) begin
        device_reads[tag].ack_first = 1;
      end else begin
        queue_cmp(tag);
      end
    end
    if (host_tag >= 0) host_reads[host_tag].ack_first = device_reads[tag].ack_first;
    delay = delay_for(line_ack_delay.exists(addr) ? line_ack_delay[addr] : 0, line_ack_delay.exists(addr), 0, ack_delay_max);
    ack_timers.push_back('{cycle + 1 + delay, tag});
  endfunction

  // M2S RWD
  function automatic void writeback(logic [LINE_ADDR_W-1:0] addr, int job, logic [DATA_W-1:0] data);
    rwd_log.push_back('{cycle, job, addr, 0});
    count_rwd++;
    last_progress = cycle;
    if (rwd_jobs[job].busy) begin
      fail("RwD tag", $sformatf("RwD of %h with job %0d, whose last RwD has no Cmp yet", addr, job));
    end
    if (!dirty_pending.exists(addr) || dirty_pending[addr].size() == 0) begin
      fail("RwD", $sformatf("RwD of %h with no dirty snoop response of the line", addr));
    end else begin
      if (dirty_pending[addr][0] != data) begin
        fail("RwD data", $sformatf("RwD of %h carries data other than the dirty snoop response", addr));
      end
      void'(dirty_pending[addr].pop_front());
    end
    if (jobs[job].used && jobs[job].dirty_open > 0) begin
      jobs[job].dirty_open--;
    end else begin
      fail("RwD tag", $sformatf("RwD of %h with tag %0d, whose snoop job has no dirty response open", addr, job));
    end
    memory[addr]        = data;
    rwd_jobs[job].busy  = 1;
    rwd_jobs[job].addr  = addr;
    lines[addr].rwd_open++;
    rwd_timers.push_back('{cycle + pick_between(rwd_cmp_delay_min, rwd_cmp_delay_max), job});
  endfunction

  // M2S BIRSP
  function automatic void bisnp_response(bit [1:0] opcode, int tag);
    bisnp_t                 bisnp;
    logic [LINE_ADDR_W-1:0] addr;
    string                  name;
    birsp_log.push_back('{cycle, tag, bisnps[tag].addr, opcode});
    last_progress = cycle;
    if (!bisnps[tag].busy) begin
      fail("BIRsp", $sformatf("BIRsp with tag %h, which has no BISnp outstanding", tag));
      return;
    end
    bisnp = bisnps[tag];
    addr  = bisnp.addr;
    name  = opcode == BIRSP_I ? "BIRspI" : opcode == BIRSP_S ? "BIRspS" : "BIRspE";
    count_birsp++;

    // order and outcome
    if (!bisnp_order.exists(addr) || bisnp_order[addr].size() == 0 || bisnp_order[addr][0] != tag) begin
      fail("BIRsp order", $sformatf("BISnp %h of %h answered before an earlier BISnp of the line", tag, addr));
    end
    if (bisnp_order.exists(addr)) begin
      for (int i = 0; i < bisnp_order[addr].size(); i++) begin
        if (bisnp_order[addr][i] == tag) begin
          bisnp_order[addr].delete(i);
          break;
        end
      end
      if (bisnp_order[addr].size() == 0) bisnp_order.delete(addr);
    end
    if (opcode == 3) begin
      fail("BIRsp opcode", $sformatf("opcode 3 for %h", addr));
    end else if (bisnp.opcode == BISNP_INV && opcode != BIRSP_I) begin
      fail("BIRsp opcode", $sformatf("%s for BISnpInv of %h", name, addr));
    end else if (bisnp.opcode == BISNP_DATA && opcode == BIRSP_E) begin
      fail("BIRsp opcode", $sformatf("BIRspE for BISnpData of %h", addr));
    end
    if (bisnp.expected >= 0 && opcode != bisnp.expected) begin
      fail("BIRsp opcode", $sformatf("%s for %h, the directory state calls for opcode %0d", name, addr, bisnp.expected));
    end

    // coherence
    if (opcode == BIRSP_I && line_held(addr)) begin
      fail("coherence", $sformatf("BIRspI for %h while group %0d holds it", addr, first_holder(addr)));
    end
    if (opcode == BIRSP_S && lines.exists(addr) && lines[addr].owner != 0) begin
      fail("coherence", $sformatf("BIRspS for %h while group %0d holds it %s", addr, lines[addr].owner - 1,
                                  lines[addr].dirty ? "M" : "E"));
    end
    if (line_reads.exists(addr)) begin
      for (int i = 0; i < line_reads[addr].size(); i++) begin
        host_read_t read;
        read = host_reads[line_reads[addr][i]];
        if (read.sent && read.cmp_queued && !read.ack_first &&
            (opcode == BIRSP_I || (opcode == BIRSP_S && read.status == HRSP_EXCLUSIVE))) begin
          fail("coherence", $sformatf("%s for %h while the read of group %0d, ordered before the BISnp, is not answered",
                                      name, addr, read.group));
        end
      end
    end
    // Its own job, and every job of the line begun before the BISnp came in, must be complete.
    for (int job = 0; job < JOBS; job++) begin
      if (jobs[job].used && jobs[job].addr == addr && (jobs[job].bisnp == tag || jobs[job].start < bisnp.sent_cycle)) begin
        if (jobs[job].responses > 0) begin
          fail("snoop", $sformatf("%s for %h before every response of snoop job %0d", name, addr, job));
        end else if (jobs[job].dirty_open > 0) begin
          fail("writeback", $sformatf("%s for %h before the dirty data of job %0d reached the device", name, addr, job));
        end else if (rwd_jobs[job].busy) begin
          fail("writeback", $sformatf("%s for %h before the Cmp of the RwD of job %0d", name, addr, job));
        end
      end
    end

    // Completion order between the slots of a bank
    if (bisnp.job >= 0) begin
      if (fair_bank == int'(bank_of(addr)) && bisnp.passed_from >= 0 &&
          job_birsps[bank_of(addr)] - bisnp.passed_from > fair_worst) begin
        fair_worst = job_birsps[bank_of(addr)] - bisnp.passed_from;
      end
      if (fair_bank == int'(bank_of(addr)) && bisnp.passed_from >= 0 &&
          job_birsps[bank_of(addr)] - bisnp.passed_from > fair_limit) begin
        fail("completion order", $sformatf("%s for %h came after %0d other job BIRsps of bank %0d that completed later than its snoop job %0d",
                                           name, addr, job_birsps[bank_of(addr)] - bisnp.passed_from, bank_of(addr), bisnp.job));
      end
      job_birsps[bank_of(addr)]++;
    end

    granted[addr] = opcode == BIRSP_I ? 2'd0 : opcode == BIRSP_S ? 2'd1 : 2'd2;
    bisnps[tag].busy = 0;
    bisnps_busy--;
    lines[addr].bisnps_open--;
  endfunction

  // BISNP CHOICE
  function automatic int free_bisnp_tag();
    for (int i = 0; i < 4096; i++) begin
      int tag;
      tag = (next_bisnp_tag + i) % 4096;
      if (!bisnps[tag].busy) begin
        next_bisnp_tag = (tag + 1) % 4096;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void present_bisnp(bisnp_request_t request);
    int tag;
    tag = free_bisnp_tag();
    if (tag < 0) return;
    request.tag        = tag;
    bisnps[tag]        = '{default: 0};
    bisnps[tag].busy   = 1;
    bisnps[tag].opcode = request.opcode;
    bisnps[tag].addr   = request.addr;
    bisnps[tag].expected = request.expected;
    bisnps[tag].latency = -1;
    bisnps[tag].job     = -1;
    bisnps[tag].passed_from = -1;
    bisnps_busy++;
    next_bisnp       = request;
    next_bisnp_valid = 1;
  endfunction

  // Whether the next BISnp aims at a held line is drawn once and kept until a BISnp of that kind is presented, so
  // that the share holds among the BISnps offered.
  bit bisnp_drawn = 0;
  bit bisnp_aimed = 0;
  int bisnp_bank  = 0;

  function automatic void generate_bisnp();
    if (!bisnp_drawn) begin
      bisnp_aimed = chance(bisnp_hit_percent);
      bisnp_drawn = 1;
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      bisnp_request_t         request;
      logic [LINE_ADDR_W-1:0] addr;
      bit                     aimed;
      if (rotate_banks) begin
        aimed = bisnp_aimed && pick_held_of(bisnp_bank, addr);
        if (!aimed) addr = pool_line_of(bisnp_bank);
      end else begin
        aimed = bisnp_aimed && pick_held(addr);
        if (!aimed) addr = pool_line();
      end
      if (bisnp_order.exists(addr) && !bisnp_repeat) continue;
      request          = '{default: 0};
      request.addr     = addr;
      request.opcode   = 2'(pick(3));
      request.expected = -1;
      present_bisnp(request);
      bisnp_drawn = 0;
      bisnp_bank  = (bisnp_bank + 1) % BANKS;
      mix_bisnps++;
      if (aimed) mix_aimed++;
      return;
    end
  endfunction

  // TIMERS
  function automatic void run_timers();
    foreach (device_active[i]) begin
      int                     tag;
      logic [LINE_ADDR_W-1:0] addr;
      bit                     blocked;
      tag     = device_active[i];
      addr    = device_reads[tag].addr;
      blocked = lines.exists(addr) && lines[addr].bisnps_open > 0;
      case (device_reads[tag].state)
        DEVICE_WAIT: begin
          if (!device_hold && device_reads[tag].serve_at <= cycle) begin
            if (blocked) device_reads[tag].state = DEVICE_HELD;
            else serve(tag);
          end
        end
        DEVICE_HELD: begin
          if (!blocked && device_reads[tag].acks_open == 0) begin
            device_reads[tag].state    = DEVICE_WAIT;
            device_reads[tag].serve_at = cycle + 1 + pick(serve_delay_max + 1);
          end
        end
        default: begin
          if (!device_reads[tag].cmp_queued && device_reads[tag].cmp_at <= cycle &&
              !(device_reads[tag].ack_first && (blocked || device_reads[tag].acks_open > 0))) begin
            queue_cmp(tag);
          end
          if (!device_reads[tag].drs_queued && device_reads[tag].drs_at <= cycle) begin
            drs_queue.push_back(tag);
            device_reads[tag].drs_queued = 1;
          end
        end
      endcase
    end
    for (int i = 0; i < ack_timers.size(); i++) begin
      if (ack_timers[i].due <= cycle) begin
        ndr_queue.push_back('{NDR_BICONFACK, MEM_TAG_W'(ack_timers[i].tag)});
        ack_timers.delete(i);
        i--;
      end
    end
    for (int i = 0; i < rwd_timers.size(); i++) begin
      if (rwd_timers[i].due <= cycle) begin
        ndr_queue.push_back('{NDR_CMP, MEM_TAG_W'(rwd_timers[i].tag)});
        rwd_timers.delete(i);
        i--;
      end
    end
  endfunction

  // TRANSFERS OUT
  function automatic void bisnp_taken();
    int                     tag;
    logic [LINE_ADDR_W-1:0] addr;
    tag  = next_bisnp.tag;
    addr = next_bisnp.addr;
    bisnps[tag].sent_cycle = cycle;
    bisnp_log.push_back('{cycle, tag, addr, next_bisnp.opcode});
    bisnp_order[addr].push_back(tag);
    lines[addr].bisnps_open++;
    lines[addr].bisnp_serial++;
    count_bisnps++;
    last_progress = cycle;
  endfunction

  function automatic void ndr_taken();
    ndr_t message;
    int   tag;
    message = ndr_queue.pop_front();
    tag     = message.tag;
    last_progress = cycle;
    case (message.opcode)
      NDR_CMP_S, NDR_CMP_E: begin
        device_reads[tag].cmp_sent = 1;
        if (device_reads[tag].host_tag >= 0) host_reads[device_reads[tag].host_tag].cmp_seen = 1;
        free_read(tag);
      end
      NDR_BICONFACK: begin
        device_reads[tag].acks_open--;
        free_read(tag);
      end
      default: begin
        int job;
        job = tag % JOBS;
        rwd_cmp_log.push_back('{cycle, job, rwd_jobs[job].addr, 0});
        rwd_jobs[job].busy = 0;
        lines[rwd_jobs[job].addr].rwd_open--;
      end
    endcase
  endfunction

  function automatic void drs_taken();
    int tag;
    tag = drs_queue.pop_front();
    last_progress = cycle;
    device_reads[tag].drs_sent = 1;
    if (device_reads[tag].host_tag >= 0) host_reads[device_reads[tag].host_tag].drs_seen = 1;
    free_read(tag);
  endfunction

  // EDGE
  always @(posedge clk) begin
    if (seen_resets != core_resets) begin
      seen_resets      = core_resets;
      next_bisnp_valid = 0;
      next_ndr_valid   = 0;
      next_drs_valid   = 0;
    end

    if (core_live) begin
      if (s2m_bisnp_valid && s2m_bisnp_ready === 1'b1) begin
        bisnp_taken();
        next_bisnp_valid = 0;
      end
      if (s2m_ndr_valid && s2m_ndr_ready === 1'b1) begin
        ndr_taken();
        next_ndr_valid = 0;
      end
      if (s2m_drs_valid && s2m_drs_ready === 1'b1) begin
        drs_taken();
        next_drs_valid = 0;
      end
      if (m2s_birsp_valid === 1'b1 && bisnps[m2s_birsp_tag].busy && bisnps[m2s_birsp_tag].latency < 0) begin
        bisnps[m2s_birsp_tag].latency = int'(cycle - bisnps[m2s_birsp_tag].sent_cycle);
        last_bisnp_latency = bisnps[m2s_birsp_tag].latency;
      end
      if (tracing()) begin
        if (s2m_bisnp_valid && s2m_bisnp_ready) $display("trace %0d BISnp op %0d %h tag %h", cycle, s2m_bisnp_opcode, s2m_bisnp_addr, s2m_bisnp_tag);
        if (s2m_ndr_valid && s2m_ndr_ready) $display("trace %0d NDR op %0d tag %h", cycle, s2m_ndr_opcode, s2m_ndr_tag);
        if (s2m_drs_valid && s2m_drs_ready) $display("trace %0d DRS tag %h", cycle, s2m_drs_tag);
        if (m2s_req_valid && m2s_req_ready) $display("trace %0d M2S op %0d meta %0d %h tag %h", cycle, m2s_req_opcode, m2s_req_meta, m2s_req_addr, m2s_req_tag);
        if (m2s_rwd_valid && m2s_rwd_ready) $display("trace %0d RwD %h tag %h", cycle, m2s_rwd_addr, m2s_rwd_tag);
        if (m2s_birsp_valid && m2s_birsp_ready) $display("trace %0d BIRsp op %0d tag %h (%h)", cycle, m2s_birsp_opcode, m2s_birsp_tag, bisnps[m2s_birsp_tag].addr);
      end
      if (m2s_req_valid === 1'b1 && m2s_req_ready) begin
        if (m2s_req_opcode == M2S_MEMRD) memory_read(m2s_req_meta, m2s_req_addr, m2s_req_tag);
        else conflict(m2s_req_meta, m2s_req_addr, m2s_req_tag);
      end
      if (m2s_rwd_valid === 1'b1 && m2s_rwd_ready) begin
        writeback(m2s_rwd_addr, m2s_rwd_tag, m2s_rwd_data);
      end
      if (m2s_birsp_valid === 1'b1 && m2s_birsp_ready) begin
        bisnp_response(m2s_birsp_opcode, m2s_birsp_tag);
      end
      run_timers();
    end

    if (!next_bisnp_valid) begin
      if (bisnp_requests.size() > 0) begin
        present_bisnp(bisnp_requests.pop_front());
      end else if (auto_bisnps && core_live && bisnps_busy < bisnps_limit && chance(bisnp_percent)) begin
        generate_bisnp();
      end
    end
    if (!next_ndr_valid && ndr_queue.size() > 0) begin
      next_ndr       = ndr_queue[0];
      next_ndr_valid = 1;
    end
    if (!next_drs_valid && drs_queue.size() > 0) begin
      next_drs_tag   = drs_queue[0];
      next_drs_valid = 1;
    end

    next_req_ready   = ready_draw(2);
    next_rwd_ready   = ready_draw(3);
    next_birsp_ready = !birsp_hold && ready_draw(4);
  end

endmodule
