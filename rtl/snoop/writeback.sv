// Reads a dirty line from the buffer and sends it as an RwD, then passes on the Cmp that completes it.
module writeback
  import ilex_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // TABLE
  input  logic [JOBS-1:0]                   wb_pending,
  output logic [JOBS-1:0]                   wb_grant,
  output logic [JOB_W-1:0]                  addr_id,
  input  logic [LINE_ADDR_W-1:0]            job_addr,
  output logic                              cmp_valid,
  output logic [JOB_W-1:0]                  cmp_id,

  // DIRTY BUFFER READ
  output logic                              read_valid,
  output logic [JOB_W-1:0]                  read_id,
  input  logic [DATA_W-1:0]                 read_data,

  // RWD CHANNEL
  output logic                              wb_valid,
  output logic [JOB_W-1:0]                  wb_id,
  output logic [LINE_ADDR_W-1:0]            wb_addr,
  output logic [DATA_W-1:0]                 wb_data,
  input  logic                              wb_credit,

  // RWD CMP
  input  logic                              wc_valid,
  input  logic [JOB_W-1:0]                  wc_id
);

  localparam int CREDITS = 2;

  logic [1:0]       credits;
  logic             credit_return;
  logic             grant_valid;
  logic [JOB_W-1:0] grant_id;
  logic             data_valid;     // read data on the SRAM outputs in this cycle
  logic             out_gclk;

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= 2'(CREDITS);
    end else begin
      credit_return <= wb_credit;
      credits       <= credits + 2'(credit_return) - 2'(grant_valid);
    end
  end

  // CHOICE
  snoop_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (wb_pending),
    .enable      (credit_return | (credits != 2'd0)),
    .grant       (wb_grant),
    .grant_valid (grant_valid),
    .grant_id    (grant_id)
  );

  // BUFFER READ, THEN DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= grant_valid;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_id <= grant_id;
    addr_id <= read_id;
  end

  // OUTPUT FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= data_valid;
    end
  end

  ilex_clock_gate u_gate (
    .clk     (clk),
    .en      (data_valid),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    wb_id   <= addr_id;
    wb_addr <= job_addr;
    wb_data <= read_data;
  end

  // CMP INPUT FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= wc_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmp_id <= wc_id;
  end

endmodule
