// Takes snoop responses, counts them for each job and writes dirty lines into the buffer.
module snoop_collect
  import ilex_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // SNOOP RESPONSE PORT
  input  logic                              snp_rsp_valid,
  output logic                              snp_rsp_ready,
  input  logic [JOB_W-1:0]                  snp_rsp_id,
  input  logic                              snp_rsp_dirty,
  input  logic [DATA_W-1:0]                 snp_rsp_data,

  // ALLOCATION
  input  logic [JOBS-1:0]                   alloc,
  input  logic [BANKS*GROUPS-1:0]           alloc_targets,

  // DIRTY BUFFER WRITE
  output logic                              write_valid,
  input  logic                              write_ready,
  output logic [JOB_W-1:0]                  write_id,
  output logic [DATA_W-1:0]                 write_data,

  // LAST RESPONSE OF A JOB
  output logic [JOBS-1:0]                   dirty_done,
  output logic [JOBS-1:0]                   clean_done
);

  localparam int RSP_W = JOB_W + 1 + DATA_W;
  localparam int COUNT_W = GROUP_W;

  logic                   rsp_valid;
  logic                   rsp_ready;
  logic [RSP_W-1:0]       rsp_data;
  logic [JOB_W-1:0]       rsp_id;
  logic                   rsp_dirty;
  logic                   taken_valid;     // response taken in the previous cycle
  logic [JOB_W-1:0]       taken_id;
  logic                   taken_dirty;
  logic [COUNT_W-1:0]     expected [BANKS];

  // PORT
  // Responses are counted, not matched by group, so snp_rsp_group is not taken in.
  ilex_port_in #(
    .W     (RSP_W),
    .DEPTH (2)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept_en (1'b1),
    .in_valid  (snp_rsp_valid),
    .in_ready  (snp_rsp_ready),
    .in_data   ({snp_rsp_id, snp_rsp_dirty, snp_rsp_data}),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  (rsp_data)
  );

  assign rsp_id    = rsp_data[RSP_W-1 -: JOB_W];
  assign rsp_dirty = rsp_data[DATA_W];

  // DIRTY LINE WRITE
  // A dirty response waits in the port while the writeback reads the buffer.
  assign write_valid = rsp_valid & rsp_dirty;
  assign write_id    = rsp_id;
  assign write_data  = rsp_data[DATA_W-1:0];
  assign rsp_ready   = ~rsp_dirty | write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= rsp_valid & rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    taken_id    <= rsp_id;
    taken_dirty <= rsp_dirty;
  end

  // EXPECTED RESPONSES
  // Adder tree over the 24 target bits, in groups of three.
  for (genvar b = 0; b < BANKS; b++) begin : g_expected
    logic [1:0] sum3  [8];
    logic [2:0] sum6  [4];
    logic [3:0] sum12 [2];

    for (genvar g = 0; g < 8; g++) begin : g_sum3
      assign sum3[g] = 2'(alloc_targets[b*GROUPS + 3*g]) + 2'(alloc_targets[b*GROUPS + 3*g + 1])
                     + 2'(alloc_targets[b*GROUPS + 3*g + 2]);
    end

    for (genvar g = 0; g < 4; g++) begin : g_sum6
      assign sum6[g] = 3'(sum3[2*g]) + 3'(sum3[2*g + 1]);
    end

    for (genvar g = 0; g < 2; g++) begin : g_sum12
      assign sum12[g] = 4'(sum6[2*g]) + 4'(sum6[2*g + 1]);
    end

    assign expected[b] = COUNT_W'(sum12[0]) + COUNT_W'(sum12[1]);
  end

  // RESPONSE COUNTERS
  for (genvar j = 0; j < JOBS; j++) begin : g_job
    localparam int B = j / JOBS_PER_BANK;

    logic               hit;
    logic               last;
    logic               line_dirty;
    logic               count_gclk;
    logic [COUNT_W-1:0] remaining;
    logic               dirty;

    assign hit        = taken_valid & (taken_id == JOB_W'(j));
    assign last       = hit & (remaining == COUNT_W'(1));
    assign line_dirty = dirty | taken_dirty;

    ilex_clock_gate u_gate (
      .clk     (clk),
      .en      (~rst_n | alloc[j] | hit),
      .test_en (scan_en),
      .gclk    (count_gclk)
    );

    always_ff @(posedge count_gclk) begin
      if (!rst_n) begin
        remaining <= '0;
        dirty     <= 1'b0;
      end else if (alloc[j]) begin
        remaining <= expected[B];
        dirty     <= 1'b0;
      end else begin
        remaining <= remaining - 1'b1;
        dirty     <= line_dirty;
      end
    end

    assign dirty_done[j] = last & line_dirty;
    assign clean_done[j] = last & ~line_dirty;
  end

endmodule
