// Takes snoop responses, tracks the groups that each job still waits for and writes dirty lines into the buffer.
module snoop_collect
  import ilex_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              dir_ready,

  // SNOOP RESPONSE PORT
  input  logic                              snp_rsp_valid,
  output logic                              snp_rsp_ready,
  input  logic [JOB_W-1:0]                  snp_rsp_id,
  input  logic [GROUP_W-1:0]                snp_rsp_group,
  input  logic                              snp_rsp_dirty,
  input  logic [DATA_W-1:0]                 snp_rsp_data,

  // ALLOCATION AND PHASE
  input  logic [JOBS-1:0]                   alloc,
  input  logic [BANKS*GROUPS-1:0]           alloc_targets,
  input  logic [JOBS-1:0]                   collecting,

  // DIRTY BUFFER WRITE
  output logic                              write_valid,
  input  logic                              write_ready,
  output logic [JOB_W-1:0]                  write_id,
  output logic [DATA_W-1:0]                 write_data,

  // LAST RESPONSE OF A JOB
  output logic [JOBS-1:0]                   dirty_done,
  output logic [JOBS-1:0]                   clean_done
);

  localparam int RSP_W = JOB_W + GROUP_W + 1 + DATA_W;

  logic                   rsp_valid;
  logic                   rsp_ready;
  logic [RSP_W-1:0]       rsp_data;
  logic [JOB_W-1:0]       rsp_id;
  logic [GROUP_W-1:0]     rsp_group;
  logic                   rsp_dirty;
  logic                   pop;
  logic [JOBS-1:0]        job_select;
  logic [GROUPS-1:0]      group_select;
  logic [GROUPS-1:0]      waiting [JOBS];   // targeted groups that have not answered
  logic [JOBS-1:0]        row_hit;
  logic                   pending;          // the group is still due for a collecting job
  logic                   taken_valid;      // pending response taken in the previous cycle
  logic [JOB_W-1:0]       taken_id;
  logic                   taken_dirty;

  // PORT
  // Ready stays low until every bank has cleared its directory.
  ilex_port_in #(
    .W     (RSP_W),
    .DEPTH (2)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept_en (dir_ready),
    .in_valid  (snp_rsp_valid),
    .in_ready  (snp_rsp_ready),
    .in_data   ({snp_rsp_id, snp_rsp_group, snp_rsp_dirty, snp_rsp_data}),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  (rsp_data)
  );

  assign rsp_id    = rsp_data[RSP_W-1 -: JOB_W];
  assign rsp_group = rsp_data[DATA_W+1 +: GROUP_W];
  assign rsp_dirty = rsp_data[DATA_W];

  // PENDING CHECK
  // Group codes 24 to 31 decode to no bit, so such a response is dropped like any other that is not due.
  assign job_select   = JOBS'(1) << rsp_id;
  assign group_select = GROUPS'(1) << rsp_group;

  for (genvar j = 0; j < JOBS; j++) begin : g_row
    assign row_hit[j] = collecting[j] & (|(waiting[j] & group_select));
  end

  assign pending = |(job_select & row_hit);

  // DIRTY LINE WRITE
  // A dirty response waits in the port while the writeback reads the buffer. One that is dropped waits as well,
  // which keeps the pending check off the pop and the port's ready.
  assign write_valid = rsp_valid & rsp_dirty & pending;
  assign write_id    = rsp_id;
  assign write_data  = rsp_data[DATA_W-1:0];
  assign rsp_ready   = ~rsp_dirty | write_ready;
  assign pop         = rsp_valid & rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= pop & pending;
    end
  end

  always_ff @(posedge clk) begin
    taken_id    <= rsp_id;
    taken_dirty <= rsp_dirty;
  end

  // WAITING GROUPS AND DIRTY FLAG
  // A response clears its group's bit as it is popped, so the next response to the same job already sees it
  // gone. Clearing a bit that is not set changes nothing, so the clear needs no pending check.
  for (genvar j = 0; j < JOBS; j++) begin : g_job
    localparam int B = j / JOBS_PER_BANK;

    logic               clear;
    logic               hit;
    logic               last;
    logic               line_dirty;
    logic               waiting_gclk;
    logic               dirty_gclk;
    logic [GROUPS-1:0]  waiting_q;
    logic               dirty;

    assign clear = pop & job_select[j] & collecting[j];

    ilex_clock_gate u_waiting_gate (
      .clk     (clk),
      .en      (alloc[j] | clear),
      .test_en (scan_en),
      .gclk    (waiting_gclk)
    );

    always_ff @(posedge waiting_gclk) begin
      if (alloc[j]) begin
        waiting_q <= alloc_targets[B*GROUPS +: GROUPS];
      end else begin
        waiting_q <= waiting_q & ~group_select;
      end
    end

    assign waiting[j] = waiting_q;

    // LAST RESPONSE
    assign hit        = taken_valid & (taken_id == JOB_W'(j));
    assign last       = hit & ~(|waiting_q);
    assign line_dirty = dirty | taken_dirty;

    ilex_clock_gate u_dirty_gate (
      .clk     (clk),
      .en      (~rst_n | alloc[j] | hit),
      .test_en (scan_en),
      .gclk    (dirty_gclk)
    );

    always_ff @(posedge dirty_gclk) begin
      if (!rst_n) begin
        dirty <= 1'b0;
      end else if (alloc[j]) begin
        dirty <= 1'b0;
      end else begin
        dirty <= line_dirty;
      end
    end

    assign dirty_done[j] = last & line_dirty;
    assign clean_done[j] = last & ~line_dirty;
  end

endmodule
