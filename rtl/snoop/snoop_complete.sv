// Ends finished jobs with a completion update, and with a BIRsp for a BISnp job.
module snoop_complete
  import ilex_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // TABLE
  input  logic [JOBS-1:0]                   done_pending,
  input  logic [JOBS-1:0]                   evict,
  output logic [JOBS-1:0]                   done_grant,
  output logic [JOBS-1:0]                   done_select,
  input  logic [1:0]                        done_opcode,
  input  logic [BISNP_TAG_W-1:0]            done_tag,
  input  logic [GROUPS-1:0]                 done_presence,

  // BIRSP CHANNEL
  output logic                              er_valid,
  output logic [1:0]                        er_opcode,
  output logic [BISNP_TAG_W-1:0]            er_tag,
  input  logic                              er_credit,

  // COMPLETION UPDATE
  output logic                              cu_valid,
  output logic [BANK_W-1:0]                 cu_bank,
  output logic [SLOT_W-1:0]                 cu_slot,
  output logic [STATE_W-1:0]                cu_state,
  output logic [GROUPS-1:0]                 cu_presence
);

  localparam int CREDITS = 4;

  logic [2:0]         credits;
  logic               credit_return;
  logic               birsp_ok;
  logic               held_valid;     // job chosen, fields read in this cycle
  logic               held_bisnp;
  logic               bisnp_turn;     // BISnps go first on the next tie
  logic               bisnp_ready;
  logic               evict_ready;
  logic               take_bisnp;
  logic [JOBS-1:0]    bisnp_grant;
  logic               bisnp_valid;
  logic [JOBS-1:0]    evict_grant;
  logic               evict_valid;
  logic [JOB_W-1:0]   done_id;
  logic               out_gclk;
  logic [1:0]         birsp_opcode;
  logic [STATE_W-1:0] final_state;

  // CREDITS
  // The BISnp read in this cycle takes its credit at the end of the cycle, so another is chosen only while more
  // credits remain. A returned credit counts from the cycle after its pulse.
  assign birsp_ok = (credits + 3'(credit_return) > {2'b00, held_bisnp});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= 3'(CREDITS);
    end else begin
      credit_return <= er_credit;
      credits       <= credits + 3'(credit_return) - 3'(held_bisnp);
    end
  end

  // CHOICE
  // BISnps and evictions have a round-robin each, so the credit check acts on the BISnp choice after it is made
  // and stays off the 64-way path. The two take turns when both have a job.
  assign bisnp_ready = birsp_ok & (|(done_pending & ~evict));
  assign evict_ready = |(done_pending & evict);
  assign take_bisnp  = bisnp_ready & (bisnp_turn | ~evict_ready);

  snoop_arbiter u_bisnp_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (done_pending & ~evict),
    .enable      (take_bisnp),
    .grant       (bisnp_grant),
    .grant_valid (bisnp_valid),
    .grant_id    ()
  );

  snoop_arbiter u_evict_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (done_pending & evict),
    .enable      (~take_bisnp),
    .grant       (evict_grant),
    .grant_valid (evict_valid),
    .grant_id    ()
  );

  assign done_grant = bisnp_grant | evict_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_bisnp <= 1'b0;
      bisnp_turn <= 1'b0;
    end else begin
      held_valid <= bisnp_valid | evict_valid;
      held_bisnp <= bisnp_valid;
      if (bisnp_valid | evict_valid) begin
        bisnp_turn <= ~bisnp_valid;
      end
    end
  end

  // The grant is held one-hot, so the table read needs no decode. It is zero whenever nothing was chosen.
  always_ff @(posedge clk) begin
    done_select <= done_grant;
  end

  always_comb begin
    done_id = '0;
    for (int j = 0; j < JOBS; j++) begin
      done_id = done_id | (done_select[j] ? JOB_W'(j) : '0);
    end
  end

  // OUTCOME
  always_comb begin
    case (done_opcode)
      SNP_CUR: begin
        birsp_opcode = BIRSP_E;
        final_state  = DIR_A;
      end
      SNP_DATA: begin
        birsp_opcode = BIRSP_S;
        final_state  = DIR_S;
      end
      default: begin
        birsp_opcode = BIRSP_I;
        final_state  = DIR_I;
      end
    endcase
  end

  // OUTPUT FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      er_valid <= 1'b0;
      cu_valid <= 1'b0;
    end else begin
      er_valid <= held_bisnp;
      cu_valid <= held_valid;
    end
  end

  ilex_clock_gate u_gate (
    .clk     (clk),
    .en      (held_valid),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    er_opcode   <= birsp_opcode;
    er_tag      <= done_tag;
    cu_bank     <= done_id[JOB_W-1 -: BANK_W];
    cu_slot     <= done_id[SLOT_W-1:0];
    cu_state    <= final_state;
    cu_presence <= done_presence;
  end

endmodule
