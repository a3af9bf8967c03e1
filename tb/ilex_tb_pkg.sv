package ilex_tb_pkg;

  import ilex_pkg::*;

  // RUN STATE
  longint      cycle       = 0;        // clk edges since time 0, counted on the falling edge
  int unsigned fail_count  = 0;
  bit          core_live   = 0;        // core out of reset, transfers are judged
  bit          apb_live    = 0;
  int          core_resets = 0;

  function automatic void fail(string check, string detail);
    fail_count++;
    if (fail_count <= 25) begin
      $display("BENCH FAIL %s: %s (cycle %0d)", check, detail, cycle);
    end
  endfunction

  // TRACE
  longint trace_from = -1;
  longint trace_to   = -1;

  function automatic bit tracing();
    return trace_from >= 0 && cycle >= trace_from && cycle <= trace_to;
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that Verilator and the four-state simulator draw the same sequence.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned pick(int unsigned range);
    if (range == 0) return 0;
    return random_word() % range;
  endfunction

  function automatic int unsigned pick_between(int unsigned low, int unsigned high);
    int unsigned offset;
    if (high <= low) return low;
    offset = pick(high - low + 1);
    return low + offset;
  endfunction

  function automatic bit chance(int unsigned percent);
    return pick(100) < percent;
  endfunction

  // LINE DATA
  int unsigned write_serial = 0;

  function automatic logic [DATA_W-1:0] initial_line(logic [LINE_ADDR_W-1:0] addr);
    logic [DATA_W-1:0] word;
    for (int i = 0; i < 8; i++) begin
      word[i*64 +: 64] = {addr[31:0] ^ 32'h5A5A_0000, 8'(i), 16'hC0DE, addr[39:32]};
    end
    return word;
  endfunction

  function automatic logic [DATA_W-1:0] fresh_line(logic [LINE_ADDR_W-1:0] addr, int group);
    logic [DATA_W-1:0] word;
    write_serial++;
    for (int i = 0; i < 8; i++) begin
      word[i*64 +: 64] = {write_serial, addr[23:0] ^ 24'(i), 8'(group)};
    end
    return word;
  endfunction

  // CONFIGURATION MODEL
  logic [31:0]            apb_ctrl       = 0;
  logic [31:0]            apb_base_low   = 0;
  logic [31:0]            apb_base_high  = 0;
  logic [31:0]            apb_limit_low  = 0;
  logic [31:0]            apb_limit_high = 0;
  logic [31:0]            apb_inject     = 0;
  bit                     core_enable    = 0;
  logic [LINE_ADDR_W-1:0] core_base      = 0;
  logic [LINE_ADDR_W-1:0] core_limit     = 0;
  int                     config_epoch   = 0;   // moves at the start and end of every configuration write
  bit                     config_busy    = 0;

  // Reject mode: 0 must be served, 1 must be rejected, 2 either (configuration moved meanwhile).
  function automatic int reject_mode(logic [LINE_ADDR_W-1:0] addr, logic [GROUP_W-1:0] group);
    if (group >= GROUPS) return 1;
    if (config_busy) return 2;
    if (!core_enable) return 1;
    if (addr < core_base || addr > core_limit) return 1;
    return 0;
  endfunction

  // HOST READS
  typedef struct {
    bit                     busy;
    bit                     presented;
    bit [GROUP_W-1:0]       group;
    bit                     opcode;
    bit [LINE_ADDR_W-1:0]   addr;
    int                     mode;
    int                     epoch;
    bit                     sent;
    int                     mem_tag;
    bit                     cmp_queued;
    bit                     ack_first;
    bit                     cmp_seen;
    bit                     drs_seen;
    bit [1:0]               status;
    bit [DATA_W-1:0]        data;
    longint                 accept_cycle;
    longint                 response_cycle;
  } host_read_t;

  host_read_t host_reads [1024];
  int         unsent_reads [$];           // accepted reads without a MemRd, in order of acceptance
  int         reads_busy        = 0;
  int         next_host_tag     = 0;

  typedef struct {
    bit [GROUP_W-1:0]     group;
    bit                   opcode;
    bit [LINE_ADDR_W-1:0] addr;
    int                   tag;           // filled in when presented
  } read_request_t;

  read_request_t read_requests [$];      // directed reads, presented ahead of generated ones

  // HOST CACHES
  typedef struct {
    bit [GROUPS-1:0]  shared;
    int               owner;            // group plus one, zero when no group holds E or M
    bit               dirty;
    bit               truth_set;
    bit [DATA_W-1:0]  truth;
    bit               own_pending;      // RdOwn presented or outstanding
    int               reads_open;       // reads presented or outstanding
    bit [GROUPS-1:0]  reading;
    int               snoop_responses;  // responses decided and not yet transferred
    int               inflight;         // reads with MemRd out and no response yet
    int               rwd_open;         // RwDs without their Cmp
    int               bisnps_open;
    int               bisnp_serial;     // BISnps of the line ever transferred
  } host_line_t;

  host_line_t                 lines [bit [LINE_ADDR_W-1:0]];
  bit [DATA_W-1:0]            memory [bit [LINE_ADDR_W-1:0]];
  bit [DATA_W-1:0]            dirty_pending [bit [LINE_ADDR_W-1:0]][$];
  int                         line_reads [bit [LINE_ADDR_W-1:0]][$];
  int                         bisnp_order [bit [LINE_ADDR_W-1:0]][$];
  bit [LINE_ADDR_W-1:0]       held_lines [$];                    // lines granted to a group, each once
  bit                         held_listed [bit [LINE_ADDR_W-1:0]];
  bit [1:0]                   granted [bit [LINE_ADDR_W-1:0]];   // device's record: 0 I, 1 S, 2 E

  function automatic logic [DATA_W-1:0] memory_of(logic [LINE_ADDR_W-1:0] addr);
    if (memory.exists(addr)) return memory[addr];
    return initial_line(addr);
  endfunction

  function automatic logic [DATA_W-1:0] truth_of(logic [LINE_ADDR_W-1:0] addr);
    if (lines.exists(addr) && lines[addr].truth_set) return lines[addr].truth;
    return memory_of(addr);
  endfunction


  function automatic bit group_holds(logic [LINE_ADDR_W-1:0] addr, int group);
    if (!lines.exists(addr)) return 0;
    return lines[addr].shared[group] || lines[addr].owner == group + 1;
  endfunction

  function automatic int first_holder(logic [LINE_ADDR_W-1:0] addr);
    if (!lines.exists(addr)) return -1;
    if (lines[addr].owner != 0) return lines[addr].owner - 1;
    for (int group = 0; group < GROUPS; group++) begin
      if (lines[addr].shared[group]) return group;
    end
    return -1;
  endfunction

  function automatic bit line_held(logic [LINE_ADDR_W-1:0] addr);
    if (!lines.exists(addr)) return 0;
    return lines[addr].shared != 0 || lines[addr].owner != 0;
  endfunction

  // HELD LINES
  function automatic void note_held(logic [LINE_ADDR_W-1:0] addr);
    if (held_listed.exists(addr)) return;
    held_listed[addr] = 1;
    held_lines.push_back(addr);
  endfunction

  // A line that some group holds now. Lines that no group holds any more leave the list as they are drawn.
  function automatic bit pick_held(output logic [LINE_ADDR_W-1:0] addr);
    addr = 0;
    while (held_lines.size() > 0) begin
      int index;
      index = pick(held_lines.size());
      addr  = held_lines[index];
      if (line_held(addr)) return 1;
      held_listed.delete(addr);
      held_lines[index] = held_lines[held_lines.size() - 1];
      void'(held_lines.pop_back());
    end
    return 0;
  endfunction

  // A held line of one bank, drawn from the list like any held line. Gives up after 64 draws.
  function automatic bit pick_held_of(int bank, output logic [LINE_ADDR_W-1:0] addr);
    addr = 0;
    for (int draw = 0; draw < 64 && held_lines.size() > 0; draw++) begin
      int index;
      index = pick(held_lines.size());
      addr  = held_lines[index];
      if (!line_held(addr)) begin
        held_listed.delete(addr);
        held_lines[index] = held_lines[held_lines.size() - 1];
        void'(held_lines.pop_back());
      end else if (bank_of(addr) == BANK_W'(bank)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // DEVICE READS
  localparam int DEVICE_WAIT   = 0;
  localparam int DEVICE_HELD   = 1;
  localparam int DEVICE_SERVED = 2;

  typedef struct {
    bit                   busy;
    int                   state;
    int                   host_tag;
    bit [LINE_ADDR_W-1:0] addr;
    bit                   meta;
    longint               serve_at;
    longint               cmp_at;
    longint               drs_at;
    bit                   cmp_queued;
    bit                   cmp_sent;
    bit                   drs_queued;
    bit                   drs_sent;
    bit                   ack_first;
    int                   acks_open;
    int                   first_bisnp;      // serial of the first BISnp that may conflict with this read
    int                   conflicts;
    bit [DATA_W-1:0]      data;
  } device_read_t;

  device_read_t device_reads [512];
  int           device_active [$];

  typedef struct {
    bit [1:0] opcode;
    bit [8:0] tag;
  } ndr_t;

  ndr_t ndr_queue [$];
  int   drs_queue [$];

  typedef struct {
    longint due;
    int     tag;
  } timer_t;

  timer_t ack_timers [$];
  timer_t rwd_timers [$];

  typedef struct {
    bit                   busy;
    bit [LINE_ADDR_W-1:0] addr;
  } rwd_job_t;

  rwd_job_t rwd_jobs [JOBS];

  // BISNPS
  typedef struct {
    bit                   busy;
    bit [1:0]             opcode;
    bit [LINE_ADDR_W-1:0] addr;
    longint               sent_cycle;
    int                   expected;        // expected BIRsp opcode, -1 for any allowed
    int                   latency;       // cycles from the transfer to the first valid BIRsp edge
    int                   job;           // snoop job taken to answer it, -1 for none
    longint               passed_from;   // its bank's job BIRsps counted when its job took its last response, -1 before
  } bisnp_t;

  typedef struct {
    bit [1:0]             opcode;
    bit [LINE_ADDR_W-1:0] addr;
    int                   expected;
    int                   tag;
  } bisnp_request_t;

  bisnp_t         bisnps [4096];
  bisnp_request_t bisnp_requests [$];
  int             bisnps_busy    = 0;
  int             next_bisnp_tag = 0;

  // SNOOPS
  typedef struct {
    longint               due;
    bit [JOB_W-1:0]       id;
    bit [GROUP_W-1:0]     group;
    bit                   dirty;
    bit [DATA_W-1:0]      data;
    bit [LINE_ADDR_W-1:0] addr;
  } snoop_response_t;

  typedef struct {
    bit                   used;
    bit [LINE_ADDR_W-1:0] addr;
    longint               start;
    bit [1:0]             opcode;
    bit [GROUPS-1:0]      target;
    int                   responses;     // not yet transferred
    int                   dirty_open;    // dirty responses without their RwD
    int                   bisnp;         // BISnp it answers, -1 for an eviction or recall
  } job_t;

  snoop_response_t snoop_responses [$];
  job_t            jobs [JOBS];

  // LOGS FOR DIRECTED CHECKS
  typedef struct {
    longint               cycle;
    bit [LINE_ADDR_W-1:0] addr;
    bit [GROUPS-1:0]      target;
    bit [1:0]             opcode;
  } snoop_log_t;

  typedef struct {
    longint               cycle;
    int                   tag;
    bit [LINE_ADDR_W-1:0] addr;
    bit [1:0]             opcode;
  } message_log_t;

  snoop_log_t   snoop_log [$];
  message_log_t conflict_log [$];
  message_log_t birsp_log [$];
  message_log_t hrsp_log [$];
  message_log_t memrd_log [$];
  message_log_t rwd_log [$];
  message_log_t rwd_cmp_log [$];
  message_log_t bisnp_log [$];

  // COUNTS
  longint count_reads     = 0;     // reads answered with data
  longint count_rejected  = 0;
  longint count_bisnps    = 0;     // BISnps transferred
  longint count_jobs      = 0;     // snoop request beats, one a job
  longint count_injects   = 0;
  longint count_conflicts = 0;
  longint count_rwd       = 0;
  longint count_answers   = 0;     // snoop responses transferred
  longint count_dirty     = 0;
  longint count_birsp     = 0;
  longint last_progress   = 0;

  // Generated traffic, so that the mix behind a figure can be seen.
  longint mix_reads       = 0;
  longint mix_own         = 0;
  longint mix_reuse       = 0;
  longint mix_bisnps      = 0;
  longint mix_aimed       = 0;
  longint mix_grants      = 0;
  longint mix_exclusive   = 0;
  longint mix_written     = 0;
  longint mix_dropped     = 0;
  int     last_bisnp_latency = -1;

  // KNOBS
  // Ready percentage of the slice's output channels: hrsp, snp_req, m2s_req, m2s_rwd, m2s_birsp.
  int ready_percent [5] = '{100, 100, 100, 100, 100};
  bit ready_toggle      = 0;
  int stall_period      = 0;       // every so many cycles, every output ready is held low ...
  int stall_length      = 0;       // ... for this long
  bit hrsp_hold         = 0;       // directed tests hold hrsp_ready low
  bit snp_req_hold      = 0;
  bit snp_rsp_hold      = 0;       // snoop responses are held back while set
  int fair_bank         = -1;      // bank whose answered snoop jobs are held to the completion bound
  int fair_limit        = 28;
  longint fair_worst    = 0;
  longint job_birsps [BANKS] = '{default: 0};   // BIRsps of BISnps answered by a snoop job, per bank
  bit birsp_hold        = 0;
  bit device_hold       = 0;       // device serves no MemRd while set

  function automatic bit ready_draw(int channel);
    if (stall_period > 0 && (cycle % stall_period) < stall_length) return 0;
    if (ready_toggle) return cycle[0];
    return chance(ready_percent[channel]);
  endfunction

  int serve_delay_max   = 4;
  int cmp_delay_min     = 1;
  int cmp_delay_max     = 12;
  int drs_delay_min     = 1;
  int drs_delay_max     = 12;
  int ack_delay_max     = 6;
  int rwd_cmp_delay_min = 1;
  int rwd_cmp_delay_max = 9;
  int ack_first_percent = 30;
  int cmp_e_percent     = 20;       // RdShared completed with Cmp-E
  int line_serve_delay [bit [LINE_ADDR_W-1:0]];
  int line_cmp_delay   [bit [LINE_ADDR_W-1:0]];
  int line_drs_delay   [bit [LINE_ADDR_W-1:0]];
  int line_ack_delay   [bit [LINE_ADDR_W-1:0]];
  int line_ack_first   [bit [LINE_ADDR_W-1:0]];

  bit auto_reads        = 0;
  int read_percent      = 90;
  int own_percent       = 30;
  int reuse_percent     = 40;
  int write_percent     = 0;        // exclusive grants that the group then writes
  int drop_percent      = 0;        // clean grants that the group then drops silently
  int bad_group_percent = 0;
  int snoop_delay_max   = 6;
  int line_snoop_delay [bit [LINE_ADDR_W-1:0]];   // fixed answer delay of a line's snoops
  int reads_limit       = 600;

  bit auto_bisnps       = 0;
  int bisnp_percent     = 30;
  int bisnp_hit_percent = 50;       // BISnps aimed at lines that a group holds
  int bisnps_limit      = 2000;
  bit bisnp_repeat      = 0;        // generated BISnps may meet earlier ones of their line

  // The ports keep the order of arrival, so generated requests can take the banks in turn to keep every bank busy.
  bit rotate_banks      = 0;

  // Generated addresses: lines base + (tag << 10 | set << 2 | low), with few sets to force evictions.
  logic [LINE_ADDR_W-1:0] pool_base = 40'h00_0010_0000;
  int                     pool_sets = 256;
  int                     pool_tags = 64;
  int                     pool_bank = -1;   // -1 any bank, else lines of that bank only

  function automatic logic [LINE_ADDR_W-1:0] line_in_set(int bank, int set, int tag);
    logic [LINE_ADDR_W-1:0] addr;
    addr = pool_base;
    addr[9:2]   = 8'(set);
    addr[39:32] = addr[39:32] + 8'(tag);
    addr[1:0]   = 2'b00;
    addr[1:0]   = 2'(bank) ^ bank_of(addr);
    return addr;
  endfunction

  function automatic logic [LINE_ADDR_W-1:0] pool_line();
    int set;
    int tag;
    int low;
    logic [LINE_ADDR_W-1:0] addr;
    set = pick(pool_sets) * (256 / pool_sets);
    tag = pick(pool_tags);
    low = pick(4);
    addr = pool_base + (LINE_ADDR_W'(tag) << 10) + (LINE_ADDR_W'(set) << 2) + LINE_ADDR_W'(low);
    if (pool_bank >= 0) begin
      addr[1:0] = 2'b00;
      addr[1:0] = 2'(pool_bank) ^ bank_of(addr);
    end
    return addr;
  endfunction

  function automatic logic [LINE_ADDR_W-1:0] pool_line_of(int bank);
    logic [LINE_ADDR_W-1:0] addr;
    int                     saved;
    saved     = pool_bank;
    pool_bank = bank;
    addr      = pool_line();
    pool_bank = saved;
    return addr;
  endfunction

  // OUTSTANDING WORK
  function automatic string outstanding();
    return $sformatf("reads %0d, BISnps %0d, device reads %0d, NDR queue %0d, DRS queue %0d, acks %0d, RwD Cmps %0d, snoop responses %0d, directed reads %0d, directed BISnps %0d",
                     reads_busy, bisnps_busy, device_active.size(), ndr_queue.size(), drs_queue.size(),
                     ack_timers.size(), rwd_timers.size(), snoop_responses.size(),
                     read_requests.size(), bisnp_requests.size());
  endfunction

  function automatic bit all_done();
    return reads_busy == 0 && bisnps_busy == 0 && device_active.size() == 0 && ndr_queue.size() == 0 &&
           drs_queue.size() == 0 && ack_timers.size() == 0 && rwd_timers.size() == 0 &&
           snoop_responses.size() == 0 && read_requests.size() == 0 && bisnp_requests.size() == 0;
  endfunction

  // LOSS AT A CORE RESET
  // Reads, BISnps and the slice's record of held lines are lost, so the bench drops its side
  // of them too and treats the hosts' caches as invalidated by software.
  function automatic void forget_traffic();
    for (int i = 0; i < 1024; i++) host_reads[i].busy = 0;
    for (int i = 0; i < 512; i++) device_reads[i].busy = 0;
    for (int i = 0; i < 4096; i++) bisnps[i].busy = 0;
    for (int i = 0; i < JOBS; i++) begin
      rwd_jobs[i].busy = 0;
      jobs[i].used     = 0;
    end
    unsent_reads.delete();
    device_active.delete();
    ndr_queue.delete();
    drs_queue.delete();
    ack_timers.delete();
    rwd_timers.delete();
    snoop_responses.delete();
    dirty_pending.delete();
    line_reads.delete();
    bisnp_order.delete();
    held_lines.delete();
    held_listed.delete();
    granted.delete();
    reads_busy  = 0;
    bisnps_busy = 0;
    lines.delete();
  endfunction

endpackage
