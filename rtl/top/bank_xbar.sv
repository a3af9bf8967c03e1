// Strip repeaters between the top's units and the partitions, with snoop jobs and completion updates routed.
module bank_xbar
  import ilex_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // READS AND BISNPS FROM THE PORTS
  input  logic [BANKS-1:0]                       hq_valid,
  input  logic [BANKS-1:0]                       hq_opcode,
  input  logic [BANKS-1:0][LINE_ADDR_W-1:0]      hq_addr,
  input  logic [BANKS-1:0][HOST_TAG_W-1:0]       hq_host_tag,
  input  logic [BANKS-1:0][GROUP_W-1:0]          hq_group,
  output logic [BANKS-1:0]                       hq_credit,
  input  logic [BANKS-1:0]                       bq_valid,
  input  logic [BANKS-1:0][1:0]                  bq_opcode,
  input  logic [BANKS-1:0][LINE_ADDR_W-1:0]      bq_addr,
  input  logic [BANKS-1:0][BISNP_TAG_W-1:0]      bq_tag,
  output logic [BANKS-1:0]                       bq_credit,

  // NDR, DRS AND RESPONSES FROM THE PORTS
  input  logic [BANKS-1:0]                       nd_valid,
  input  logic [1:0]                             nd_opcode,
  input  logic [INDEX_W-1:0]                     nd_index,
  input  logic [BANKS-1:0]                       dr_valid,
  input  logic [INDEX_W-1:0]                     dr_index,
  input  logic [BANKS-1:0]                       hd_valid,
  input  logic [INDEX_W-1:0]                     hd_index,
  output logic [BANKS-1:0]                       dp_valid,
  output logic [BANKS-1:0][INDEX_W-1:0]          dp_index,
  output logic [BANKS-1:0][HOST_TAG_W-1:0]       dp_host_tag,
  output logic [BANKS-1:0][GROUP_W-1:0]          dp_group,
  output logic [BANKS-1:0]                       dp_exclusive,

  // CREDITS FROM THE CXL.MEM ARBITERS
  input  logic [BANKS-1:0]                       mr_credit,
  input  logic [BANKS-1:0]                       br_credit,
  input  logic                                   er_credit,
  input  logic                                   wb_credit,
  input  logic                                   wc_valid,
  input  logic [JOB_W-1:0]                       wc_id,
  output logic                                   wb_valid,
  output logic [JOB_W-1:0]                       wb_id,
  output logic [LINE_ADDR_W-1:0]                 wb_addr,
  output logic [DATA_W-1:0]                      wb_data,

  // COMMANDS AND STATUS
  input  logic                                   cmd_flush,
  input  logic                                   cmd_inject,
  input  logic [BANK_W-1:0]                      cmd_inject_bank,
  input  logic [SET_W-1:0]                       cmd_inject_set,
  input  logic [WAY_W-1:0]                       cmd_inject_way,
  input  logic                                   cmd_inject_double,
  output logic [BANKS-1:0][31:0]                 st_ops,
  output logic [BANKS-1:0][15:0]                 st_ecc_corrected,
  output logic [BANKS-1:0][15:0]                 st_ecc_uncorrected,
  output logic [BANKS-1:0]                       st_ecc_event,
  output logic [BANKS-1:0]                       st_ecc_double,
  output logic [BANKS-1:0][SET_W-1:0]            st_ecc_set,
  output logic [BANKS-1:0][WAY_W-1:0]            st_ecc_way,
  output logic [BANKS-1:0]                       st_busy,
  output logic [BANKS-1:0]                       st_dir_empty,
  output logic [BANKS-1:0]                       st_init_done,
  output logic [BANKS-1:0]                       st_flush_busy,
  output logic                                   st_snoop_busy,

  // BANK SIDE
  output logic [BANKS-1:0]                       bank_hq_valid,
  output logic [BANKS-1:0]                       bank_hq_opcode,
  output logic [BANKS-1:0][LINE_ADDR_W-1:0]      bank_hq_addr,
  output logic [BANKS-1:0][HOST_TAG_W-1:0]       bank_hq_host_tag,
  output logic [BANKS-1:0][GROUP_W-1:0]          bank_hq_group,
  input  logic [BANKS-1:0]                       bank_hq_credit,
  output logic [BANKS-1:0]                       bank_bq_valid,
  output logic [BANKS-1:0][1:0]                  bank_bq_opcode,
  output logic [BANKS-1:0][LINE_ADDR_W-1:0]      bank_bq_addr,
  output logic [BANKS-1:0][BISNP_TAG_W-1:0]      bank_bq_tag,
  input  logic [BANKS-1:0]                       bank_bq_credit,
  output logic [BANKS-1:0]                       bank_nd_valid,
  output logic [BANKS-1:0][1:0]                  bank_nd_opcode,
  output logic [BANKS-1:0][INDEX_W-1:0]          bank_nd_index,
  output logic [BANKS-1:0]                       bank_dr_valid,
  output logic [BANKS-1:0][INDEX_W-1:0]          bank_dr_index,
  input  logic [BANKS-1:0]                       bank_dp_valid,
  input  logic [BANKS-1:0][INDEX_W-1:0]          bank_dp_index,
  input  logic [BANKS-1:0][HOST_TAG_W-1:0]       bank_dp_host_tag,
  input  logic [BANKS-1:0][GROUP_W-1:0]          bank_dp_group,
  input  logic [BANKS-1:0]                       bank_dp_exclusive,
  output logic [BANKS-1:0]                       bank_hd_valid,
  output logic [BANKS-1:0][INDEX_W-1:0]          bank_hd_index,
  output logic [BANKS-1:0]                       bank_mr_credit,
  output logic [BANKS-1:0]                       bank_br_credit,
  input  logic [BANKS-1:0]                       bank_sj_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0]           bank_sj_slot,
  input  logic [BANKS-1:0]                       bank_sj_kind,
  input  logic [BANKS-1:0][1:0]                  bank_sj_opcode,
  input  logic [BANKS-1:0][BISNP_TAG_W-1:0]      bank_sj_tag,
  input  logic [BANKS-1:0][LINE_ADDR_W-1:2]      bank_sj_addr,
  input  logic [BANKS-1:0][GROUPS-1:0]           bank_sj_targets,
  output logic [BANKS-1:0]                       bank_cu_valid,
  output logic [BANKS-1:0][SLOT_W-1:0]           bank_cu_slot,
  output logic [BANKS-1:0][STATE_W-1:0]          bank_cu_state,
  output logic [BANKS-1:0][GROUPS-1:0]           bank_cu_presence,
  output logic [BANKS-1:0]                       bank_cmd_flush,
  output logic [BANKS-1:0]                       bank_cmd_inject,
  output logic [BANKS-1:0][SET_W-1:0]            bank_cmd_inject_set,
  output logic [BANKS-1:0][WAY_W-1:0]            bank_cmd_inject_way,
  output logic [BANKS-1:0]                       bank_cmd_inject_double,
  input  logic [BANKS-1:0][31:0]                 bank_st_ops,
  input  logic [BANKS-1:0][15:0]                 bank_st_ecc_corrected,
  input  logic [BANKS-1:0][15:0]                 bank_st_ecc_uncorrected,
  input  logic [BANKS-1:0]                       bank_st_ecc_event,
  input  logic [BANKS-1:0]                       bank_st_ecc_double,
  input  logic [BANKS-1:0][SET_W-1:0]            bank_st_ecc_set,
  input  logic [BANKS-1:0][WAY_W-1:0]            bank_st_ecc_way,
  input  logic [BANKS-1:0]                       bank_st_busy,
  input  logic [BANKS-1:0]                       bank_st_dir_empty,
  input  logic [BANKS-1:0]                       bank_st_init_done,
  input  logic [BANKS-1:0]                       bank_st_flush_busy,

  // SNOOP ENGINE SIDE
  output logic [BANKS-1:0]                       snoop_sj_valid,
  output logic [BANKS*SLOT_W-1:0]                snoop_sj_slot,
  output logic [BANKS-1:0]                       snoop_sj_kind,
  output logic [BANKS*2-1:0]                     snoop_sj_opcode,
  output logic [BANKS*BISNP_TAG_W-1:0]           snoop_sj_tag,
  output logic [BANKS*LINE_ADDR_W-1:0]           snoop_sj_addr,
  output logic [BANKS*GROUPS-1:0]                snoop_sj_targets,
  input  logic                                   snoop_cu_valid,
  input  logic [BANK_W-1:0]                      snoop_cu_bank,
  input  logic [SLOT_W-1:0]                      snoop_cu_slot,
  input  logic [STATE_W-1:0]                     snoop_cu_state,
  input  logic [GROUPS-1:0]                      snoop_cu_presence,
  input  logic                                   snoop_wb_valid,
  input  logic [JOB_W-1:0]                       snoop_wb_id,
  input  logic [LINE_ADDR_W-1:0]                 snoop_wb_addr,
  input  logic [DATA_W-1:0]                      snoop_wb_data,
  output logic                                   snoop_wb_credit,
  output logic                                   snoop_er_credit,
  output logic                                   snoop_wc_valid,
  output logic [JOB_W-1:0]                       snoop_wc_id,
  input  logic                                   snoop_st_busy,

  output logic                                   busy
);

  localparam int HQ_W  = 1 + LINE_ADDR_W + HOST_TAG_W + GROUP_W;
  localparam int BQ_W  = 2 + LINE_ADDR_W + BISNP_TAG_W;
  localparam int DP_W  = INDEX_W + HOST_TAG_W + GROUP_W + 1;
  localparam int SJ_W  = SLOT_W + 1 + 2 + BISNP_TAG_W + LINE_ADDR_W + GROUPS;
  localparam int CU_W  = SLOT_W + STATE_W + GROUPS;
  localparam int WB_W  = JOB_W + LINE_ADDR_W + DATA_W;

  logic [BANKS-1:0] channel_busy;
  logic             wb_credit_q;
  logic             er_credit_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LINE_ADDR_W-1:0] job_addr;
    logic [SJ_W-1:0]        job_word;

    // READS IN
    strip_repeater #(
      .W (HQ_W)
    ) u_hq (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (hq_valid[b]),
      .in_data   ({hq_opcode[b], hq_addr[b], hq_host_tag[b], hq_group[b]}),
      .out_valid (bank_hq_valid[b]),
      .out_data  ({bank_hq_opcode[b], bank_hq_addr[b], bank_hq_host_tag[b], bank_hq_group[b]})
    );

    // BISNPS IN
    strip_repeater #(
      .W (BQ_W)
    ) u_bq (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (bq_valid[b]),
      .in_data   ({bq_opcode[b], bq_addr[b], bq_tag[b]}),
      .out_valid (bank_bq_valid[b]),
      .out_data  ({bank_bq_opcode[b], bank_bq_addr[b], bank_bq_tag[b]})
    );

    // NDR IN
    strip_repeater #(
      .W (2 + INDEX_W)
    ) u_nd (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (nd_valid[b]),
      .in_data   ({nd_opcode, nd_index}),
      .out_valid (bank_nd_valid[b]),
      .out_data  ({bank_nd_opcode[b], bank_nd_index[b]})
    );

    // DRS ARRIVAL IN
    strip_repeater #(
      .W (INDEX_W)
    ) u_dr (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (dr_valid[b]),
      .in_data   (dr_index),
      .out_valid (bank_dr_valid[b]),
      .out_data  (bank_dr_index[b])
    );

    // RESPONSE SENT IN
    strip_repeater #(
      .W (INDEX_W)
    ) u_hd (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (hd_valid[b]),
      .in_data   (hd_index),
      .out_valid (bank_hd_valid[b]),
      .out_data  (bank_hd_index[b])
    );

    // PAYLOAD OUT
    strip_repeater #(
      .W (DP_W)
    ) u_dp (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (bank_dp_valid[b]),
      .in_data   ({bank_dp_index[b], bank_dp_host_tag[b], bank_dp_group[b], bank_dp_exclusive[b]}),
      .out_valid (dp_valid[b]),
      .out_data  ({dp_index[b], dp_host_tag[b], dp_group[b], dp_exclusive[b]})
    );

    // SNOOP JOB OUT
    // The bank drops address bits 1 and 0, which its own number and the hash give back.
    assign job_addr = {bank_sj_addr[b],
                       BANK_W'(b) ^ bank_sj_addr[b][11:10] ^ bank_sj_addr[b][21:20] ^ bank_sj_addr[b][31:30]};

    strip_repeater #(
      .W (SJ_W)
    ) u_sj (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (bank_sj_valid[b]),
      .in_data   ({bank_sj_slot[b], bank_sj_kind[b], bank_sj_opcode[b], bank_sj_tag[b], job_addr,
                   bank_sj_targets[b]}),
      .out_valid (snoop_sj_valid[b]),
      .out_data  (job_word)
    );

    assign {snoop_sj_slot[b*SLOT_W +: SLOT_W], snoop_sj_kind[b], snoop_sj_opcode[b*2 +: 2],
            snoop_sj_tag[b*BISNP_TAG_W +: BISNP_TAG_W], snoop_sj_addr[b*LINE_ADDR_W +: LINE_ADDR_W],
            snoop_sj_targets[b*GROUPS +: GROUPS]} = job_word;

    // COMPLETION UPDATE IN
    strip_repeater #(
      .W (CU_W)
    ) u_cu (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (snoop_cu_valid && snoop_cu_bank == BANK_W'(b)),
      .in_data   ({snoop_cu_slot, snoop_cu_state, snoop_cu_presence}),
      .out_valid (bank_cu_valid[b]),
      .out_data  ({bank_cu_slot[b], bank_cu_state[b], bank_cu_presence[b]})
    );

    // CREDITS AND COMMANDS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hq_credit[b]       <= 1'b0;
        bq_credit[b]       <= 1'b0;
        bank_mr_credit[b]  <= 1'b0;
        bank_br_credit[b]  <= 1'b0;
        bank_cmd_flush[b]  <= 1'b0;
        bank_cmd_inject[b] <= 1'b0;
      end else begin
        hq_credit[b]       <= bank_hq_credit[b];
        bq_credit[b]       <= bank_bq_credit[b];
        bank_mr_credit[b]  <= mr_credit[b];
        bank_br_credit[b]  <= br_credit[b];
        bank_cmd_flush[b]  <= cmd_flush;
        bank_cmd_inject[b] <= cmd_inject && cmd_inject_bank == BANK_W'(b);
      end
    end

    always_ff @(posedge clk) begin
      bank_cmd_inject_set[b]    <= cmd_inject_set;
      bank_cmd_inject_way[b]    <= cmd_inject_way;
      bank_cmd_inject_double[b] <= cmd_inject_double;
    end

    // STATUS OUT
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        st_ecc_event[b]  <= 1'b0;
        st_busy[b]       <= 1'b0;
        st_dir_empty[b]  <= 1'b0;
        st_init_done[b]  <= 1'b0;
        st_flush_busy[b] <= 1'b0;
      end else begin
        st_ecc_event[b]  <= bank_st_ecc_event[b];
        st_busy[b]       <= bank_st_busy[b];
        st_dir_empty[b]  <= bank_st_dir_empty[b];
        st_init_done[b]  <= bank_st_init_done[b];
        st_flush_busy[b] <= bank_st_flush_busy[b];
      end
    end

    always_ff @(posedge clk) begin
      st_ops[b]             <= bank_st_ops[b];
      st_ecc_corrected[b]   <= bank_st_ecc_corrected[b];
      st_ecc_uncorrected[b] <= bank_st_ecc_uncorrected[b];
      st_ecc_double[b]      <= bank_st_ecc_double[b];
      st_ecc_set[b]         <= bank_st_ecc_set[b];
      st_ecc_way[b]         <= bank_st_ecc_way[b];
    end

    assign channel_busy[b] = bank_hq_valid[b] | bank_bq_valid[b] | bank_nd_valid[b] | bank_dr_valid[b]
                           | bank_hd_valid[b] | dp_valid[b] | snoop_sj_valid[b] | bank_cu_valid[b];
  end

  // SNOOP ENGINE CHANNELS
  strip_repeater #(
    .W (WB_W)
  ) u_wb (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (snoop_wb_valid),
    .in_data   ({snoop_wb_id, snoop_wb_addr, snoop_wb_data}),
    .out_valid (wb_valid),
    .out_data  ({wb_id, wb_addr, wb_data})
  );

  strip_repeater #(
    .W (JOB_W)
  ) u_wc (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (wc_valid),
    .in_data   (wc_id),
    .out_valid (snoop_wc_valid),
    .out_data  (snoop_wc_id)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_credit_q   <= 1'b0;
      er_credit_q   <= 1'b0;
      st_snoop_busy <= 1'b0;
    end else begin
      wb_credit_q   <= wb_credit;
      er_credit_q   <= er_credit;
      st_snoop_busy <= snoop_st_busy;
    end
  end

  assign snoop_wb_credit = wb_credit_q;
  assign snoop_er_credit = er_credit_q;

  assign busy = (|channel_busy) | wb_valid | snoop_wc_valid;

endmodule
