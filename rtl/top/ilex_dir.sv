// Ilex-DIR slice top: ports, crossbar strip and registers around four banks and the snoop engine.
module ilex_dir
  import ilex_pkg::*;
(
  // CLOCKS, RESETS AND SCAN
  input  logic                    clk,
  input  logic                    pclk,
  input  logic                    rst_n,
  input  logic                    presetn,
  input  logic                    scan_en,
  input  logic [54:0]             scan_in,
  output logic [54:0]             scan_out,

  // HOST READ REQUEST
  input  logic                    hreq_valid,
  output logic                    hreq_ready,
  input  logic                    hreq_opcode,
  input  logic [LINE_ADDR_W-1:0]  hreq_addr,
  input  logic [HOST_TAG_W-1:0]   hreq_tag,
  input  logic [GROUP_W-1:0]      hreq_group,

  // HOST READ RESPONSE
  output logic                    hrsp_valid,
  input  logic                    hrsp_ready,
  output logic [HOST_TAG_W-1:0]   hrsp_tag,
  output logic [GROUP_W-1:0]      hrsp_group,
  output logic [1:0]              hrsp_status,
  output logic [DATA_W-1:0]       hrsp_data,

  // HOST SNOOP REQUEST
  output logic                    snp_req_valid,
  input  logic                    snp_req_ready,
  output logic [LINE_ADDR_W-1:0]  snp_req_addr,
  output logic [GROUPS-1:0]       snp_req_target,
  output logic [1:0]              snp_req_opcode,
  output logic [JOB_W-1:0]        snp_req_id,

  // HOST SNOOP RESPONSE
  input  logic                    snp_rsp_valid,
  output logic                    snp_rsp_ready,
  input  logic [JOB_W-1:0]        snp_rsp_id,
  input  logic [GROUP_W-1:0]      snp_rsp_group,
  input  logic                    snp_rsp_dirty,
  input  logic [DATA_W-1:0]       snp_rsp_data,

  // M2S REQ
  output logic                    m2s_req_valid,
  input  logic                    m2s_req_ready,
  output logic                    m2s_req_opcode,
  output logic                    m2s_req_meta,
  output logic [LINE_ADDR_W-1:0]  m2s_req_addr,
  output logic [MEM_TAG_W-1:0]    m2s_req_tag,

  // M2S RWD
  output logic                    m2s_rwd_valid,
  input  logic                    m2s_rwd_ready,
  output logic [LINE_ADDR_W-1:0]  m2s_rwd_addr,
  output logic [JOB_W-1:0]        m2s_rwd_tag,
  output logic [DATA_W-1:0]       m2s_rwd_data,

  // M2S BIRSP
  output logic                    m2s_birsp_valid,
  input  logic                    m2s_birsp_ready,
  output logic [1:0]              m2s_birsp_opcode,
  output logic [BISNP_TAG_W-1:0]  m2s_birsp_tag,

  // S2M BISNP
  input  logic                    s2m_bisnp_valid,
  output logic                    s2m_bisnp_ready,
  input  logic [1:0]              s2m_bisnp_opcode,
  input  logic [LINE_ADDR_W-1:0]  s2m_bisnp_addr,
  input  logic [BISNP_TAG_W-1:0]  s2m_bisnp_tag,

  // S2M NDR
  input  logic                    s2m_ndr_valid,
  output logic                    s2m_ndr_ready,
  input  logic [1:0]              s2m_ndr_opcode,
  input  logic [MEM_TAG_W-1:0]    s2m_ndr_tag,

  // S2M DRS
  input  logic                    s2m_drs_valid,
  output logic                    s2m_drs_ready,
  input  logic [MEM_TAG_W-1:0]    s2m_drs_tag,
  input  logic [DATA_W-1:0]       s2m_drs_data,

  // APB
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr
);

  // RESETS
  logic                                  core_rst_n;
  logic [4:0]                            part_rst_n;
  logic                                  apb_rst_n;

  // REGISTER CROSSING
  logic                                  cross_req;
  logic [1:0]                            cross_kind;
  logic [4:0]                            cross_index;
  logic [1:0]                            cross_command;
  logic                                  next_enable;
  logic [LINE_ADDR_W-1:0]                next_base;
  logic [LINE_ADDR_W-1:0]                next_limit;
  logic [13:0]                           next_inject;
  logic                                  cross_ack;
  logic [31:0]                           snapshot;
  logic                                  core_ready;

  // CORE CONFIGURATION AND COMMANDS
  logic                                  cfg_enable;
  logic [LINE_ADDR_W-1:0]                cfg_base;
  logic [LINE_ADDR_W-1:0]                cfg_limit;
  logic                                  cmd_flush;
  logic                                  cmd_inject;
  logic [BANK_W-1:0]                     cmd_inject_bank;
  logic [SET_W-1:0]                      cmd_inject_set;
  logic [WAY_W-1:0]                      cmd_inject_way;
  logic                                  cmd_inject_double;

  // PORT UNITS TO THE STRIP
  logic [BANKS-1:0]                      hq_valid;
  logic [BANKS-1:0]                      hq_opcode;
  logic [BANKS-1:0][LINE_ADDR_W-1:0]     hq_addr;
  logic [BANKS-1:0][HOST_TAG_W-1:0]      hq_host_tag;
  logic [BANKS-1:0][GROUP_W-1:0]         hq_group;
  logic [BANKS-1:0]                      hq_credit;
  logic [BANKS-1:0]                      bq_valid;
  logic [BANKS-1:0][1:0]                 bq_opcode;
  logic [BANKS-1:0][LINE_ADDR_W-1:0]     bq_addr;
  logic [BANKS-1:0][BISNP_TAG_W-1:0]     bq_tag;
  logic [BANKS-1:0]                      bq_credit;
  logic [BANKS-1:0]                      nd_valid;
  logic [1:0]                            nd_opcode;
  logic [INDEX_W-1:0]                    nd_index;
  logic                                  wc_valid;
  logic [JOB_W-1:0]                      wc_id;
  logic [BANKS-1:0]                      dr_valid;
  logic [INDEX_W-1:0]                    dr_index;
  logic [BANKS-1:0]                      dp_valid;
  logic [BANKS-1:0][INDEX_W-1:0]         dp_index;
  logic [BANKS-1:0][HOST_TAG_W-1:0]      dp_host_tag;
  logic [BANKS-1:0][GROUP_W-1:0]         dp_group;
  logic [BANKS-1:0]                      dp_exclusive;
  logic [BANKS-1:0]                      hd_valid;
  logic [INDEX_W-1:0]                    hd_index;
  logic [BANKS-1:0]                      mr_credit;
  logic [BANKS-1:0]                      br_credit;
  logic                                  er_credit;
  logic                                  wb_credit;
  logic                                  wb_valid;
  logic [JOB_W-1:0]                      wb_id;
  logic [LINE_ADDR_W-1:0]                wb_addr;
  logic [DATA_W-1:0]                     wb_data;
  logic                                  rj_valid;
  logic                                  rj_ready;
  logic [HOST_TAG_W-1:0]                 rj_host_tag;
  logic [GROUP_W-1:0]                    rj_group;

  // STATUS
  logic [BANKS-1:0][31:0]                st_ops;
  logic [BANKS-1:0][15:0]                st_ecc_corrected;
  logic [BANKS-1:0][15:0]                st_ecc_uncorrected;
  logic [BANKS-1:0]                      st_ecc_event;
  logic [BANKS-1:0]                      st_ecc_double;
  logic [BANKS-1:0][SET_W-1:0]           st_ecc_set;
  logic [BANKS-1:0][WAY_W-1:0]           st_ecc_way;
  logic [BANKS-1:0]                      st_busy;
  logic [BANKS-1:0]                      st_dir_empty;
  logic [BANKS-1:0]                      st_init_done;
  logic [BANKS-1:0]                      st_flush_busy;
  logic                                  st_snoop_busy;
  logic                                  host_busy;
  logic                                  cxl_busy;
  logic                                  drs_busy;
  logic                                  xbar_busy;
  logic                                  slice_idle;

  // BANK PORTS
  logic [BANKS-1:0]                      bank_hq_valid;
  logic [BANKS-1:0]                      bank_hq_opcode;
  logic [BANKS-1:0][LINE_ADDR_W-1:0]     bank_hq_addr;
  logic [BANKS-1:0][HOST_TAG_W-1:0]      bank_hq_host_tag;
  logic [BANKS-1:0][GROUP_W-1:0]         bank_hq_group;
  logic [BANKS-1:0]                      bank_hq_credit;
  logic [BANKS-1:0]                      bank_bq_valid;
  logic [BANKS-1:0][1:0]                 bank_bq_opcode;
  logic [BANKS-1:0][LINE_ADDR_W-1:0]     bank_bq_addr;
  logic [BANKS-1:0][BISNP_TAG_W-1:0]     bank_bq_tag;
  logic [BANKS-1:0]                      bank_bq_credit;
  logic [BANKS-1:0]                      bank_nd_valid;
  logic [BANKS-1:0][1:0]                 bank_nd_opcode;
  logic [BANKS-1:0][INDEX_W-1:0]         bank_nd_index;
  logic [BANKS-1:0]                      bank_dr_valid;
  logic [BANKS-1:0][INDEX_W-1:0]         bank_dr_index;
  logic [BANKS-1:0]                      bank_dp_valid;
  logic [BANKS-1:0][INDEX_W-1:0]         bank_dp_index;
  logic [BANKS-1:0][HOST_TAG_W-1:0]      bank_dp_host_tag;
  logic [BANKS-1:0][GROUP_W-1:0]         bank_dp_group;
  logic [BANKS-1:0]                      bank_dp_exclusive;
  logic [BANKS-1:0]                      bank_hd_valid;
  logic [BANKS-1:0][INDEX_W-1:0]         bank_hd_index;
  logic [BANKS-1:0]                      mr_valid;
  logic [BANKS-1:0]                      mr_opcode;
  logic [BANKS-1:0]                      mr_meta;
  logic [BANKS-1:0][LINE_ADDR_W-1:0]     mr_addr;
  logic [BANKS-1:0][INDEX_W-1:0]         mr_index;
  logic [BANKS-1:0]                      bank_mr_credit;
  logic [BANKS-1:0]                      br_valid;
  logic [BANKS-1:0][1:0]                 br_opcode;
  logic [BANKS-1:0][BISNP_TAG_W-1:0]     br_tag;
  logic [BANKS-1:0]                      bank_br_credit;
  logic [BANKS-1:0]                      bank_sj_valid;
  logic [BANKS-1:0][SLOT_W-1:0]          bank_sj_slot;
  logic [BANKS-1:0]                      bank_sj_kind;
  logic [BANKS-1:0][1:0]                 bank_sj_opcode;
  logic [BANKS-1:0][BISNP_TAG_W-1:0]     bank_sj_tag;
  logic [BANKS-1:0][LINE_ADDR_W-1:2]     bank_sj_addr;
  logic [BANKS-1:0][GROUPS-1:0]          bank_sj_targets;
  logic [BANKS-1:0]                      bank_cu_valid;
  logic [BANKS-1:0][SLOT_W-1:0]          bank_cu_slot;
  logic [BANKS-1:0][STATE_W-1:0]         bank_cu_state;
  logic [BANKS-1:0][GROUPS-1:0]          bank_cu_presence;
  logic [BANKS-1:0]                      bank_cmd_flush;
  logic [BANKS-1:0]                      bank_cmd_inject;
  logic [BANKS-1:0][SET_W-1:0]           bank_cmd_inject_set;
  logic [BANKS-1:0][WAY_W-1:0]           bank_cmd_inject_way;
  logic [BANKS-1:0]                      bank_cmd_inject_double;
  logic [BANKS-1:0][31:0]                bank_st_ops;
  logic [BANKS-1:0][15:0]                bank_st_ecc_corrected;
  logic [BANKS-1:0][15:0]                bank_st_ecc_uncorrected;
  logic [BANKS-1:0]                      bank_st_ecc_event;
  logic [BANKS-1:0]                      bank_st_ecc_double;
  logic [BANKS-1:0][SET_W-1:0]           bank_st_ecc_set;
  logic [BANKS-1:0][WAY_W-1:0]           bank_st_ecc_way;
  logic [BANKS-1:0]                      bank_st_busy;
  logic [BANKS-1:0]                      bank_st_dir_empty;
  logic [BANKS-1:0]                      bank_st_init_done;
  logic [BANKS-1:0]                      bank_st_flush_busy;

  // SNOOP ENGINE PORTS
  logic [BANKS-1:0]                      snoop_sj_valid;
  logic [BANKS*SLOT_W-1:0]               snoop_sj_slot;
  logic [BANKS-1:0]                      snoop_sj_kind;
  logic [BANKS*2-1:0]                    snoop_sj_opcode;
  logic [BANKS*BISNP_TAG_W-1:0]          snoop_sj_tag;
  logic [BANKS*LINE_ADDR_W-1:0]          snoop_sj_addr;
  logic [BANKS*GROUPS-1:0]               snoop_sj_targets;
  logic                                  snoop_wb_valid;
  logic [JOB_W-1:0]                      snoop_wb_id;
  logic [LINE_ADDR_W-1:0]                snoop_wb_addr;
  logic [DATA_W-1:0]                     snoop_wb_data;
  logic                                  snoop_wb_credit;
  logic                                  snoop_wc_valid;
  logic [JOB_W-1:0]                      snoop_wc_id;
  logic                                  er_valid;
  logic [1:0]                            er_opcode;
  logic [BISNP_TAG_W-1:0]                er_tag;
  logic                                  snoop_er_credit;
  logic                                  snoop_cu_valid;
  logic [BANK_W-1:0]                     snoop_cu_bank;
  logic [SLOT_W-1:0]                     snoop_cu_slot;
  logic [STATE_W-1:0]                    snoop_cu_state;
  logic [GROUPS-1:0]                     snoop_cu_presence;
  logic                                  snoop_st_busy;

  // The top's own chains (39 to 54) are stitched after placement.
  assign scan_out[54:39] = '0;

  // RESETS
  reset_sync u_reset_sync (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .core_rst_n (core_rst_n),
    .part_rst_n (part_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  // REGISTERS
  apb_regs u_apb_regs (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (cross_req),
    .kind        (cross_kind),
    .index       (cross_index),
    .command     (cross_command),
    .next_enable (next_enable),
    .next_base   (next_base),
    .next_limit  (next_limit),
    .next_inject (next_inject),
    .ack         (cross_ack),
    .snapshot    (snapshot),
    .core_ready  (core_ready)
  );

  cfg_sync u_cfg_sync (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .req                (cross_req),
    .kind               (cross_kind),
    .index              (cross_index),
    .command            (cross_command),
    .next_enable        (next_enable),
    .next_base          (next_base),
    .next_limit         (next_limit),
    .next_inject        (next_inject),
    .ack                (cross_ack),
    .snapshot           (snapshot),
    .core_ready         (core_ready),
    .cfg_enable         (cfg_enable),
    .cfg_base           (cfg_base),
    .cfg_limit          (cfg_limit),
    .cmd_flush          (cmd_flush),
    .cmd_inject         (cmd_inject),
    .cmd_inject_bank    (cmd_inject_bank),
    .cmd_inject_set     (cmd_inject_set),
    .cmd_inject_way     (cmd_inject_way),
    .cmd_inject_double  (cmd_inject_double),
    .st_ops             (st_ops),
    .st_ecc_corrected   (st_ecc_corrected),
    .st_ecc_uncorrected (st_ecc_uncorrected),
    .st_ecc_event       (st_ecc_event),
    .st_ecc_double      (st_ecc_double),
    .st_ecc_set         (st_ecc_set),
    .st_ecc_way         (st_ecc_way),
    .st_init_done       (st_init_done),
    .st_flush_busy      (st_flush_busy),
    .slice_idle         (slice_idle)
  );

  // IDLE
  // Idle needs an empty directory as well, so that a core reset after it loses no line that a host holds.
  assign slice_idle = (&(~st_busy)) & (&st_dir_empty) & ~st_snoop_busy
                    & ~host_busy & ~cxl_busy & ~drs_busy & ~xbar_busy;

  // HOST PORT
  host_port u_host_port (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .accept_en   (core_ready),
    .hreq_valid  (hreq_valid),
    .hreq_ready  (hreq_ready),
    .hreq_opcode (hreq_opcode),
    .hreq_addr   (hreq_addr),
    .hreq_tag    (hreq_tag),
    .hreq_group  (hreq_group),
    .cfg_enable  (cfg_enable),
    .cfg_base    (cfg_base),
    .cfg_limit   (cfg_limit),
    .hq_valid    (hq_valid),
    .hq_opcode   (hq_opcode),
    .hq_addr     (hq_addr),
    .hq_host_tag (hq_host_tag),
    .hq_group    (hq_group),
    .hq_credit   (hq_credit),
    .rj_valid    (rj_valid),
    .rj_ready    (rj_ready),
    .rj_host_tag (rj_host_tag),
    .rj_group    (rj_group),
    .busy        (host_busy)
  );

  // CXL.MEM PORTS
  cxl_port u_cxl_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .accept_en        (core_ready),
    .s2m_bisnp_valid  (s2m_bisnp_valid),
    .s2m_bisnp_ready  (s2m_bisnp_ready),
    .s2m_bisnp_opcode (s2m_bisnp_opcode),
    .s2m_bisnp_addr   (s2m_bisnp_addr),
    .s2m_bisnp_tag    (s2m_bisnp_tag),
    .s2m_ndr_valid    (s2m_ndr_valid),
    .s2m_ndr_ready    (s2m_ndr_ready),
    .s2m_ndr_opcode   (s2m_ndr_opcode),
    .s2m_ndr_tag      (s2m_ndr_tag),
    .m2s_req_valid    (m2s_req_valid),
    .m2s_req_ready    (m2s_req_ready),
    .m2s_req_opcode   (m2s_req_opcode),
    .m2s_req_meta     (m2s_req_meta),
    .m2s_req_addr     (m2s_req_addr),
    .m2s_req_tag      (m2s_req_tag),
    .m2s_birsp_valid  (m2s_birsp_valid),
    .m2s_birsp_ready  (m2s_birsp_ready),
    .m2s_birsp_opcode (m2s_birsp_opcode),
    .m2s_birsp_tag    (m2s_birsp_tag),
    .m2s_rwd_valid    (m2s_rwd_valid),
    .m2s_rwd_ready    (m2s_rwd_ready),
    .m2s_rwd_addr     (m2s_rwd_addr),
    .m2s_rwd_tag      (m2s_rwd_tag),
    .m2s_rwd_data     (m2s_rwd_data),
    .bq_valid         (bq_valid),
    .bq_opcode        (bq_opcode),
    .bq_addr          (bq_addr),
    .bq_tag           (bq_tag),
    .bq_credit        (bq_credit),
    .nd_valid         (nd_valid),
    .nd_opcode        (nd_opcode),
    .nd_index         (nd_index),
    .wc_valid         (wc_valid),
    .wc_id            (wc_id),
    .mr_valid         (mr_valid),
    .mr_opcode        (mr_opcode),
    .mr_meta          (mr_meta),
    .mr_addr          (mr_addr),
    .mr_index         (mr_index),
    .mr_credit        (mr_credit),
    .br_valid         (br_valid),
    .br_opcode        (br_opcode),
    .br_tag           (br_tag),
    .br_credit        (br_credit),
    .er_valid         (er_valid),
    .er_opcode        (er_opcode),
    .er_tag           (er_tag),
    .er_credit        (er_credit),
    .wb_valid         (wb_valid),
    .wb_id            (wb_id),
    .wb_addr          (wb_addr),
    .wb_data          (wb_data),
    .wb_credit        (wb_credit),
    .busy             (cxl_busy)
  );

  // DRS PATH AND HOST RESPONSE
  drs_path u_drs_path (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .accept_en     (core_ready),
    .s2m_drs_valid (s2m_drs_valid),
    .s2m_drs_ready (s2m_drs_ready),
    .s2m_drs_tag   (s2m_drs_tag),
    .s2m_drs_data  (s2m_drs_data),
    .hrsp_valid    (hrsp_valid),
    .hrsp_ready    (hrsp_ready),
    .hrsp_tag      (hrsp_tag),
    .hrsp_group    (hrsp_group),
    .hrsp_status   (hrsp_status),
    .hrsp_data     (hrsp_data),
    .dr_valid      (dr_valid),
    .dr_index      (dr_index),
    .dp_valid      (dp_valid),
    .dp_index      (dp_index),
    .dp_host_tag   (dp_host_tag),
    .dp_group      (dp_group),
    .dp_exclusive  (dp_exclusive),
    .hd_valid      (hd_valid),
    .hd_index      (hd_index),
    .rj_valid      (rj_valid),
    .rj_ready      (rj_ready),
    .rj_host_tag   (rj_host_tag),
    .rj_group      (rj_group),
    .busy          (drs_busy)
  );

  // STRIP
  bank_xbar u_bank_xbar (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .hq_valid                (hq_valid),
    .hq_opcode               (hq_opcode),
    .hq_addr                 (hq_addr),
    .hq_host_tag             (hq_host_tag),
    .hq_group                (hq_group),
    .hq_credit               (hq_credit),
    .bq_valid                (bq_valid),
    .bq_opcode               (bq_opcode),
    .bq_addr                 (bq_addr),
    .bq_tag                  (bq_tag),
    .bq_credit               (bq_credit),
    .nd_valid                (nd_valid),
    .nd_opcode               (nd_opcode),
    .nd_index                (nd_index),
    .dr_valid                (dr_valid),
    .dr_index                (dr_index),
    .hd_valid                (hd_valid),
    .hd_index                (hd_index),
    .dp_valid                (dp_valid),
    .dp_index                (dp_index),
    .dp_host_tag             (dp_host_tag),
    .dp_group                (dp_group),
    .dp_exclusive            (dp_exclusive),
    .mr_credit               (mr_credit),
    .br_credit               (br_credit),
    .er_credit               (er_credit),
    .wb_credit               (wb_credit),
    .wc_valid                (wc_valid),
    .wc_id                   (wc_id),
    .wb_valid                (wb_valid),
    .wb_id                   (wb_id),
    .wb_addr                 (wb_addr),
    .wb_data                 (wb_data),
    .cmd_flush               (cmd_flush),
    .cmd_inject              (cmd_inject),
    .cmd_inject_bank         (cmd_inject_bank),
    .cmd_inject_set          (cmd_inject_set),
    .cmd_inject_way          (cmd_inject_way),
    .cmd_inject_double       (cmd_inject_double),
    .st_ops                  (st_ops),
    .st_ecc_corrected        (st_ecc_corrected),
    .st_ecc_uncorrected      (st_ecc_uncorrected),
    .st_ecc_event            (st_ecc_event),
    .st_ecc_double           (st_ecc_double),
    .st_ecc_set              (st_ecc_set),
    .st_ecc_way              (st_ecc_way),
    .st_busy                 (st_busy),
    .st_dir_empty            (st_dir_empty),
    .st_init_done            (st_init_done),
    .st_flush_busy           (st_flush_busy),
    .st_snoop_busy           (st_snoop_busy),
    .bank_hq_valid           (bank_hq_valid),
    .bank_hq_opcode          (bank_hq_opcode),
    .bank_hq_addr            (bank_hq_addr),
    .bank_hq_host_tag        (bank_hq_host_tag),
    .bank_hq_group           (bank_hq_group),
    .bank_hq_credit          (bank_hq_credit),
    .bank_bq_valid           (bank_bq_valid),
    .bank_bq_opcode          (bank_bq_opcode),
    .bank_bq_addr            (bank_bq_addr),
    .bank_bq_tag             (bank_bq_tag),
    .bank_bq_credit          (bank_bq_credit),
    .bank_nd_valid           (bank_nd_valid),
    .bank_nd_opcode          (bank_nd_opcode),
    .bank_nd_index           (bank_nd_index),
    .bank_dr_valid           (bank_dr_valid),
    .bank_dr_index           (bank_dr_index),
    .bank_dp_valid           (bank_dp_valid),
    .bank_dp_index           (bank_dp_index),
    .bank_dp_host_tag        (bank_dp_host_tag),
    .bank_dp_group           (bank_dp_group),
    .bank_dp_exclusive       (bank_dp_exclusive),
    .bank_hd_valid           (bank_hd_valid),
    .bank_hd_index           (bank_hd_index),
    .bank_mr_credit          (bank_mr_credit),
    .bank_br_credit          (bank_br_credit),
    .bank_sj_valid           (bank_sj_valid),
    .bank_sj_slot            (bank_sj_slot),
    .bank_sj_kind            (bank_sj_kind),
    .bank_sj_opcode          (bank_sj_opcode),
    .bank_sj_tag             (bank_sj_tag),
    .bank_sj_addr            (bank_sj_addr),
    .bank_sj_targets         (bank_sj_targets),
    .bank_cu_valid           (bank_cu_valid),
    .bank_cu_slot            (bank_cu_slot),
    .bank_cu_state           (bank_cu_state),
    .bank_cu_presence        (bank_cu_presence),
    .bank_cmd_flush          (bank_cmd_flush),
    .bank_cmd_inject         (bank_cmd_inject),
    .bank_cmd_inject_set     (bank_cmd_inject_set),
    .bank_cmd_inject_way     (bank_cmd_inject_way),
    .bank_cmd_inject_double  (bank_cmd_inject_double),
    .bank_st_ops             (bank_st_ops),
    .bank_st_ecc_corrected   (bank_st_ecc_corrected),
    .bank_st_ecc_uncorrected (bank_st_ecc_uncorrected),
    .bank_st_ecc_event       (bank_st_ecc_event),
    .bank_st_ecc_double      (bank_st_ecc_double),
    .bank_st_ecc_set         (bank_st_ecc_set),
    .bank_st_ecc_way         (bank_st_ecc_way),
    .bank_st_busy            (bank_st_busy),
    .bank_st_dir_empty       (bank_st_dir_empty),
    .bank_st_init_done       (bank_st_init_done),
    .bank_st_flush_busy      (bank_st_flush_busy),
    .snoop_sj_valid          (snoop_sj_valid),
    .snoop_sj_slot           (snoop_sj_slot),
    .snoop_sj_kind           (snoop_sj_kind),
    .snoop_sj_opcode         (snoop_sj_opcode),
    .snoop_sj_tag            (snoop_sj_tag),
    .snoop_sj_addr           (snoop_sj_addr),
    .snoop_sj_targets        (snoop_sj_targets),
    .snoop_cu_valid          (snoop_cu_valid),
    .snoop_cu_bank           (snoop_cu_bank),
    .snoop_cu_slot           (snoop_cu_slot),
    .snoop_cu_state          (snoop_cu_state),
    .snoop_cu_presence       (snoop_cu_presence),
    .snoop_wb_valid          (snoop_wb_valid),
    .snoop_wb_id             (snoop_wb_id),
    .snoop_wb_addr           (snoop_wb_addr),
    .snoop_wb_data           (snoop_wb_data),
    .snoop_wb_credit         (snoop_wb_credit),
    .snoop_er_credit         (snoop_er_credit),
    .snoop_wc_valid          (snoop_wc_valid),
    .snoop_wc_id             (snoop_wc_id),
    .snoop_st_busy           (snoop_st_busy),
    .busy                    (xbar_busy)
  );

  // BANK 0
  ilex_bank u_bank0 (
    .clk                (clk),
    .rst_n              (part_rst_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0]),
    .hq_valid           (bank_hq_valid[0]),
    .hq_opcode          (bank_hq_opcode[0]),
    .hq_addr            (bank_hq_addr[0]),
    .hq_host_tag        (bank_hq_host_tag[0]),
    .hq_group           (bank_hq_group[0]),
    .hq_credit          (bank_hq_credit[0]),
    .bq_valid           (bank_bq_valid[0]),
    .bq_opcode          (bank_bq_opcode[0]),
    .bq_addr            (bank_bq_addr[0]),
    .bq_tag             (bank_bq_tag[0]),
    .bq_credit          (bank_bq_credit[0]),
    .nd_valid           (bank_nd_valid[0]),
    .nd_opcode          (bank_nd_opcode[0]),
    .nd_index           (bank_nd_index[0]),
    .dr_valid           (bank_dr_valid[0]),
    .dr_index           (bank_dr_index[0]),
    .dp_valid           (bank_dp_valid[0]),
    .dp_index           (bank_dp_index[0]),
    .dp_host_tag        (bank_dp_host_tag[0]),
    .dp_group           (bank_dp_group[0]),
    .dp_exclusive       (bank_dp_exclusive[0]),
    .hd_valid           (bank_hd_valid[0]),
    .hd_index           (bank_hd_index[0]),
    .mr_valid           (mr_valid[0]),
    .mr_opcode          (mr_opcode[0]),
    .mr_meta            (mr_meta[0]),
    .mr_addr            (mr_addr[0]),
    .mr_index           (mr_index[0]),
    .mr_credit          (bank_mr_credit[0]),
    .br_valid           (br_valid[0]),
    .br_opcode          (br_opcode[0]),
    .br_tag             (br_tag[0]),
    .br_credit          (bank_br_credit[0]),
    .sj_valid           (bank_sj_valid[0]),
    .sj_slot            (bank_sj_slot[0]),
    .sj_kind            (bank_sj_kind[0]),
    .sj_opcode          (bank_sj_opcode[0]),
    .sj_tag             (bank_sj_tag[0]),
    .sj_addr            (bank_sj_addr[0]),
    .sj_targets         (bank_sj_targets[0]),
    .cu_valid           (bank_cu_valid[0]),
    .cu_slot            (bank_cu_slot[0]),
    .cu_state           (bank_cu_state[0]),
    .cu_presence        (bank_cu_presence[0]),
    .cmd_flush          (bank_cmd_flush[0]),
    .cmd_inject         (bank_cmd_inject[0]),
    .cmd_inject_set     (bank_cmd_inject_set[0]),
    .cmd_inject_way     (bank_cmd_inject_way[0]),
    .cmd_inject_double  (bank_cmd_inject_double[0]),
    .st_ops             (bank_st_ops[0]),
    .st_ecc_corrected   (bank_st_ecc_corrected[0]),
    .st_ecc_uncorrected (bank_st_ecc_uncorrected[0]),
    .st_ecc_event       (bank_st_ecc_event[0]),
    .st_ecc_double      (bank_st_ecc_double[0]),
    .st_ecc_set         (bank_st_ecc_set[0]),
    .st_ecc_way         (bank_st_ecc_way[0]),
    .st_busy            (bank_st_busy[0]),
    .st_dir_empty       (bank_st_dir_empty[0]),
    .st_init_done       (bank_st_init_done[0]),
    .st_flush_busy      (bank_st_flush_busy[0])
  );

  // BANK 1
  ilex_bank u_bank1 (
    .clk                (clk),
    .rst_n              (part_rst_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8]),
    .hq_valid           (bank_hq_valid[1]),
    .hq_opcode          (bank_hq_opcode[1]),
    .hq_addr            (bank_hq_addr[1]),
    .hq_host_tag        (bank_hq_host_tag[1]),
    .hq_group           (bank_hq_group[1]),
    .hq_credit          (bank_hq_credit[1]),
    .bq_valid           (bank_bq_valid[1]),
    .bq_opcode          (bank_bq_opcode[1]),
    .bq_addr            (bank_bq_addr[1]),
    .bq_tag             (bank_bq_tag[1]),
    .bq_credit          (bank_bq_credit[1]),
    .nd_valid           (bank_nd_valid[1]),
    .nd_opcode          (bank_nd_opcode[1]),
    .nd_index           (bank_nd_index[1]),
    .dr_valid           (bank_dr_valid[1]),
    .dr_index           (bank_dr_index[1]),
    .dp_valid           (bank_dp_valid[1]),
    .dp_index           (bank_dp_index[1]),
    .dp_host_tag        (bank_dp_host_tag[1]),
    .dp_group           (bank_dp_group[1]),
    .dp_exclusive       (bank_dp_exclusive[1]),
    .hd_valid           (bank_hd_valid[1]),
    .hd_index           (bank_hd_index[1]),
    .mr_valid           (mr_valid[1]),
    .mr_opcode          (mr_opcode[1]),
    .mr_meta            (mr_meta[1]),
    .mr_addr            (mr_addr[1]),
    .mr_index           (mr_index[1]),
    .mr_credit          (bank_mr_credit[1]),
    .br_valid           (br_valid[1]),
    .br_opcode          (br_opcode[1]),
    .br_tag             (br_tag[1]),
    .br_credit          (bank_br_credit[1]),
    .sj_valid           (bank_sj_valid[1]),
    .sj_slot            (bank_sj_slot[1]),
    .sj_kind            (bank_sj_kind[1]),
    .sj_opcode          (bank_sj_opcode[1]),
    .sj_tag             (bank_sj_tag[1]),
    .sj_addr            (bank_sj_addr[1]),
    .sj_targets         (bank_sj_targets[1]),
    .cu_valid           (bank_cu_valid[1]),
    .cu_slot            (bank_cu_slot[1]),
    .cu_state           (bank_cu_state[1]),
    .cu_presence        (bank_cu_presence[1]),
    .cmd_flush          (bank_cmd_flush[1]),
    .cmd_inject         (bank_cmd_inject[1]),
    .cmd_inject_set     (bank_cmd_inject_set[1]),
    .cmd_inject_way     (bank_cmd_inject_way[1]),
    .cmd_inject_double  (bank_cmd_inject_double[1]),
    .st_ops             (bank_st_ops[1]),
    .st_ecc_corrected   (bank_st_ecc_corrected[1]),
    .st_ecc_uncorrected (bank_st_ecc_uncorrected[1]),
    .st_ecc_event       (bank_st_ecc_event[1]),
    .st_ecc_double      (bank_st_ecc_double[1]),
    .st_ecc_set         (bank_st_ecc_set[1]),
    .st_ecc_way         (bank_st_ecc_way[1]),
    .st_busy            (bank_st_busy[1]),
    .st_dir_empty       (bank_st_dir_empty[1]),
    .st_init_done       (bank_st_init_done[1]),
    .st_flush_busy      (bank_st_flush_busy[1])
  );

  // BANK 2
  ilex_bank u_bank2 (
    .clk                (clk),
    .rst_n              (part_rst_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16]),
    .hq_valid           (bank_hq_valid[2]),
    .hq_opcode          (bank_hq_opcode[2]),
    .hq_addr            (bank_hq_addr[2]),
    .hq_host_tag        (bank_hq_host_tag[2]),
    .hq_group           (bank_hq_group[2]),
    .hq_credit          (bank_hq_credit[2]),
    .bq_valid           (bank_bq_valid[2]),
    .bq_opcode          (bank_bq_opcode[2]),
    .bq_addr            (bank_bq_addr[2]),
    .bq_tag             (bank_bq_tag[2]),
    .bq_credit          (bank_bq_credit[2]),
    .nd_valid           (bank_nd_valid[2]),
    .nd_opcode          (bank_nd_opcode[2]),
    .nd_index           (bank_nd_index[2]),
    .dr_valid           (bank_dr_valid[2]),
    .dr_index           (bank_dr_index[2]),
    .dp_valid           (bank_dp_valid[2]),
    .dp_index           (bank_dp_index[2]),
    .dp_host_tag        (bank_dp_host_tag[2]),
    .dp_group           (bank_dp_group[2]),
    .dp_exclusive       (bank_dp_exclusive[2]),
    .hd_valid           (bank_hd_valid[2]),
    .hd_index           (bank_hd_index[2]),
    .mr_valid           (mr_valid[2]),
    .mr_opcode          (mr_opcode[2]),
    .mr_meta            (mr_meta[2]),
    .mr_addr            (mr_addr[2]),
    .mr_index           (mr_index[2]),
    .mr_credit          (bank_mr_credit[2]),
    .br_valid           (br_valid[2]),
    .br_opcode          (br_opcode[2]),
    .br_tag             (br_tag[2]),
    .br_credit          (bank_br_credit[2]),
    .sj_valid           (bank_sj_valid[2]),
    .sj_slot            (bank_sj_slot[2]),
    .sj_kind            (bank_sj_kind[2]),
    .sj_opcode          (bank_sj_opcode[2]),
    .sj_tag             (bank_sj_tag[2]),
    .sj_addr            (bank_sj_addr[2]),
    .sj_targets         (bank_sj_targets[2]),
    .cu_valid           (bank_cu_valid[2]),
    .cu_slot            (bank_cu_slot[2]),
    .cu_state           (bank_cu_state[2]),
    .cu_presence        (bank_cu_presence[2]),
    .cmd_flush          (bank_cmd_flush[2]),
    .cmd_inject         (bank_cmd_inject[2]),
    .cmd_inject_set     (bank_cmd_inject_set[2]),
    .cmd_inject_way     (bank_cmd_inject_way[2]),
    .cmd_inject_double  (bank_cmd_inject_double[2]),
    .st_ops             (bank_st_ops[2]),
    .st_ecc_corrected   (bank_st_ecc_corrected[2]),
    .st_ecc_uncorrected (bank_st_ecc_uncorrected[2]),
    .st_ecc_event       (bank_st_ecc_event[2]),
    .st_ecc_double      (bank_st_ecc_double[2]),
    .st_ecc_set         (bank_st_ecc_set[2]),
    .st_ecc_way         (bank_st_ecc_way[2]),
    .st_busy            (bank_st_busy[2]),
    .st_dir_empty       (bank_st_dir_empty[2]),
    .st_init_done       (bank_st_init_done[2]),
    .st_flush_busy      (bank_st_flush_busy[2])
  );

  // BANK 3
  ilex_bank u_bank3 (
    .clk                (clk),
    .rst_n              (part_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24]),
    .hq_valid           (bank_hq_valid[3]),
    .hq_opcode          (bank_hq_opcode[3]),
    .hq_addr            (bank_hq_addr[3]),
    .hq_host_tag        (bank_hq_host_tag[3]),
    .hq_group           (bank_hq_group[3]),
    .hq_credit          (bank_hq_credit[3]),
    .bq_valid           (bank_bq_valid[3]),
    .bq_opcode          (bank_bq_opcode[3]),
    .bq_addr            (bank_bq_addr[3]),
    .bq_tag             (bank_bq_tag[3]),
    .bq_credit          (bank_bq_credit[3]),
    .nd_valid           (bank_nd_valid[3]),
    .nd_opcode          (bank_nd_opcode[3]),
    .nd_index           (bank_nd_index[3]),
    .dr_valid           (bank_dr_valid[3]),
    .dr_index           (bank_dr_index[3]),
    .dp_valid           (bank_dp_valid[3]),
    .dp_index           (bank_dp_index[3]),
    .dp_host_tag        (bank_dp_host_tag[3]),
    .dp_group           (bank_dp_group[3]),
    .dp_exclusive       (bank_dp_exclusive[3]),
    .hd_valid           (bank_hd_valid[3]),
    .hd_index           (bank_hd_index[3]),
    .mr_valid           (mr_valid[3]),
    .mr_opcode          (mr_opcode[3]),
    .mr_meta            (mr_meta[3]),
    .mr_addr            (mr_addr[3]),
    .mr_index           (mr_index[3]),
    .mr_credit          (bank_mr_credit[3]),
    .br_valid           (br_valid[3]),
    .br_opcode          (br_opcode[3]),
    .br_tag             (br_tag[3]),
    .br_credit          (bank_br_credit[3]),
    .sj_valid           (bank_sj_valid[3]),
    .sj_slot            (bank_sj_slot[3]),
    .sj_kind            (bank_sj_kind[3]),
    .sj_opcode          (bank_sj_opcode[3]),
    .sj_tag             (bank_sj_tag[3]),
    .sj_addr            (bank_sj_addr[3]),
    .sj_targets         (bank_sj_targets[3]),
    .cu_valid           (bank_cu_valid[3]),
    .cu_slot            (bank_cu_slot[3]),
    .cu_state           (bank_cu_state[3]),
    .cu_presence        (bank_cu_presence[3]),
    .cmd_flush          (bank_cmd_flush[3]),
    .cmd_inject         (bank_cmd_inject[3]),
    .cmd_inject_set     (bank_cmd_inject_set[3]),
    .cmd_inject_way     (bank_cmd_inject_way[3]),
    .cmd_inject_double  (bank_cmd_inject_double[3]),
    .st_ops             (bank_st_ops[3]),
    .st_ecc_corrected   (bank_st_ecc_corrected[3]),
    .st_ecc_uncorrected (bank_st_ecc_uncorrected[3]),
    .st_ecc_event       (bank_st_ecc_event[3]),
    .st_ecc_double      (bank_st_ecc_double[3]),
    .st_ecc_set         (bank_st_ecc_set[3]),
    .st_ecc_way         (bank_st_ecc_way[3]),
    .st_busy            (bank_st_busy[3]),
    .st_dir_empty       (bank_st_dir_empty[3]),
    .st_init_done       (bank_st_init_done[3]),
    .st_flush_busy      (bank_st_flush_busy[3])
  );

  // SNOOP ENGINE
  // The engine holds the snp_req_ and snp_rsp_ port flops itself, at its east edge.
  ilex_snoop u_snoop (
    .clk            (clk),
    .rst_n          (part_rst_n[4]),
    .dir_ready      (core_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in[38:32]),
    .scan_out       (scan_out[38:32]),
    .sj_valid       (snoop_sj_valid),
    .sj_slot        (snoop_sj_slot),
    .sj_kind        (snoop_sj_kind),
    .sj_opcode      (snoop_sj_opcode),
    .sj_tag         (snoop_sj_tag),
    .sj_addr        (snoop_sj_addr),
    .sj_targets     (snoop_sj_targets),
    .snp_req_valid  (snp_req_valid),
    .snp_req_ready  (snp_req_ready),
    .snp_req_addr   (snp_req_addr),
    .snp_req_target (snp_req_target),
    .snp_req_opcode (snp_req_opcode),
    .snp_req_id     (snp_req_id),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_ready  (snp_rsp_ready),
    .snp_rsp_id     (snp_rsp_id),
    .snp_rsp_group  (snp_rsp_group),
    .snp_rsp_dirty  (snp_rsp_dirty),
    .snp_rsp_data   (snp_rsp_data),
    .wb_valid       (snoop_wb_valid),
    .wb_id          (snoop_wb_id),
    .wb_addr        (snoop_wb_addr),
    .wb_data        (snoop_wb_data),
    .wb_credit      (snoop_wb_credit),
    .wc_valid       (snoop_wc_valid),
    .wc_id          (snoop_wc_id),
    .er_valid       (er_valid),
    .er_opcode      (er_opcode),
    .er_tag         (er_tag),
    .er_credit      (snoop_er_credit),
    .cu_valid       (snoop_cu_valid),
    .cu_bank        (snoop_cu_bank),
    .cu_slot        (snoop_cu_slot),
    .cu_state       (snoop_cu_state),
    .cu_presence    (snoop_cu_presence),
    .st_busy        (snoop_st_busy)
  );

endmodule
