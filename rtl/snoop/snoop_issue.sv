// Chooses the next job to snoop and drives the multicast snoop request port.
module snoop_issue
  import ilex_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // TABLE
  input  logic [JOBS-1:0]                   issue_pending,
  output logic [JOBS-1:0]                   issue_grant,
  output logic [JOB_W-1:0]                  issue_id,
  input  logic [LINE_ADDR_W-1:0]            issue_addr,
  input  logic [GROUPS-1:0]                 issue_targets,
  input  logic [1:0]                        issue_opcode,

  // SNOOP REQUEST PORT
  output logic                              snp_req_valid,
  input  logic                              snp_req_ready,
  output logic [LINE_ADDR_W-1:0]            snp_req_addr,
  output logic [GROUPS-1:0]                 snp_req_target,
  output logic [1:0]                        snp_req_opcode,
  output logic [JOB_W-1:0]                  snp_req_id
);

  localparam int REQ_W = LINE_ADDR_W + GROUPS + 2 + JOB_W;

  logic             held_valid;     // job chosen, fields read in this cycle
  logic             advance;
  logic             grant_valid;
  logic [JOB_W-1:0] grant_id;
  logic             port_ready;
  logic [REQ_W-1:0] port_data;

  // CHOICE
  // The choice is registered before the table is read, because the 64-way pick and the 64-way read do not fit one
  // cycle together.
  assign advance = ~held_valid | port_ready;

  snoop_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (issue_pending),
    .enable      (advance),
    .grant       (issue_grant),
    .grant_valid (grant_valid),
    .grant_id    (grant_id)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (advance) begin
      held_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_id <= grant_id;
    end
  end

  // OUTPUT PORT
  // Nine copies of the head select drive eight of the 72 bits each, because only about 300 ps remain behind the
  // output budget.
  ilex_port_out #(
    .W          (REQ_W),
    .SEL_COPIES (9)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (held_valid),
    .in_ready  (port_ready),
    .in_data   ({issue_addr, issue_targets, issue_opcode, issue_id}),
    .out_valid (snp_req_valid),
    .out_ready (snp_req_ready),
    .out_data  (port_data)
  );

  assign snp_req_addr   = port_data[REQ_W-1 -: LINE_ADDR_W];
  assign snp_req_target = port_data[JOB_W+2 +: GROUPS];
  assign snp_req_opcode = port_data[JOB_W +: 2];
  assign snp_req_id     = port_data[JOB_W-1:0];

endmodule
