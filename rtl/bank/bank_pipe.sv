// Arbitration, lookup and update of the bank, one operation every two cycles.
module bank_pipe
  import ilex_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // directory clear
  input  logic                   init_active,
  input  logic [SET_W-1:0]       init_set,

  // host-read queue head
  input  logic                   hq_head_valid,
  input  logic                   hq_head_rdown,
  input  logic [LINE_ADDR_W-1:0] hq_head_addr,
  input  logic [HOST_TAG_W-1:0]  hq_head_host_tag,
  input  logic [GROUP_W-1:0]     hq_head_group,
  output logic                   hq_pop,

  // BISnp queue head, and the arriving BISnp for an empty queue
  input  logic                   bq_head_valid,
  input  logic [1:0]             bq_head_opcode,
  input  logic [LINE_ADDR_W-1:0] bq_head_addr,
  input  logic [BISNP_TAG_W-1:0] bq_head_tag,
  input  logic                   bq_arrive,
  input  logic [LINE_ADDR_W-1:0] bq_arrive_addr,
  output logic                   bq_pop,

  // replay register
  input  logic                   rq_valid,
  input  logic                   rq_bisnp,
  input  logic                   rq_from_table,
  input  logic [INDEX_W-1:0]     rq_index,
  input  logic [LINE_ADDR_W-1:0] rq_addr,
  input  logic [GROUP_W-1:0]     rq_group,
  input  logic                   rq_rdown,
  input  logic [1:0]             rq_opcode,
  input  logic [BISNP_TAG_W-1:0] rq_tag,
  input  logic                   rq_keep,
  input  logic                   rq_prior,
  input  logic [INDEX_W-1:0]     rq_origin,
  input  logic                   rq_held,
  output logic                   rq_pop,

  // wait table
  input  logic                   wt_probe_hit,
  input  logic                   wt_space,
  input  logic                   wt_free_any,
  output logic                   wt_pipe_reserve,
  output logic [SET_W-1:0]       wt_probe_set,
  output logic                   wt_insert,
  output logic [LINE_ADDR_W-1:0] wt_insert_addr,
  output logic [1:0]             wt_insert_opcode,
  output logic [BISNP_TAG_W-1:0] wt_insert_tag,
  output logic                   wt_insert_slot,
  output logic                   wt_insert_keep,
  output logic                   wt_insert_prior,
  output logic [GROUP_W-1:0]     wt_insert_group,
  output logic [INDEX_W-1:0]     wt_insert_origin,
  output logic                   wt_insert_first,
  output logic                   wt_rearm,
  output logic [2:0]             wt_rearm_index,
  output logic                   wt_rearm_slot,
  output logic                   wt_free,
  output logic [2:0]             wt_free_index,
  output logic                   wt_wake_set_valid,
  output logic [SET_W-1:0]       wt_wake_set,
  output logic                   wt_wake_slot,

  // tracker match ports and view
  output logic [LINE_ADDR_W-1:0] read_addr,
  output logic [LINE_ADDR_W-1:0] bisnp_addr,
  output logic                   bisnp_self_valid,
  output logic [INDEX_W-1:0]     bisnp_self_index,
  input  logic [LINE_ADDR_W-1:0] read_addr_q,
  input  logic [LINE_ADDR_W-1:0] bisnp_addr_q,
  input  logic                   read_line_hit,
  input  logic [INDEX_W-1:0]     read_line_index,
  input  logic [WAYS-1:0]        read_inflight_ways,
  input  logic                   bisnp_active_hit,
  input  logic [INDEX_W-1:0]     bisnp_active_index,
  input  logic                   bisnp_active_out,
  input  logic                   bisnp_parked_busy,
  input  logic                   tracker_free_any,
  input  logic [INDEX_W-1:0]     tracker_free_index,
  input  logic                   retire_valid,
  input  logic [INDEX_W-1:0]     retire_index,
  input  logic [SET_W-1:0]       retire_set,

  // tracker updates
  output logic                   cu_wake,
  output logic                   upd_valid,
  output logic                   upd_alloc,
  output logic [INDEX_W-1:0]     upd_index,
  output logic [LINE_ADDR_W-1:0] upd_addr,
  output logic [HOST_TAG_W-1:0]  upd_host_tag,
  output logic [GROUP_W-1:0]     upd_group,
  output logic                   upd_rdown,
  output logic                   upd_out,
  output logic                   upd_has_way,
  output logic [WAY_W-1:0]       upd_way,
  output logic                   upd_prior,
  output logic                   upd_wait,
  output logic [1:0]             upd_wait_kind,
  output logic [INDEX_W-1:0]     upd_wait_index,
  output logic                   upd_replay,
  output logic                   upd_tail_clear,
  output logic [INDEX_W-1:0]     upd_tail_index,
  output logic                   park_valid,
  output logic [INDEX_W-1:0]     park_index,
  output logic [1:0]             park_opcode,
  output logic [BISNP_TAG_W-1:0] park_tag,
  output logic                   park_conflict,
  output logic                   unpark_valid,
  output logic [INDEX_W-1:0]     unpark_index,

  // job slots
  input  logic                   slot_free_any,
  input  logic [SLOT_W-1:0]      slot_free,
  input  logic                   cu_pending_any,
  input  logic [SLOT_W-1:0]      cu_pending_slot,
  input  logic [SET_W-1:0]       cu_pending_set,
  input  logic [SET_W-1:0]       take_set,
  input  logic [WAY_W-1:0]       take_way,
  input  logic                   take_write,
  input  logic [STATE_W-1:0]     take_state,
  input  logic [GROUPS-1:0]      take_presence,
  input  logic                   open_busy,
  input  logic [LINE_ADDR_W-1:0] open_addr,
  input  logic [WAYS-1:0]        slot_ways,
  input  logic                   slot_lost,
  output logic                   take,
  output logic [SLOT_W-1:0]      take_slot,
  output logic                   job_alloc,
  output logic [SLOT_W-1:0]      job_slot,
  output logic [SET_W-1:0]       job_set,
  output logic [WAY_W-1:0]       job_way,
  output logic                   job_write,
  output logic                   job_keep,
  output logic [GROUP_W-1:0]     job_keep_group,
  output logic                   job_keep_a,
  output logic [LINE_ADDR_W-1:0] job_addr,

  // flush walk
  input  logic                   flush_ready,
  input  logic [SET_W-1:0]       flush_set,
  input  logic [WAYS-1:0]        flush_evicting,
  output logic                   flush_step_start,
  output logic                   flush_step,
  output logic                   flush_advance,
  output logic                   flush_hold,
  output logic [WAYS-1:0]        flush_evict,
  output logic                   flush_release,

  // injection command
  input  logic                   cmd_inject,
  input  logic [SET_W-1:0]       cmd_inject_set,
  input  logic [WAY_W-1:0]       cmd_inject_way,
  input  logic                   cmd_inject_double,

  // ways
  input  logic [WAYS-1:0]        way_hit,
  input  logic [WAYS-1:0]        way_free,
  input  logic [WAYS-1:0]        way_stable,
  input  logic [WAYS-1:0]        way_state_a,
  input  logic [WAYS-1:0]        way_transient,
  input  logic [WAYS-1:0]        way_poisoned,
  input  logic [WAYS-1:0]        way_others,
  input  logic [WAYS-1:0]        way_targets_any,
  input  logic [DIR_TAG_W-1:0]   way_tag      [WAYS],
  input  logic [GROUPS-1:0]      way_presence [WAYS],
  input  logic [WAYS-1:0]        way_error,
  input  logic [WAYS-1:0]        way_error_single,
  input  logic [WAYS-1:0]        way_error_double,
  output logic                   sram_read,
  output logic [WAYS-1:0]        sram_write,
  output logic [SET_W-1:0]       sram_addr,
  output logic                   stage_fix,
  output logic                   stage_capture,
  output logic [WAYS-1:0]        fix_target,
  output logic [DIR_TAG_W-1:0]   op_tag,
  output logic [GROUPS-1:0]      op_group_bit,
  output logic [GROUPS-1:0]      op_exclude,
  output logic                   op_rdown,
  output logic                   kind_read,
  output logic                   kind_cu,
  output logic                   kind_inject,
  output logic                   kind_init,
  output logic [STATE_W-1:0]     op_cu_state,
  output logic [GROUPS-1:0]      op_cu_presence,
  output logic [1:0]             op_flip,
  output logic [ENTRY_W-1:0]     fill_word,
  output logic [ENTRY_W-1:0]     fill_poison_word,
  output logic                   set_poisoned,
  output logic                   op_start,
  output logic [SET_W-1:0]       op_set,

  // M2S Req
  output logic                   mr_valid,
  output logic                   mr_opcode,
  output logic                   mr_meta,
  output logic [LINE_ADDR_W-1:0] mr_addr,
  output logic [INDEX_W-1:0]     mr_index,
  input  logic                   mr_credit,

  // immediate BIRsp
  output logic                   br_valid,
  output logic [1:0]             br_opcode,
  output logic [BISNP_TAG_W-1:0] br_tag,
  input  logic                   br_credit,

  // snoop job
  output logic                   sj_valid,
  output logic [SLOT_W-1:0]      sj_slot,
  output logic                   sj_kind,
  output logic [1:0]             sj_opcode,
  output logic [BISNP_TAG_W-1:0] sj_tag,
  output logic [LINE_ADDR_W-1:2] sj_addr,
  output logic [GROUPS-1:0]      sj_targets,

  output logic                   pipe_busy
);

  localparam logic [2:0] KIND_READ   = 3'd0;
  localparam logic [2:0] KIND_BISNP  = 3'd1;
  localparam logic [2:0] KIND_CU     = 3'd2;
  localparam logic [2:0] KIND_FLUSH  = 3'd3;
  localparam logic [2:0] KIND_INJECT = 3'd4;

  localparam logic [2:0] PORT_NONE   = 3'd0;
  localparam logic [2:0] PORT_CU     = 3'd1;
  localparam logic [2:0] PORT_REPLAY = 3'd2;
  localparam logic [2:0] PORT_FLUSH  = 3'd3;
  localparam logic [2:0] PORT_QUEUE  = 3'd4;

  localparam logic [1:0] SOURCE_HEAD    = 2'd0;
  localparam logic [1:0] SOURCE_TABLE   = 2'd1;
  localparam logic [1:0] SOURCE_TRACKER = 2'd2;

  localparam logic [1:0] WAIT_ENTRY = 2'd0;
  localparam logic [1:0] WAIT_SET   = 2'd1;
  localparam logic [1:0] WAIT_SLOT  = 2'd2;

  localparam int MR_W = 2 + LINE_ADDR_W + INDEX_W;

  // PIPELINE STAGES
  logic                   l_stage;
  logic                   f_stage;
  logic                   arb_ok;

  // MATCH OCCUPANTS
  logic [2:0]             port_a;
  logic [2:0]             port_b;
  logic [2:0]             port_a_q;
  logic [2:0]             port_b_q;
  logic [SLOT_W-1:0]      cu_slot_q;
  logic                   b_consumed;

  // ARBITRATION
  logic                   b_present;
  logic [1:0]             b_source;
  logic                   b_wait_reason;
  logic                   b_table_room;
  logic                   b_wait_go;
  logic                   b_park_go;
  logic                   b_slot_ok;
  logic                   br_room;
  logic [1:0]             mr_count;
  logic                   mr_room_park;
  logic                   mr_room_slot;
  logic                   cu_ok;
  logic                   read_replay_ok;
  logic                   bisnp_replay_ok;
  logic                   flush_ok;
  logic                   hq_ok;
  logic                   bq_ok;
  logic                   grant_cu;
  logic                   grant_inject;
  logic                   grant_read_replay;
  logic                   grant_bisnp_replay;
  logic                   grant_flush;
  logic                   grant_hq;
  logic                   grant_bq;
  logic                   grant_any;
  logic                   bisnp_turn;
  logic [LINE_ADDR_W-1:0] next_addr;
  logic [2:0]             next_kind;
  logic                   next_rdown;
  logic [GROUP_W-1:0]     next_group;
  logic [ENTRY_W-1:0]     next_fill;
  logic [ENTRY_W-1:0]     next_fill_poison;
  logic [6:0]             next_fill_check;
  logic [6:0]             next_poison_check;
  logic [GROUPS-1:0]      next_group_bit;

  // INJECTION COMMAND
  logic                   inject_pending;
  logic [SET_W-1:0]       inject_set;
  logic [WAY_W-1:0]       inject_way;
  logic                   inject_double;

  // OPERATION REGISTERS
  logic [2:0]             op_kind;
  logic [LINE_ADDR_W-1:0] op_addr;
  logic                   op_new;
  logic [INDEX_W-1:0]     op_index;
  logic [GROUP_W-1:0]     op_group;
  logic [HOST_TAG_W-1:0]  op_host_tag;
  logic [1:0]             op_opcode;
  logic [BISNP_TAG_W-1:0] op_bisnp_tag;
  logic [1:0]             op_source;
  logic                   op_keep;
  logic                   op_prior;
  logic                   op_line_hit;
  logic [INDEX_W-1:0]     op_line_index;
  logic [WAYS-1:0]        op_inflight;
  logic                   op_slot_ok;
  logic [SLOT_W-1:0]      op_slot;
  logic                   op_open;
  logic                   op_open_busy;
  logic                   op_lost;
  logic [WAYS-1:0]        op_slot_ways;
  logic                   line_held;
  logic [WAY_W-1:0]       op_way;
  logic                   op_cu_write;
  logic                   op_inject_double;
  logic                   line_gone;
  logic                   set_gone;

  // DECISION
  logic                   err_go;
  logic                   decide;
  logic [WAYS-1:0]        target;
  logic                   write_needed;
  logic                   memrd;
  logic                   birsp;
  logic [1:0]             birsp_opcode;
  logic                   job;
  logic                   job_kind;
  logic [GROUPS-1:0]      job_targets;
  logic                   read_wait;
  logic [1:0]             read_wait_kind;
  logic [INDEX_W-1:0]     read_wait_index;
  logic                   read_out;
  logic                   read_prior;
  logic                   bisnp_wait;
  logic                   bisnp_wait_slot;
  logic                   victim_taken;
  logic [WAYS-1:0]        fill_way;
  logic [WAYS-1:0]        victim_way;
  logic [WAYS-1:0]        eligible;
  logic                   hit_transient;
  logic                   hit_stable;
  logic                   hit_others;
  logic                   hit_state_a;
  logic                   hit_targets_any;
  logic [GROUPS-1:0]      hit_presence;
  logic [WAY_W-1:0]       target_index;
  logic [GROUPS-1:0]      target_presence;
  logic [DIR_TAG_W-1:0]   target_tag;
  logic                   error_any;

  // OUTPUT QUEUES
  logic                   mr_push;
  logic [MR_W-1:0]        mr_push_data;
  logic [MR_W-1:0]        mr_head;
  logic                   mr_pending;
  logic                   mr_send;
  logic [2:0]             mr_credits;
  logic                   mr_credit_q;
  logic                   br_req;
  logic [1:0]             br_req_opcode;
  logic [BISNP_TAG_W-1:0] br_req_tag;
  logic                   br_send;
  logic [2:0]             br_credits;
  logic                   br_credit_q;

  assign arb_ok = ~init_active & ~l_stage & ~f_stage;

  // MATCH PORT CANDIDATES
  // Replays take the ports ahead of the queue heads, and an arriving BISnp goes straight to its port when its queue is empty.
  always_comb begin
    if (cu_pending_any) begin
      port_a    = PORT_CU;
      read_addr = {{DIR_TAG_W{1'b0}}, cu_pending_set, 2'b00};
    end else if (rq_valid & ~rq_bisnp) begin
      port_a    = PORT_REPLAY;
      read_addr = rq_addr;
    end else if (flush_ready) begin
      port_a    = PORT_FLUSH;
      read_addr = {{DIR_TAG_W{1'b0}}, flush_set, 2'b00};
    end else if (hq_head_valid) begin
      port_a    = PORT_QUEUE;
      read_addr = hq_head_addr;
    end else begin
      port_a    = PORT_NONE;
      read_addr = hq_head_addr;
    end
  end

  always_comb begin
    bisnp_self_valid = 1'b0;
    bisnp_self_index = rq_origin;
    if (rq_valid & rq_bisnp) begin
      port_b           = PORT_REPLAY;
      bisnp_addr       = rq_addr;
      bisnp_self_valid = ~rq_from_table | rq_keep;
    end else if (bq_head_valid) begin
      port_b     = PORT_QUEUE;
      bisnp_addr = bq_head_addr;
    end else if (bq_arrive) begin
      port_b     = PORT_QUEUE;
      bisnp_addr = bq_arrive_addr;
    end else begin
      port_b     = PORT_NONE;
      bisnp_addr = bq_arrive_addr;
    end
  end

  assign wt_probe_set = bisnp_addr[9:2];

  // A BISnp that parks or waits leaves its port without a slot, so the next cycle may arbitrate again. The match
  // registered beside it then belongs to the BISnp that left, and is dropped.
  assign b_consumed = (port_b == PORT_QUEUE) & bq_pop | (port_b == PORT_REPLAY) & rq_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_a_q  <= PORT_NONE;
      port_b_q  <= PORT_NONE;
      cu_slot_q <= '0;
    end else begin
      port_a_q  <= port_a;
      port_b_q  <= b_consumed ? PORT_NONE : port_b;
      cu_slot_q <= cu_pending_slot;
    end
  end

  // INJECTION COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
      inject_set     <= '0;
      inject_way     <= '0;
      inject_double  <= 1'b0;
    end else if (cmd_inject & ~inject_pending) begin
      inject_pending <= 1'b1;
      inject_set     <= cmd_inject_set;
      inject_way     <= cmd_inject_way;
      inject_double  <= cmd_inject_double;
    end else if (grant_inject) begin
      inject_pending <= 1'b0;
    end
  end

  // BISNP PORT ACTION
  // A BISnp that meets a read in flight parks in its entry, and one behind an earlier BISnp of its line goes to the
  // wait table. Neither takes the directory slot.
  assign b_present     = (port_b_q == PORT_REPLAY) | ((port_b_q == PORT_QUEUE) & bq_head_valid);
  assign b_source      = (port_b_q == PORT_QUEUE) ? SOURCE_HEAD : (rq_from_table ? SOURCE_TABLE : SOURCE_TRACKER);
  assign b_wait_reason = bisnp_parked_busy | ((b_source == SOURCE_HEAD) & wt_probe_hit) |
                         ((b_source == SOURCE_TABLE) & rq_held);
  assign b_table_room  = (b_source == SOURCE_TABLE) | ((b_source == SOURCE_TRACKER) ? wt_free_any : wt_space);
  assign mr_room_park  = (mr_count != 2'd2);
  assign br_room       = ~br_req | (br_credits != 3'd0);

  assign b_wait_go = arb_ok & b_present & b_wait_reason & b_table_room;
  assign b_park_go = arb_ok & b_present & ~b_wait_reason & bisnp_active_hit & (~bisnp_active_out | mr_room_park);
  assign b_slot_ok = b_present & ~b_wait_reason & ~bisnp_active_hit & b_table_room & br_room;

  // SLOT ARBITRATION
  assign mr_room_slot    = (mr_count == 2'd0) | ((mr_count == 2'd1) & ~(b_park_go & bisnp_active_out));
  assign cu_ok           = (port_a_q == PORT_CU);
  assign read_replay_ok  = (port_a_q == PORT_REPLAY) & mr_room_slot;
  assign bisnp_replay_ok = (port_b_q == PORT_REPLAY) & b_slot_ok;
  assign flush_ok        = (port_a_q == PORT_FLUSH) & flush_ready & (read_addr_q[9:2] == flush_set) & slot_free_any;
  assign hq_ok           = (port_a_q == PORT_QUEUE) & hq_head_valid & tracker_free_any & mr_room_slot;
  assign bq_ok           = (port_b_q == PORT_QUEUE) & b_slot_ok;

  always_comb begin
    grant_cu           = 1'b0;
    grant_inject       = 1'b0;
    grant_read_replay  = 1'b0;
    grant_bisnp_replay = 1'b0;
    grant_flush        = 1'b0;
    grant_hq           = 1'b0;
    grant_bq           = 1'b0;
    if (arb_ok) begin
      if (cu_ok) begin
        grant_cu = 1'b1;
      end else if (inject_pending) begin
        grant_inject = 1'b1;
      end else if (read_replay_ok) begin
        grant_read_replay = 1'b1;
      end else if (bisnp_replay_ok) begin
        grant_bisnp_replay = 1'b1;
      end else if (flush_ok) begin
        grant_flush = 1'b1;
      end else if (hq_ok & (~bq_ok | ~bisnp_turn)) begin
        grant_hq = 1'b1;
      end else if (bq_ok) begin
        grant_bq = 1'b1;
      end
    end
  end

  assign grant_any = grant_cu | grant_inject | grant_read_replay | grant_bisnp_replay | grant_flush | grant_hq | grant_bq;
  assign op_start  = grant_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bisnp_turn <= 1'b0;
    end else if (grant_hq | grant_bq) begin
      bisnp_turn <= grant_hq;
    end
  end

  // QUEUE AND REPLAY POPS
  assign hq_pop = grant_hq;
  assign bq_pop = grant_bq | ((b_wait_go | b_park_go) & (b_source == SOURCE_HEAD));
  assign rq_pop = grant_read_replay | grant_bisnp_replay | ((b_wait_go | b_park_go) & (port_b_q == PORT_REPLAY));

  // PARKING
  assign park_valid    = b_park_go;
  assign park_index    = bisnp_active_index;
  assign park_opcode   = (b_source == SOURCE_HEAD) ? bq_head_opcode : rq_opcode;
  assign park_tag      = (b_source == SOURCE_HEAD) ? bq_head_tag : rq_tag;
  assign park_conflict = bisnp_active_out;

  // A released BISnp leaves its entry at its arbitration, whatever happens to it next.
  assign unpark_valid = (b_wait_go | b_park_go | grant_bisnp_replay) & (b_source == SOURCE_TRACKER);
  assign unpark_index = rq_index;

  // COMPLETION UPDATE AT ARBITRATION
  // The slot is freed and the waiters of its set are woken here, since their replays read the directory after this
  // operation's write.
  assign take      = grant_cu;
  assign take_slot = cu_slot_q;
  assign cu_wake   = grant_cu;

  // SET ADDRESS
  always_comb begin
    if (grant_bisnp_replay | grant_bq) begin
      next_addr = bisnp_addr_q;
      next_kind = KIND_BISNP;
    end else if (grant_inject) begin
      next_addr = {{DIR_TAG_W{1'b0}}, inject_set, 2'b00};
      next_kind = KIND_INJECT;
    end else if (grant_cu) begin
      next_addr = read_addr_q;
      next_kind = KIND_CU;
    end else if (grant_flush) begin
      next_addr = read_addr_q;
      next_kind = KIND_FLUSH;
    end else begin
      next_addr = read_addr_q;
      next_kind = KIND_READ;
    end
  end

  assign sram_read = grant_any;
  assign sram_addr = init_active ? init_set : ((l_stage | f_stage) ? op_addr[9:2] : next_addr[9:2]);

  // FILL WORDS
  assign next_rdown     = grant_hq ? hq_head_rdown : rq_rdown;
  assign next_group     = grant_hq ? hq_head_group : rq_group;
  assign next_group_bit = GROUPS'(1) << next_group;

  dir_ecc_enc u_fill_enc (
    .data  ({next_group_bit, next_rdown ? DIR_A : DIR_S, next_addr[39:10]}),
    .check (next_fill_check)
  );

  // A read that misses the good ways of a poisoned set is installed as held by every group, and recalls the others.
  dir_ecc_enc u_poison_fill_enc (
    .data  ({{GROUPS{1'b1}}, DIR_T, next_addr[39:10]}),
    .check (next_poison_check)
  );

  assign next_fill        = {next_fill_check, next_group_bit, next_rdown ? DIR_A : DIR_S, next_addr[39:10]};
  assign next_fill_poison = {next_poison_check, {GROUPS{1'b1}}, DIR_T, next_addr[39:10]};

  // OPERATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_stage <= 1'b0;
      f_stage <= 1'b0;
      op_kind <= KIND_READ;
    end else begin
      l_stage <= grant_any;
      f_stage <= err_go;
      if (grant_any) begin
        op_kind <= next_kind;
      end
    end
  end

  logic op_gclk;
  logic fill_gclk;

  ilex_clock_gate u_op_gate (
    .clk     (clk),
    .en      (grant_any | ~rst_n),
    .test_en (scan_en),
    .gclk    (op_gclk)
  );

  always_ff @(posedge op_gclk) begin
    op_addr              <= next_addr;
    op_new               <= grant_hq;
    op_index             <= grant_hq ? tracker_free_index : rq_index;
    op_group             <= next_group;
    op_rdown             <= next_rdown;
    op_host_tag          <= hq_head_host_tag;
    op_opcode            <= grant_bq ? bq_head_opcode : rq_opcode;
    op_bisnp_tag         <= grant_bq ? bq_head_tag : rq_tag;
    op_source            <= grant_bq ? SOURCE_HEAD : (rq_from_table ? SOURCE_TABLE : SOURCE_TRACKER);
    op_keep              <= rq_keep & ~grant_bq;
    op_prior             <= rq_prior;
    op_line_hit          <= read_line_hit & grant_hq;
    op_line_index        <= read_line_index;
    op_inflight          <= read_inflight_ways;
    op_slot_ok           <= slot_free_any;
    op_slot              <= slot_free;
    op_open              <= open_busy & (next_addr == open_addr);
    op_open_busy         <= open_busy;
    op_lost              <= slot_lost;
    op_way               <= grant_inject ? inject_way : take_way;
    op_cu_write          <= take_write;
    op_cu_state          <= take_state;
    op_cu_presence       <= take_presence;
    op_inject_double     <= inject_double;
  end

  ilex_clock_gate u_fill_gate (
    .clk     (clk),
    .en      (grant_any | init_active | ~rst_n),
    .test_en (scan_en),
    .gclk    (fill_gclk)
  );

  // The clear after reset writes the fill word, held at zero.
  always_ff @(posedge fill_gclk) begin
    fill_word        <= init_active ? '0 : next_fill;
    fill_poison_word <= next_fill_poison;
  end

  // WAY CONTROLS
  assign op_tag       = op_addr[39:10];
  assign op_set       = op_addr[9:2];
  assign op_group_bit = GROUPS'(1) << op_group;
  assign op_exclude   = (op_keep & ~op_prior) ? op_group_bit : '0;
  assign kind_read    = (op_kind == KIND_READ);
  assign kind_cu      = (op_kind == KIND_CU);
  assign kind_inject  = (op_kind == KIND_INJECT);
  assign kind_init    = init_active;
  assign op_flip      = {op_inject_double, 1'b1};
  assign set_poisoned = kind_read & (|way_poisoned);
  assign stage_fix    = f_stage;

  // LOOKUP SUMMARY
  assign error_any       = |way_error;
  assign hit_transient   = |(way_hit & way_transient);
  assign hit_stable      = |(way_hit & way_stable);
  assign hit_others      = |(way_hit & way_others);
  assign hit_state_a     = |(way_hit & way_state_a);
  assign hit_targets_any = |(way_hit & way_targets_any);
  assign eligible        = way_stable & ~op_inflight;

  always_comb begin
    hit_presence = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_hit[w]) begin
        hit_presence = hit_presence | way_presence[w];
      end
    end
  end

  victim_select u_victim (
    .clk        (clk),
    .rst_n      (rst_n),
    .free       (way_free),
    .eligible   (eligible),
    .advance    (victim_taken),
    .fill_way   (fill_way),
    .victim_way (victim_way)
  );

  // An error holds every write and output for one cycle, and the next cycle decides from the corrected entries.
  assign err_go        = l_stage & ~kind_inject & error_any;
  assign stage_capture = err_go;
  assign decide        = (l_stage & ~err_go) | f_stage;

  // A double error that poisons the way of a live job erases its T, so every read and BISnp of that set waits for the
  // job's completion update. The fix cycle checks the ways that it poisons against the live jobs of the set.
  always_ff @(posedge clk) begin
    if (l_stage) begin
      op_slot_ways <= slot_ways;
    end
  end

  assign line_held = op_open | op_lost | (f_stage & |(way_error_double & op_slot_ways));

  // A retirement after the match that would have released the read sends it straight to the replay queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_gone <= 1'b0;
      set_gone  <= 1'b0;
    end else if (l_stage) begin
      line_gone <= retire_valid & (retire_index == op_line_index);
      set_gone  <= retire_valid & (retire_set == op_addr[9:2]);
    end
  end

  // DECISION
  always_comb begin
    target          = '0;
    write_needed    = 1'b0;
    memrd           = 1'b0;
    birsp           = 1'b0;
    birsp_opcode    = BIRSP_I;
    job             = 1'b0;
    job_kind        = JOB_EVICT;
    job_targets     = '0;
    job_addr        = op_addr;
    job_keep        = 1'b0;
    job_keep_a      = 1'b0;
    job_write       = 1'b1;
    read_wait       = 1'b0;
    read_wait_kind  = WAIT_SET;
    read_wait_index = op_line_index;
    read_out        = 1'b0;
    read_prior      = 1'b0;
    bisnp_wait      = 1'b0;
    bisnp_wait_slot = 1'b0;
    victim_taken    = 1'b0;
    flush_advance   = 1'b0;
    flush_hold      = 1'b0;
    flush_evict     = '0;

    case (op_kind)
      KIND_READ: begin
        if (op_line_hit) begin
          read_wait       = 1'b1;
          read_wait_kind  = WAIT_ENTRY;
          read_wait_index = op_line_index;
        end else if (line_held | hit_transient) begin
          read_wait = 1'b1;
        end else if (hit_stable & hit_others & (op_rdown | hit_state_a)) begin
          // Recall the line from the groups that conflict with this read.
          read_wait = 1'b1;
          if (op_slot_ok) begin
            target       = way_hit;
            write_needed = 1'b1;
            job          = 1'b1;
            job_targets  = hit_presence & ~op_group_bit;
            job_keep     = |(hit_presence & op_group_bit);
            job_keep_a   = hit_state_a;
          end else begin
            read_wait_kind = WAIT_SLOT;
          end
        end else if (hit_stable) begin
          target       = way_hit;
          write_needed = 1'b1;
          memrd        = 1'b1;
          read_out     = 1'b1;
          read_prior   = |(hit_presence & op_group_bit);
        end else if ((|way_free) & set_poisoned) begin
          read_wait = 1'b1;
          if (op_slot_ok) begin
            target       = fill_way;
            write_needed = 1'b1;
            job          = 1'b1;
            job_targets  = ~op_group_bit;
            job_keep     = 1'b1;
            job_keep_a   = 1'b1;
          end else begin
            read_wait_kind = WAIT_SLOT;
          end
        end else if (|way_free) begin
          target       = fill_way;
          write_needed = 1'b1;
          memrd        = 1'b1;
          read_out     = 1'b1;
        end else if (|eligible) begin
          read_wait = 1'b1;
          if (op_slot_ok) begin
            target       = victim_way;
            write_needed = 1'b1;
            job          = 1'b1;
            job_targets  = target_presence;
            job_addr     = {target_tag, op_addr[9:0]};
            victim_taken = decide;
          end else begin
            read_wait_kind = WAIT_SLOT;
          end
        end else begin
          read_wait = 1'b1;
        end
      end

      KIND_BISNP: begin
        job_kind = JOB_BISNP;
        if (line_held | hit_transient) begin
          bisnp_wait = 1'b1;
        end else if (hit_stable & ~hit_targets_any) begin
          birsp        = 1'b1;
          birsp_opcode = BIRSP_I;
        end else if (hit_stable & ~hit_state_a & (op_opcode != BISNP_INV)) begin
          birsp        = 1'b1;
          birsp_opcode = BIRSP_S;
        end else if (hit_stable) begin
          if (op_slot_ok) begin
            target       = way_hit;
            write_needed = 1'b1;
            job          = 1'b1;
            job_targets  = hit_presence & ~op_exclude;
            job_keep     = op_keep;
            job_keep_a   = hit_state_a;
          end else begin
            bisnp_wait      = 1'b1;
            bisnp_wait_slot = 1'b1;
          end
        end else if (|way_poisoned) begin
          // The lost entry may have named this line, so every group is snooped and nothing is recorded.
          if (op_slot_ok & ~op_open_busy) begin
            job         = 1'b1;
            job_targets = '1;
            job_write   = 1'b0;
          end else begin
            bisnp_wait      = 1'b1;
            bisnp_wait_slot = 1'b1;
          end
        end else begin
          birsp        = 1'b1;
          birsp_opcode = BIRSP_I;
        end
      end

      KIND_CU: begin
        // A way poisoned under its job stays poisoned.
        target       = op_cu_write ? ((WAYS'(1) << op_way) & ~way_poisoned) : '0;
        write_needed = op_cu_write;
      end

      KIND_FLUSH: begin
        if (|(way_transient & ~flush_evicting)) begin
          flush_hold = 1'b1;
        end else if (|eligible) begin
          target        = fill_first(eligible);
          write_needed  = 1'b1;
          job           = 1'b1;
          job_targets   = target_presence;
          job_addr      = {target_tag, op_addr[9:0]};
          flush_evict   = target;
          flush_advance = ~|(way_stable & ~target);
        end else if (|way_stable) begin
          flush_hold = 1'b1;
        end else begin
          flush_advance = 1'b1;
        end
      end

      default: begin
        target       = WAYS'(1) << op_way;
        write_needed = 1'b1;
      end
    endcase
  end

  function automatic logic [WAYS-1:0] fill_first(input logic [WAYS-1:0] ways);
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      fill_first[w] = ways[w] & ~seen;
      seen          = seen | ways[w];
    end
  endfunction

  always_comb begin
    target_index    = '0;
    target_presence = '0;
    target_tag      = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (target[w]) begin
        target_index    = target_index | WAY_W'(w);
        target_presence = target_presence | way_presence[w];
        target_tag      = target_tag | way_tag[w];
      end
    end
  end

  // WRITE ENABLES
  // In the fix cycle the scrubbed and poisoned ways are written beside the decision.
  assign fix_target = target & {WAYS{write_needed}};

  always_comb begin
    if (init_active) begin
      sram_write = '1;
    end else if (f_stage) begin
      sram_write = fix_target | way_error_single | way_error_double;
    end else if (l_stage & ~err_go & write_needed) begin
      sram_write = target;
    end else begin
      sram_write = '0;
    end
  end

  // TRACKER UPDATE
  always_comb begin
    upd_valid      = decide & kind_read;
    upd_alloc      = op_new;
    upd_index      = op_index;
    upd_addr       = op_addr;
    upd_host_tag   = op_host_tag;
    upd_group      = op_group;
    upd_rdown      = op_rdown;
    upd_out        = read_out;
    upd_has_way    = read_out;
    upd_way        = target_index;
    upd_prior      = read_prior;
    upd_wait_kind  = read_wait_kind;
    upd_wait_index = read_wait_index;
    upd_replay     = 1'b0;
    upd_wait       = read_wait;
    if (read_wait & (read_wait_kind == WAIT_ENTRY)) begin
      upd_replay = (retire_valid & (retire_index == read_wait_index)) | (f_stage & line_gone);
    end
    if (read_wait & (read_wait_kind == WAIT_SET)) begin
      upd_replay = (retire_valid & (retire_set == op_addr[9:2])) | (f_stage & set_gone);
    end
    if (upd_replay) begin
      upd_wait = 1'b0;
    end
    upd_tail_clear = decide & kind_read & op_new & op_line_hit;
    upd_tail_index = op_line_index;
  end

  // JOB SLOT
  assign job_alloc      = decide & job;
  assign job_slot       = op_slot;
  assign job_set        = op_addr[9:2];
  assign job_way        = target_index;
  assign job_keep_group = op_group;

  // WAIT TABLE
  // A BISnp that leaves wakes the later BISnps of its set. One that waits again wakes nobody, so waits cannot loop.
  always_comb begin
    wt_insert         = 1'b0;
    wt_insert_addr    = op_addr;
    wt_insert_opcode  = op_opcode;
    wt_insert_tag     = op_bisnp_tag;
    wt_insert_slot    = bisnp_wait_slot;
    wt_insert_keep    = op_keep;
    wt_insert_prior   = op_prior;
    wt_insert_group   = op_group;
    wt_insert_origin  = op_index;
    wt_insert_first   = (op_source == SOURCE_TRACKER);
    wt_rearm          = 1'b0;
    wt_rearm_index    = op_index[2:0];
    wt_rearm_slot     = bisnp_wait_slot;
    wt_free           = 1'b0;
    wt_free_index     = op_index[2:0];
    if (decide & (op_kind == KIND_BISNP)) begin
      if (bisnp_wait) begin
        wt_insert = (op_source != SOURCE_TABLE);
        wt_rearm  = (op_source == SOURCE_TABLE);
      end else begin
        wt_free = (op_source == SOURCE_TABLE);
      end
    end else if (b_wait_go) begin
      wt_insert        = (b_source != SOURCE_TABLE);
      wt_insert_addr   = bisnp_addr_q;
      wt_insert_opcode = park_opcode;
      wt_insert_tag    = park_tag;
      wt_insert_slot   = 1'b0;
      wt_insert_keep   = rq_keep & (b_source == SOURCE_TRACKER);
      wt_insert_prior  = rq_prior;
      wt_insert_group  = rq_group;
      wt_insert_origin = rq_index;
      wt_insert_first  = (b_source == SOURCE_TRACKER);
      wt_rearm         = (b_source == SOURCE_TABLE);
      wt_rearm_index   = rq_index[2:0];
      wt_rearm_slot    = 1'b0;
    end else if (b_park_go & (b_source == SOURCE_TABLE)) begin
      wt_free       = 1'b1;
      wt_free_index = rq_index[2:0];
    end
  end

  // A completion update can share its arbitration edge with a BISnp that parks or waits.
  assign wt_wake_set_valid = grant_cu | (decide & (op_kind == KIND_BISNP) & ~bisnp_wait);
  assign wt_wake_set       = grant_cu ? take_set : op_addr[9:2];
  assign wt_wake_slot      = grant_cu;

  assign wt_pipe_reserve = (l_stage | f_stage) & (op_kind == KIND_BISNP) & (op_source != SOURCE_TABLE);

  // FLUSH STEP
  assign flush_step_start = grant_flush;
  assign flush_step       = decide & (op_kind == KIND_FLUSH);
  assign flush_release    = grant_cu | retire_valid;

  // M2S REQ QUEUE
  // BIConflict joins at the parking edge and MemRd at the lookup edge, never on the same edge.
  assign mr_push      = b_park_go & bisnp_active_out | (decide & memrd);
  assign mr_push_data = b_park_go ? {M2S_BICONFLICT, META_SHARED, bisnp_addr_q, bisnp_active_index}
                                  : {M2S_MEMRD, op_rdown ? META_ANY : META_SHARED, op_addr, op_index};

  logic [1:0] mr_fifo_count;

  bank_fifo #(
    .W     (MR_W),
    .DEPTH (2)
  ) u_mr_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (mr_push),
    .push_data (mr_push_data),
    .pop       (mr_send),
    .head      (mr_head),
    .not_empty (mr_pending),
    .count     (mr_fifo_count)
  );

  assign mr_count = mr_fifo_count;
  assign mr_send  = mr_pending & (mr_credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mr_credit_q <= 1'b0;
      mr_credits  <= 3'd4;
      mr_valid    <= 1'b0;
    end else begin
      mr_credit_q <= mr_credit;
      mr_credits  <= mr_credits + 3'(mr_credit_q) - 3'(mr_send);
      mr_valid    <= mr_send;
    end
  end

  logic mr_gclk;

  ilex_clock_gate u_mr_gate (
    .clk     (clk),
    .en      (mr_send | ~rst_n),
    .test_en (scan_en),
    .gclk    (mr_gclk)
  );

  always_ff @(posedge mr_gclk) begin
    {mr_opcode, mr_meta, mr_addr, mr_index} <= mr_head;
  end

  // BIRSP REQUEST AND OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_req      <= 1'b0;
      br_credit_q <= 1'b0;
      br_credits  <= 3'd4;
      br_valid    <= 1'b0;
    end else begin
      br_req      <= (br_req & ~br_send) | (decide & birsp);
      br_credit_q <= br_credit;
      br_credits  <= br_credits + 3'(br_credit_q) - 3'(br_send);
      br_valid    <= br_send;
    end
  end

  assign br_send = br_req & (br_credits != 3'd0);

  always_ff @(posedge clk) begin
    if (decide & birsp) begin
      br_req_opcode <= birsp_opcode;
      br_req_tag    <= op_bisnp_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (br_send) begin
      br_opcode <= br_req_opcode;
      br_tag    <= br_req_tag;
    end
  end

  // SNOOP JOB OUTPUT
  logic sj_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sj_valid <= 1'b0;
    end else begin
      sj_valid <= decide & job;
    end
  end

  ilex_clock_gate u_sj_gate (
    .clk     (clk),
    .en      ((decide & job) | ~rst_n),
    .test_en (scan_en),
    .gclk    (sj_gclk)
  );

  always_ff @(posedge sj_gclk) begin
    sj_slot    <= op_slot;
    sj_kind    <= job_kind;
    sj_opcode  <= (job_kind == JOB_BISNP) ? op_opcode : BISNP_INV;
    sj_tag     <= (job_kind == JOB_BISNP) ? op_bisnp_tag : '0;
    sj_addr    <= job_addr[LINE_ADDR_W-1:2];
    sj_targets <= job_targets;
  end

  assign pipe_busy = l_stage | f_stage | inject_pending | mr_pending | br_req;

endmodule
