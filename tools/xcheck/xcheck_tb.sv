`timescale 1ps / 1ps

module xcheck_tb;

  // TIMING
  localparam int  CLK_HALF_PS      = 476;
  localparam int  PCLK_HALF_PS     = 5000;
  localparam int  CORE_RESET_MIN   = 8;       // clk edges
  localparam int  APB_RESET_MIN    = 4;       // pclk edges
  localparam int  HANDSHAKE_LIMIT  = 2000;    // clk edges before a stimulus step gives up

  // REGISTER OFFSETS
  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_BASE_LOW     = 12'h008;
  localparam logic [11:0] REG_BASE_HIGH    = 12'h00C;
  localparam logic [11:0] REG_LIMIT_LOW    = 12'h010;
  localparam logic [11:0] REG_LIMIT_HIGH   = 12'h014;
  localparam logic [11:0] REG_STATUS       = 12'h020;
  localparam logic [11:0] REG_ECC_LOG      = 12'h024;
  localparam logic [11:0] REG_OPS          = 12'h040;

  // CLOCKS AND RESETS
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;
  bit   idle_x;
  int   report_limit = 20;

  always #(CLK_HALF_PS) clk = ~clk;

  initial begin
    #(1700);
    forever #(PCLK_HALF_PS) pclk = ~pclk;
  end

  // PINS
  logic         scan_en = 1'b0;
  logic [54:0]  scan_in = '0;
  logic [54:0]  scan_out;

  logic         hreq_valid = 1'b0;
  logic         hreq_ready;
  logic         hreq_opcode;
  logic [39:0]  hreq_addr;
  logic [9:0]   hreq_tag;
  logic [4:0]   hreq_group;

  logic         hrsp_valid;
  logic         hrsp_ready = 1'b1;
  logic [9:0]   hrsp_tag;
  logic [4:0]   hrsp_group;
  logic [1:0]   hrsp_status;
  logic [511:0] hrsp_data;

  logic         snp_req_valid;
  logic         snp_req_ready = 1'b1;
  logic [39:0]  snp_req_addr;
  logic [23:0]  snp_req_target;
  logic [1:0]   snp_req_opcode;
  logic [5:0]   snp_req_id;

  logic         snp_rsp_valid = 1'b0;
  logic         snp_rsp_ready;
  logic [5:0]   snp_rsp_id;
  logic [4:0]   snp_rsp_group;
  logic         snp_rsp_dirty;
  logic [511:0] snp_rsp_data;

  logic         m2s_req_valid;
  logic         m2s_req_ready = 1'b1;
  logic         m2s_req_opcode;
  logic         m2s_req_meta;
  logic [39:0]  m2s_req_addr;
  logic [8:0]   m2s_req_tag;

  logic         m2s_rwd_valid;
  logic         m2s_rwd_ready = 1'b1;
  logic [39:0]  m2s_rwd_addr;
  logic [5:0]   m2s_rwd_tag;
  logic [511:0] m2s_rwd_data;

  logic         m2s_birsp_valid;
  logic         m2s_birsp_ready = 1'b1;
  logic [1:0]   m2s_birsp_opcode;
  logic [11:0]  m2s_birsp_tag;

  logic         s2m_bisnp_valid = 1'b0;
  logic         s2m_bisnp_ready;
  logic [1:0]   s2m_bisnp_opcode;
  logic [39:0]  s2m_bisnp_addr;
  logic [11:0]  s2m_bisnp_tag;

  logic         s2m_ndr_valid = 1'b0;
  logic         s2m_ndr_ready;
  logic [1:0]   s2m_ndr_opcode;
  logic [8:0]   s2m_ndr_tag;

  logic         s2m_drs_valid = 1'b0;
  logic         s2m_drs_ready;
  logic [8:0]   s2m_drs_tag;
  logic [511:0] s2m_drs_data;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  ilex_dir dut (.*);

  // IDLE FIELDS
  // Fields of an idle channel are driven to 0, or to x under +idle_x.
  function automatic logic [511:0] idle_value();
    return idle_x ? 'x : '0;
  endfunction

  initial begin
    idle_x = $test$plusargs("idle_x");
    void'($value$plusargs("report_limit=%d", report_limit));
    hreq_opcode      = idle_value();
    hreq_addr        = idle_value();
    hreq_tag         = idle_value();
    hreq_group       = idle_value();
    snp_rsp_id       = idle_value();
    snp_rsp_group    = idle_value();
    snp_rsp_dirty    = idle_value();
    snp_rsp_data     = idle_value();
    s2m_bisnp_opcode = idle_value();
    s2m_bisnp_addr   = idle_value();
    s2m_bisnp_tag    = idle_value();
    s2m_ndr_opcode   = idle_value();
    s2m_ndr_tag      = idle_value();
    s2m_drs_tag      = idle_value();
    s2m_drs_data     = idle_value();
    apb_pwrite       = idle_value();
    apb_paddr        = idle_value();
    apb_pwdata       = idle_value();
  end

  // CONTROL OUTPUT CHECK
  localparam int CORE_CONTROLS = 12;
  localparam string CORE_NAMES [CORE_CONTROLS] = '{
    "hreq_ready", "hrsp_valid", "snp_req_valid", "snp_rsp_ready", "m2s_req_valid", "m2s_req_opcode",
    "m2s_req_meta", "m2s_rwd_valid", "m2s_birsp_valid", "s2m_bisnp_ready", "s2m_ndr_ready", "s2m_drs_ready"};
  logic [CORE_CONTROLS-1:0] core_controls;
  assign core_controls = {hreq_ready, hrsp_valid, snp_req_valid, snp_rsp_ready, m2s_req_valid, m2s_req_opcode,
                          m2s_req_meta, m2s_rwd_valid, m2s_birsp_valid, s2m_bisnp_ready, s2m_ndr_ready,
                          s2m_drs_ready};

  // The opcode and meta bits are payload, so they count only while m2s_req_valid is high.
  function automatic bit payload_bit(input int index);
    return (CORE_NAMES[index] == "m2s_req_opcode") || (CORE_NAMES[index] == "m2s_req_meta");
  endfunction

  bit      core_checked;
  bit      apb_checked;
  longint  core_edges;
  longint  apb_edges;
  longint  unknowns;
  longint  clk_count;
  int      timeouts;

  // Beats at the outputs show that the stimulus reached the banks and the snoop engine.
  int beats_hrsp;
  int beats_memrd;
  int beats_birsp;
  int beats_snoop;

  always @(posedge clk) begin
    beats_hrsp  += (hrsp_valid === 1'b1 && hrsp_ready);
    beats_memrd += (m2s_req_valid === 1'b1 && m2s_req_ready);
    beats_birsp += (m2s_birsp_valid === 1'b1 && m2s_birsp_ready);
    beats_snoop += (snp_req_valid === 1'b1 && snp_req_ready);
  end

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
    if (core_checked) begin
      core_edges <= core_edges + 1;
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if ($isunknown(core_controls[CORE_CONTROLS-1-index]) && (!payload_bit(index) || m2s_req_valid === 1'b1)) begin
          unknowns++;
          if (unknowns <= report_limit) begin
            $display("xcheck: %s is %b at clk edge %0d (%0t ps)", CORE_NAMES[index],
                     core_controls[CORE_CONTROLS-1-index], clk_count, $time);
          end
        end
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_checked) begin
      apb_edges <= apb_edges + 1;
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        unknowns++;
        if (unknowns <= report_limit) begin
          $display("xcheck: apb_pready %b, apb_pslverr %b at %0t ps", apb_pready, apb_pslverr, $time);
        end
      end
    end
  end

  // DEVICE
  // Answers every MemRd with Cmp and DRS, every BIConflict with BIConflictAck and every RwD with Cmp. It forgets
  // what is pending while the slice is in core reset.
  typedef struct packed {
    logic [1:0] opcode;
    logic [8:0] tag;
  } ndr_t;

  ndr_t       ndr_queue [$];
  logic [8:0] drs_queue [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      ndr_queue.delete();
      drs_queue.delete();
    end else begin
      if (m2s_req_valid === 1'b1 && m2s_req_ready) begin
        if (m2s_req_opcode === 1'b0) begin
          ndr_queue.push_back('{opcode: (m2s_req_meta === 1'b1) ? 2'd2 : 2'd1, tag: m2s_req_tag});
          drs_queue.push_back(m2s_req_tag);
        end else begin
          ndr_queue.push_back('{opcode: 2'd3, tag: m2s_req_tag});
        end
      end
      if (m2s_rwd_valid === 1'b1 && m2s_rwd_ready) begin
        ndr_queue.push_back('{opcode: 2'd0, tag: {3'b000, m2s_rwd_tag}});
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      s2m_ndr_valid  <= 1'b0;
      s2m_ndr_opcode <= idle_value();
      s2m_ndr_tag    <= idle_value();
    end else if (!s2m_ndr_valid || s2m_ndr_ready === 1'b1) begin
      if (ndr_queue.size() > 0) begin
        automatic ndr_t message = ndr_queue.pop_front();
        s2m_ndr_valid  <= 1'b1;
        s2m_ndr_opcode <= message.opcode;
        s2m_ndr_tag    <= message.tag;
      end else begin
        s2m_ndr_valid  <= 1'b0;
        s2m_ndr_opcode <= idle_value();
        s2m_ndr_tag    <= idle_value();
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      s2m_drs_valid <= 1'b0;
      s2m_drs_tag   <= idle_value();
      s2m_drs_data  <= idle_value();
    end else if (!s2m_drs_valid || s2m_drs_ready === 1'b1) begin
      if (drs_queue.size() > 0) begin
        automatic logic [8:0] tag = drs_queue.pop_front();
        s2m_drs_valid <= 1'b1;
        s2m_drs_tag   <= tag;
        s2m_drs_data  <= {16{23'h0, tag}};
      end else begin
        s2m_drs_valid <= 1'b0;
        s2m_drs_tag   <= idle_value();
        s2m_drs_data  <= idle_value();
      end
    end
  end

  // HOST SNOOP RESPONDER
  // One clean response from every group that a snoop names.
  typedef struct packed {
    logic [5:0] id;
    logic [4:0] group;
  } snoop_t;

  snoop_t snoop_queue [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      snoop_queue.delete();
    end else if (snp_req_valid === 1'b1 && snp_req_ready) begin
      for (int group = 0; group < 24; group++) begin
        if (snp_req_target[group] === 1'b1) begin
          snoop_queue.push_back('{id: snp_req_id, group: group[4:0]});
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      snp_rsp_valid <= 1'b0;
      snp_rsp_id    <= idle_value();
      snp_rsp_group <= idle_value();
      snp_rsp_dirty <= idle_value();
      snp_rsp_data  <= idle_value();
    end else if (!snp_rsp_valid || snp_rsp_ready === 1'b1) begin
      if (snoop_queue.size() > 0) begin
        automatic snoop_t response = snoop_queue.pop_front();
        snp_rsp_valid <= 1'b1;
        snp_rsp_id    <= response.id;
        snp_rsp_group <= response.group;
        snp_rsp_dirty <= 1'b0;
        snp_rsp_data  <= '0;
      end else begin
        snp_rsp_valid <= 1'b0;
        snp_rsp_id    <= idle_value();
        snp_rsp_group <= idle_value();
        snp_rsp_dirty <= idle_value();
        snp_rsp_data  <= idle_value();
      end
    end
  end

  // HOST REQUESTS
  task automatic host_read(input logic [39:0] addr, input logic [9:0] tag, input logic [4:0] group,
                           input logic opcode);
    int waited = 0;
    @(posedge clk);
    hreq_valid  <= 1'b1;
    hreq_opcode <= opcode;
    hreq_addr   <= addr;
    hreq_tag    <= tag;
    hreq_group  <= group;
    do begin
      @(posedge clk);
      waited++;
    end while (hreq_ready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (waited >= HANDSHAKE_LIMIT) begin
      timeouts++;
      $display("xcheck: note: host read %h not taken", addr);
    end
    hreq_valid  <= 1'b0;
    hreq_opcode <= idle_value();
    hreq_addr   <= idle_value();
    hreq_tag    <= idle_value();
    hreq_group  <= idle_value();
  endtask

  task automatic bisnp(input logic [39:0] addr, input logic [11:0] tag, input logic [1:0] opcode);
    int waited = 0;
    @(posedge clk);
    s2m_bisnp_valid  <= 1'b1;
    s2m_bisnp_opcode <= opcode;
    s2m_bisnp_addr   <= addr;
    s2m_bisnp_tag    <= tag;
    do begin
      @(posedge clk);
      waited++;
    end while (s2m_bisnp_ready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (waited >= HANDSHAKE_LIMIT) begin
      timeouts++;
      $display("xcheck: note: BISnp %h not taken", addr);
    end
    s2m_bisnp_valid  <= 1'b0;
    s2m_bisnp_opcode <= idle_value();
    s2m_bisnp_addr   <= idle_value();
    s2m_bisnp_tag    <= idle_value();
  endtask

  // APB
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= write ? data : idle_value();
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < HANDSHAKE_LIMIT / 10);
    if (waited >= HANDSHAKE_LIMIT / 10) begin
      timeouts++;
      $display("xcheck: note: APB access to %h not completed", addr);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= idle_value();
    apb_paddr   <= idle_value();
    apb_pwdata  <= idle_value();
  endtask

  task automatic open_window();
    apb_access(1'b1, REG_BASE_LOW, 32'h0000_0000);
    apb_access(1'b1, REG_BASE_HIGH, 32'h0000_0000);
    apb_access(1'b1, REG_LIMIT_LOW, 32'hFFFF_FFFF);
    apb_access(1'b1, REG_LIMIT_HIGH, 32'h0000_00FF);
    apb_access(1'b1, REG_CTRL, 32'h0000_0001);
  endtask

  // Reads to lines of every bank, BISnps that miss and BISnps that hit the recorded lines.
  task automatic traffic(input int round);
    for (int index = 0; index < 8; index++) begin
      host_read({round[7:0], 20'h0, index[11:0]}, 10'(round * 16 + index), 5'(index * 3), index[0]);
    end
    bisnp({8'hA5, 32'(round)}, 12'(round * 4), 2'd0);
    repeat (40) @(posedge clk);
    for (int index = 0; index < 4; index++) begin
      bisnp({round[7:0], 20'h0, index[11:0]}, 12'(round * 4 + index + 1), index[1:0] == 2'd3 ? 2'd2 : index[1:0]);
    end
    host_read(40'hFF_FFFF_FFFF, 10'h3FF, 5'd30, 1'b0);
  endtask

  task automatic wait_clear();
    repeat (300) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    // POWER-UP RESET
    // Both resets at their minimum length, from an unknown state. The check starts once each has lasted that
    // long, because the design must be quiet by then.
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk);
        core_checked = 1'b1;
        rst_n <= 1'b1;
      end
      begin
        repeat (APB_RESET_MIN) @(posedge pclk);
        apb_checked = 1'b1;
        presetn <= 1'b1;
      end
    join
    wait_clear();

    // NORMAL OPERATION
    apb_access(1'b0, REG_STATUS, '0);
    open_window();
    traffic(1);
    repeat (200) @(posedge clk);
    apb_access(1'b0, REG_OPS, '0);
    apb_access(1'b0, REG_ECC_LOG, '0);

    // CORE RESET ALONE IN TRAFFIC
    fork
      traffic(2);
      begin
        repeat (12) @(posedge clk);
        rst_n <= 1'b0;
        repeat (CORE_RESET_MIN) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    wait_clear();
    open_window();
    traffic(3);

    // APB RESET ALONE DURING AN ACCESS
    fork
      apb_access(1'b1, REG_LIMIT_LOW, 32'h0FFF_FFFF);
      begin
        @(posedge pclk);
        presetn <= 1'b0;
        repeat (APB_RESET_MIN) @(posedge pclk);
        presetn <= 1'b1;
      end
    join
    apb_access(1'b0, REG_STATUS, '0);
    traffic(4);

    // BOTH RESETS TOGETHER
    fork
      traffic(5);
      begin
        repeat (20) @(posedge clk);
        rst_n   <= 1'b0;
        presetn <= 1'b0;
        repeat (APB_RESET_MIN) @(posedge pclk);
        rst_n   <= 1'b1;
        presetn <= 1'b1;
      end
    join
    wait_clear();
    apb_access(1'b0, REG_STATUS, '0);
    repeat (100) @(posedge clk);

    $display("xcheck: beats out: %0d hrsp, %0d m2s_req, %0d m2s_birsp, %0d snp_req", beats_hrsp, beats_memrd,
             beats_birsp, beats_snoop);
    $write("xcheck: %0d clk edges and %0d pclk edges checked, %0d unknown control outputs, ", core_edges, apb_edges,
           unknowns);
    $display("%0d stimulus steps timed out%s", timeouts, idle_x ? ", idle fields x" : "");
    if (unknowns > 0) begin
      $error("xcheck: control outputs were unknown after reset");
    end
    $finish;
  end

endmodule
