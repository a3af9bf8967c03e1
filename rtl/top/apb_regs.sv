// APB3 register block in the pclk domain, with the APB copy of the configuration and the request side of the crossing.
module apb_regs
  import ilex_pkg::*;
(
  input  logic                    pclk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // APB PINS
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // CROSSING TO THE CORE
  output logic                    req,
  output logic [1:0]              kind,
  output logic [4:0]              index,
  output logic [1:0]              command,
  output logic                    next_enable,
  output logic [LINE_ADDR_W-1:0]  next_base,
  output logic [LINE_ADDR_W-1:0]  next_limit,
  output logic [13:0]             next_inject,
  input  logic                    ack,
  input  logic [31:0]             snapshot,
  input  logic                    core_ready
);

  localparam logic [1:0] KIND_CONFIG  = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd1;
  localparam logic [1:0] KIND_CLEAR   = 2'd2;
  localparam logic [1:0] KIND_READ    = 2'd3;

  // Word offsets
  localparam logic [9:0] CTRL        = 10'h000;
  localparam logic [9:0] CMD         = 10'h001;
  localparam logic [9:0] WIN_BASE_LO = 10'h002;
  localparam logic [9:0] WIN_BASE_HI = 10'h003;
  localparam logic [9:0] WIN_LIM_LO  = 10'h004;
  localparam logic [9:0] WIN_LIM_HI  = 10'h005;
  localparam logic [9:0] INJECT      = 10'h006;
  localparam logic [9:0] STATUS      = 10'h008;
  localparam logic [9:0] ECC_LOG     = 10'h009;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    DONE
  } state_t;

  state_t                 state;
  logic                   psel_q;
  logic                   penable_q;
  logic                   pwrite_q;
  logic [9:0]             word_q;
  logic                   misaligned_q;
  logic [31:0]            pwdata_q;
  logic                   ack_sync;
  logic                   ready_sync;

  logic                   is_local;
  logic                   is_config;
  logic                   is_counter;
  logic                   mapped;
  logic                   core_op;
  logic                   read_only_write;
  logic [1:0]             op_kind;
  logic [31:0]            local_word;

  logic                   start;
  logic                   respond;
  logic                   respond_error;
  logic [31:0]            respond_word;
  logic                   commit;
  logic                   hold_gclk;
  logic                   copy_gclk;
  logic                   data_gclk;
  logic [31:0]            hold_wdata;

  logic                   ctrl_enable;
  logic [LINE_ADDR_W-1:0] win_base;
  logic [LINE_ADDR_W-1:0] win_limit;
  logic [13:0]            inject;

  // PORT FLOPS
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    word_q   <= apb_paddr[11:2];
    misaligned_q <= |apb_paddr[1:0];
    pwdata_q <= apb_pwdata;
  end

  // SYNCHRONIZERS
  // These two keep following the core through presetn, so the first access after it sees the core as it is.
  ilex_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  ilex_sync #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // DECODE
  assign is_config  = (word_q == CTRL) | (word_q == WIN_BASE_LO) | (word_q == WIN_BASE_HI)
                    | (word_q == WIN_LIM_LO) | (word_q == WIN_LIM_HI) | (word_q == INJECT);
  assign is_local   = is_config | (word_q == CMD);
  assign is_counter = (word_q >= 10'h010) & (word_q <= 10'h017);
  assign mapped     = ~misaligned_q & (is_local | (word_q == STATUS) | (word_q == ECC_LOG) | is_counter);

  // Reads of the APB copy and of CMD are answered here. Everything else reaches the core.
  assign core_op         = pwrite_q ? (is_local | (word_q == ECC_LOG)) : ~is_local;
  assign read_only_write = pwrite_q & ((word_q == STATUS) | is_counter);

  always_comb begin
    if (!pwrite_q) begin
      op_kind = KIND_READ;
    end else if (word_q == CMD) begin
      op_kind = KIND_COMMAND;
    end else if (word_q == ECC_LOG) begin
      op_kind = KIND_CLEAR;
    end else begin
      op_kind = KIND_CONFIG;
    end
  end

  always_comb begin
    case (word_q)
      CTRL:        local_word = {31'd0, ctrl_enable};
      WIN_BASE_LO: local_word = win_base[31:0];
      WIN_BASE_HI: local_word = {24'd0, win_base[39:32]};
      WIN_LIM_LO:  local_word = win_limit[31:0];
      WIN_LIM_HI:  local_word = {24'd0, win_limit[39:32]};
      INJECT:      local_word = {18'd0, inject};
      default:     local_word = '0;
    endcase
  end

  // TRANSFER CONTROL
  // A core access starts only once the previous acknowledge has dropped.
  always_comb begin
    start         = 1'b0;
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_word  = '0;
    commit        = 1'b0;
    case (state)
      IDLE: begin
        if (psel_q && penable_q) begin
          if (!mapped) begin
            respond       = 1'b1;
            respond_error = 1'b1;
          end else if (!core_op && !read_only_write) begin
            respond      = 1'b1;
            respond_word = local_word;
          end else if (!ready_sync) begin
            respond       = 1'b1;
            respond_error = 1'b1;
          end else if (read_only_write) begin
            respond = 1'b1;
          end else if (!ack_sync) begin
            start = 1'b1;
          end
        end
      end
      WAIT_CORE: begin
        if (ack_sync) begin
          respond      = 1'b1;
          respond_word = (kind == KIND_READ) ? snapshot : '0;
          commit       = (kind == KIND_CONFIG);
        end else if (!ready_sync) begin
          respond       = 1'b1;
          respond_error = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // The registered pins still show the finished access for one cycle after pready, so DONE waits for penable low.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state       <= IDLE;
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond_error;
      if (start) begin
        req <= 1'b1;
      end else if (respond) begin
        req <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_CORE;
          end else if (respond) begin
            state <= DONE;
          end
        end
        WAIT_CORE: begin
          if (respond) begin
            state <= DONE;
          end
        end
        default: begin
          if (!penable_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  // These stay still from req rising until the acknowledge returns, which the core relies on.
  ilex_clock_gate u_hold_gate (
    .clk     (pclk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    kind       <= op_kind;
    index      <= word_q[4:0];
    hold_wdata <= pwdata_q;
  end

  assign command = hold_wdata[1:0];

  // NEXT CONFIGURATION
  assign next_enable         = (index == CTRL[4:0]) ? hold_wdata[0] : ctrl_enable;
  assign next_base[31:0]     = (index == WIN_BASE_LO[4:0]) ? hold_wdata : win_base[31:0];
  assign next_base[39:32]    = (index == WIN_BASE_HI[4:0]) ? hold_wdata[7:0] : win_base[39:32];
  assign next_limit[31:0]    = (index == WIN_LIM_LO[4:0]) ? hold_wdata : win_limit[31:0];
  assign next_limit[39:32]   = (index == WIN_LIM_HI[4:0]) ? hold_wdata[7:0] : win_limit[39:32];
  assign next_inject         = (index == INJECT[4:0]) ? hold_wdata[13:0] : inject;

  // APB COPY
  // The copy changes only when the core has taken the same words.
  ilex_clock_gate u_copy_gate (
    .clk     (pclk),
    .en      (commit | ~rst_n),
    .test_en (scan_en),
    .gclk    (copy_gclk)
  );

  always_ff @(posedge copy_gclk) begin
    if (!rst_n) begin
      win_base  <= '0;
      win_limit <= '0;
      inject    <= '0;
    end else begin
      win_base  <= next_base;
      win_limit <= next_limit;
      inject    <= next_inject;
    end
  end

  // A core reset disables the core's window, so the copy's enable follows it down. Nothing commits while the core is
  // not ready, and a request still held is answered first.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (commit) begin
      ctrl_enable <= next_enable;
    end else if (!ready_sync && !req) begin
      ctrl_enable <= 1'b0;
    end
  end

  // READ DATA
  ilex_clock_gate u_data_gate (
    .clk     (pclk),
    .en      (respond | ~rst_n),
    .test_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    if (!rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= respond_word;
    end
  end

endmodule
