// Directory bank: eight ways of 256 sets, the read tracker and the lookup pipeline.
module ilex_bank
  import ilex_pkg::*;
#(
  parameter int TRACKER_DEPTH = 84
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,

  // HOST READ
  input  logic                   hq_valid,
  input  logic                   hq_opcode,
  input  logic [LINE_ADDR_W-1:0] hq_addr,
  input  logic [HOST_TAG_W-1:0]  hq_host_tag,
  input  logic [GROUP_W-1:0]     hq_group,
  output logic                   hq_credit,

  // BISNP
  input  logic                   bq_valid,
  input  logic [1:0]             bq_opcode,
  input  logic [LINE_ADDR_W-1:0] bq_addr,
  input  logic [BISNP_TAG_W-1:0] bq_tag,
  output logic                   bq_credit,

  // NDR, DRS ARRIVAL, PAYLOAD, RESPONSE SENT
  input  logic                   nd_valid,
  input  logic [1:0]             nd_opcode,
  input  logic [INDEX_W-1:0]     nd_index,
  input  logic                   dr_valid,
  input  logic [INDEX_W-1:0]     dr_index,
  output logic                   dp_valid,
  output logic [INDEX_W-1:0]     dp_index,
  output logic [HOST_TAG_W-1:0]  dp_host_tag,
  output logic [GROUP_W-1:0]     dp_group,
  output logic                   dp_exclusive,
  input  logic                   hd_valid,
  input  logic [INDEX_W-1:0]     hd_index,

  // M2S REQ
  output logic                   mr_valid,
  output logic                   mr_opcode,
  output logic                   mr_meta,
  output logic [LINE_ADDR_W-1:0] mr_addr,
  output logic [INDEX_W-1:0]     mr_index,
  input  logic                   mr_credit,

  // IMMEDIATE BIRSP
  output logic                   br_valid,
  output logic [1:0]             br_opcode,
  output logic [BISNP_TAG_W-1:0] br_tag,
  input  logic                   br_credit,

  // SNOOP JOB AND COMPLETION UPDATE
  output logic                   sj_valid,
  output logic [SLOT_W-1:0]      sj_slot,
  output logic                   sj_kind,
  output logic [1:0]             sj_opcode,
  output logic [BISNP_TAG_W-1:0] sj_tag,
  output logic [LINE_ADDR_W-1:2] sj_addr,
  output logic [GROUPS-1:0]      sj_targets,
  input  logic                   cu_valid,
  input  logic [SLOT_W-1:0]      cu_slot,
  input  logic [STATE_W-1:0]     cu_state,
  input  logic [GROUPS-1:0]      cu_presence,

  // COMMANDS
  input  logic                   cmd_flush,
  input  logic                   cmd_inject,
  input  logic [SET_W-1:0]       cmd_inject_set,
  input  logic [WAY_W-1:0]       cmd_inject_way,
  input  logic                   cmd_inject_double,

  // STATUS
  output logic [31:0]            st_ops,
  output logic [15:0]            st_ecc_corrected,
  output logic [15:0]            st_ecc_uncorrected,
  output logic                   st_ecc_event,
  output logic                   st_ecc_double,
  output logic [SET_W-1:0]       st_ecc_set,
  output logic [WAY_W-1:0]       st_ecc_way,
  output logic                   st_busy,
  output logic                   st_dir_empty,
  output logic                   st_init_done,
  output logic                   st_flush_busy
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // COMMAND INPUT FLOPS
  logic                   flush_start;
  logic                   inject_q;
  logic [SET_W-1:0]       inject_set_q;
  logic [WAY_W-1:0]       inject_way_q;
  logic                   inject_double_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_start     <= 1'b0;
      inject_q        <= 1'b0;
      inject_set_q    <= '0;
      inject_way_q    <= '0;
      inject_double_q <= 1'b0;
    end else begin
      flush_start     <= cmd_flush;
      inject_q        <= cmd_inject;
      inject_set_q    <= cmd_inject_set;
      inject_way_q    <= cmd_inject_way;
      inject_double_q <= cmd_inject_double;
    end
  end

  // DIRECTORY CLEAR
  logic             init_active;
  logic [SET_W-1:0] init_set;

  dir_init u_init (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (init_active),
    .set    (init_set),
    .done   (st_init_done)
  );

  // QUEUES
  logic                   hq_pop;
  logic                   hq_head_valid;
  logic                   hq_head_rdown;
  logic [LINE_ADDR_W-1:0] hq_head_addr;
  logic [HOST_TAG_W-1:0]  hq_head_host_tag;
  logic [GROUP_W-1:0]     hq_head_group;
  logic                   bq_pop;
  logic                   bq_head_valid;
  logic [1:0]             bq_head_opcode;
  logic [LINE_ADDR_W-1:0] bq_head_addr;
  logic [BISNP_TAG_W-1:0] bq_head_tag;
  logic                   wt_insert;
  logic [LINE_ADDR_W-1:0] wt_insert_addr;
  logic [1:0]             wt_insert_opcode;
  logic [BISNP_TAG_W-1:0] wt_insert_tag;
  logic                   wt_insert_slot;
  logic                   wt_insert_keep;
  logic                   wt_insert_prior;
  logic [GROUP_W-1:0]     wt_insert_group;
  logic [INDEX_W-1:0]     wt_insert_origin;
  logic                   wt_insert_first;
  logic                   wt_rearm;
  logic [2:0]             wt_rearm_index;
  logic                   wt_rearm_slot;
  logic                   wt_free;
  logic [2:0]             wt_free_index;
  logic                   wt_wake_set_valid;
  logic [SET_W-1:0]       wt_wake_set;
  logic                   wt_wake_slot;
  logic [SET_W-1:0]       wt_probe_set;
  logic                   wt_probe_hit;
  logic                   wt_space;
  logic                   wt_free_any;
  logic                   wt_pipe_reserve;
  logic                   fetch_bisnp_enable;
  logic                   fetch_start_bisnp;
  logic                   wt_busy;
  logic                   fetch_enable;
  logic                   fetch_start;
  logic                   fetch_valid;
  logic                   fetch_bisnp;
  logic [INDEX_W-1:0]     fetch_index;
  logic [LINE_ADDR_W-1:0] fetch_addr;
  logic [GROUP_W-1:0]     fetch_group;
  logic                   fetch_rdown;
  logic [1:0]             fetch_opcode;
  logic [BISNP_TAG_W-1:0] fetch_tag;
  logic                   fetch_keep;
  logic                   fetch_prior;
  logic                   rq_pop;
  logic                   rq_valid;
  logic                   rq_bisnp;
  logic                   rq_from_table;
  logic [INDEX_W-1:0]     rq_index;
  logic [LINE_ADDR_W-1:0] rq_addr;
  logic [GROUP_W-1:0]     rq_group;
  logic                   rq_rdown;
  logic [1:0]             rq_opcode;
  logic [BISNP_TAG_W-1:0] rq_tag;
  logic                   rq_keep;
  logic                   rq_prior;
  logic [INDEX_W-1:0]     rq_origin;
  logic                   rq_held;

  bank_queues u_queues (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hq_valid          (hq_valid),
    .hq_opcode         (hq_opcode),
    .hq_addr           (hq_addr),
    .hq_host_tag       (hq_host_tag),
    .hq_group          (hq_group),
    .hq_credit         (hq_credit),
    .hq_pop            (hq_pop),
    .hq_head_valid     (hq_head_valid),
    .hq_head_rdown     (hq_head_rdown),
    .hq_head_addr      (hq_head_addr),
    .hq_head_host_tag  (hq_head_host_tag),
    .hq_head_group     (hq_head_group),
    .bq_valid          (bq_valid),
    .bq_opcode         (bq_opcode),
    .bq_addr           (bq_addr),
    .bq_tag            (bq_tag),
    .bq_credit         (bq_credit),
    .bq_pop            (bq_pop),
    .bq_head_valid     (bq_head_valid),
    .bq_head_opcode    (bq_head_opcode),
    .bq_head_addr      (bq_head_addr),
    .bq_head_tag       (bq_head_tag),
    .wt_insert         (wt_insert),
    .wt_insert_addr    (wt_insert_addr),
    .wt_insert_opcode  (wt_insert_opcode),
    .wt_insert_tag     (wt_insert_tag),
    .wt_insert_slot    (wt_insert_slot),
    .wt_insert_keep    (wt_insert_keep),
    .wt_insert_prior   (wt_insert_prior),
    .wt_insert_group   (wt_insert_group),
    .wt_insert_origin  (wt_insert_origin),
    .wt_insert_first   (wt_insert_first),
    .wt_rearm          (wt_rearm),
    .wt_rearm_index    (wt_rearm_index),
    .wt_rearm_slot     (wt_rearm_slot),
    .wt_free           (wt_free),
    .wt_free_index     (wt_free_index),
    .wt_wake_set_valid (wt_wake_set_valid),
    .wt_wake_set       (wt_wake_set),
    .wt_wake_slot      (wt_wake_slot),
    .wt_probe_set      (wt_probe_set),
    .wt_probe_hit      (wt_probe_hit),
    .wt_pipe_reserve   (wt_pipe_reserve),
    .wt_space          (wt_space),
    .wt_free_any       (wt_free_any),
    .wt_busy           (wt_busy),
    .fetch_enable      (fetch_enable),
    .fetch_bisnp_enable (fetch_bisnp_enable),
    .fetch_start       (fetch_start),
    .fetch_start_bisnp (fetch_start_bisnp),
    .fetch_valid       (fetch_valid),
    .fetch_bisnp       (fetch_bisnp),
    .fetch_index       (fetch_index),
    .fetch_addr        (fetch_addr),
    .fetch_group       (fetch_group),
    .fetch_rdown       (fetch_rdown),
    .fetch_opcode      (fetch_opcode),
    .fetch_tag         (fetch_tag),
    .fetch_keep        (fetch_keep),
    .fetch_prior       (fetch_prior),
    .rq_pop            (rq_pop),
    .rq_valid          (rq_valid),
    .rq_bisnp          (rq_bisnp),
    .rq_from_table     (rq_from_table),
    .rq_index          (rq_index),
    .rq_addr           (rq_addr),
    .rq_group          (rq_group),
    .rq_rdown          (rq_rdown),
    .rq_opcode         (rq_opcode),
    .rq_tag            (rq_tag),
    .rq_keep           (rq_keep),
    .rq_prior          (rq_prior),
    .rq_origin         (rq_origin),
    .rq_held           (rq_held)
  );

  // TRACKER
  logic [LINE_ADDR_W-1:0] read_addr;
  logic [LINE_ADDR_W-1:0] bisnp_addr;
  logic                   bisnp_self_valid;
  logic [INDEX_W-1:0]     bisnp_self_index;
  logic [LINE_ADDR_W-1:0] read_addr_q;
  logic [LINE_ADDR_W-1:0] bisnp_addr_q;
  logic                   read_line_hit;
  logic [INDEX_W-1:0]     read_line_index;
  logic [WAYS-1:0]        read_inflight_ways;
  logic                   bisnp_active_hit;
  logic [INDEX_W-1:0]     bisnp_active_index;
  logic                   bisnp_active_out;
  logic                   bisnp_parked_busy;
  logic                   tracker_free_any;
  logic [INDEX_W-1:0]     tracker_free_index;
  logic                   tracker_busy;
  logic                   cu_wake;
  logic                   upd_valid;
  logic                   upd_alloc;
  logic [INDEX_W-1:0]     upd_index;
  logic [LINE_ADDR_W-1:0] upd_addr;
  logic [HOST_TAG_W-1:0]  upd_host_tag;
  logic [GROUP_W-1:0]     upd_group;
  logic                   upd_rdown;
  logic                   upd_out;
  logic                   upd_has_way;
  logic [WAY_W-1:0]       upd_way;
  logic                   upd_prior;
  logic                   upd_wait;
  logic [1:0]             upd_wait_kind;
  logic [INDEX_W-1:0]     upd_wait_index;
  logic                   upd_replay;
  logic                   upd_tail_clear;
  logic [INDEX_W-1:0]     upd_tail_index;
  logic                   park_valid;
  logic [INDEX_W-1:0]     park_index;
  logic [1:0]             park_opcode;
  logic [BISNP_TAG_W-1:0] park_tag;
  logic                   park_conflict;
  logic                   unpark_valid;
  logic [INDEX_W-1:0]     unpark_index;
  logic                   retire_valid;
  logic [INDEX_W-1:0]     retire_index;
  logic [SET_W-1:0]       retire_set;

  tracker #(
    .DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .read_addr              (read_addr),
    .bisnp_addr             (bisnp_addr),
    .bisnp_self_valid       (bisnp_self_valid),
    .bisnp_self_index       (bisnp_self_index),
    .read_addr_q            (read_addr_q),
    .bisnp_addr_q           (bisnp_addr_q),
    .read_line_hit          (read_line_hit),
    .read_line_index        (read_line_index),
    .read_inflight_ways     (read_inflight_ways),
    .bisnp_active_hit       (bisnp_active_hit),
    .bisnp_active_index     (bisnp_active_index),
    .bisnp_active_out       (bisnp_active_out),
    .bisnp_parked_busy      (bisnp_parked_busy),
    .free_any               (tracker_free_any),
    .free_index             (tracker_free_index),
    .any_valid              (tracker_busy),
    .cu_wake                (cu_wake),
    .upd_valid              (upd_valid),
    .upd_alloc              (upd_alloc),
    .upd_index              (upd_index),
    .upd_addr               (upd_addr),
    .upd_host_tag           (upd_host_tag),
    .upd_group              (upd_group),
    .upd_rdown              (upd_rdown),
    .upd_out                (upd_out),
    .upd_has_way            (upd_has_way),
    .upd_way                (upd_way),
    .upd_prior              (upd_prior),
    .upd_wait               (upd_wait),
    .upd_wait_kind          (upd_wait_kind),
    .upd_wait_index         (upd_wait_index),
    .upd_replay             (upd_replay),
    .upd_tail_clear         (upd_tail_clear),
    .upd_tail_index         (upd_tail_index),
    .park_valid             (park_valid),
    .park_index             (park_index),
    .park_opcode            (park_opcode),
    .park_tag               (park_tag),
    .park_conflict          (park_conflict),
    .unpark_valid           (unpark_valid),
    .unpark_index           (unpark_index),
    .retire_valid           (retire_valid),
    .retire_index           (retire_index),
    .retire_set             (retire_set),
    .nd_valid               (nd_valid),
    .nd_opcode              (nd_opcode),
    .nd_index               (nd_index),
    .dr_valid               (dr_valid),
    .dr_index               (dr_index),
    .hd_valid               (hd_valid),
    .hd_index               (hd_index),
    .dp_valid               (dp_valid),
    .dp_index               (dp_index),
    .dp_host_tag            (dp_host_tag),
    .dp_group               (dp_group),
    .dp_exclusive           (dp_exclusive),
    .fetch_enable           (fetch_enable),
    .fetch_bisnp_enable     (fetch_bisnp_enable),
    .fetch_start            (fetch_start),
    .fetch_start_bisnp      (fetch_start_bisnp),
    .fetch_valid            (fetch_valid),
    .fetch_bisnp            (fetch_bisnp),
    .fetch_index            (fetch_index),
    .fetch_addr             (fetch_addr),
    .fetch_group            (fetch_group),
    .fetch_rdown            (fetch_rdown),
    .fetch_opcode           (fetch_opcode),
    .fetch_tag              (fetch_tag),
    .fetch_keep             (fetch_keep),
    .fetch_prior            (fetch_prior)
  );

  // JOB SLOTS
  logic                   slot_free_any;
  logic [SLOT_W-1:0]      slot_free;
  logic                   cu_pending_any;
  logic [SLOT_W-1:0]      cu_pending_slot;
  logic [SET_W-1:0]       cu_pending_set;
  logic                   take;
  logic [SLOT_W-1:0]      take_slot;
  logic [SET_W-1:0]       take_set;
  logic [WAY_W-1:0]       take_way;
  logic                   take_write;
  logic [STATE_W-1:0]     take_state;
  logic [GROUPS-1:0]      take_presence;
  logic                   open_busy;
  logic [LINE_ADDR_W-1:0] open_addr;
  logic [WAYS-1:0]        slot_ways;
  logic                   slot_lost;
  logic [SET_W-1:0]       sram_addr;
  logic                   stage_fix;
  logic [SET_W-1:0]       op_set;
  logic [WAYS-1:0]        way_error_double;
  logic                   slots_busy;
  logic                   job_alloc;
  logic [SET_W-1:0]       job_set;
  logic [WAY_W-1:0]       job_way;
  logic                   job_write;
  logic                   job_keep;
  logic [GROUP_W-1:0]     job_keep_group;
  logic                   job_keep_a;
  logic [LINE_ADDR_W-1:0] job_addr;
  logic [SLOT_W-1:0]      job_slot;

  job_slots u_slots (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .alloc            (job_alloc),
    .alloc_slot       (job_slot),
    .alloc_set        (job_set),
    .alloc_way        (job_way),
    .alloc_write      (job_write),
    .alloc_keep       (job_keep),
    .alloc_keep_group (job_keep_group),
    .alloc_keep_a     (job_keep_a),
    .alloc_addr       (job_addr),
    .cu_valid         (cu_valid),
    .cu_slot          (cu_slot),
    .cu_state         (cu_state),
    .cu_presence      (cu_presence),
    .take             (take),
    .take_slot        (take_slot),
    .take_set         (take_set),
    .take_way         (take_way),
    .take_write       (take_write),
    .take_state       (take_state),
    .take_presence    (take_presence),
    .free_any         (slot_free_any),
    .free_slot        (slot_free),
    .pending_any      (cu_pending_any),
    .pending_slot     (cu_pending_slot),
    .pending_set      (cu_pending_set),
    .busy_any         (slots_busy),
    .open_busy        (open_busy),
    .open_addr        (open_addr),
    .fix_valid        (stage_fix),
    .fix_set          (op_set),
    .fix_double       (way_error_double),
    .look_set         (op_set),
    .look_ways        (slot_ways),
    .probe_set        (sram_addr),
    .probe_lost       (slot_lost)
  );

  // FLUSH WALK
  logic             flush_ready;
  logic [SET_W-1:0] flush_set;
  logic [WAYS-1:0]  flush_evicting;
  logic             flush_step_start;
  logic             flush_step;
  logic             flush_advance;
  logic             flush_hold;
  logic [WAYS-1:0]  flush_evict;
  logic             flush_release;

  dir_flush u_flush (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (flush_start),
    .step_start   (flush_step_start),
    .step         (flush_step),
    .step_advance (flush_advance),
    .step_hold    (flush_hold),
    .step_evict   (flush_evict),
    .release_hold (flush_release),
    .busy         (st_flush_busy),
    .ready        (flush_ready),
    .set          (flush_set),
    .evicting     (flush_evicting)
  );

  // DIRECTORY WAYS
  logic                 sram_read;
  logic [WAYS-1:0]      sram_write;
  logic                 stage_capture;
  logic [WAYS-1:0]      fix_target;
  logic [DIR_TAG_W-1:0] op_tag;
  logic [GROUPS-1:0]    op_group_bit;
  logic [GROUPS-1:0]    op_exclude;
  logic                 op_rdown;
  logic                 kind_read;
  logic                 kind_cu;
  logic                 kind_inject;
  logic                 kind_init;
  logic [STATE_W-1:0]   op_cu_state;
  logic [GROUPS-1:0]    op_cu_presence;
  logic [1:0]           op_flip;
  logic [ENTRY_W-1:0]   fill_word;
  logic [ENTRY_W-1:0]   fill_poison_word;
  logic                 set_poisoned;
  logic                 op_start;
  logic                 pipe_busy;
  logic [WAYS-1:0]      way_hit;
  logic [WAYS-1:0]      way_free;
  logic [WAYS-1:0]      way_stable;
  logic [WAYS-1:0]      way_state_a;
  logic [WAYS-1:0]      way_transient;
  logic [WAYS-1:0]      way_poisoned;
  logic [WAYS-1:0]      way_others;
  logic [WAYS-1:0]      way_targets_any;
  logic [DIR_TAG_W-1:0] way_tag      [WAYS];
  logic [GROUPS-1:0]    way_presence [WAYS];
  logic [WAYS-1:0]      way_error;
  logic [WAYS-1:0]      way_error_single;
  logic [WAYS-1:0]      way_valid_old;
  logic [WAYS-1:0]      way_valid_new;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    dir_way u_way (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .read             (sram_read),
      .write            (sram_write[w]),
      .addr             (sram_addr),
      .capture          (stage_capture),
      .target           (fix_target[w]),
      .op_tag           (op_tag),
      .op_group_bit     (op_group_bit),
      .op_exclude       (op_exclude),
      .op_rdown         (op_rdown),
      .kind_read        (kind_read),
      .kind_cu          (kind_cu),
      .kind_inject      (kind_inject),
      .kind_init        (kind_init),
      .cu_state         (op_cu_state),
      .cu_presence      (op_cu_presence),
      .flip             (op_flip),
      .fill_word        (fill_word),
      .fill_poison_word (fill_poison_word),
      .set_poisoned     (set_poisoned),
      .hit              (way_hit[w]),
      .free             (way_free[w]),
      .stable           (way_stable[w]),
      .state_a          (way_state_a[w]),
      .transient        (way_transient[w]),
      .poisoned         (way_poisoned[w]),
      .others           (way_others[w]),
      .targets_any      (way_targets_any[w]),
      .tag              (way_tag[w]),
      .presence         (way_presence[w]),
      .error            (way_error[w]),
      .error_single     (way_error_single[w]),
      .error_double     (way_error_double[w]),
      .valid_old        (way_valid_old[w]),
      .valid_new        (way_valid_new[w])
    );
  end

  // PIPELINE
  bank_pipe u_pipe (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .init_active            (init_active),
    .init_set               (init_set),
    .hq_head_valid          (hq_head_valid),
    .hq_head_rdown          (hq_head_rdown),
    .hq_head_addr           (hq_head_addr),
    .hq_head_host_tag       (hq_head_host_tag),
    .hq_head_group          (hq_head_group),
    .hq_pop                 (hq_pop),
    .bq_head_valid          (bq_head_valid),
    .bq_head_opcode         (bq_head_opcode),
    .bq_head_addr           (bq_head_addr),
    .bq_head_tag            (bq_head_tag),
    .bq_arrive              (bq_valid),
    .bq_arrive_addr         (bq_addr),
    .bq_pop                 (bq_pop),
    .rq_valid               (rq_valid),
    .rq_bisnp               (rq_bisnp),
    .rq_from_table          (rq_from_table),
    .rq_index               (rq_index),
    .rq_addr                (rq_addr),
    .rq_group               (rq_group),
    .rq_rdown               (rq_rdown),
    .rq_opcode              (rq_opcode),
    .rq_tag                 (rq_tag),
    .rq_keep                (rq_keep),
    .rq_prior               (rq_prior),
    .rq_origin              (rq_origin),
    .rq_held                (rq_held),
    .rq_pop                 (rq_pop),
    .wt_probe_hit           (wt_probe_hit),
    .wt_space               (wt_space),
    .wt_free_any            (wt_free_any),
    .wt_pipe_reserve        (wt_pipe_reserve),
    .wt_probe_set           (wt_probe_set),
    .wt_insert              (wt_insert),
    .wt_insert_addr         (wt_insert_addr),
    .wt_insert_opcode       (wt_insert_opcode),
    .wt_insert_tag          (wt_insert_tag),
    .wt_insert_slot         (wt_insert_slot),
    .wt_insert_keep         (wt_insert_keep),
    .wt_insert_prior        (wt_insert_prior),
    .wt_insert_group        (wt_insert_group),
    .wt_insert_origin       (wt_insert_origin),
    .wt_insert_first        (wt_insert_first),
    .wt_rearm               (wt_rearm),
    .wt_rearm_index         (wt_rearm_index),
    .wt_rearm_slot          (wt_rearm_slot),
    .wt_free                (wt_free),
    .wt_free_index          (wt_free_index),
    .wt_wake_set_valid      (wt_wake_set_valid),
    .wt_wake_set            (wt_wake_set),
    .wt_wake_slot           (wt_wake_slot),
    .read_addr              (read_addr),
    .bisnp_addr             (bisnp_addr),
    .bisnp_self_valid       (bisnp_self_valid),
    .bisnp_self_index       (bisnp_self_index),
    .read_addr_q            (read_addr_q),
    .bisnp_addr_q           (bisnp_addr_q),
    .read_line_hit          (read_line_hit),
    .read_line_index        (read_line_index),
    .read_inflight_ways     (read_inflight_ways),
    .bisnp_active_hit       (bisnp_active_hit),
    .bisnp_active_index     (bisnp_active_index),
    .bisnp_active_out       (bisnp_active_out),
    .bisnp_parked_busy      (bisnp_parked_busy),
    .tracker_free_any       (tracker_free_any),
    .tracker_free_index     (tracker_free_index),
    .retire_valid           (retire_valid),
    .retire_index           (retire_index),
    .retire_set             (retire_set),
    .cu_wake                (cu_wake),
    .upd_valid              (upd_valid),
    .upd_alloc              (upd_alloc),
    .upd_index              (upd_index),
    .upd_addr               (upd_addr),
    .upd_host_tag           (upd_host_tag),
    .upd_group              (upd_group),
    .upd_rdown              (upd_rdown),
    .upd_out                (upd_out),
    .upd_has_way            (upd_has_way),
    .upd_way                (upd_way),
    .upd_prior              (upd_prior),
    .upd_wait               (upd_wait),
    .upd_wait_kind          (upd_wait_kind),
    .upd_wait_index         (upd_wait_index),
    .upd_replay             (upd_replay),
    .upd_tail_clear         (upd_tail_clear),
    .upd_tail_index         (upd_tail_index),
    .park_valid             (park_valid),
    .park_index             (park_index),
    .park_opcode            (park_opcode),
    .park_tag               (park_tag),
    .park_conflict          (park_conflict),
    .unpark_valid           (unpark_valid),
    .unpark_index           (unpark_index),
    .slot_free_any          (slot_free_any),
    .slot_free              (slot_free),
    .cu_pending_any         (cu_pending_any),
    .cu_pending_slot        (cu_pending_slot),
    .cu_pending_set         (cu_pending_set),
    .take_set               (take_set),
    .take_way               (take_way),
    .take_write             (take_write),
    .take_state             (take_state),
    .take_presence          (take_presence),
    .open_busy              (open_busy),
    .open_addr              (open_addr),
    .slot_ways              (slot_ways),
    .slot_lost              (slot_lost),
    .take                   (take),
    .take_slot              (take_slot),
    .job_alloc              (job_alloc),
    .job_slot               (job_slot),
    .job_set                (job_set),
    .job_way                (job_way),
    .job_write              (job_write),
    .job_keep               (job_keep),
    .job_keep_group         (job_keep_group),
    .job_keep_a             (job_keep_a),
    .job_addr               (job_addr),
    .flush_ready            (flush_ready),
    .flush_set              (flush_set),
    .flush_evicting         (flush_evicting),
    .flush_step_start       (flush_step_start),
    .flush_step             (flush_step),
    .flush_advance          (flush_advance),
    .flush_hold             (flush_hold),
    .flush_evict            (flush_evict),
    .flush_release          (flush_release),
    .cmd_inject             (inject_q),
    .cmd_inject_set         (inject_set_q),
    .cmd_inject_way         (inject_way_q),
    .cmd_inject_double      (inject_double_q),
    .way_hit                (way_hit),
    .way_free               (way_free),
    .way_stable             (way_stable),
    .way_state_a            (way_state_a),
    .way_transient          (way_transient),
    .way_poisoned           (way_poisoned),
    .way_others             (way_others),
    .way_targets_any        (way_targets_any),
    .way_tag                (way_tag),
    .way_presence           (way_presence),
    .way_error              (way_error),
    .way_error_single       (way_error_single),
    .way_error_double       (way_error_double),
    .sram_read              (sram_read),
    .sram_write             (sram_write),
    .sram_addr              (sram_addr),
    .stage_fix              (stage_fix),
    .stage_capture          (stage_capture),
    .fix_target             (fix_target),
    .op_tag                 (op_tag),
    .op_group_bit           (op_group_bit),
    .op_exclude             (op_exclude),
    .op_rdown               (op_rdown),
    .kind_read              (kind_read),
    .kind_cu                (kind_cu),
    .kind_inject            (kind_inject),
    .kind_init              (kind_init),
    .op_cu_state            (op_cu_state),
    .op_cu_presence         (op_cu_presence),
    .op_flip                (op_flip),
    .fill_word              (fill_word),
    .fill_poison_word       (fill_poison_word),
    .set_poisoned           (set_poisoned),
    .op_start               (op_start),
    .op_set                 (op_set),
    .mr_valid               (mr_valid),
    .mr_opcode              (mr_opcode),
    .mr_meta                (mr_meta),
    .mr_addr                (mr_addr),
    .mr_index               (mr_index),
    .mr_credit              (mr_credit),
    .br_valid               (br_valid),
    .br_opcode              (br_opcode),
    .br_tag                 (br_tag),
    .br_credit              (br_credit),
    .sj_valid               (sj_valid),
    .sj_slot                (sj_slot),
    .sj_kind                (sj_kind),
    .sj_opcode              (sj_opcode),
    .sj_tag                 (sj_tag),
    .sj_addr                (sj_addr),
    .sj_targets             (sj_targets),
    .pipe_busy              (pipe_busy)
  );

  // COUNTERS
  bank_counters u_counters (
    .clk                (clk),
    .rst_n              (rst_n),
    .init_active        (init_active),
    .op_start           (op_start),
    .fix                (stage_fix),
    .fix_set            (op_set),
    .error_single       (way_error_single),
    .error_double       (way_error_double),
    .write              (sram_write),
    .valid_old          (way_valid_old),
    .valid_new          (way_valid_new),
    .st_ops             (st_ops),
    .st_ecc_corrected   (st_ecc_corrected),
    .st_ecc_uncorrected (st_ecc_uncorrected),
    .st_ecc_event       (st_ecc_event),
    .st_ecc_double      (st_ecc_double),
    .st_ecc_set         (st_ecc_set),
    .st_ecc_way         (st_ecc_way),
    .st_dir_empty       (st_dir_empty)
  );

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_busy <= 1'b0;
    end else begin
      st_busy <= tracker_busy | hq_head_valid | bq_head_valid | wt_busy | rq_valid | slots_busy | pipe_busy;
    end
  end

endmodule
