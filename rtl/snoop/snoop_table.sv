// The 64 snoop jobs: job port flops, stored fields, the phase of each job and its read ports.
module snoop_table
  import ilex_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // JOB PORTS, ONE A BANK
  input  logic [BANKS-1:0]                  sj_valid,
  input  logic [BANKS*SLOT_W-1:0]           sj_slot,
  input  logic [BANKS-1:0]                  sj_kind,
  input  logic [BANKS*2-1:0]                sj_opcode,
  input  logic [BANKS*BISNP_TAG_W-1:0]      sj_tag,
  input  logic [BANKS*LINE_ADDR_W-1:0]      sj_addr,
  input  logic [BANKS*GROUPS-1:0]           sj_targets,

  // ALLOCATION, TO THE RESPONSE COLLECTION
  output logic [JOBS-1:0]                   alloc,
  output logic [BANKS*GROUPS-1:0]           alloc_targets,

  // PHASE EVENTS
  input  logic [JOBS-1:0]                   issue_grant,
  input  logic [JOBS-1:0]                   dirty_done,
  input  logic [JOBS-1:0]                   clean_done,
  input  logic [JOBS-1:0]                   wb_grant,
  input  logic                              cmp_valid,
  input  logic [JOB_W-1:0]                  cmp_id,
  input  logic [JOBS-1:0]                   done_grant,

  // REQUESTS
  output logic [JOBS-1:0]                   issue_pending,
  output logic [JOBS-1:0]                   collecting,
  output logic [JOBS-1:0]                   wb_pending,
  output logic [JOBS-1:0]                   done_pending,
  output logic [JOBS-1:0]                   evict,

  // READ PORTS
  input  logic [JOB_W-1:0]                  issue_id,
  output logic [LINE_ADDR_W-1:0]            issue_addr,
  output logic [GROUPS-1:0]                 issue_targets,
  output logic [1:0]                        issue_opcode,
  input  logic [JOB_W-1:0]                  wb_id,
  output logic [LINE_ADDR_W-1:0]            wb_addr,
  input  logic [JOBS-1:0]                   done_select,
  output logic [1:0]                        done_opcode,
  output logic [BISNP_TAG_W-1:0]            done_tag,
  output logic [GROUPS-1:0]                 done_presence,

  output logic                              st_busy
);

  // Snoop opcode for a job. BISnp codes map one to one, and an eviction always invalidates.
  function automatic logic [1:0] snoop_opcode(input logic kind, input logic [1:0] opcode);
    logic [1:0] result;
    if (kind == JOB_EVICT) begin
      result = SNP_INV;
    end else begin
      case (opcode)
        BISNP_CUR:  result = SNP_CUR;
        BISNP_DATA: result = SNP_DATA;
        default:    result = SNP_INV;
      endcase
    end
    return result;
  endfunction

  logic [BANKS-1:0]       in_valid;
  logic [SLOT_W-1:0]      in_slot    [BANKS];
  logic                   in_kind    [BANKS];
  logic [BISNP_TAG_W-1:0] in_tag     [BANKS];
  logic [LINE_ADDR_W-1:0] in_addr    [BANKS];
  logic [GROUPS-1:0]      in_targets [BANKS];
  logic [1:0]             in_snoop   [BANKS];

  logic [1:0]             job_opcode  [JOBS];
  logic [BISNP_TAG_W-1:0] job_tag     [JOBS];
  logic [LINE_ADDR_W-1:0] job_addr    [JOBS];
  logic [GROUPS-1:0]      job_targets [JOBS];
  logic [JOBS-1:0]        job_keeps;       // presence survives the snoop
  logic [JOBS-1:0]        busy;
  logic [JOBS-1:0]        issue_select;
  logic [JOBS-1:0]        wb_select;
  logic [JOBS-1:0]        presence_select;
  logic                   checks_on;

  // JOB PORT FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= sj_valid;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_port
    logic                   port_gclk;
    logic [SLOT_W-1:0]      slot_q;
    logic                   kind_q;
    logic [1:0]             opcode_q;
    logic [BISNP_TAG_W-1:0] tag_q;
    logic [LINE_ADDR_W-1:0] addr_q;
    logic [GROUPS-1:0]      targets_q;

    ilex_clock_gate u_gate (
      .clk     (clk),
      .en      (sj_valid[b]),
      .test_en (scan_en),
      .gclk    (port_gclk)
    );

    always_ff @(posedge port_gclk) begin
      slot_q    <= sj_slot[b*SLOT_W +: SLOT_W];
      kind_q    <= sj_kind[b];
      opcode_q  <= sj_opcode[b*2 +: 2];
      tag_q     <= sj_tag[b*BISNP_TAG_W +: BISNP_TAG_W];
      addr_q    <= sj_addr[b*LINE_ADDR_W +: LINE_ADDR_W];
      targets_q <= sj_targets[b*GROUPS +: GROUPS];
    end

    assign in_slot[b]    = slot_q;
    assign in_kind[b]    = kind_q;
    assign in_tag[b]     = tag_q;
    assign in_addr[b]    = addr_q;
    assign in_targets[b] = targets_q;
    assign in_snoop[b]   = snoop_opcode(kind_q, opcode_q);

    assign alloc_targets[b*GROUPS +: GROUPS] = targets_q;
  end

  // JOB ENTRIES
  for (genvar j = 0; j < JOBS; j++) begin : g_job
    localparam int B = j / JOBS_PER_BANK;

    logic                   entry_gclk;
    logic                   cmp_hit;
    logic                   kind_q;
    logic [1:0]             opcode_q;
    logic [BISNP_TAG_W-1:0] tag_q;
    logic [LINE_ADDR_W-1:0] addr_q;
    logic [GROUPS-1:0]      targets_q;
    logic                   issue_q;       // waiting for its snoop to be sent
    logic                   collect_q;     // responses outstanding
    logic                   writeback_q;   // dirty line waiting for an RwD
    logic                   cmp_wait_q;    // RwD sent, Cmp outstanding
    logic                   done_q;        // waiting to send its completion

    assign alloc[j] = in_valid[B] & (in_slot[B] == SLOT_W'(j % JOBS_PER_BANK));

    ilex_clock_gate u_gate (
      .clk     (clk),
      .en      (alloc[j]),
      .test_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      kind_q    <= in_kind[B];
      opcode_q  <= in_snoop[B];
      tag_q     <= in_tag[B];
      addr_q    <= in_addr[B];
      targets_q <= in_targets[B];
    end

    assign job_opcode[j]  = opcode_q;
    assign job_tag[j]     = tag_q;
    assign job_addr[j]    = addr_q;
    assign job_targets[j] = targets_q;
    assign job_keeps[j]   = (opcode_q != SNP_INV);

    // PHASE
    // One flop a phase, none set while the entry is free. Every event belongs to exactly one phase, so each flop
    // is set by the events that enter its phase and cleared by the one that leaves it.
    assign cmp_hit = cmp_valid & (cmp_id == JOB_W'(j));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_q     <= 1'b0;
        collect_q   <= 1'b0;
        writeback_q <= 1'b0;
        cmp_wait_q  <= 1'b0;
        done_q      <= 1'b0;
      end else begin
        issue_q     <= alloc[j] | (issue_q & ~issue_grant[j]);
        collect_q   <= issue_grant[j] | (collect_q & ~dirty_done[j] & ~clean_done[j]);
        writeback_q <= dirty_done[j] | (writeback_q & ~wb_grant[j]);
        cmp_wait_q  <= wb_grant[j] | (cmp_wait_q & ~cmp_hit);
        done_q      <= clean_done[j] | cmp_hit | (done_q & ~done_grant[j]);
      end
    end

    assign issue_pending[j] = issue_q;
    assign collecting[j]    = collect_q;
    assign wb_pending[j]    = writeback_q;
    assign done_pending[j]  = done_q;
    assign evict[j]         = kind_q;
    assign busy[j]          = issue_q | collect_q | writeback_q | cmp_wait_q | done_q;

    // PROTOCOL CHECKS
    a_alloc_free   : assert property (@(posedge clk) disable iff (!checks_on) alloc[j] |-> !busy[j]);
    a_last_collect : assert property (@(posedge clk) disable iff (!checks_on) (dirty_done[j] | clean_done[j]) |-> collect_q);
    a_cmp_waiting  : assert property (@(posedge clk) disable iff (!checks_on) cmp_hit |-> cmp_wait_q);
  end

  // CHECK ENABLE
  // From a random start the engine runs for a few cycles before the synchronized reset reaches it, so the checks
  // wait for the first reset. The flag feeds only the assertions and leaves no cell after synthesis.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_on = rst_n & reset_seen;

  // READ PORTS
  // One-hot selects and AND-OR trees. The completion's presence is cleared through its select, so the 24 bits do
  // not wait for the opcode read.
  assign issue_select    = JOBS'(1) << issue_id;
  assign wb_select       = JOBS'(1) << wb_id;
  assign presence_select = done_select & job_keeps;

  always_comb begin
    issue_addr    = '0;
    issue_targets = '0;
    issue_opcode  = '0;
    wb_addr       = '0;
    done_opcode   = '0;
    done_tag      = '0;
    done_presence = '0;
    for (int j = 0; j < JOBS; j++) begin
      issue_addr    = issue_addr    | ({LINE_ADDR_W{issue_select[j]}} & job_addr[j]);
      issue_targets = issue_targets | ({GROUPS{issue_select[j]}} & job_targets[j]);
      issue_opcode  = issue_opcode  | ({2{issue_select[j]}} & job_opcode[j]);
      wb_addr       = wb_addr       | ({LINE_ADDR_W{wb_select[j]}} & job_addr[j]);
      done_opcode   = done_opcode   | ({2{done_select[j]}} & job_opcode[j]);
      done_tag      = done_tag      | ({BISNP_TAG_W{done_select[j]}} & job_tag[j]);
      done_presence = done_presence | ({GROUPS{presence_select[j]}} & job_targets[j]);
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_busy <= 1'b0;
    end else begin
      st_busy <= |busy;
    end
  end

endmodule
