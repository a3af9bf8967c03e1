// Core side of the register crossing: configuration copy, commands, register snapshots and the ECC log.
module cfg_sync
  import ilex_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // HELD BY THE APB SIDE WHILE REQ IS HIGH
  input  logic                         req,
  input  logic [1:0]                   kind,
  input  logic [4:0]                   index,
  input  logic [1:0]                   command,
  input  logic                         next_enable,
  input  logic [LINE_ADDR_W-1:0]       next_base,
  input  logic [LINE_ADDR_W-1:0]       next_limit,
  input  logic [13:0]                  next_inject,
  output logic                         ack,
  output logic [31:0]                  snapshot,
  output logic                         core_ready,

  // CORE CONFIGURATION AND COMMANDS
  output logic                         cfg_enable,
  output logic [LINE_ADDR_W-1:0]       cfg_base,
  output logic [LINE_ADDR_W-1:0]       cfg_limit,
  output logic                         cmd_flush,
  output logic                         cmd_inject,
  output logic [BANK_W-1:0]            cmd_inject_bank,
  output logic [SET_W-1:0]             cmd_inject_set,
  output logic [WAY_W-1:0]             cmd_inject_way,
  output logic                         cmd_inject_double,

  // STATUS
  input  logic [BANKS-1:0][31:0]       st_ops,
  input  logic [BANKS-1:0][15:0]       st_ecc_corrected,
  input  logic [BANKS-1:0][15:0]       st_ecc_uncorrected,
  input  logic [BANKS-1:0]             st_ecc_event,
  input  logic [BANKS-1:0]             st_ecc_double,
  input  logic [BANKS-1:0][SET_W-1:0]  st_ecc_set,
  input  logic [BANKS-1:0][WAY_W-1:0]  st_ecc_way,
  input  logic [BANKS-1:0]             st_init_done,
  input  logic [BANKS-1:0]             st_flush_busy,
  input  logic                         slice_idle
);

  // Request kinds, set by the APB side.
  localparam logic [1:0] KIND_CONFIG  = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd1;
  localparam logic [1:0] KIND_CLEAR   = 2'd2;
  localparam logic [1:0] KIND_READ    = 2'd3;

  logic                   req_sync;
  logic                   take;
  logic                   take_config;
  logic                   take_read;
  logic                   config_gclk;
  logic                   read_gclk;
  logic                   log_gclk;
  logic [13:0]            cfg_inject;
  logic                   idle_q;
  logic                   log_valid;
  logic [13:0]            log_fields;
  logic [13:0]            event_fields;
  logic                   any_event;
  logic [31:0]            read_word;

  // HANDSHAKE
  ilex_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Requests wait while the directory is cleared, and the APB side answers them with an error.
  assign take        = req_sync & ~ack & core_ready;
  assign take_config = take & (kind == KIND_CONFIG);
  assign take_read   = take & (kind == KIND_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack        <= 1'b0;
      core_ready <= 1'b0;
      cmd_flush  <= 1'b0;
      cmd_inject <= 1'b0;
      idle_q     <= 1'b0;
    end else begin
      if (!req_sync) begin
        ack <= 1'b0;
      end else if (take) begin
        ack <= 1'b1;
      end
      core_ready <= &st_init_done;
      cmd_flush  <= take && kind == KIND_COMMAND && command[0] && !cfg_enable;
      cmd_inject <= take && kind == KIND_COMMAND && command[1];
      idle_q     <= slice_idle & core_ready;
    end
  end

  // CONFIGURATION COPY
  // The window comes out of reset disabled, and only a new configuration write enables it.
  ilex_clock_gate u_config_gate (
    .clk     (clk),
    .en      (take_config | ~rst_n),
    .test_en (scan_en),
    .gclk    (config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_base   <= '0;
      cfg_limit  <= '0;
      cfg_inject <= '0;
    end else begin
      cfg_enable <= next_enable;
      cfg_base   <= next_base;
      cfg_limit  <= next_limit;
      cfg_inject <= next_inject;
    end
  end

  assign cmd_inject_bank   = cfg_inject[1:0];
  assign cmd_inject_way    = cfg_inject[4:2];
  assign cmd_inject_set    = cfg_inject[12:5];
  assign cmd_inject_double = cfg_inject[13];

  // ECC LOG
  // Errors of two banks in one cycle log the lower bank.
  always_comb begin
    any_event    = 1'b0;
    event_fields = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (st_ecc_event[b]) begin
        any_event    = 1'b1;
        event_fields = {st_ecc_set[b], st_ecc_way[b], BANK_W'(b), st_ecc_double[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else if (any_event) begin
      log_valid <= 1'b1;
    end else if (take && kind == KIND_CLEAR) begin
      log_valid <= 1'b0;
    end
  end

  ilex_clock_gate u_log_gate (
    .clk     (clk),
    .en      (any_event | ~rst_n),
    .test_en (scan_en),
    .gclk    (log_gclk)
  );

  always_ff @(posedge log_gclk) begin
    if (!rst_n) begin
      log_fields <= '0;
    end else begin
      log_fields <= event_fields;
    end
  end

  // REGISTER SNAPSHOT
  always_comb begin
    read_word = '0;
    case (index)
      5'd8:    read_word = {28'd0, cfg_enable, |st_flush_busy, &st_init_done, idle_q};
      5'd9:    read_word = {17'd0, log_fields, log_valid};
      5'd16:   read_word = st_ops[0];
      5'd17:   read_word = st_ops[1];
      5'd18:   read_word = st_ops[2];
      5'd19:   read_word = st_ops[3];
      5'd20:   read_word = {st_ecc_uncorrected[0], st_ecc_corrected[0]};
      5'd21:   read_word = {st_ecc_uncorrected[1], st_ecc_corrected[1]};
      5'd22:   read_word = {st_ecc_uncorrected[2], st_ecc_corrected[2]};
      5'd23:   read_word = {st_ecc_uncorrected[3], st_ecc_corrected[3]};
      default: read_word = '0;
    endcase
  end

  // The snapshot stays still until the next read, so the APB side can sample it once it sees ack.
  ilex_clock_gate u_read_gate (
    .clk     (clk),
    .en      (take_read),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    snapshot <= read_word;
  end

endmodule
