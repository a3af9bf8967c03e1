// Host read request port: window check, bank hash and one credited queue per bank.
module host_port
  import ilex_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   accept_en,

  // HOST READ REQUEST PINS
  input  logic                                   hreq_valid,
  output logic                                   hreq_ready,
  input  logic                                   hreq_opcode,
  input  logic [LINE_ADDR_W-1:0]                 hreq_addr,
  input  logic [HOST_TAG_W-1:0]                  hreq_tag,
  input  logic [GROUP_W-1:0]                     hreq_group,

  // CORE CONFIGURATION
  input  logic                                   cfg_enable,
  input  logic [LINE_ADDR_W-1:0]                 cfg_base,
  input  logic [LINE_ADDR_W-1:0]                 cfg_limit,

  // READS TOWARD THE BANKS
  output logic [BANKS-1:0]                       hq_valid,
  output logic [BANKS-1:0]                       hq_opcode,
  output logic [BANKS-1:0][LINE_ADDR_W-1:0]      hq_addr,
  output logic [BANKS-1:0][HOST_TAG_W-1:0]       hq_host_tag,
  output logic [BANKS-1:0][GROUP_W-1:0]          hq_group,
  input  logic [BANKS-1:0]                       hq_credit,

  // REJECTED READS TOWARD THE RESPONSE PORT
  output logic                                   rj_valid,
  input  logic                                   rj_ready,
  output logic [HOST_TAG_W-1:0]                  rj_host_tag,
  output logic [GROUP_W-1:0]                     rj_group,

  output logic                                   busy
);

  localparam int REQ_W = 1 + LINE_ADDR_W + HOST_TAG_W + GROUP_W;

  logic                   req_valid;
  logic                   req_ready;
  logic [REQ_W-1:0]       req_data;
  logic [LINE_ADDR_W-1:0] req_addr;
  logic [GROUP_W-1:0]     req_group;
  logic                   in_window;
  logic                   check_valid;
  logic                   check_pop;
  logic                   check_gclk;
  logic                   check_in_window;
  logic [BANK_W-1:0]      check_bank;
  logic [REQ_W-1:0]       check_data;
  logic [BANKS-1:0]       queue_ready;
  logic [BANKS-1:0]       queue_valid;
  logic                   reject_ready;

  // PORT REGISTERS
  ilex_port_in #(
    .W     (REQ_W),
    .DEPTH (2)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept_en (accept_en),
    .in_valid  (hreq_valid),
    .in_ready  (hreq_ready),
    .in_data   ({hreq_opcode, hreq_addr, hreq_tag, hreq_group}),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  (req_data)
  );

  assign req_addr  = req_data[HOST_TAG_W + GROUP_W +: LINE_ADDR_W];
  assign req_group = req_data[GROUP_W-1:0];

  // WINDOW CHECK AND HASH
  // The two 40-bit compares get a cycle of their own, so they never reach a queue's write enable.
  assign in_window = cfg_enable
                   & (req_addr >= cfg_base)
                   & (req_addr <= cfg_limit)
                   & (req_group < GROUP_W'(GROUPS));
  assign check_pop = check_valid & (check_in_window ? queue_ready[check_bank] : reject_ready);
  assign req_ready = ~check_valid | check_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (req_ready) begin
      check_valid <= req_valid;
    end
  end

  ilex_clock_gate u_check_gate (
    .clk     (clk),
    .en      (req_valid & req_ready),
    .test_en (scan_en),
    .gclk    (check_gclk)
  );

  always_ff @(posedge check_gclk) begin
    check_data      <= req_data;
    check_in_window <= in_window;
    check_bank      <= bank_of(req_addr);
  end

  // PER-BANK QUEUES
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                   head_valid;
    logic [REQ_W-1:0]       head_data;
    logic                   credit_ok;

    // Sixteen entries, because a port head held by one bank's queue leaves the other banks to drain theirs.
    strip_queue #(
      .W     (REQ_W),
      .DEPTH (16)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (check_valid && check_in_window && check_bank == BANK_W'(b)),
      .in_ready  (queue_ready[b]),
      .in_data   (check_data),
      .out_valid (head_valid),
      .out_ready (credit_ok),
      .out_data  (head_data)
    );

    strip_credits #(
      .CREDITS (8)
    ) u_credits (
      .clk       (clk),
      .rst_n     (rst_n),
      .spend     (hq_valid[b]),
      .refund    (hq_credit[b]),
      .available (credit_ok)
    );

    assign hq_valid[b] = head_valid & credit_ok;
    assign {hq_opcode[b], hq_addr[b], hq_host_tag[b], hq_group[b]} = head_data;
    assign queue_valid[b] = head_valid;
  end

  // REJECTED READS
  strip_queue #(
    .W     (HOST_TAG_W + GROUP_W),
    .DEPTH (2)
  ) u_reject (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (check_valid & ~check_in_window),
    .in_ready  (reject_ready),
    .in_data   ({check_data[GROUP_W +: HOST_TAG_W], check_data[GROUP_W-1:0]}),
    .out_valid (rj_valid),
    .out_ready (rj_ready),
    .out_data  ({rj_host_tag, rj_group})
  );

  assign busy = req_valid | check_valid | (|queue_valid) | rj_valid;

endmodule
