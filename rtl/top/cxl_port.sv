// CXL.mem ports on the west edge: BISnp and NDR toward the banks, and the M2S Req, BIRsp and RwD arbiters.
module cxl_port
  import ilex_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  accept_en,

  // S2M BISNP PINS
  input  logic                                  s2m_bisnp_valid,
  output logic                                  s2m_bisnp_ready,
  input  logic [1:0]                            s2m_bisnp_opcode,
  input  logic [LINE_ADDR_W-1:0]                s2m_bisnp_addr,
  input  logic [BISNP_TAG_W-1:0]                s2m_bisnp_tag,

  // S2M NDR PINS
  input  logic                                  s2m_ndr_valid,
  output logic                                  s2m_ndr_ready,
  input  logic [1:0]                            s2m_ndr_opcode,
  input  logic [MEM_TAG_W-1:0]                  s2m_ndr_tag,

  // M2S REQ PINS
  output logic                                  m2s_req_valid,
  input  logic                                  m2s_req_ready,
  output logic                                  m2s_req_opcode,
  output logic                                  m2s_req_meta,
  output logic [LINE_ADDR_W-1:0]                m2s_req_addr,
  output logic [MEM_TAG_W-1:0]                  m2s_req_tag,

  // M2S BIRSP PINS
  output logic                                  m2s_birsp_valid,
  input  logic                                  m2s_birsp_ready,
  output logic [1:0]                            m2s_birsp_opcode,
  output logic [BISNP_TAG_W-1:0]                m2s_birsp_tag,

  // M2S RWD PINS
  output logic                                  m2s_rwd_valid,
  input  logic                                  m2s_rwd_ready,
  output logic [LINE_ADDR_W-1:0]                m2s_rwd_addr,
  output logic [JOB_W-1:0]                      m2s_rwd_tag,
  output logic [DATA_W-1:0]                     m2s_rwd_data,

  // BISNPS TOWARD THE BANKS
  output logic [BANKS-1:0]                      bq_valid,
  output logic [BANKS-1:0][1:0]                 bq_opcode,
  output logic [BANKS-1:0][LINE_ADDR_W-1:0]     bq_addr,
  output logic [BANKS-1:0][BISNP_TAG_W-1:0]     bq_tag,
  input  logic [BANKS-1:0]                      bq_credit,

  // NDR TOWARD THE BANKS AND THE ENGINE
  output logic [BANKS-1:0]                      nd_valid,
  output logic [1:0]                            nd_opcode,
  output logic [INDEX_W-1:0]                    nd_index,
  output logic                                  wc_valid,
  output logic [JOB_W-1:0]                      wc_id,

  // M2S REQ FROM THE BANKS
  input  logic [BANKS-1:0]                      mr_valid,
  input  logic [BANKS-1:0]                      mr_opcode,
  input  logic [BANKS-1:0]                      mr_meta,
  input  logic [BANKS-1:0][LINE_ADDR_W-1:0]     mr_addr,
  input  logic [BANKS-1:0][INDEX_W-1:0]         mr_index,
  output logic [BANKS-1:0]                      mr_credit,

  // BIRSP FROM THE BANKS AND THE ENGINE
  input  logic [BANKS-1:0]                      br_valid,
  input  logic [BANKS-1:0][1:0]                 br_opcode,
  input  logic [BANKS-1:0][BISNP_TAG_W-1:0]     br_tag,
  output logic [BANKS-1:0]                      br_credit,
  input  logic                                  er_valid,
  input  logic [1:0]                            er_opcode,
  input  logic [BISNP_TAG_W-1:0]                er_tag,
  output logic                                  er_credit,

  // WRITEBACK FROM THE ENGINE, AFTER ITS REPEATER
  input  logic                                  wb_valid,
  input  logic [JOB_W-1:0]                      wb_id,
  input  logic [LINE_ADDR_W-1:0]                wb_addr,
  input  logic [DATA_W-1:0]                     wb_data,
  output logic                                  wb_credit,

  output logic                                  busy
);

  localparam int SNP_W   = 2 + LINE_ADDR_W + BISNP_TAG_W;
  localparam int MR_W    = 2 + LINE_ADDR_W + INDEX_W;
  localparam int REQ_W   = 2 + LINE_ADDR_W + MEM_TAG_W;
  localparam int RSP_W   = 2 + BISNP_TAG_W;
  localparam int RWD_W   = LINE_ADDR_W + JOB_W + DATA_W;
  localparam int SOURCES = BANKS + 1;
  localparam int TURN_W  = 3;

  logic                       snp_valid;
  logic                       snp_ready;
  logic [SNP_W-1:0]           snp_data;
  logic [BANK_W-1:0]          snp_bank;
  logic [BANKS-1:0]           snp_queue_ready;
  logic [BANKS-1:0]           snp_queue_valid;

  logic                       ndr_ready_q;
  logic                       ndr_valid_q;
  logic [1:0]                 ndr_opcode_q;
  logic [MEM_TAG_W-1:0]       ndr_tag_q;

  logic [BANKS-1:0]           mr_head_valid;
  logic [BANKS-1:0][MR_W-1:0] mr_head;
  logic [BANKS-1:0]           mr_grant;
  logic [BANKS-1:0]           mr_room;
  logic                       req_in_ready;
  logic                       req_take;
  logic [REQ_W-1:0]           req_word;

  logic [SOURCES-1:0]              rsp_head_valid;
  logic [SOURCES-1:0][RSP_W-1:0]   rsp_head;
  logic [SOURCES-1:0][RSP_W-1:0]   rsp_in;
  logic [SOURCES-1:0]              rsp_in_valid;
  logic [SOURCES-1:0]              rsp_grant;
  logic [SOURCES-1:0]              rsp_room;
  logic [SOURCES-1:0]              rsp_eligible;
  logic [SOURCES-1:0]              rsp_pop;
  logic [SOURCES-1:0][TURN_W-1:0]  rsp_pops;        // entries each queue has sent, modulo 8
  logic [SOURCES-1:0][TURN_W-1:0]  rsp_held;        // entries each queue holds
  logic [SOURCES-1:0][TURN_W-1:0]  rsp_turn;
  logic [SOURCES-1:0][SOURCES-1:0][TURN_W-1:0] rsp_head_turn;
  logic                            birsp_in_ready;
  logic                            birsp_take;
  logic [RSP_W-1:0]                birsp_word;

  logic                       rwd_valid;
  logic [RWD_W-1:0]           rwd_word;
  logic                       rwd_in_ready;
  logic                       rwd_done;

  // BISNP PORT AND HASH
  ilex_port_in #(
    .W     (SNP_W),
    .DEPTH (2)
  ) u_bisnp_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept_en (accept_en),
    .in_valid  (s2m_bisnp_valid),
    .in_ready  (s2m_bisnp_ready),
    .in_data   ({s2m_bisnp_opcode, s2m_bisnp_addr, s2m_bisnp_tag}),
    .out_valid (snp_valid),
    .out_ready (snp_ready),
    .out_data  (snp_data)
  );

  // BISnps take no window check, so a window change never hides a tracked line.
  assign snp_bank  = bank_of(snp_data[BISNP_TAG_W +: LINE_ADDR_W]);
  assign snp_ready = snp_queue_ready[snp_bank];

  for (genvar b = 0; b < BANKS; b++) begin : g_bisnp
    logic             head_valid;
    logic [SNP_W-1:0] head_data;
    logic             credit_ok;

    // Sixteen entries, for the same reason as the per-bank read queues.
    strip_queue #(
      .W     (SNP_W),
      .DEPTH (16)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (snp_valid && snp_bank == BANK_W'(b)),
      .in_ready  (snp_queue_ready[b]),
      .in_data   (snp_data),
      .out_valid (head_valid),
      .out_ready (credit_ok),
      .out_data  (head_data)
    );

    strip_credits #(
      .CREDITS (8)
    ) u_credits (
      .clk       (clk),
      .rst_n     (rst_n),
      .spend     (bq_valid[b]),
      .refund    (bq_credit[b]),
      .available (credit_ok)
    );

    assign bq_valid[b] = head_valid & credit_ok;
    assign {bq_opcode[b], bq_addr[b], bq_tag[b]} = head_data;
    assign snp_queue_valid[b] = head_valid;
  end

  // NDR PORT
  // NDR is never held back, so its port needs no FIFO behind the port flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ndr_ready_q <= 1'b0;
      ndr_valid_q <= 1'b0;
    end else begin
      ndr_ready_q <= accept_en;
      ndr_valid_q <= s2m_ndr_valid & ndr_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    ndr_opcode_q <= s2m_ndr_opcode;
    ndr_tag_q    <= s2m_ndr_tag;
  end

  assign s2m_ndr_ready = ndr_ready_q;

  // NDR ROUTE
  for (genvar b = 0; b < BANKS; b++) begin : g_ndr
    assign nd_valid[b] = ndr_valid_q
                       && ndr_opcode_q != NDR_CMP
                       && ndr_tag_q[INDEX_W +: BANK_W] == BANK_W'(b);
  end

  assign nd_opcode = ndr_opcode_q;
  assign nd_index  = ndr_tag_q[INDEX_W-1:0];
  assign wc_valid  = ndr_valid_q & (ndr_opcode_q == NDR_CMP);
  assign wc_id     = ndr_tag_q[JOB_W-1:0];

  // M2S REQ QUEUES
  // The queue entries are the return flops under each bank.
  for (genvar b = 0; b < BANKS; b++) begin : g_req
    strip_queue #(
      .W     (MR_W),
      .DEPTH (4)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (mr_valid[b]),
      .in_ready  (mr_room[b]),
      .in_data   ({mr_opcode[b], mr_meta[b], mr_addr[b], mr_index[b]}),
      .out_valid (mr_head_valid[b]),
      .out_ready (mr_grant[b] & req_in_ready),
      .out_data  (mr_head[b])
    );

    assign mr_credit[b] = mr_head_valid[b] & mr_grant[b] & req_in_ready;
  end

  // M2S REQ ARBITER
  strip_arbiter #(
    .N (BANKS)
  ) u_req_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (mr_head_valid),
    .advance (req_take),
    .grant   (mr_grant)
  );

  assign req_take = (|mr_head_valid) & req_in_ready;

  always_comb begin
    req_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (mr_grant[b]) begin
        req_word = {mr_head[b][MR_W-1 -: 2 + LINE_ADDR_W], BANK_W'(b), mr_head[b][INDEX_W-1:0]};
      end
    end
  end

  ilex_port_out #(
    .W          (REQ_W),
    .SEL_COPIES ((REQ_W + 7) / 8)
  ) u_req_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (|mr_head_valid),
    .in_ready  (req_in_ready),
    .in_data   (req_word),
    .out_valid (m2s_req_valid),
    .out_ready (m2s_req_ready),
    .out_data  ({m2s_req_opcode, m2s_req_meta, m2s_req_addr, m2s_req_tag})
  );

  // BIRSP QUEUES
  // The queue entries are the return flops, and the arbiter reads them in the next cycle.
  for (genvar s = 0; s < BANKS; s++) begin : g_rsp_in
    assign rsp_in_valid[s] = br_valid[s];
    assign rsp_in[s]       = {br_opcode[s], br_tag[s]};
    assign br_credit[s]    = rsp_head_valid[s] & rsp_grant[s] & birsp_in_ready;
  end

  assign rsp_in_valid[BANKS] = er_valid;
  assign rsp_in[BANKS]       = {er_opcode, er_tag};
  assign er_credit           = rsp_head_valid[BANKS] & rsp_grant[BANKS] & birsp_in_ready;

  // BIRSP ORDER
  // A bank's queue and the snoop engine's can both hold BIRsps of one line while m2s_birsp_ready is low. An entry
  // records, for every queue, the count of sent entries at which all that queue's older entries have left, and its
  // head waits until every other queue has reached its count. Same-cycle pushes are of different lines and wait on
  // none of each other, so another queue can pass an entry's count by the one entry pushed beside it, and never by
  // more, because no younger entry leaves ahead of an older one.
  for (genvar s = 0; s < SOURCES; s++) begin : g_rsp_count
    assign rsp_pop[s]  = rsp_grant[s] & birsp_in_ready;
    assign rsp_turn[s] = rsp_pops[s] + rsp_held[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_pops[s] <= '0;
        rsp_held[s] <= '0;
      end else begin
        rsp_pops[s] <= rsp_pops[s] + TURN_W'(rsp_pop[s]);
        rsp_held[s] <= rsp_held[s] + TURN_W'(rsp_in_valid[s]) - TURN_W'(rsp_pop[s]);
      end
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_rsp
    logic [SOURCES-1:0] waits;

    strip_queue #(
      .W     (SOURCES * TURN_W + RSP_W),
      .DEPTH (4)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (rsp_in_valid[s]),
      .in_ready  (rsp_room[s]),
      .in_data   ({rsp_turn, rsp_in[s]}),
      .out_valid (rsp_head_valid[s]),
      .out_ready (rsp_pop[s]),
      .out_data  ({rsp_head_turn[s], rsp_head[s]})
    );

    for (genvar o = 0; o < SOURCES; o++) begin : g_other
      if (o == s) begin : g_self
        assign waits[o] = 1'b0;
      end else begin : g_wait
        logic [TURN_W-1:0] past;

        assign past     = rsp_pops[o] - rsp_head_turn[s][o];
        assign waits[o] = (past[TURN_W-1:1] != '0);
      end
    end

    assign rsp_eligible[s] = rsp_head_valid[s] & ~(|waits);
  end

  // BIRSP ARBITER
  // Round robin among the heads whose older BIRsps have left. The oldest head is always among them.
  strip_arbiter #(
    .N (SOURCES)
  ) u_rsp_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (rsp_eligible),
    .advance (birsp_take),
    .grant   (rsp_grant)
  );

  assign birsp_take = (|rsp_head_valid) & birsp_in_ready;

  always_comb begin
    birsp_word = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (rsp_grant[s]) begin
        birsp_word = rsp_head[s];
      end
    end
  end

  ilex_port_out #(
    .W          (RSP_W),
    .SEL_COPIES (1)
  ) u_birsp_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (|rsp_head_valid),
    .in_ready  (birsp_in_ready),
    .in_data   (birsp_word),
    .out_valid (m2s_birsp_valid),
    .out_ready (m2s_birsp_ready),
    .out_data  ({m2s_birsp_opcode, m2s_birsp_tag})
  );

  // RWD PIPELINE
  // The halfway flop needs no back-pressure, because the engine holds one credit per port entry.
  strip_repeater #(
    .W (RWD_W)
  ) u_rwd_halfway (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (wb_valid),
    .in_data   ({wb_addr, wb_id, wb_data}),
    .out_valid (rwd_valid),
    .out_data  (rwd_word)
  );

  ilex_port_out #(
    .W          (RWD_W),
    .SEL_COPIES ((RWD_W + 7) / 8)
  ) u_rwd_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rwd_valid),
    .in_ready  (rwd_in_ready),
    .in_data   (rwd_word),
    .out_valid (m2s_rwd_valid),
    .out_ready (m2s_rwd_ready),
    .out_data  ({m2s_rwd_addr, m2s_rwd_tag, m2s_rwd_data})
  );

  // The credit goes back on the pin handshake, registered like the port's own valid flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rwd_done <= 1'b0;
    end else begin
      rwd_done <= m2s_rwd_valid & m2s_rwd_ready;
    end
  end

  assign wb_credit = rwd_done;

  assign busy = snp_valid
              | ndr_valid_q
              | (|snp_queue_valid)
              | (|mr_head_valid)
              | (|rsp_head_valid)
              | rwd_valid
              | m2s_req_valid
              | m2s_birsp_valid
              | m2s_rwd_valid;

  // CHECK ENABLE
  // From a random start the port runs for a few cycles before the synchronized reset reaches it, so the checks
  // wait for the first reset. The flag feeds only the assertions and leaves no cell after synthesis.
  bit reset_seen;
  logic checks_on;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_on = rst_n & reset_seen;

  // CREDIT CHECKS
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_on) mr_valid[b] |-> mr_room[b]);
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_rsp_check
    assert property (@(posedge clk) disable iff (!checks_on) rsp_in_valid[s] |-> rsp_room[s]);
  end

  assert property (@(posedge clk) disable iff (!checks_on) (|rsp_head_valid) |-> (|rsp_eligible));

  assert property (@(posedge clk) disable iff (!checks_on) rwd_valid |-> rwd_in_ready);

endmodule
