// Snoop engine: multicasts snoops for directory jobs, collects the responses and writes dirty lines back.
module ilex_snoop
  import ilex_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              dir_ready,

  // SCAN
  input  logic                              scan_en,
  input  logic [6:0]                        scan_in,
  output logic [6:0]                        scan_out,

  // SNOOP JOBS, ONE PORT A BANK
  input  logic [BANKS-1:0]                  sj_valid,
  input  logic [BANKS*SLOT_W-1:0]           sj_slot,
  input  logic [BANKS-1:0]                  sj_kind,
  input  logic [BANKS*2-1:0]                sj_opcode,
  input  logic [BANKS*BISNP_TAG_W-1:0]      sj_tag,
  input  logic [BANKS*LINE_ADDR_W-1:0]      sj_addr,
  input  logic [BANKS*GROUPS-1:0]           sj_targets,

  // HOST SNOOP REQUEST
  output logic                              snp_req_valid,
  input  logic                              snp_req_ready,
  output logic [LINE_ADDR_W-1:0]            snp_req_addr,
  output logic [GROUPS-1:0]                 snp_req_target,
  output logic [1:0]                        snp_req_opcode,
  output logic [JOB_W-1:0]                  snp_req_id,

  // HOST SNOOP RESPONSE
  input  logic                              snp_rsp_valid,
  output logic                              snp_rsp_ready,
  input  logic [JOB_W-1:0]                  snp_rsp_id,
  input  logic [GROUP_W-1:0]                snp_rsp_group,
  input  logic                              snp_rsp_dirty,
  input  logic [DATA_W-1:0]                 snp_rsp_data,

  // WRITEBACK
  output logic                              wb_valid,
  output logic [JOB_W-1:0]                  wb_id,
  output logic [LINE_ADDR_W-1:0]            wb_addr,
  output logic [DATA_W-1:0]                 wb_data,
  input  logic                              wb_credit,
  input  logic                              wc_valid,
  input  logic [JOB_W-1:0]                  wc_id,

  // BIRSP
  output logic                              er_valid,
  output logic [1:0]                        er_opcode,
  output logic [BISNP_TAG_W-1:0]            er_tag,
  input  logic                              er_credit,

  // COMPLETION UPDATE
  output logic                              cu_valid,
  output logic [BANK_W-1:0]                 cu_bank,
  output logic [SLOT_W-1:0]                 cu_slot,
  output logic [STATE_W-1:0]                cu_state,
  output logic [GROUPS-1:0]                 cu_presence,

  // STATUS
  output logic                              st_busy
);

  logic [JOBS-1:0]          alloc;
  logic [BANKS*GROUPS-1:0]  alloc_targets;
  logic [JOBS-1:0]          issue_pending;
  logic [JOBS-1:0]          collecting;
  logic [JOBS-1:0]          issue_grant;
  logic [JOB_W-1:0]         issue_id;
  logic [LINE_ADDR_W-1:0]   issue_addr;
  logic [GROUPS-1:0]        issue_targets;
  logic [1:0]               issue_opcode;
  logic [JOBS-1:0]          dirty_done;
  logic [JOBS-1:0]          clean_done;
  logic                     write_valid;
  logic                     write_ready;
  logic [JOB_W-1:0]         write_id;
  logic [DATA_W-1:0]        write_data;
  logic [JOBS-1:0]          wb_pending;
  logic [JOBS-1:0]          wb_grant;
  logic [JOB_W-1:0]         wb_addr_id;
  logic [LINE_ADDR_W-1:0]   wb_job_addr;
  logic                     read_valid;
  logic [JOB_W-1:0]         read_id;
  logic [DATA_W-1:0]        read_data;
  logic                     cmp_valid;
  logic [JOB_W-1:0]         cmp_id;
  logic [JOBS-1:0]          done_pending;
  logic [JOBS-1:0]          evict;
  logic [JOBS-1:0]          done_grant;
  logic [JOBS-1:0]          done_select;
  logic [1:0]               done_opcode;
  logic [BISNP_TAG_W-1:0]   done_tag;
  logic [GROUPS-1:0]        done_presence;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // JOB TABLE
  snoop_table u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sj_valid      (sj_valid),
    .sj_slot       (sj_slot),
    .sj_kind       (sj_kind),
    .sj_opcode     (sj_opcode),
    .sj_tag        (sj_tag),
    .sj_addr       (sj_addr),
    .sj_targets    (sj_targets),
    .alloc         (alloc),
    .alloc_targets (alloc_targets),
    .issue_grant   (issue_grant),
    .dirty_done    (dirty_done),
    .clean_done    (clean_done),
    .wb_grant      (wb_grant),
    .cmp_valid     (cmp_valid),
    .cmp_id        (cmp_id),
    .done_grant    (done_grant),
    .issue_pending (issue_pending),
    .collecting    (collecting),
    .wb_pending    (wb_pending),
    .done_pending  (done_pending),
    .evict         (evict),
    .issue_id      (issue_id),
    .issue_addr    (issue_addr),
    .issue_targets (issue_targets),
    .issue_opcode  (issue_opcode),
    .wb_id         (wb_addr_id),
    .wb_addr       (wb_job_addr),
    .done_select   (done_select),
    .done_opcode   (done_opcode),
    .done_tag      (done_tag),
    .done_presence (done_presence),
    .st_busy       (st_busy)
  );

  // SNOOP ISSUE
  snoop_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .issue_pending  (issue_pending),
    .issue_grant    (issue_grant),
    .issue_id       (issue_id),
    .issue_addr     (issue_addr),
    .issue_targets  (issue_targets),
    .issue_opcode   (issue_opcode),
    .snp_req_valid  (snp_req_valid),
    .snp_req_ready  (snp_req_ready),
    .snp_req_addr   (snp_req_addr),
    .snp_req_target (snp_req_target),
    .snp_req_opcode (snp_req_opcode),
    .snp_req_id     (snp_req_id)
  );

  // RESPONSE COLLECTION
  snoop_collect u_collect (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dir_ready     (dir_ready),
    .snp_rsp_valid (snp_rsp_valid),
    .snp_rsp_ready (snp_rsp_ready),
    .snp_rsp_id    (snp_rsp_id),
    .snp_rsp_group (snp_rsp_group),
    .snp_rsp_dirty (snp_rsp_dirty),
    .snp_rsp_data  (snp_rsp_data),
    .alloc         (alloc),
    .alloc_targets (alloc_targets),
    .collecting    (collecting),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_id      (write_id),
    .write_data    (write_data),
    .dirty_done    (dirty_done),
    .clean_done    (clean_done)
  );

  // DIRTY LINES
  dirty_buffer u_buffer (
    .clk         (clk),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_id    (write_id),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_id     (read_id),
    .read_data   (read_data)
  );

  // WRITEBACK
  writeback u_writeback (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wb_pending (wb_pending),
    .wb_grant   (wb_grant),
    .addr_id    (wb_addr_id),
    .job_addr   (wb_job_addr),
    .cmp_valid  (cmp_valid),
    .cmp_id     (cmp_id),
    .read_valid (read_valid),
    .read_id    (read_id),
    .read_data  (read_data),
    .wb_valid   (wb_valid),
    .wb_id      (wb_id),
    .wb_addr    (wb_addr),
    .wb_data    (wb_data),
    .wb_credit  (wb_credit),
    .wc_valid   (wc_valid),
    .wc_id      (wc_id)
  );

  // COMPLETION
  snoop_complete u_complete (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .done_pending (done_pending),
    .evict        (evict),
    .done_grant   (done_grant),
    .done_select  (done_select),
    .done_opcode  (done_opcode),
    .done_tag     (done_tag),
    .done_presence (done_presence),
    .er_valid     (er_valid),
    .er_opcode    (er_opcode),
    .er_tag       (er_tag),
    .er_credit    (er_credit),
    .cu_valid     (cu_valid),
    .cu_bank      (cu_bank),
    .cu_slot      (cu_slot),
    .cu_state     (cu_state),
    .cu_presence  (cu_presence)
  );

endmodule
