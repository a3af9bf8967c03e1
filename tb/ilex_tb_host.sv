module ilex_tb_host
  import ilex_pkg::*;
  import ilex_tb_pkg::*;
(
  input  logic                   clk,
  output logic                   hreq_valid,
  input  logic                   hreq_ready,
  output logic                   hreq_opcode,
  output logic [LINE_ADDR_W-1:0] hreq_addr,
  output logic [HOST_TAG_W-1:0]  hreq_tag,
  output logic [GROUP_W-1:0]     hreq_group,
  input  logic                   hrsp_valid,
  output logic                   hrsp_ready,
  input  logic [HOST_TAG_W-1:0]  hrsp_tag,
  input  logic [GROUP_W-1:0]     hrsp_group,
  input  logic [1:0]             hrsp_status,
  input  logic [DATA_W-1:0]      hrsp_data,
  input  logic                   snp_req_valid,
  output logic                   snp_req_ready,
  input  logic [LINE_ADDR_W-1:0] snp_req_addr,
  input  logic [GROUPS-1:0]      snp_req_target,
  input  logic [1:0]             snp_req_opcode,
  input  logic [JOB_W-1:0]       snp_req_id,
  output logic                   snp_rsp_valid,
  input  logic                   snp_rsp_ready,
  output logic [JOB_W-1:0]       snp_rsp_id,
  output logic [GROUP_W-1:0]     snp_rsp_group,
  output logic                   snp_rsp_dirty,
  output logic [DATA_W-1:0]      snp_rsp_data
);

  // DRIVEN VALUES
  // Decided on the rising edge and applied on the falling one, so that no flop of the
  // design, behind whatever clock buffers a netlist has, can see them change on its edge.
  logic                   next_hreq_valid    = 0;
  logic                   next_hreq_opcode   = 0;
  logic [LINE_ADDR_W-1:0] next_hreq_addr     = 0;
  logic [HOST_TAG_W-1:0]  next_hreq_tag      = 0;
  logic [GROUP_W-1:0]     next_hreq_group    = 0;
  logic                   next_hrsp_ready    = 0;
  logic                   next_snp_req_ready = 0;
  logic                   next_snp_rsp_valid = 0;
  snoop_response_t        next_response;
  int                     presented_tag      = -1;
  int                     seen_resets        = 0;

  initial begin
    hreq_valid    = 0;
    hreq_opcode   = 0;
    hreq_addr     = 0;
    hreq_tag      = 0;
    hreq_group    = 0;
    hrsp_ready    = 0;
    snp_req_ready = 0;
    snp_rsp_valid = 0;
    snp_rsp_id    = 0;
    snp_rsp_group = 0;
    snp_rsp_dirty = 0;
    snp_rsp_data  = 0;
    next_response = '{default: 0};
  end

  always @(negedge clk) begin
    hreq_valid    <= next_hreq_valid;
    hreq_opcode   <= next_hreq_opcode;
    hreq_addr     <= next_hreq_addr;
    hreq_tag      <= next_hreq_tag;
    hreq_group    <= next_hreq_group;
    hrsp_ready    <= next_hrsp_ready;
    snp_req_ready <= next_snp_req_ready;
    snp_rsp_valid <= next_snp_rsp_valid;
    snp_rsp_id    <= next_response.id;
    snp_rsp_group <= next_response.group;
    snp_rsp_dirty <= next_response.dirty;
    snp_rsp_data  <= next_response.data;
  end

  // READ TAGS
  function automatic int free_tag();
    for (int i = 0; i < 1024; i++) begin
      int tag;
      tag = (next_host_tag + i) % 1024;
      if (!host_reads[tag].busy) begin
        next_host_tag = (tag + 1) % 1024;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void present(int group, bit opcode, logic [LINE_ADDR_W-1:0] addr, int tag);
    host_reads[tag]           = '{default: 0};
    host_reads[tag].busy      = 1;
    host_reads[tag].presented = 1;
    host_reads[tag].group     = GROUP_W'(group);
    host_reads[tag].opcode    = opcode;
    host_reads[tag].addr      = addr;
    reads_busy++;
    if (group < GROUPS) begin
      lines[addr].reads_open++;
      lines[addr].reading |= GROUPS'(1) << group;
      if (opcode == HREQ_RDOWN) lines[addr].own_pending = 1;
    end
    presented_tag    = tag;
    next_hreq_valid  = 1;
    next_hreq_opcode = opcode;
    next_hreq_addr   = addr;
    next_hreq_tag    = HOST_TAG_W'(tag);
    next_hreq_group  = GROUP_W'(group);
  endfunction

  // A generated read never asks for what its group already holds, and at most one read of a
  // line is open per group. Conflicts with other groups are the slice's to resolve by recall.
  // Whether the next read reuses a held line, and its opcode, are drawn once and kept until a
  // read of that kind is presented, so that both shares hold among the reads offered.
  bit read_drawn  = 0;
  bit read_reuse  = 0;
  bit read_opcode = 0;
  int read_bank   = 0;

  function automatic bit generate_read();
    if (!read_drawn) begin
      read_reuse  = chance(reuse_percent);
      read_opcode = chance(own_percent) ? HREQ_RDOWN : HREQ_RDSHARED;
      read_drawn  = 1;
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      int                     group;
      logic [LINE_ADDR_W-1:0] addr;
      int                     tag;
      bit                     reused;
      group  = pick(GROUPS);
      if (rotate_banks) begin
        reused = read_reuse && pick_held_of(read_bank, addr);
        if (!reused) addr = pool_line_of(read_bank);
      end else begin
        reused = read_reuse && pick_held(addr);
        if (!reused) addr = pool_line();
      end
      if (chance(bad_group_percent)) begin
        group = GROUPS + pick(8);
      end else if (lines.exists(addr)) begin
        if (lines[addr].owner == group + 1) continue;
        if (lines[addr].reading[group]) continue;
        if (lines[addr].reads_open >= 3) continue;
        if (lines[addr].shared[group] && read_opcode == HREQ_RDSHARED) continue;
      end
      tag = free_tag();
      if (tag < 0) return 0;
      present(group, read_opcode, addr, tag);
      read_drawn = 0;
      read_bank  = (read_bank + 1) % BANKS;
      mix_reads++;
      if (read_opcode == HREQ_RDOWN) mix_own++;
      if (reused) mix_reuse++;
      return 1;
    end
    return 0;
  endfunction

  // READ ACCEPTED
  function automatic void accept(int tag);
    host_reads[tag].presented    = 0;
    host_reads[tag].accept_cycle = cycle;
    host_reads[tag].epoch        = config_epoch;
    host_reads[tag].mode         = reject_mode(host_reads[tag].addr, host_reads[tag].group);
    unsent_reads.push_back(tag);
    line_reads[host_reads[tag].addr].push_back(tag);
  endfunction

  function automatic void release_read(int tag);
    logic [LINE_ADDR_W-1:0] addr;
    int                     group;
    addr  = host_reads[tag].addr;
    group = host_reads[tag].group;
    host_reads[tag].busy = 0;
    reads_busy--;
    if (line_reads.exists(addr)) begin
      for (int i = 0; i < line_reads[addr].size(); i++) begin
        if (line_reads[addr][i] == tag) begin
          line_reads[addr].delete(i);
          break;
        end
      end
    end
    foreach (unsent_reads[i]) begin
      if (unsent_reads[i] == tag) begin
        unsent_reads.delete(i);
        break;
      end
    end
    if (group < GROUPS) begin
      lines[addr].reads_open--;
      lines[addr].reading &= ~(GROUPS'(1) << group);
      if (host_reads[tag].opcode == HREQ_RDOWN) lines[addr].own_pending = 0;
    end
  endfunction

  // READ RESPONSE
  function automatic void respond(int tag, int group, bit [1:0] status, logic [DATA_W-1:0] data);
    host_read_t             read;
    int                     mode;
    logic [LINE_ADDR_W-1:0] addr;
    read = host_reads[tag];
    addr = read.addr;
    if (!read.busy || read.presented) begin
      fail("hrsp", $sformatf("response for tag %0d, which has no read outstanding", tag));
      return;
    end
    hrsp_log.push_back('{cycle, tag, addr, status});
    last_progress = cycle;
    if (group != read.group) begin
      fail("hrsp", $sformatf("tag %0d answered to group %0d, read came from group %0d", tag, group, read.group));
    end
    mode = (read.epoch == config_epoch) ? read.mode : 2;
    if (status == HRSP_REJECTED) begin
      count_rejected++;
      if (mode == 0) begin
        fail("hrsp rejection", $sformatf("read of %h by group %0d rejected inside an enabled window", addr, read.group));
      end
      if (read.sent) begin
        fail("hrsp rejection", $sformatf("read of %h rejected after its MemRd was sent", addr));
      end
      if (data != 0) begin
        fail("hrsp rejection", $sformatf("rejected read of %h returned nonzero data", addr));
      end
    end else if (status == HRSP_SHARED || status == HRSP_EXCLUSIVE) begin
      count_reads++;
      if (mode == 1) begin
        fail("hrsp rejection", $sformatf("read of %h by group %0d served although it must be rejected", addr, read.group));
      end
      if (!read.sent) begin
        fail("hrsp", $sformatf("read of %h (tag %0d) answered without a MemRd", addr, tag));
      end else if (!read.cmp_seen || !read.drs_seen) begin
        fail("hrsp", $sformatf("read of %h (tag %0d) answered before the device sent %s", addr, tag,
                               read.cmp_seen ? "its DRS" : "its Cmp"));
      end else begin
        if (status != read.status) begin
          fail("hrsp status", $sformatf("%s of %h answered with status %0d, expected %0d", read.opcode ? "RdOwn" : "RdShared",
                                        addr, status, read.status));
        end
        if (data != read.data) begin
          fail("hrsp data", $sformatf("read of %h (tag %0d) returned data other than the device's DRS", addr, tag));
        end
      end
      if (read.sent) lines[addr].inflight--;
      if (group < GROUPS) install(addr, group, status);
    end else begin
      fail("hrsp status", $sformatf("status code 3 for tag %0d", tag));
    end
    release_read(tag);
  endfunction

  // The slice must have recalled every conflicting copy before the grant.
  function automatic void install(logic [LINE_ADDR_W-1:0] addr, int group, bit [1:0] status);
    bit [GROUPS-1:0] others;
    others = lines[addr].shared & ~(GROUPS'(1) << group);
    if (lines[addr].owner != 0 && lines[addr].owner != group + 1) begin
      fail("recall", $sformatf("line %h granted to group %0d while group %0d holds it %s", addr, group,
                               lines[addr].owner - 1, lines[addr].dirty ? "M" : "E"));
    end else if (status == HRSP_EXCLUSIVE && others != 0) begin
      fail("recall", $sformatf("line %h granted exclusive to group %0d while group %0d holds it S", addr, group,
                               $clog2(others & -others)));
    end
    if (status == HRSP_EXCLUSIVE) begin
      lines[addr].shared = 0;
      lines[addr].owner  = group + 1;
      lines[addr].dirty  = 0;
    end else if (lines[addr].owner != group + 1) begin
      lines[addr].shared |= GROUPS'(1) << group;
    end
    note_held(addr);

    // use by the group
    mix_grants++;
    if (status == HRSP_EXCLUSIVE) mix_exclusive++;
    if (status == HRSP_EXCLUSIVE && chance(write_percent)) begin
      lines[addr].truth     = fresh_line(addr, group);
      lines[addr].truth_set = 1;
      lines[addr].dirty     = 1;
      mix_written++;
    end else if (chance(drop_percent)) begin
      if (lines[addr].owner == group + 1 && !lines[addr].dirty) lines[addr].owner = 0;
      lines[addr].shared &= ~(GROUPS'(1) << group);
      mix_dropped++;
    end
  endfunction

  // SNOOP ARRIVAL
  function automatic bit bisnp_waiting(logic [LINE_ADDR_W-1:0] addr, bit [1:0] opcode);
    if (!bisnp_order.exists(addr)) return 0;
    for (int i = 0; i < bisnp_order[addr].size(); i++) begin
      if (bisnps[bisnp_order[addr][i]].opcode == opcode) return 1;
    end
    return 0;
  endfunction

  // A snoop is taken to answer the oldest outstanding BISnp of its line that calls for its opcode
  // and has no job yet. Any other snoop is an eviction or a recall.
  function automatic void new_job(int id, logic [LINE_ADDR_W-1:0] addr, bit [1:0] opcode, logic [GROUPS-1:0] target);
    jobs[id]           = '{default: 0};
    jobs[id].used      = 1;
    jobs[id].addr      = addr;
    jobs[id].start     = cycle;
    jobs[id].opcode    = opcode;
    jobs[id].target    = target;
    jobs[id].responses = $countones(target);
    jobs[id].bisnp     = -1;
    if (bisnp_order.exists(addr)) begin
      for (int i = 0; i < bisnp_order[addr].size(); i++) begin
        int tag;
        tag = bisnp_order[addr][i];
        if (bisnps[tag].job < 0 && opcode == (bisnps[tag].opcode == BISNP_CUR ? SNP_CUR :
                                              bisnps[tag].opcode == BISNP_DATA ? SNP_DATA : SNP_INV)) begin
          bisnps[tag].job = id;
          jobs[id].bisnp  = tag;
          break;
        end
      end
    end
  endfunction

  function automatic void snoop(logic [LINE_ADDR_W-1:0] addr, logic [GROUPS-1:0] target, bit [1:0] opcode,
                                logic [JOB_W-1:0] id);
    last_progress = cycle;
    count_jobs++;
    snoop_log.push_back('{cycle, addr, target, opcode});
    if (target == 0) begin
      fail("snp_req", $sformatf("snoop of %h with an empty target vector", addr));
    end
    if (jobs[id].used && (jobs[id].responses != 0 || jobs[id].dirty_open != 0 || rwd_jobs[id].busy)) begin
      fail("snp_req", $sformatf("snoop id %0d reused while its last job still has %s", id,
                                jobs[id].responses != 0 ? "responses due" : "a writeback open"));
    end
    // A job of a line ends with its last response and its writeback's Cmp, and no other job of the line may snoop
    // the same groups before that.
    for (int other = 0; other < JOBS; other++) begin
      if (other != int'(id) && jobs[other].used && jobs[other].addr == addr && (jobs[other].target & target) != 0 &&
          (jobs[other].responses != 0 || jobs[other].dirty_open != 0 || rwd_jobs[other].busy)) begin
        string left;
        if (jobs[other].responses != 0) left = "responses due";
        else if (jobs[other].dirty_open != 0) left = "dirty data to write back";
        else left = "its RwD's Cmp to come";
        fail("snoop overlap", $sformatf("snoop %0d of %h to %h while job %0d of the line, to %h, still has %s", id, addr,
                                        target, other, jobs[other].target, left));
      end
    end
    new_job(id, addr, opcode, target);
    case (opcode)
      SNP_CUR: begin
        if (!bisnp_waiting(addr, BISNP_CUR)) begin
          fail("snp_req opcode", $sformatf("SnpCur of %h with no BISnpCur outstanding for the line", addr));
        end
      end
      SNP_DATA: begin
        if (!bisnp_waiting(addr, BISNP_DATA)) begin
          fail("snp_req opcode", $sformatf("SnpData of %h with no BISnpData outstanding for the line", addr));
        end
      end
      SNP_INV: begin
        if (!bisnp_waiting(addr, BISNP_INV) && lines.exists(addr) && lines[addr].inflight > 0 &&
            !bisnp_order.exists(addr)) begin
          fail("eviction", $sformatf("SnpInv of %h with no BISnp while a read of the line has its MemRd out", addr));
        end
      end
      default: begin
        fail("snp_req opcode", $sformatf("snoop opcode 3 for %h", addr));
      end
    endcase
    for (int group = 0; group < GROUPS; group++) begin
      if (target[group]) begin
        snoop_response_t response;
        response       = '{default: 0};
        if (line_snoop_delay.exists(addr)) begin
          response.due = cycle + 1 + line_snoop_delay[addr];
        end else begin
          response.due = cycle + 1 + pick(snoop_delay_max + 1);
        end
        response.id    = id;
        response.group = GROUP_W'(group);
        response.addr  = addr;
        if (lines[addr].owner == group + 1) begin
          response.dirty = lines[addr].dirty;
          if (opcode == SNP_INV) begin
            lines[addr].owner = 0;
          end else if (opcode == SNP_DATA) begin
            lines[addr].owner         = 0;
            lines[addr].shared |= GROUPS'(1) << group;
          end
          lines[addr].dirty = 0;
        end else if (lines[addr].shared[group] && opcode == SNP_INV) begin
          lines[addr].shared &= ~(GROUPS'(1) << group);
        end
        if (response.dirty) response.data = truth_of(addr);
        snoop_responses.push_back(response);
        lines[addr].snoop_responses++;
      end
    end
  endfunction

  function automatic void response_taken();
    snoop_response_t response;
    response = snoop_responses.pop_front();
    last_progress = cycle;
    jobs[response.id].responses--;
    count_answers++;
    if (response.dirty) count_dirty++;
    lines[response.addr].snoop_responses--;
    if (response.dirty) begin
      dirty_pending[response.addr].push_back(response.data);
      jobs[response.id].dirty_open++;
    end
    if (jobs[response.id].responses == 0 && !response.dirty && jobs[response.id].dirty_open == 0 &&
        jobs[response.id].bisnp >= 0 && bisnps[jobs[response.id].bisnp].busy) begin
      bisnps[jobs[response.id].bisnp].passed_from = job_birsps[bank_of(response.addr)];
    end
  endfunction

  function automatic void next_snoop_response();
    next_snp_rsp_valid = 0;
    foreach (snoop_responses[i]) begin
      if (snoop_responses[i].due <= cycle) begin
        snoop_response_t response;
        response = snoop_responses[i];
        snoop_responses.delete(i);
        snoop_responses.push_front(response);
        next_response      = response;
        next_snp_rsp_valid = 1;
        return;
      end
    end
  endfunction

  // EDGE
  always @(posedge clk) begin
    if (seen_resets != core_resets) begin
      seen_resets        = core_resets;
      presented_tag      = -1;
      next_hreq_valid    = 0;
      next_snp_rsp_valid = 0;
    end

    if (core_live && tracing()) begin
      if (hreq_valid && hreq_ready) $display("trace %0d hreq op %0d %h tag %h group %0d", cycle, hreq_opcode, hreq_addr, hreq_tag, hreq_group);
      if (hrsp_valid && hrsp_ready) $display("trace %0d hrsp status %0d tag %h group %0d (%h)", cycle, hrsp_status, hrsp_tag, hrsp_group, host_reads[hrsp_tag].addr);
      if (snp_req_valid && snp_req_ready) $display("trace %0d snp op %0d %h target %h id %0d", cycle, snp_req_opcode, snp_req_addr, snp_req_target, snp_req_id);
      if (snp_rsp_valid && snp_rsp_ready) $display("trace %0d snp_rsp id %0d group %0d dirty %0d", cycle, snp_rsp_id, snp_rsp_group, snp_rsp_dirty);
    end
    if (core_live) begin
      if (hreq_valid && hreq_ready === 1'b1 && presented_tag >= 0) begin
        accept(presented_tag);
        presented_tag   = -1;
        next_hreq_valid = 0;
        last_progress   = cycle;
      end
      if (hrsp_valid === 1'b1 && hrsp_ready) begin
        respond(hrsp_tag, hrsp_group, hrsp_status, hrsp_data);
      end
      if (snp_req_valid === 1'b1 && snp_req_ready) begin
        snoop(snp_req_addr, snp_req_target, snp_req_opcode, snp_req_id);
      end
      if (snp_rsp_valid && snp_rsp_ready === 1'b1) begin
        response_taken();
        next_snp_rsp_valid = 0;
      end
    end

    if (!next_hreq_valid) begin
      if (read_requests.size() > 0) begin
        read_request_t request;
        int            tag;
        tag = free_tag();
        if (tag >= 0) begin
          request = read_requests.pop_front();
          present(request.group, request.opcode, request.addr, tag);
        end
      end else if (auto_reads && reads_busy < reads_limit && chance(read_percent)) begin
        void'(generate_read());
      end
    end

    if (!next_snp_rsp_valid && !snp_rsp_hold) next_snoop_response();

    next_hrsp_ready    = !hrsp_hold && ready_draw(0);
    next_snp_req_ready = !snp_req_hold && ready_draw(1);
  end

endmodule
