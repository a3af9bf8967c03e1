module ilex_tb;

  import ilex_pkg::*;
  import ilex_tb_pkg::*;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_CMD        = 12'h004;
  localparam logic [11:0] REG_BASE_LOW   = 12'h008;
  localparam logic [11:0] REG_BASE_HIGH  = 12'h00C;
  localparam logic [11:0] REG_LIMIT_LOW  = 12'h010;
  localparam logic [11:0] REG_LIMIT_HIGH = 12'h014;
  localparam logic [11:0] REG_INJECT     = 12'h018;
  localparam logic [11:0] REG_STATUS     = 12'h020;
  localparam logic [11:0] REG_ECC_LOG    = 12'h024;
  localparam logic [11:0] REG_OPS        = 12'h040;
  localparam logic [11:0] REG_ECC_COUNT  = 12'h050;

  // RESET TIMING
  localparam int RESET_ACT_EDGES = 5;     // edges after rst_n falls before the ports must be quiet
  localparam int CLEAR_EDGES     = 256;   // directory clear after rst_n rises
  localparam int CLEAR_MARGIN    = 64;
  localparam int CORE_RESET_MIN  = 8;
  localparam int APB_RESET_MIN   = 4;

  // CLOCKS AND RESETS
  real   period_ns     = 0.952;
  real   pclk_phase_ns = 0.0;
  logic  clk           = 0;
  logic  pclk          = 0;
  logic  rst_n         = 0;
  logic  presetn       = 0;
  string test          = "workload";
  int    seed          = 1;
  longint max_cycles   = 200000;

  // PORTS
  logic                   hreq_valid;
  logic                   hreq_ready;
  logic                   hreq_opcode;
  logic [LINE_ADDR_W-1:0] hreq_addr;
  logic [HOST_TAG_W-1:0]  hreq_tag;
  logic [GROUP_W-1:0]     hreq_group;
  logic                   hrsp_valid;
  logic                   hrsp_ready;
  logic [HOST_TAG_W-1:0]  hrsp_tag;
  logic [GROUP_W-1:0]     hrsp_group;
  logic [1:0]             hrsp_status;
  logic [DATA_W-1:0]      hrsp_data;
  logic                   snp_req_valid;
  logic                   snp_req_ready;
  logic [LINE_ADDR_W-1:0] snp_req_addr;
  logic [GROUPS-1:0]      snp_req_target;
  logic [1:0]             snp_req_opcode;
  logic [JOB_W-1:0]       snp_req_id;
  logic                   snp_rsp_valid;
  logic                   snp_rsp_ready;
  logic [JOB_W-1:0]       snp_rsp_id;
  logic [GROUP_W-1:0]     snp_rsp_group;
  logic                   snp_rsp_dirty;
  logic [DATA_W-1:0]      snp_rsp_data;
  logic                   m2s_req_valid;
  logic                   m2s_req_ready;
  logic                   m2s_req_opcode;
  logic                   m2s_req_meta;
  logic [LINE_ADDR_W-1:0] m2s_req_addr;
  logic [MEM_TAG_W-1:0]   m2s_req_tag;
  logic                   m2s_rwd_valid;
  logic                   m2s_rwd_ready;
  logic [LINE_ADDR_W-1:0] m2s_rwd_addr;
  logic [JOB_W-1:0]       m2s_rwd_tag;
  logic [DATA_W-1:0]      m2s_rwd_data;
  logic                   m2s_birsp_valid;
  logic                   m2s_birsp_ready;
  logic [1:0]             m2s_birsp_opcode;
  logic [BISNP_TAG_W-1:0] m2s_birsp_tag;
  logic                   s2m_bisnp_valid;
  logic                   s2m_bisnp_ready;
  logic [1:0]             s2m_bisnp_opcode;
  logic [LINE_ADDR_W-1:0] s2m_bisnp_addr;
  logic [BISNP_TAG_W-1:0] s2m_bisnp_tag;
  logic                   s2m_ndr_valid;
  logic                   s2m_ndr_ready;
  logic [1:0]             s2m_ndr_opcode;
  logic [MEM_TAG_W-1:0]   s2m_ndr_tag;
  logic                   s2m_drs_valid;
  logic                   s2m_drs_ready;
  logic [MEM_TAG_W-1:0]   s2m_drs_tag;
  logic [DATA_W-1:0]      s2m_drs_data;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;

  // DESIGN
  ilex_dir dut (
    .clk              (clk),
    .pclk             (pclk),
    .rst_n            (rst_n),
    .presetn          (presetn),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .hreq_valid       (hreq_valid),
    .hreq_ready       (hreq_ready),
    .hreq_opcode      (hreq_opcode),
    .hreq_addr        (hreq_addr),
    .hreq_tag         (hreq_tag),
    .hreq_group       (hreq_group),
    .hrsp_valid       (hrsp_valid),
    .hrsp_ready       (hrsp_ready),
    .hrsp_tag         (hrsp_tag),
    .hrsp_group       (hrsp_group),
    .hrsp_status      (hrsp_status),
    .hrsp_data        (hrsp_data),
    .snp_req_valid    (snp_req_valid),
    .snp_req_ready    (snp_req_ready),
    .snp_req_addr     (snp_req_addr),
    .snp_req_target   (snp_req_target),
    .snp_req_opcode   (snp_req_opcode),
    .snp_req_id       (snp_req_id),
    .snp_rsp_valid    (snp_rsp_valid),
    .snp_rsp_ready    (snp_rsp_ready),
    .snp_rsp_id       (snp_rsp_id),
    .snp_rsp_group    (snp_rsp_group),
    .snp_rsp_dirty    (snp_rsp_dirty),
    .snp_rsp_data     (snp_rsp_data),
    .m2s_req_valid    (m2s_req_valid),
    .m2s_req_ready    (m2s_req_ready),
    .m2s_req_opcode   (m2s_req_opcode),
    .m2s_req_meta     (m2s_req_meta),
    .m2s_req_addr     (m2s_req_addr),
    .m2s_req_tag      (m2s_req_tag),
    .m2s_rwd_valid    (m2s_rwd_valid),
    .m2s_rwd_ready    (m2s_rwd_ready),
    .m2s_rwd_addr     (m2s_rwd_addr),
    .m2s_rwd_tag      (m2s_rwd_tag),
    .m2s_rwd_data     (m2s_rwd_data),
    .m2s_birsp_valid  (m2s_birsp_valid),
    .m2s_birsp_ready  (m2s_birsp_ready),
    .m2s_birsp_opcode (m2s_birsp_opcode),
    .m2s_birsp_tag    (m2s_birsp_tag),
    .s2m_bisnp_valid  (s2m_bisnp_valid),
    .s2m_bisnp_ready  (s2m_bisnp_ready),
    .s2m_bisnp_opcode (s2m_bisnp_opcode),
    .s2m_bisnp_addr   (s2m_bisnp_addr),
    .s2m_bisnp_tag    (s2m_bisnp_tag),
    .s2m_ndr_valid    (s2m_ndr_valid),
    .s2m_ndr_ready    (s2m_ndr_ready),
    .s2m_ndr_opcode   (s2m_ndr_opcode),
    .s2m_ndr_tag      (s2m_ndr_tag),
    .s2m_drs_valid    (s2m_drs_valid),
    .s2m_drs_ready    (s2m_drs_ready),
    .s2m_drs_tag      (s2m_drs_tag),
    .s2m_drs_data     (s2m_drs_data),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // MODELS
  ilex_tb_host u_host (
    .clk            (clk),
    .hreq_valid     (hreq_valid),
    .hreq_ready     (hreq_ready),
    .hreq_opcode    (hreq_opcode),
    .hreq_addr      (hreq_addr),
    .hreq_tag       (hreq_tag),
    .hreq_group     (hreq_group),
    .hrsp_valid     (hrsp_valid),
    .hrsp_ready     (hrsp_ready),
    .hrsp_tag       (hrsp_tag),
    .hrsp_group     (hrsp_group),
    .hrsp_status    (hrsp_status),
    .hrsp_data      (hrsp_data),
    .snp_req_valid  (snp_req_valid),
    .snp_req_ready  (snp_req_ready),
    .snp_req_addr   (snp_req_addr),
    .snp_req_target (snp_req_target),
    .snp_req_opcode (snp_req_opcode),
    .snp_req_id     (snp_req_id),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_ready  (snp_rsp_ready),
    .snp_rsp_id     (snp_rsp_id),
    .snp_rsp_group  (snp_rsp_group),
    .snp_rsp_dirty  (snp_rsp_dirty),
    .snp_rsp_data   (snp_rsp_data)
  );

  ilex_tb_device u_device (
    .clk              (clk),
    .m2s_req_valid    (m2s_req_valid),
    .m2s_req_ready    (m2s_req_ready),
    .m2s_req_opcode   (m2s_req_opcode),
    .m2s_req_meta     (m2s_req_meta),
    .m2s_req_addr     (m2s_req_addr),
    .m2s_req_tag      (m2s_req_tag),
    .m2s_rwd_valid    (m2s_rwd_valid),
    .m2s_rwd_ready    (m2s_rwd_ready),
    .m2s_rwd_addr     (m2s_rwd_addr),
    .m2s_rwd_tag      (m2s_rwd_tag),
    .m2s_rwd_data     (m2s_rwd_data),
    .m2s_birsp_valid  (m2s_birsp_valid),
    .m2s_birsp_ready  (m2s_birsp_ready),
    .m2s_birsp_opcode (m2s_birsp_opcode),
    .m2s_birsp_tag    (m2s_birsp_tag),
    .s2m_bisnp_valid  (s2m_bisnp_valid),
    .s2m_bisnp_ready  (s2m_bisnp_ready),
    .s2m_bisnp_opcode (s2m_bisnp_opcode),
    .s2m_bisnp_addr   (s2m_bisnp_addr),
    .s2m_bisnp_tag    (s2m_bisnp_tag),
    .s2m_ndr_valid    (s2m_ndr_valid),
    .s2m_ndr_ready    (s2m_ndr_ready),
    .s2m_ndr_opcode   (s2m_ndr_opcode),
    .s2m_ndr_tag      (s2m_ndr_tag),
    .s2m_drs_valid    (s2m_drs_valid),
    .s2m_drs_ready    (s2m_drs_ready),
    .s2m_drs_tag      (s2m_drs_tag),
    .s2m_drs_data     (s2m_drs_data)
  );

  ilex_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // HANDSHAKE CHECKS ON THE OUTPUT CHANNELS
  ilex_tb_channel #(.W(HOST_TAG_W + GROUP_W + 2 + DATA_W), .NAME("hrsp")) u_check_hrsp (
    .clk (clk), .valid (hrsp_valid), .ready (hrsp_ready), .fields ({hrsp_tag, hrsp_group, hrsp_status, hrsp_data}));
  ilex_tb_channel #(.W(LINE_ADDR_W + GROUPS + 2 + JOB_W), .NAME("snp_req")) u_check_snp_req (
    .clk (clk), .valid (snp_req_valid), .ready (snp_req_ready),
    .fields ({snp_req_addr, snp_req_target, snp_req_opcode, snp_req_id}));
  ilex_tb_channel #(.W(2 + LINE_ADDR_W + MEM_TAG_W), .NAME("m2s_req")) u_check_m2s_req (
    .clk (clk), .valid (m2s_req_valid), .ready (m2s_req_ready),
    .fields ({m2s_req_opcode, m2s_req_meta, m2s_req_addr, m2s_req_tag}));
  ilex_tb_channel #(.W(LINE_ADDR_W + JOB_W + DATA_W), .NAME("m2s_rwd")) u_check_m2s_rwd (
    .clk (clk), .valid (m2s_rwd_valid), .ready (m2s_rwd_ready), .fields ({m2s_rwd_addr, m2s_rwd_tag, m2s_rwd_data}));
  ilex_tb_channel #(.W(2 + BISNP_TAG_W), .NAME("m2s_birsp")) u_check_m2s_birsp (
    .clk (clk), .valid (m2s_birsp_valid), .ready (m2s_birsp_ready), .fields ({m2s_birsp_opcode, m2s_birsp_tag}));

  // CLOCK GENERATION
  int name_hash = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    // The test name enters the seed, so every run gets its own pclk phase.
    for (int i = 0; i < test.len(); i++) name_hash = name_hash * 31 + int'(test[i]);
    seed_random(seed ^ name_hash);
    pclk_phase_ns = real'(pick(10000)) / 1000.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #5.0 pclk = ~pclk;
      end
    join_none
  end

  always @(negedge clk) cycle++;

  // RESET WINDOWS
  int  low_edges      = 0;
  int  open_edges     = 0;       // rising edges since rst_n last rose
  bit  released       = 0;
  bit  ports_open     = 0;
  bit  quiet_failed   = 0;
  bit  ndr_failed     = 0;

  function automatic void quiet(string name, logic value, bit input_ready);
    if (value !== 1'b0 && !quiet_failed) begin
      quiet_failed = 1;
      fail("reset", $sformatf("%s %s during %s", name, input_ready ? "ready" : "valid",
                              rst_n ? "the directory clear" : "the core reset"));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
      open_edges = 0;
    end else begin
      low_edges = 0;
      open_edges++;
    end
    if ((!rst_n && low_edges > RESET_ACT_EDGES) || (rst_n && released && open_edges <= CLEAR_EDGES)) begin
      quiet("hreq", hreq_ready, 1);
      quiet("snp_rsp", snp_rsp_ready, 1);
      quiet("s2m_bisnp", s2m_bisnp_ready, 1);
      quiet("s2m_ndr", s2m_ndr_ready, 1);
      quiet("s2m_drs", s2m_drs_ready, 1);
      quiet("hrsp", hrsp_valid, 0);
      quiet("snp_req", snp_req_valid, 0);
      quiet("m2s_req", m2s_req_valid, 0);
      quiet("m2s_rwd", m2s_rwd_valid, 0);
      quiet("m2s_birsp", m2s_birsp_valid, 0);
    end
    if (rst_n && released && !ports_open) begin
      if (hreq_ready === 1'b1 && s2m_bisnp_ready === 1'b1) begin
        ports_open = 1;
      end else if (open_edges == CLEAR_EDGES + CLEAR_MARGIN) begin
        fail("reset", $sformatf("hreq_ready and s2m_bisnp_ready not both high %0d cycles after rst_n rose", open_edges));
      end
    end
    if (rst_n && ports_open && s2m_ndr_ready !== 1'b1 && !ndr_failed) begin
      ndr_failed = 1;
      fail("s2m_ndr", "s2m_ndr_ready low outside reset");
    end
  end

  task automatic assert_core_reset();
    rst_n        = 0;
    core_live    = 0;
    core_resets++;
    // The APB side clears CTRL once it sees the core reset, so a later write of another register leaves the window off.
    apb_ctrl     = 0;
    core_enable  = 0;
    core_base    = 0;
    core_limit   = 0;
    ports_open   = 0;
    quiet_failed = 0;
    forget_traffic();
  endtask

  task automatic release_core_reset();
    rst_n      = 1;
    released   = 1;
    core_live  = 1;
    open_edges = 0;
  endtask

  task automatic assert_apb_reset();
    presetn        = 0;
    apb_ctrl       = 0;
    apb_base_low   = 0;
    apb_base_high  = 0;
    apb_limit_low  = 0;
    apb_limit_high = 0;
    apb_inject     = 0;
  endtask

  // Asserted and released at random points between edges, held for exactly length rising edges.
  task automatic core_reset(int length);
    #(real'(1 + pick(900)) * period_ns / 1000.0);
    if (tracing()) $display("trace %0d core reset", cycle);
    assert_core_reset();
    repeat (length) @(posedge clk);
    #(real'(1 + pick(900)) * period_ns / 1000.0);
    release_core_reset();
  endtask

  task automatic apb_reset(int length);
    #(real'(1 + pick(9000)) / 1000.0);
    if (tracing()) $display("trace %0d APB reset", cycle);
    assert_apb_reset();
    repeat (length) @(posedge pclk);
    #(real'(1 + pick(9000)) / 1000.0);
    presetn = 1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ports_open();
    int waited;
    waited = 0;
    while (!ports_open && waited < CLEAR_EDGES + 2 * CLEAR_MARGIN) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(2);
  endtask

  // PORT LOAD DURING A MEASUREMENT
  bit     measuring     = 0;
  longint load_cycles   = 0;
  longint hreq_offered  = 0;
  longint hreq_taken    = 0;
  longint bisnp_offered = 0;
  longint bisnp_taken   = 0;

  always @(posedge clk) begin
    if (measuring) begin
      load_cycles++;
      if (hreq_valid) hreq_offered++;
      if (hreq_valid && hreq_ready === 1'b1) hreq_taken++;
      if (s2m_bisnp_valid) bisnp_offered++;
      if (s2m_bisnp_valid && s2m_bisnp_ready === 1'b1) bisnp_taken++;
    end
  end

  // KNOWN INPUTS
  // The four-state simulator must see no unknown bit driven by the bench itself.
  bit input_unknown = 0;

  always @(posedge clk) begin
    if (!input_unknown && $isunknown({rst_n, presetn, hreq_valid, hreq_opcode, hreq_addr, hreq_tag, hreq_group, hrsp_ready,
                                      snp_req_ready, snp_rsp_valid, snp_rsp_id, snp_rsp_group, snp_rsp_dirty, snp_rsp_data,
                                      m2s_req_ready, m2s_rwd_ready, m2s_birsp_ready, s2m_bisnp_valid, s2m_bisnp_opcode,
                                      s2m_bisnp_addr, s2m_bisnp_tag, s2m_ndr_valid, s2m_ndr_opcode, s2m_ndr_tag,
                                      s2m_drs_valid, s2m_drs_tag, s2m_drs_data, apb_psel, apb_penable, apb_pwrite,
                                      apb_paddr, apb_pwdata})) begin
      input_unknown = 1;
      fail("bench", "an input of the design is driven unknown");
    end
  end

  // WATCHDOG
  bit stall_expected = 0;

  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      fail("watchdog", $sformatf("test %s still running after %0d cycles: %s", test, max_cycles, outstanding()));
      finish_run();
    end
    if (core_live && !stall_expected && !all_done() && cycle - last_progress > 4000) begin
      fail("watchdog", $sformatf("no transfer for 4000 cycles with work outstanding: %s", outstanding()));
      finish_run();
    end
    if (fail_count >= 25) finish_run();
  end

  function automatic void finish_run();
    $display("bench: test %s seed %0d, %0d cycles, %0d reads, %0d rejected, %0d BISnps, %0d snoops, %0d BIConflicts, %0d RwDs",
             test, seed, cycle, count_reads, count_rejected, count_bisnps, count_jobs, count_conflicts, count_rwd);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", fail_count, test);
    end
    $finish;
  endfunction

  // REGISTER ACCESS
  function automatic bit is_config(logic [11:0] addr);
    return addr == REG_CTRL || addr == REG_BASE_LOW || addr == REG_BASE_HIGH || addr == REG_LIMIT_LOW ||
           addr == REG_LIMIT_HIGH || addr == REG_INJECT;
  endfunction

  function automatic void update_model(logic [11:0] addr, logic [31:0] data);
    case (addr)
      REG_CTRL:       apb_ctrl       = data & 32'h1;
      REG_BASE_LOW:   apb_base_low   = data;
      REG_BASE_HIGH:  apb_base_high  = data & 32'hFF;
      REG_LIMIT_LOW:  apb_limit_low  = data;
      REG_LIMIT_HIGH: apb_limit_high = data & 32'hFF;
      REG_INJECT:     apb_inject     = data & 32'h3FFF;
      default: ;
    endcase
    // Every configuration write sends the whole configuration to the core.
    if (is_config(addr)) begin
      core_base   = {apb_base_high[7:0], apb_base_low};
      core_limit  = {apb_limit_high[7:0], apb_limit_low};
      core_enable = apb_ctrl[0];
    end
  endfunction

  bit last_cut   = 0;
  bit last_error = 0;

  // Expected pslverr: 0, 1, or 2 for either.
  task automatic write_register(logic [11:0] addr, logic [31:0] data, int expect_error = 0);
    logic [31:0] unused;
    bit          error;
    bit          cut;
    int          resets_before;
    resets_before = core_resets;
    if (is_config(addr)) begin
      config_epoch++;
      config_busy = 1;
    end
    u_apb.transfer(1, addr, data, unused, error, cut);
    if (is_config(addr)) begin
      config_epoch++;
      config_busy = 0;
    end
    last_cut   = cut;
    last_error = error;
    if (tracing()) $display("trace %0d APB write %h to %h from %0d, pslverr %0d cut %0d", cycle, data, addr, u_apb.start_cycle, error, cut);
    if (cut) return;
    if (expect_error != 2 && error != expect_error) begin
      fail("APB", $sformatf("write of %h to %h: pslverr %0d, expected %0d", data, addr, error, expect_error));
    end
    if (!error) update_model(addr, data);

    // A core reset during the transfer leaves the core's copy reset, whether it took the write first or not.
    if (core_resets != resets_before) begin
      apb_ctrl    = 0;
      core_enable = 0;
      core_base   = 0;
      core_limit  = 0;
    end
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] data, input int expect_error = 0);
    bit error;
    bit cut;
    u_apb.transfer(0, addr, 0, data, error, cut);
    last_cut   = cut;
    last_error = error;
    if (tracing()) $display("trace %0d APB read %h from %h from %0d, pslverr %0d cut %0d", cycle, data, addr, u_apb.start_cycle, error, cut);
    if (!cut && expect_error != 2 && error != expect_error) begin
      fail("APB", $sformatf("read of %h: pslverr %0d, expected %0d", addr, error, expect_error));
    end
  endtask

  task automatic check_register(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) != (expected & mask)) begin
      fail("register", $sformatf("%s: %h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
    end
  endtask

  task automatic configure(logic [LINE_ADDR_W-1:0] base, logic [LINE_ADDR_W-1:0] limit, bit enable);
    write_register(REG_BASE_LOW, base[31:0]);
    write_register(REG_BASE_HIGH, 32'(base[39:32]));
    write_register(REG_LIMIT_LOW, limit[31:0]);
    write_register(REG_LIMIT_HIGH, 32'(limit[39:32]));
    write_register(REG_CTRL, 32'(enable));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  // START AND END
  logic [LINE_ADDR_W-1:0] window_base  = 40'h00_0010_0000;
  logic [LINE_ADDR_W-1:0] window_limit = 40'h7F_FFFF_FFFF;

  task automatic startup(int core_length, int apb_length);
    logic [31:0] status;
    void'($value$plusargs("first_reset=%d", core_length));
    core_resets++;
    fork
      begin
        repeat (core_length) @(posedge clk);
        #(real'(1 + pick(900)) * period_ns / 1000.0);
        release_core_reset();
      end
      begin
        repeat (apb_length) @(posedge pclk);
        #(real'(1 + pick(9000)) / 1000.0);
        presetn = 1;
      end
    join
    wait_ports_open();
  endtask

  task automatic drain(string where, int limit = 20000);
    int waited;
    auto_reads  = 0;
    auto_bisnps = 0;
    waited      = 0;
    while (!all_done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_done()) begin
      fail("drain", $sformatf("%s: requests still unanswered after %0d cycles: %s", where, limit, outstanding()));
    end
  endtask

  // Disable, flush and wait for the idle bit. A core reset after this loses nothing, so every
  // line must have left the host caches with its dirty data written back.
  task automatic flush_and_idle(string where);
    logic [31:0] status;
    int          polls;
    int          reported;
    write_register(REG_CTRL, 0);
    write_register(REG_CMD, 32'h1);
    polls = 0;
    do begin
      wait_cycles(20);
      read_status(status);
      polls++;
      // A read accepted before the window closed can install a line behind the walk, so flush again.
      if (!status[2] && !status[0] && all_done() && polls % 10 == 0) write_register(REG_CMD, 32'h1);
    end while ((status[2] || !status[0] || !all_done()) && polls < 200);
    if (status[2] || !status[0]) begin
      fail("idle", $sformatf("%s: STATUS %h after the flush, idle bit not set", where, status));
    end
    if (status[3]) fail("idle", $sformatf("%s: STATUS shows the window enabled after CTRL was cleared", where));
    reported = 0;
    foreach (lines[addr]) begin
      if (line_held(addr) && reported < 3) begin
        reported++;
        fail("flush", $sformatf("%s: line %h still held by group %0d after the flush and the idle bit", where, addr,
                                first_holder(addr)));
      end
      if (memory_of(addr) != truth_of(addr) && reported < 3) begin
        reported++;
        fail("flush", $sformatf("%s: dirty data of %h not written back by the flush", where, addr));
      end
    end
  endtask

  // DIRECTED REQUESTS
  task automatic read_line(int group, bit opcode, logic [LINE_ADDR_W-1:0] addr);
    read_requests.push_back('{GROUP_W'(group), opcode, addr, -1});
  endtask

  task automatic send_bisnp(bit [1:0] opcode, logic [LINE_ADDR_W-1:0] addr, int expected = -1);
    bisnp_requests.push_back('{opcode, addr, expected, -1});
  endtask

  function automatic longint find_log(int which, logic [LINE_ADDR_W-1:0] addr, longint since);
    case (which)
      0: foreach (hrsp_log[i])     if (hrsp_log[i].addr == addr && hrsp_log[i].cycle >= since) return hrsp_log[i].cycle;
      1: foreach (birsp_log[i])    if (birsp_log[i].addr == addr && birsp_log[i].cycle >= since) return birsp_log[i].cycle;
      2: foreach (conflict_log[i]) if (conflict_log[i].addr == addr && conflict_log[i].cycle >= since) return conflict_log[i].cycle;
      3: foreach (snoop_log[i])    if (snoop_log[i].addr == addr && snoop_log[i].cycle >= since) return snoop_log[i].cycle;
      4: foreach (memrd_log[i])    if (memrd_log[i].addr == addr && memrd_log[i].cycle >= since) return memrd_log[i].cycle;
      5: foreach (bisnp_log[i])    if (bisnp_log[i].addr == addr && bisnp_log[i].cycle >= since) return bisnp_log[i].cycle;
      6: foreach (rwd_log[i])      if (rwd_log[i].addr == addr && rwd_log[i].cycle >= since) return rwd_log[i].cycle;
      7: foreach (rwd_cmp_log[i])  if (rwd_cmp_log[i].addr == addr && rwd_cmp_log[i].cycle >= since) return rwd_cmp_log[i].cycle;
      default: ;
    endcase
    return -1;
  endfunction

  localparam int LOG_HRSP     = 0;
  localparam int LOG_BIRSP    = 1;
  localparam int LOG_CONFLICT = 2;
  localparam int LOG_SNOOP    = 3;
  localparam int LOG_MEMRD    = 4;
  localparam int LOG_BISNP    = 5;
  localparam int LOG_RWD      = 6;
  localparam int LOG_RWD_CMP  = 7;

  string log_names [8] = '{"read response", "BIRsp", "BIConflict", "snoop", "MemRd", "BISnp", "RwD", "RwD Cmp"};

  task automatic wait_log(int which, logic [LINE_ADDR_W-1:0] addr, longint since, int limit, string what,
                          output longint at);
    int waited;
    waited = 0;
    at     = find_log(which, addr, since);
    while (at < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
      at = find_log(which, addr, since);
    end
    if (at < 0) fail(what, $sformatf("no %s for %h within %0d cycles", log_names[which], addr, limit));
  endtask

  function automatic logic [GROUPS-1:0] snoop_targets(logic [LINE_ADDR_W-1:0] addr, longint since, longint last);
    logic [GROUPS-1:0] targets;
    targets = 0;
    foreach (snoop_log[i]) begin
      if (snoop_log[i].addr == addr && snoop_log[i].cycle >= since && snoop_log[i].cycle <= last) begin
        targets |= snoop_log[i].target;
      end
    end
    return targets;
  endfunction

  function automatic void clear_logs();
    snoop_log.delete();
    conflict_log.delete();
    birsp_log.delete();
    hrsp_log.delete();
    memrd_log.delete();
    rwd_log.delete();
    rwd_cmp_log.delete();
    bisnp_log.delete();
  endfunction

  function automatic void quiet_device();
    serve_delay_max = 2;
    cmp_delay_min   = 1;
    cmp_delay_max   = 4;
    drs_delay_min   = 1;
    drs_delay_max   = 4;
    ack_delay_max   = 2;
  endfunction

  // Lines of one bank and set, told apart by address bits 39 to 32 only.
  function automatic logic [LINE_ADDR_W-1:0] line_at(int bank, int set, int tag);
    return line_in_set(bank, set, tag);
  endfunction

  // TEST: APB REGISTERS
  task automatic test_apb_registers();
    logic [31:0]            data;
    logic [LINE_ADDR_W-1:0] base;
    logic [LINE_ADDR_W-1:0] limit;
    longint                 at;
    startup(16, 6);

    // reset values
    check_register(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after reset");
    check_register(REG_BASE_LOW, 0, 32'hFFFF_FFFF, "WIN_BASE_LO after reset");
    check_register(REG_BASE_HIGH, 0, 32'hFF, "WIN_BASE_HI after reset");
    check_register(REG_LIMIT_LOW, 0, 32'hFFFF_FFFF, "WIN_LIMIT_LO after reset");
    check_register(REG_LIMIT_HIGH, 0, 32'hFF, "WIN_LIMIT_HI after reset");
    check_register(REG_INJECT, 0, 32'h3FFF, "INJECT after reset");
    check_register(REG_STATUS, 32'h3, 32'hF, "STATUS after reset and clear");
    check_register(REG_ECC_LOG, 0, 32'h1, "ECC_LOG after reset");
    for (int bank = 0; bank < BANKS; bank++) begin
      check_register(REG_OPS + 12'(4 * bank), 0, 32'hFFFF_FFFF, "OPS after reset");
      check_register(REG_ECC_COUNT + 12'(4 * bank), 0, 32'hFFFF_FFFF, "ECC_COUNT after reset");
    end

    // unmapped offsets
    for (int i = 0; i < 6; i++) begin
      logic [11:0] addr;
      addr = i == 0 ? 12'h01C : i == 1 ? 12'h028 : i == 2 ? 12'h03C : i == 3 ? 12'h060 : i == 4 ? 12'h400 : 12'hFFC;
      read_register(addr, data, 1);
      write_register(addr, 32'hFFFF_FFFF, 1);
    end
    check_register(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after writes to unmapped offsets");

    // misaligned offsets
    read_register(REG_STATUS + 12'h1, data, 1);
    write_register(REG_CTRL + 12'h2, 32'hFFFF_FFFF, 1);
    write_register(REG_BASE_LOW + 12'h3, 32'hFFFF_FFFF, 1);
    check_register(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after a misaligned write");
    check_register(REG_BASE_LOW, 0, 32'hFFFF_FFFF, "WIN_BASE_LO after a misaligned write");

    // writes to read-only registers change nothing
    write_register(REG_STATUS, 32'hFFFF_FFFF, 2);
    write_register(REG_OPS + 12'h4, 32'hFFFF_FFFF, 2);
    write_register(REG_ECC_COUNT + 12'h8, 32'hFFFF_FFFF, 2);
    check_register(REG_STATUS, 32'h3, 32'hF, "STATUS after a write to it");
    check_register(REG_OPS + 12'h4, 0, 32'hFFFF_FFFF, "OPS1 after a write to it");
    check_register(REG_ECC_COUNT + 12'h8, 0, 32'hFFFF_FFFF, "ECC_COUNT2 after a write to it");
    check_register(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after writes to read-only registers");

    // read back
    write_register(REG_BASE_LOW, 32'hA5A5_5A5A);
    write_register(REG_BASE_HIGH, 32'h0000_00C3);
    write_register(REG_LIMIT_LOW, 32'h1234_5678);
    write_register(REG_LIMIT_HIGH, 32'h0000_009A);
    write_register(REG_INJECT, 32'h0000_2ABC);
    check_register(REG_BASE_LOW, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "WIN_BASE_LO read back");
    check_register(REG_BASE_HIGH, 32'hC3, 32'hFF, "WIN_BASE_HI read back");
    check_register(REG_LIMIT_LOW, 32'h1234_5678, 32'hFFFF_FFFF, "WIN_LIMIT_LO read back");
    check_register(REG_LIMIT_HIGH, 32'h9A, 32'hFF, "WIN_LIMIT_HI read back");
    check_register(REG_INJECT, 32'h2ABC, 32'h3FFF, "INJECT read back");
    check_register(REG_STATUS, 32'h0, 32'h8, "STATUS window bit with CTRL clear");
    write_register(REG_INJECT, 0);

    // window boundaries
    base  = 40'h12_3400_0100;
    limit = 40'h12_3400_01FF;
    configure(base, limit, 1);
    check_register(REG_CTRL, 1, 32'h1, "CTRL read back");
    check_register(REG_STATUS, 32'h8, 32'h8, "STATUS window bit with CTRL set");
    read_line(1, HREQ_RDSHARED, base - 1);
    read_line(2, HREQ_RDSHARED, base);
    read_line(3, HREQ_RDOWN, limit);
    read_line(4, HREQ_RDSHARED, limit + 1);
    read_line(24, HREQ_RDSHARED, base + 4);
    read_line(31, HREQ_RDSHARED, base + 5);
    read_line(0, HREQ_RDSHARED, 40'hFF_FFFF_FFFF);
    read_line(5, HREQ_RDSHARED, 0);
    drain("window boundaries");
    if (count_rejected != 6 || count_reads != 2) begin
      fail("window", $sformatf("%0d reads served and %0d rejected at the boundaries, expected 2 and 6", count_reads,
                               count_rejected));
    end

    // window disabled in the core
    write_register(REG_CTRL, 0);
    read_line(6, HREQ_RDSHARED, base + 8);
    drain("disabled window");
    write_register(REG_CTRL, 1);
    read_line(6, HREQ_RDSHARED, base + 8);
    drain("enabled window");

    // BISnps take no window check
    send_bisnp(BISNP_INV, limit, BIRSP_I);
    send_bisnp(BISNP_CUR, base - 1, BIRSP_I);
    send_bisnp(BISNP_DATA, 40'hFF_FFFF_FFFF, BIRSP_I);
    drain("BISnps around the window");

    // ECC log clear and status
    write_register(REG_ECC_LOG, 32'h1);
    check_register(REG_ECC_LOG, 0, 32'h1, "ECC_LOG after a clear");
    check_register(REG_STATUS, 32'h2, 32'h6, "STATUS cleared and no flush");

    // APB reset alone keeps the core's window
    apb_reset(APB_RESET_MIN);
    check_register(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL in the first cycle after an APB reset");
    check_register(REG_BASE_LOW, 0, 32'hFFFF_FFFF, "WIN_BASE_LO after an APB reset");
    check_register(REG_LIMIT_HIGH, 0, 32'hFF, "WIN_LIMIT_HI after an APB reset");
    check_register(REG_STATUS, 32'h8, 32'h8, "STATUS window bit after an APB reset alone");
    read_line(7, HREQ_RDSHARED, base + 12);
    read_line(8, HREQ_RDSHARED, limit + 1);
    drain("window after an APB reset");

    // core registers during a core reset
    fork
      core_reset(200);
      begin
        wait_cycles(8);
        read_register(REG_STATUS, data, 1);
        write_register(REG_CTRL, 1, 1);
      end
    join
    wait_ports_open();
    check_register(REG_STATUS, 32'h2, 32'hA, "STATUS after a core reset");
    read_line(9, HREQ_RDSHARED, base + 16);
    drain("reads after a core reset");
    write_register(REG_CTRL, 1);
    check_register(REG_STATUS, 32'h8, 32'h8, "STATUS window bit after a new CTRL write");
    read_line(9, HREQ_RDSHARED, base + 16);
    drain("reads after a new CTRL write");
    flush_and_idle("registers");
  endtask

  // HOST READS AND BISNPS IN TURN
  // Sixteen read misses and sixteen BISnp misses of one bank are offered together, in sets that neither kind shares
  // with the other, so both of the bank's queues hold work until the burst is through. The bank takes host reads and
  // BISnps in turn (Ilex-DIR specification, Bank pipeline), so at the pins neither kind runs ahead of the other by
  // more than the two paths' latencies allow: before the k-th BIRsp of the burst at most k + TURN_LEAD of its MemRds
  // are out, and before its k-th MemRd at most k + TURN_LEAD of its BIRsps. TURN_LEAD is the bench's own bound. A bank
  // that always served one of the two queues first would put 15 or 16 of one kind ahead of the other.
  localparam int TURN_BURST = 16;
  localparam int TURN_LEAD  = 3;

  function automatic int count_before(longint times [$], longint limit);
    int count;
    count = 0;
    foreach (times[i]) if (times[i] < limit) count++;
    return count;
  endfunction

  task automatic reads_and_bisnps_in_turn(int bank);
    logic [LINE_ADDR_W-1:0] read_addr  [TURN_BURST];
    logic [LINE_ADDR_W-1:0] bisnp_addr [TURN_BURST];
    longint                 memrd_at [$];
    longint                 birsp_at [$];
    longint                 start;
    longint                 at;
    int                     lead_memrd;
    int                     lead_birsp;
    start = cycle;
    for (int k = 0; k < TURN_BURST; k++) begin
      read_addr[k]  = line_at(bank, 140 + k, 40 + bank);
      bisnp_addr[k] = line_at(bank, 180 + k, 40 + bank);
      read_line(k, HREQ_RDSHARED, read_addr[k]);
      send_bisnp(BISNP_INV, bisnp_addr[k], BIRSP_I);
    end
    drain($sformatf("reads and BISnps in turn, bank %0d", bank));
    for (int k = 0; k < TURN_BURST; k++) begin
      at = find_log(LOG_MEMRD, read_addr[k], start);
      if (at < 0) fail("turn", $sformatf("bank %0d: no MemRd for the read miss of %h", bank, read_addr[k]));
      else memrd_at.push_back(at);
      at = find_log(LOG_BIRSP, bisnp_addr[k], start);
      if (at < 0) fail("turn", $sformatf("bank %0d: no BIRsp for the BISnp miss of %h", bank, bisnp_addr[k]));
      else birsp_at.push_back(at);
    end
    if (memrd_at.size() != TURN_BURST || birsp_at.size() != TURN_BURST) return;
    memrd_at.sort();
    birsp_at.sort();
    lead_memrd = 0;
    lead_birsp = 0;
    for (int k = 0; k < TURN_BURST; k++) begin
      int ahead;
      ahead = count_before(memrd_at, birsp_at[k]) - k;
      if (ahead > lead_memrd) lead_memrd = ahead;
      ahead = count_before(birsp_at, memrd_at[k]) - k;
      if (ahead > lead_birsp) lead_birsp = ahead;
    end
    $display("turn bank %0d: MemRds ahead of BIRsps by at most %0d, BIRsps ahead of MemRds by at most %0d", bank,
             lead_memrd, lead_birsp);
    if (lead_memrd > TURN_LEAD) begin
      fail("turn", $sformatf("bank %0d: %0d more of the burst's MemRds than its BIRsps out at once, limit %0d; BISnps wait behind host reads",
                             bank, lead_memrd, TURN_LEAD));
    end
    if (lead_birsp > TURN_LEAD) begin
      fail("turn", $sformatf("bank %0d: %0d more of the burst's BIRsps than its MemRds out at once, limit %0d; host reads wait behind BISnps",
                             bank, lead_birsp, TURN_LEAD));
    end
  endtask

  // TEST: UNCONTENDED BISNP MISS
  task automatic test_bisnp_latency();
    int  worst;
    real saved_period;
    startup(16, 6);
    configure(window_base, window_limit, 1);
    worst = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int opcode = 0; opcode < 3; opcode++) begin
        logic [LINE_ADDR_W-1:0] addr;
        longint                 at;
        addr = line_at(bank, 17 + 9 * opcode, 3 + bank);
        wait_cycles(30);
        last_bisnp_latency = -1;
        send_bisnp(2'(opcode), addr, BIRSP_I);
        wait_log(LOG_BIRSP, addr, cycle, 200, "BISnp latency", at);
        if (last_bisnp_latency > worst) worst = last_bisnp_latency;
        if (last_bisnp_latency > 10 || last_bisnp_latency < 0) begin
          fail("BISnp latency", $sformatf("BISnp miss of %h in bank %0d: BIRsp valid %0d cycles after the transfer, limit 10",
                                          addr, bank, last_bisnp_latency));
        end
      end
    end
    $display("FIGURE bisnp_miss_latency_cycles %0d", worst);
    drain("latency");

    // idle bit while one bank's BIRsps wait for m2s_birsp_ready
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [31:0] status;
      int          polls;
      read_status(status);
      if (!status[0]) fail("idle", $sformatf("STATUS %h on an idle slice before bank %0d's BISnps", status, bank));
      birsp_hold = 1;
      for (int k = 0; k < 6; k++) send_bisnp(BISNP_INV, line_at(bank, 60 + k, 90), BIRSP_I);
      wait_cycles(60);
      read_status(status);
      if (status[0]) fail("idle", $sformatf("STATUS %h shows idle with BIRsps of bank %0d held", status, bank));
      birsp_hold = 0;
      drain("idle");
      polls = 0;
      do begin
        wait_cycles(10);
        read_status(status);
        polls++;
      end while (!status[0] && polls < 20);
      if (!status[0]) fail("idle", $sformatf("STATUS %h, idle bit not set again after bank %0d's BIRsps", status, bank));
    end

    // The core clock runs at 40 ns here, so that a register read takes about four core cycles and can be placed at
    // each offset from a BISnp miss. The idle bit may lag the slice by two cycles at either end.
    saved_period = period_ns;
    @(posedge clk);
    period_ns = 40.0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int offset = 0; offset < 12; offset++) begin
        logic [31:0]            status;
        logic [LINE_ADDR_W-1:0] addr;
        longint                 start;
        longint                 sent_at;
        longint                 birsp_at;
        addr  = line_at(bank, 100 + offset, 70);
        start = cycle;
        send_bisnp(BISNP_CUR, addr, BIRSP_I);
        wait_cycles(offset);
        read_status(status);
        wait_log(LOG_BIRSP, addr, start, 100, "idle", birsp_at);
        sent_at = find_log(LOG_BISNP, addr, start);
        if (status[0] && u_apb.start_cycle >= sent_at + 4 && u_apb.end_cycle <= birsp_at + 2) begin
          fail("idle", $sformatf("STATUS read in cycles %0d to %0d shows idle, BISnp of bank %0d in the slice from %0d to %0d",
                                 u_apb.start_cycle, u_apb.end_cycle, bank, sent_at, birsp_at));
        end
        wait_cycles(5);
      end
    end
    period_ns = saved_period;

    // host reads and BISnps in turn; the reads leave their lines in the directory, so a flush ends the test
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_cycles(30);
      reads_and_bisnps_in_turn(bank);
    end
    flush_and_idle("reads and BISnps in turn");
  endtask

  // OPERATION COUNTERS
  task automatic read_ops(output longint ops [BANKS], output real when [BANKS]);
    logic [31:0] data;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_register(REG_OPS + 12'(4 * bank), data);
      ops[bank]  = data;
      when[bank] = (real'(u_apb.start_cycle) + real'(u_apb.end_cycle)) / 2.0;
    end
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    int          window_cycles;
    longint      ops_idle [BANKS];
    longint      ops_start [BANKS];
    longint      ops_end [BANKS];
    longint      ops_final [BANKS];
    real         when_idle [BANKS];
    real         when_start [BANKS];
    real         when_end [BANKS];
    real         rate;
    longint      counted;
    longint      measured;
    longint      base_reads;
    longint      base_bisnps;
    longint      base_jobs;
    logic [31:0] status;
    if (!$value$plusargs("window=%d", window_cycles)) window_cycles = 20000;
    startup(16, 6);
    configure(window_base, window_limit, 1);
    read_ops(ops_idle, when_idle);
    base_reads  = count_reads;
    base_bisnps = count_bisnps;
    base_jobs   = count_jobs;

    // mix of the specification's sustained throughput section
    read_percent      = 100;
    bisnp_percent     = 100;
    own_percent       = 30;
    reuse_percent     = 45;
    write_percent     = 20;
    drop_percent      = 3;
    bisnp_hit_percent = 35;
    cmp_e_percent     = 20;
    ack_first_percent = 30;
    pool_sets         = 32;
    pool_tags         = 48;
    ready_percent     = '{97, 97, 97, 97, 97};
    rotate_banks      = 1;

    // A MemRd is served on the edge it arrives, so the Cmp and DRS delays below are counted from the MemRd.
    serve_delay_max   = 0;
    cmp_delay_min     = 2;
    cmp_delay_max     = 14;
    drs_delay_min     = 2;
    drs_delay_max     = 14;
    rwd_cmp_delay_min = 2;
    rwd_cmp_delay_max = 14;
    ack_delay_max     = 4;
    auto_reads        = 1;
    auto_bisnps       = 1;

    wait_cycles(2000);
    read_ops(ops_start, when_start);
    read_status(status);
    if (status[0]) fail("idle", "STATUS shows idle during the workload");
    measuring = 1;
    wait_cycles(window_cycles);
    measuring = 0;
    read_ops(ops_end, when_end);
    $display("bench: hreq valid %0.2f and taken %0.2f, s2m_bisnp valid %0.2f and taken %0.2f of %0d cycles",
             real'(hreq_offered) / real'(load_cycles), real'(hreq_taken) / real'(load_cycles),
             real'(bisnp_offered) / real'(load_cycles), real'(bisnp_taken) / real'(load_cycles), load_cycles);
    $display("bench: %0d snoop jobs, %0d of %0d snoop answers dirty, %0d BIConflicts", count_jobs - base_jobs,
             count_dirty, count_answers, count_conflicts);
    $display("bench: offered %0d reads (%0.1f%% RdOwn, %0.1f%% reuse) and %0d BISnps (%0.1f%% at held lines)", mix_reads,
             100.0 * real'(mix_own) / real'(mix_reads), 100.0 * real'(mix_reuse) / real'(mix_reads), mix_bisnps,
             100.0 * real'(mix_aimed) / real'(mix_bisnps));
    $display("bench: %0d grants, %0.1f%% of the %0d exclusive ones written, %0.1f%% of the clean ones dropped", mix_grants,
             100.0 * real'(mix_written) / real'(mix_exclusive), mix_exclusive,
             100.0 * real'(mix_dropped) / real'(mix_grants - mix_written));
    rate = 0.0;
    for (int bank = 0; bank < BANKS; bank++) begin
      rate += real'(32'(ops_end[bank] - ops_start[bank])) / (when_end[bank] - when_start[bank]);
    end
    $display("FIGURE ops_per_cycle %0.3f", rate);
    drain("workload", 30000);
    read_ops(ops_final, when_end);
    measured = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      measured += 32'(ops_final[bank] - ops_idle[bank]);
      $display("bench: bank %0d, %0d operations", bank, 32'(ops_final[bank] - ops_idle[bank]));
    end
    counted = (count_reads - base_reads) + (count_bisnps - base_bisnps) + (count_jobs - base_jobs);
    $display("bench: counters %0d operations, bench count %0d (reads, BISnps and snoop jobs)", measured, counted);
    if (measured < counted) begin
      fail("operations", $sformatf("OPS0 to OPS3 moved by %0d, fewer than the %0d lookups the bench saw", measured, counted));
    end
    if (measured > 3 * counted) begin
      fail("operations", $sformatf("OPS0 to OPS3 moved by %0d, more than three times the %0d lookups the bench saw",
                                   measured, counted));
    end
    flush_and_idle("workload");
  endtask

  // TEST: CONFLICTS (O1, O2, R1 to R3, R6, M1, M2)
  task automatic test_conflicts();
    int                     depth;
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    longint                 at;
    longint                 conflict_at;
    longint                 response_at;
    longint                 birsp_at;
    logic [GROUPS-1:0]      targets;
    startup(16, 6);
    configure(window_base, window_limit, 1);
    quiet_device();
    ack_first_percent = 0;

    // O1: Cmp ahead of the BIConflictAck, DRS after both
    addr = line_at(1, 10, 1);
    line_cmp_delay[addr] = 400;
    line_drs_delay[addr] = 450;
    line_ack_first[addr] = 0;
    start = cycle;
    read_line(3, HREQ_RDOWN, addr);
    wait_log(LOG_MEMRD, addr, start, 200, "O1 Cmp first", at);
    wait_cycles(20);
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    wait_log(LOG_CONFLICT, addr, start, 300, "O1 Cmp first", conflict_at);
    wait_log(LOG_BIRSP, addr, start, 2000, "O1 Cmp first", birsp_at);
    response_at = find_log(LOG_HRSP, addr, start);
    targets     = snoop_targets(addr, response_at, birsp_at);
    if (response_at < 0 || response_at > birsp_at || !targets[3]) begin
      fail("O1 Cmp first", "BISnp ordered after the read did not wait for its response and snoop group 3");
    end
    drain("O1 Cmp first");

    // O1: BIConflictAck ahead of the Cmp, DRS after both
    addr = line_at(2, 11, 1);
    line_serve_delay[addr] = 0;
    line_cmp_delay[addr]   = 300;
    line_drs_delay[addr]   = 320;
    line_ack_first[addr]   = 1;
    start = cycle;
    read_line(4, HREQ_RDOWN, addr);
    wait_log(LOG_MEMRD, addr, start, 200, "O1 ack first", at);
    wait_cycles(20);
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    wait_log(LOG_CONFLICT, addr, start, 300, "O1 ack first", conflict_at);
    wait_log(LOG_BIRSP, addr, start, 2000, "O1 ack first", birsp_at);
    if (snoop_targets(addr, start, birsp_at)[4]) begin
      fail("O1 ack first", "BISnp ordered before the read snooped the requesting group, which held nothing before");
    end
    wait_log(LOG_HRSP, addr, start, 2000, "O1 ack first", response_at);
    drain("O1 ack first");
    start = cycle;
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    wait_log(LOG_BIRSP, addr, start, 1000, "O1 ack first", birsp_at);
    if (!snoop_targets(addr, start, birsp_at)[4]) begin
      fail("O1 ack first", "group 4 kept no presence bit after its read was ordered behind the BISnp");
    end
    drain("O1 ack first");

    // O1 with the read still waiting at the device
    addr = line_at(3, 12, 1);
    line_serve_delay[addr] = 200;
    line_drs_delay[addr]   = 60;
    start = cycle;
    read_line(5, HREQ_RDSHARED, addr);
    wait_log(LOG_MEMRD, addr, start, 200, "O1 read waiting", at);
    send_bisnp(BISNP_DATA, addr);
    drain("O1 read waiting");

    // O2: BISnp during a long hrsp_ stall, after the Cmp
    addr = line_at(0, 13, 1);
    hrsp_hold      = 1;
    stall_expected = 1;
    start = cycle;
    read_line(6, HREQ_RDOWN, addr);
    wait_log(LOG_MEMRD, addr, start, 200, "O2 after Cmp", at);
    wait_cycles(40);
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    wait_cycles(200);
    if (find_log(LOG_BIRSP, addr, start) >= 0) fail("O2 after Cmp", "BIRsp while the read's response was held off");
    if (find_log(LOG_CONFLICT, addr, start) >= 0) fail("O2 after Cmp", "BIConflict for a read whose Cmp had arrived");
    hrsp_hold = 0;
    wait_log(LOG_BIRSP, addr, start, 1000, "O2 after Cmp", birsp_at);
    response_at = find_log(LOG_HRSP, addr, start);
    if (snoop_targets(addr, start, response_at - 1)[6]) fail("O2 after Cmp", "group 6 snooped before its hrsp_ beat");
    if (!snoop_targets(addr, response_at, birsp_at)[6]) fail("O2 after Cmp", "group 6 not snooped after its response");
    drain("O2 after Cmp");

    // O2: BISnp between the Cmp and the DRS
    addr = line_at(3, 16, 1);
    line_cmp_delay[addr] = 2;
    line_drs_delay[addr] = 200;
    start = cycle;
    read_line(9, HREQ_RDOWN, addr);
    wait_log(LOG_MEMRD, addr, start, 200, "O2 between Cmp and DRS", at);
    wait_cycles(30);
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    wait_log(LOG_BIRSP, addr, start, 1000, "O2 between Cmp and DRS", birsp_at);
    response_at = find_log(LOG_HRSP, addr, start);
    if (response_at < 0 || response_at > birsp_at) begin
      fail("O2 between Cmp and DRS", "BIRsp before the read's response");
    end else begin
      if (snoop_targets(addr, start, response_at - 1)[9]) fail("O2 between Cmp and DRS", "group 9 snooped before its hrsp_ beat");
      if (!snoop_targets(addr, response_at, birsp_at)[9]) fail("O2 between Cmp and DRS", "group 9 not snooped after its response");
    end
    drain("O2 between Cmp and DRS");

    // O2: the same stall, BISnp before the Cmp, Cmp ahead of the ack
    addr = line_at(1, 14, 1);
    line_cmp_delay[addr] = 120;
    line_drs_delay[addr] = 5;
    hrsp_hold = 1;
    start = cycle;
    read_line(7, HREQ_RDOWN, addr);
    wait_log(LOG_MEMRD, addr, start, 200, "O2 before Cmp", at);
    wait_cycles(20);
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    wait_log(LOG_CONFLICT, addr, start, 300, "O2 before Cmp", conflict_at);
    wait_cycles(250);
    if (find_log(LOG_BIRSP, addr, start) >= 0) fail("O2 before Cmp", "BIRsp while the read's response was held off");
    hrsp_hold = 0;
    wait_log(LOG_BIRSP, addr, start, 1000, "O2 before Cmp", birsp_at);
    response_at = find_log(LOG_HRSP, addr, start);
    if (snoop_targets(addr, start, response_at - 1)[7]) fail("O2 before Cmp", "group 7 snooped before its hrsp_ beat");
    if (!snoop_targets(addr, response_at, birsp_at)[7]) fail("O2 before Cmp", "group 7 not snooped after its response");
    drain("O2 before Cmp");

    // O2: the same stall, ack ahead of the Cmp
    addr = line_at(2, 15, 1);
    line_cmp_delay[addr] = 120;
    line_drs_delay[addr] = 5;
    line_ack_first[addr] = 1;
    hrsp_hold = 1;
    start = cycle;
    read_line(8, HREQ_RDOWN, addr);
    wait_log(LOG_MEMRD, addr, start, 200, "O2 ack first", at);
    wait_cycles(20);
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    wait_log(LOG_BIRSP, addr, start, 1000, "O2 ack first", birsp_at);
    wait_cycles(100);
    hrsp_hold      = 0;
    stall_expected = 0;
    drain("O2 ack first");

    // R1: data before Cmp, and an ack held long, under tag pressure in one bank
    addr = line_at(2, 20, 1);
    line_drs_delay[addr] = 1;
    line_cmp_delay[addr] = 150;
    start = cycle;
    read_line(9, HREQ_RDSHARED, addr);
    wait_log(LOG_MEMRD, addr, start, 200, "R1", at);
    addr = line_at(2, 21, 1);
    line_cmp_delay[addr] = 60;
    line_ack_delay[addr] = 300;
    line_ack_first[addr] = 0;
    read_line(10, HREQ_RDSHARED, addr);
    wait_log(LOG_MEMRD, addr, start, 200, "R1", at);
    wait_cycles(10);
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    for (int i = 0; i < 240; i++) begin
      read_line(11 + i % 12, HREQ_RDSHARED, line_at(2, 30 + i % 200, 2 + i / 200));
      if (i % 16 == 15) wait_cycles(8);
    end
    drain("R1");

    // R2: a BISnp replayed behind a second read of its line
    addr = line_at(3, 40, 1);
    line_cmp_delay[addr] = 60;
    line_drs_delay[addr] = 120;
    start = cycle;
    read_line(1, HREQ_RDSHARED, addr);
    wait_log(LOG_MEMRD, addr, start, 200, "R2", at);
    wait_cycles(10);
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    read_line(2, HREQ_RDSHARED, addr);
    drain("R2");
    if (!group_holds(addr, 2)) fail("R2", "group 2 lost the line it read");
    start = cycle;
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    wait_log(LOG_BIRSP, addr, start, 1000, "R2", birsp_at);
    if (!snoop_targets(addr, start, birsp_at)[2]) fail("R2", "group 2 not snooped, so the directory lost its read");
    drain("R2");

    // R3: an upgrade from S ordered behind the BISnp
    addr = line_at(0, 50, 1);
    read_line(5, HREQ_RDSHARED, addr);
    drain("R3");
    line_serve_delay[addr] = 150;
    start = cycle;
    read_line(5, HREQ_RDOWN, addr);
    wait_log(LOG_MEMRD, addr, start, 200, "R3", at);
    wait_cycles(10);
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    wait_log(LOG_BIRSP, addr, start, 1000, "R3", birsp_at);
    if (!snoop_targets(addr, start, birsp_at)[5]) fail("R3", "group 5 held S before its upgrade and was not snooped");
    drain("R3");
    start = cycle;
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    wait_log(LOG_BIRSP, addr, start, 1000, "R3", birsp_at);
    if (!snoop_targets(addr, start, birsp_at)[5]) fail("R3", "group 5 lost its presence bit");
    drain("R3");

    // R2: a recall's completion releases a RdOwn and a BISnpData of its line together
    addr = line_at(2, 90, 1);
    read_line(1, HREQ_RDOWN, addr);
    drain("R2");
    snp_req_hold   = 1;
    stall_expected = 1;
    start = cycle;
    read_line(2, HREQ_RDOWN, addr);
    wait_cycles(40);
    send_bisnp(BISNP_DATA, addr);
    wait_cycles(40);
    snp_req_hold   = 0;
    stall_expected = 0;
    drain("R2");
    if (!group_holds(addr, 2)) fail("R2", "group 2 lost the line it read");
    start = cycle;
    send_bisnp(BISNP_CUR, addr, BIRSP_E);
    wait_log(LOG_BIRSP, addr, start, 1000, "R2", birsp_at);
    if (!snoop_targets(addr, start, birsp_at)[2]) fail("R2", "group 2 not snooped, so its read was not recorded as exclusive");
    drain("R2");

    // R3: the same upgrade against BISnpCur
    addr = line_at(1, 51, 1);
    read_line(5, HREQ_RDSHARED, addr);
    drain("R3 BISnpCur");
    line_serve_delay[addr] = 150;
    start = cycle;
    read_line(5, HREQ_RDOWN, addr);
    wait_log(LOG_MEMRD, addr, start, 200, "R3 BISnpCur", at);
    wait_cycles(10);
    send_bisnp(BISNP_CUR, addr);
    wait_log(LOG_BIRSP, addr, start, 1000, "R3 BISnpCur", birsp_at);
    if (!snoop_targets(addr, start, birsp_at)[5]) fail("R3 BISnpCur", "group 5 held S before its upgrade and was not snooped");
    drain("R3 BISnpCur");

    // recall from a group that holds the line E, M or S
    for (int held = 0; held < 3; held++) begin
      addr = line_at(held, 70 + held, 1);
      read_line(14, held == 2 ? HREQ_RDSHARED : HREQ_RDOWN, addr);
      drain("recall");
      if (held == 1 && lines.exists(addr) && lines[addr].owner == 15) begin
        lines[addr].truth     = fresh_line(addr, 14);
        lines[addr].truth_set = 1;
        lines[addr].dirty     = 1;
      end
      start = cycle;
      read_line(15, held == 0 ? HREQ_RDSHARED : HREQ_RDOWN, addr);
      wait_log(LOG_MEMRD, addr, start, 500, "recall", at);
      if (!snoop_targets(addr, start, at)[14]) begin
        fail("recall", $sformatf("MemRd of a line group 14 holds %s sent without a snoop of group 14",
                                 held == 0 ? "E" : held == 1 ? "M" : "S"));
      end
      drain("recall");
    end

    // a RdShared completed with Cmp-E stays shared
    cmp_e_percent = 100;
    addr = line_at(1, 80, 1);
    read_line(16, HREQ_RDSHARED, addr);
    drain("RdShared with Cmp-E");
    send_bisnp(BISNP_CUR, addr, BIRSP_S);
    drain("RdShared with Cmp-E");
    cmp_e_percent = 20;

    // R6: a read that starts waiting on an entry as it retires
    stall_expected = 1;
    for (int offset = 0; offset < 10; offset++) begin
      int tag;
      addr = line_at(offset % 4, 60 + offset, 1);
      hrsp_hold = 1;
      start = cycle;
      read_line(12, HREQ_RDSHARED, addr);
      wait_log(LOG_MEMRD, addr, start, 200, "R6", at);
      wait_cycles(12);
      read_line(13, HREQ_RDSHARED, addr);
      while (read_requests.size() > 0 || hreq_valid) @(posedge clk);
      wait_cycles(offset);
      hrsp_hold = 0;
      drain("R6", 3000);
    end
    stall_expected = 0;
    // R3 in every tracker entry: each entry holds an upgrade from S, and an early BISnpInv must snoop its group
    if (!$value$plusargs("tracker_depth=%d", depth)) depth = 84;
    for (int i = 0; i < depth; i++) begin
      for (int bank = 0; bank < BANKS; bank++) read_line((i + bank) % GROUPS, HREQ_RDSHARED, line_at(bank, i, 100 + bank));
    end
    drain("R3 every entry");
    clear_logs();
    device_hold    = 1;
    stall_expected = 1;
    start          = cycle;
    for (int i = 0; i < depth; i++) begin
      for (int bank = 0; bank < BANKS; bank++) read_line((i + bank) % GROUPS, HREQ_RDOWN, line_at(bank, i, 100 + bank));
    end
    wait_cycles(50);
    while (memrd_log.size() < BANKS * depth && cycle - start < 4000) @(posedge clk);

    // Eight BISnps a bank at a time, so that every released BISnp finds a free job slot.
    for (int first = 0; first < depth; first += 8) begin
      for (int i = first; i < first + 8 && i < depth; i++) begin
        for (int bank = 0; bank < BANKS; bank++) send_bisnp(BISNP_INV, line_at(bank, i, 100 + bank), BIRSP_I);
      end
      while ((bisnps_busy > 0 || bisnp_requests.size() > 0) && cycle - start < 20000) @(posedge clk);
    end
    for (int i = 0; i < depth; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        addr     = line_at(bank, i, 100 + bank);
        birsp_at = find_log(LOG_BIRSP, addr, start);
        if (birsp_at < 0 || !snoop_targets(addr, start, birsp_at)[(i + bank) % GROUPS]) begin
          fail("R3 every entry", $sformatf("BISnpInv of %h ordered before the upgrade of group %0d did not snoop the group",
                                           addr, (i + bank) % GROUPS));
        end
      end
    end
    device_hold    = 0;
    stall_expected = 0;
    drain("R3 every entry", 6000);

    late_conflict_every_entry(depth);
    held_response_every_entry(depth);
    second_read_every_entry(depth);
    recall_every_slot();
    spare_table_entry();
    early_conflict_alone();
    flush_and_idle("conflicts");
  endtask

  // EARLY CONFLICT WITH NO TARGET LEFT
  // The reader is the only group named, and an early conflict leaves it out, so every opcode gets BIRspI at once. The
  // device holds the MemRd, or serves it and holds the Cmp behind the ack.
  task automatic early_conflict_alone();
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    longint                 at;
    longint                 birsp_at;
    int                     count;
    count = 0;
    for (int served = 0; served < 2; served++) begin
      for (int opcode = 0; opcode < 3; opcode++) begin
        for (int own = 0; own < 2; own++) begin
          if (opcode == BISNP_INV && own == 1) continue;
          addr = line_at(count % BANKS, 160 + count, 6);
          count++;
          line_serve_delay[addr] = served ? 0 : 150;
          line_cmp_delay[addr]   = 100;
          line_ack_first[addr]   = 1;
          start = cycle;
          read_line(1, own ? HREQ_RDOWN : HREQ_RDSHARED, addr);
          wait_log(LOG_MEMRD, addr, start, 200, "early conflict alone", at);
          wait_cycles(8);
          send_bisnp(2'(opcode), addr, BIRSP_I);
          wait_log(LOG_BIRSP, addr, start, 1000, "early conflict alone", birsp_at);
          if (find_log(LOG_CONFLICT, addr, start) < 0 || find_log(LOG_HRSP, addr, start) >= 0) begin
            fail("early conflict alone", $sformatf("BISnp of %h answered without an early conflict with the read", addr));
          end
          if (snoop_targets(addr, start, birsp_at) != 0) begin
            fail("early conflict alone", $sformatf("BISnp of %h ordered before the read of group 1 snooped %h", addr,
                                                   snoop_targets(addr, start, birsp_at)));
          end
          drain("early conflict alone");

          // The entry stays as the read set it.
          start = cycle;
          send_bisnp(BISNP_INV, addr, BIRSP_I);
          wait_log(LOG_BIRSP, addr, start, 1000, "early conflict alone", birsp_at);
          if (!snoop_targets(addr, start, birsp_at)[1]) begin
            fail("early conflict alone", $sformatf("group 1 lost its presence bit for %h after the early conflict", addr));
          end
          drain("early conflict alone");
          line_serve_delay.delete(addr);
          line_cmp_delay.delete(addr);
          line_ack_first.delete(addr);
        end
      end
    end
  endtask

  // EVERY TRACKER ENTRY
  // Each phase below holds one read in every tracker entry of every bank, so that each entry meets the case once.
  function automatic int index_of(logic [LINE_ADDR_W-1:0] addr, longint since);
    foreach (memrd_log[i]) begin
      if (memrd_log[i].addr == addr && memrd_log[i].cycle >= since) return memrd_log[i].tag % (1 << INDEX_W);
    end
    return -1;
  endfunction

  task automatic wait_memrds(int count, int limit, string what);
    longint start;
    start = cycle;
    while (memrd_log.size() < count && cycle - start < limit) @(posedge clk);
    if (memrd_log.size() != count) begin
      fail(what, $sformatf("%0d MemRds after %0d cycles, expected %0d", memrd_log.size(), cycle - start, count));
    end
  endtask

  // O1 late conflict in every entry. Each read's Cmp is queued only by its BIConflict, so every BISnp parks, and
  // a second BISnp of the line must queue behind the parked one.
  task automatic late_conflict_every_entry(int depth);
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    longint                 response_at;
    longint                 birsp_at;
    int                     conflicts;
    clear_logs();
    stall_expected = 1;
    start          = cycle;
    for (int i = 0; i < depth; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        addr = line_at(bank, i, 40 + bank);
        line_serve_delay[addr] = 0;
        line_cmp_delay[addr]   = 5000;
        line_drs_delay[addr]   = 300;
        line_ack_first[addr]   = 0;
        read_line((i + bank) % GROUPS, HREQ_RDOWN, addr);
      end
    end
    wait_memrds(BANKS * depth, 2000, "O1 every entry");
    for (int i = 0; i < depth; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        addr = line_at(bank, i, 40 + bank);
        send_bisnp(BISNP_DATA, addr, BIRSP_S);
        send_bisnp(BISNP_INV, addr, BIRSP_I);
      end
    end
    drain("O1 every entry", 12000);
    stall_expected = 0;

    conflicts = 0;
    for (int i = 0; i < depth; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        addr = line_at(bank, i, 40 + bank);
        if (find_log(LOG_CONFLICT, addr, start) >= 0) conflicts++;
        response_at = find_log(LOG_HRSP, addr, start);
        birsp_at    = find_log(LOG_BIRSP, addr, start);
        if (response_at < 0 || birsp_at < response_at || !snoop_targets(addr, response_at, birsp_at)[(i + bank) % GROUPS]) begin
          fail("O1 every entry", $sformatf("BISnpData of %h in tracker entry %0d of bank %0d, ordered after the read, did not wait for its response and snoop group %0d",
                                           addr, index_of(addr, start), bank, (i + bank) % GROUPS));
        end
        line_serve_delay.delete(addr);
        line_cmp_delay.delete(addr);
        line_drs_delay.delete(addr);
        line_ack_first.delete(addr);
      end
    end
    if (conflicts != BANKS * depth) begin
      fail("O1 every entry", $sformatf("%0d BIConflicts for %0d parked BISnps", conflicts, BANKS * depth));
    end
  endtask

  // O2 in every entry: every read has its Cmp and waits at hrsp_, and a BISnp of each line waits for that response.
  task automatic held_response_every_entry(int depth);
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    longint                 response_at;
    longint                 birsp_at;
    clear_logs();
    stall_expected = 1;
    hrsp_hold      = 1;
    start          = cycle;
    for (int i = 0; i < depth; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        addr = line_at(bank, i, 44 + bank);
        line_cmp_delay[addr] = 2;
        line_drs_delay[addr] = 2;
        read_line((i + 2 * bank) % GROUPS, HREQ_RDOWN, addr);
      end
    end
    wait_memrds(BANKS * depth, 2000, "O2 every entry");
    wait_cycles(100);
    for (int i = 0; i < depth; i++) begin
      for (int bank = 0; bank < BANKS; bank++) send_bisnp(BISNP_INV, line_at(bank, i, 44 + bank), BIRSP_I);
    end
    while (bisnp_requests.size() > 0 && cycle - start < 4000) @(posedge clk);
    wait_cycles(100);
    if (conflict_log.size() != 0) fail("O2 every entry", $sformatf("%0d BIConflicts for reads whose Cmp had arrived", conflict_log.size()));
    hrsp_hold = 0;
    drain("O2 every entry", 6000);
    stall_expected = 0;

    for (int i = 0; i < depth; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        addr        = line_at(bank, i, 44 + bank);
        response_at = find_log(LOG_HRSP, addr, start);
        birsp_at    = find_log(LOG_BIRSP, addr, start);
        if (response_at < 0 || birsp_at < response_at || snoop_targets(addr, start, response_at - 1) != 0) begin
          fail("O2 every entry", $sformatf("BISnpInv of %h in tracker entry %0d of bank %0d answered or snooped before the read's response",
                                           addr, index_of(addr, start), bank));
        end
        line_cmp_delay.delete(addr);
        line_drs_delay.delete(addr);
      end
    end
  endtask

  // A second read of a line must wait for the first, whichever entry the first holds. The entries below the
  // tested range are held by reads with no second read, so the first reads fill each range in turn, down to ranges
  // of five entries.
  task automatic second_read_every_entry(int depth);
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    int                     low;
    int                     count;
    low   = 0;
    count = depth / 2;
    while (count >= 5) begin
      clear_logs();
      device_hold    = 1;
      stall_expected = 1;
      start          = cycle;
      for (int i = 0; i < low + count; i++) begin
        for (int bank = 0; bank < BANKS; bank++) read_line((i + bank) % GROUPS, HREQ_RDSHARED, line_at(bank, i, 48 + bank));
      end
      wait_memrds(BANKS * (low + count), 2000, "second read");
      for (int i = low; i < low + count; i++) begin
        for (int bank = 0; bank < BANKS; bank++) read_line((i + bank + 7) % GROUPS, HREQ_RDSHARED, line_at(bank, i, 48 + bank));
      end
      while (read_requests.size() > 0 && cycle - start < 4000) @(posedge clk);
      wait_cycles(60);
      if (memrd_log.size() != BANKS * (low + count)) begin
        fail("second read", $sformatf("%0d MemRds with the first read of every line held, expected %0d", memrd_log.size(),
                                      BANKS * (low + count)));
      end
      device_hold    = 0;
      stall_expected = 0;
      drain("second read", 4000);
      low   = low + count;
      count = (depth - low) / 2;
    end
  endtask

  // RECALL IN EVERY JOB SLOT
  // Two groups hold each line S, and an upgrade by one recalls it from the other. The snoop engine holds every
  // recall until all sixteen slots of every bank are taken, so each slot completes one. The completion must leave
  // only the reader named, so the recalled group is snooped exactly once and a later BISnpInv snoops the reader alone.
  task automatic recall_every_slot();
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    longint                 memrd_at;
    longint                 birsp_at;
    int                     recalls;
    for (int slot = 0; slot < JOBS_PER_BANK; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        addr = line_at(bank, 200 + slot, 12);
        read_line(slot, HREQ_RDSHARED, addr);
        read_line(slot + 8, HREQ_RDSHARED, addr);
      end
    end
    drain("recall every slot");
    clear_logs();
    snp_req_hold   = 1;
    stall_expected = 1;
    start          = cycle;
    for (int slot = 0; slot < JOBS_PER_BANK; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) read_line(slot + 8, HREQ_RDOWN, line_at(bank, 200 + slot, 12));
    end
    while (read_requests.size() > 0 && cycle - start < 2000) @(posedge clk);
    wait_cycles(100);
    snp_req_hold   = 0;
    stall_expected = 0;
    drain("recall every slot");
    for (int slot = 0; slot < JOBS_PER_BANK; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        addr     = line_at(bank, 200 + slot, 12);
        memrd_at = find_log(LOG_MEMRD, addr, start);
        recalls  = 0;
        foreach (snoop_log[i]) begin
          if (snoop_log[i].addr == addr && snoop_log[i].cycle <= memrd_at) begin
            recalls++;
            if (snoop_log[i].target != GROUPS'(1) << slot) begin
              fail("recall every slot", $sformatf("recall of %h for the upgrade of group %0d snooped %h, expected group %0d alone",
                                                  addr, slot + 8, snoop_log[i].target, slot));
            end
          end
        end
        if (memrd_at < 0 || recalls != 1) begin
          fail("recall every slot", $sformatf("upgrade of %h by group %0d sent its MemRd after %0d recalls, expected one",
                                              addr, slot + 8, recalls));
        end
      end
    end
    start = cycle;
    for (int slot = 0; slot < JOBS_PER_BANK; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) send_bisnp(BISNP_INV, line_at(bank, 200 + slot, 12), BIRSP_I);
    end
    drain("recall every slot");
    for (int slot = 0; slot < JOBS_PER_BANK; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        addr     = line_at(bank, 200 + slot, 12);
        birsp_at = find_log(LOG_BIRSP, addr, start);
        if (snoop_targets(addr, start, birsp_at) != GROUPS'(1) << (slot + 8)) begin
          fail("recall every slot", $sformatf("BISnpInv of %h after the upgrade snooped %h, expected group %0d alone", addr,
                                              snoop_targets(addr, start, birsp_at), slot + 8));
        end
      end
    end
  endtask

  // SPARE ENTRY OF THE WAIT TABLE
  // Sixteen held snoops take every job slot of bank 0, and seven BISnps that need a job fill the wait table as far
  // as BISnps from the queue may. An upgrade's BISnpInv then meets an early conflict, and its replay must wait for a
  // slot in the last entry.
  task automatic spare_table_entry();
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    longint                 at;
    longint                 birsp_at;
    for (int i = 0; i < JOBS_PER_BANK; i++) read_line(20, HREQ_RDSHARED, line_at(0, 140 + i, 9));
    for (int k = 0; k < 7; k++) read_line(21, HREQ_RDSHARED, line_at(0, 170 + k, 9));
    addr = line_at(0, 190, 9);
    read_line(5, HREQ_RDSHARED, addr);
    drain("spare entry");
    snp_req_hold   = 1;
    stall_expected = 1;
    start          = cycle;
    for (int i = 0; i < JOBS_PER_BANK; i++) send_bisnp(BISNP_INV, line_at(0, 140 + i, 9), BIRSP_I);
    wait_cycles(100);
    for (int k = 0; k < 7; k++) send_bisnp(BISNP_INV, line_at(0, 170 + k, 9), BIRSP_I);
    wait_cycles(100);
    line_serve_delay[addr] = 2000;
    read_line(5, HREQ_RDOWN, addr);
    wait_log(LOG_MEMRD, addr, start, 300, "spare entry", at);
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    wait_log(LOG_CONFLICT, addr, start, 300, "spare entry", at);
    wait_cycles(100);
    snp_req_hold   = 0;
    stall_expected = 0;
    wait_log(LOG_BIRSP, addr, start, 2000, "spare entry", birsp_at);
    if (!snoop_targets(addr, start, birsp_at)[5]) begin
      fail("spare entry", "group 5 held S before its upgrade and was not snooped by the BISnpInv that waited for a slot");
    end
    drain("spare entry");
    line_serve_delay.delete(addr);
  endtask

  // TRACKER FULL IN EVERY BANK
  // The device serves nothing until every entry of every bank holds a read, so each tracker index is used.
  task automatic fill_trackers();
    int                     depth;
    int                     distinct [BANKS];
    bit                     used [BANKS][TRACKER_DEPTH_MAX];
    int                     waited;
    longint                 start;
    longint                 at;
    logic [LINE_ADDR_W-1:0] addr;
    if (!$value$plusargs("tracker_depth=%d", depth)) depth = 84;
    clear_logs();
    device_hold = 1;
    for (int i = 0; i < depth; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_line((i + 5 * bank) % GROUPS, (i % 3 == 0) ? HREQ_RDOWN : HREQ_RDSHARED, line_at(bank, i, 120 + bank));
      end
    end
    waited = 0;
    while (memrd_log.size() < BANKS * depth && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (memrd_log.size() != BANKS * depth) begin
      fail("tracker depth", $sformatf("%0d MemRds with %0d reads held, expected %0d", memrd_log.size(), BANKS * depth,
                                      BANKS * depth));
    end

    // every index of every bank in use
    foreach (distinct[bank]) distinct[bank] = 0;
    foreach (memrd_log[i]) begin
      int bank;
      int index;
      bank  = memrd_log[i].tag >> INDEX_W;
      index = memrd_log[i].tag % (1 << INDEX_W);
      if (index >= depth) begin
        fail("tracker depth", $sformatf("MemRd of %h with tracker index %0d, depth %0d", memrd_log[i].addr, index, depth));
      end else if (!used[bank][index]) begin
        used[bank][index] = 1;
        distinct[bank]++;
      end
    end
    foreach (distinct[bank]) begin
      if (distinct[bank] != depth) begin
        fail("tracker depth", $sformatf("bank %0d used %0d tracker indexes for %0d reads held", bank, distinct[bank], depth));
      end
    end

    // BISnps park on every held read
    for (int i = 0; i < depth; i++) begin
      for (int bank = 0; bank < BANKS; bank++) send_bisnp(2'((i + bank) % 3), line_at(bank, i, 120 + bank));
    end
    waited = 0;
    while ((bisnps_busy > 0 || bisnp_requests.size() > 0) && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    if (bisnps_busy > 0 || bisnp_requests.size() > 0) begin
      fail("tracker depth", $sformatf("BISnps of held reads unanswered after %0d cycles: %s", waited, outstanding()));
    end

    // one more read a bank waits for an entry
    for (int bank = 0; bank < BANKS; bank++) read_line(bank, HREQ_RDSHARED, line_at(bank, 150, 120 + bank));
    wait_cycles(150);
    if (memrd_log.size() != BANKS * depth) begin
      fail("tracker depth", "a read sent its MemRd while every tracker entry of its bank was held");
    end

    // The Cmps come first and the DRS 420 cycles later, so a served response is ready at hrsp_ on every cycle of
    // the run.
    cmp_delay_min = 1;
    cmp_delay_max = 2;
    drs_delay_min = 420;
    drs_delay_max = 430;
    device_hold   = 0;
    wait_cycles(440);
    for (int k = 0; k < 8; k++) begin
      addr  = line_at(k % BANKS, 200 + k, 110);
      start = cycle;
      read_line(GROUPS + k, HREQ_RDSHARED, addr);
      wait_log(LOG_HRSP, addr, start, 40, "response merge", at);
      wait_cycles(12);
    end
    drain("tracker depth", 6000);
    quiet_device();
  endtask

  // FLUSH AGAINST A SNOOP JOB
  // Set 0 of bank 0 is full, and a snoop job keeps the line read last transient while the walk starts at that set.
  // Misses take the lowest invalid way in this design, so that line sits in way 7.
  task automatic flush_transient_way();
    logic [LINE_ADDR_W-1:0] ways [WAYS];
    logic [31:0]            status;
    int                     polls;
    for (int way = 0; way < WAYS; way++) begin
      ways[way] = line_at(0, 0, 1 + way);
      read_line(way, way == WAYS - 1 ? HREQ_RDOWN : HREQ_RDSHARED, ways[way]);
      drain("flush fill");
    end
    write_register(REG_CTRL, 0);
    snp_req_hold   = 1;
    stall_expected = 1;
    send_bisnp(BISNP_DATA, ways[WAYS - 1], BIRSP_S);
    wait_cycles(40);
    write_register(REG_CMD, 32'h1);
    wait_cycles(800);
    read_status(status);
    if (!status[2]) fail("flush", $sformatf("STATUS %h: the flush ended while a snoop job held a way of set 0", status));
    snp_req_hold   = 0;
    stall_expected = 0;
    drain("flush against a snoop job");
    polls = 0;
    do begin
      wait_cycles(20);
      read_status(status);
      polls++;
    end while ((status[2] || !status[0]) && polls < 100);
    if (status[2] || !status[0]) fail("flush", $sformatf("STATUS %h after the flush with a snoop job, idle bit not set", status));
    foreach (ways[way]) begin
      if (line_held(ways[way])) begin
        fail("flush", $sformatf("line %h still held by group %0d after the flush", ways[way], first_holder(ways[way])));
      end
    end
    write_register(REG_CTRL, 1);
  endtask

  // VICTIM CHOICE
  // Twelve misses in turn into a full set of bank 0, each evicting one way. A miss takes the lowest invalid way, so
  // the new line lands in the way just freed, and the bench can follow which way each eviction chose.
  task automatic victim_choice();
    logic [LINE_ADDR_W-1:0] way_line [WAYS];
    logic [LINE_ADDR_W-1:0] addr;
    int                     evictions [WAYS];
    int                     chosen;
    longint                 start;
    longint                 at;
    for (int way = 0; way < WAYS; way++) begin
      way_line[way]  = line_at(0, 230, 30 + way);
      evictions[way] = 0;
      read_line(way, HREQ_RDSHARED, way_line[way]);
      drain("victim fill");
    end
    for (int i = 0; i < 12; i++) begin
      addr  = line_at(0, 230, 40 + i);
      start = cycle;
      read_line(8 + i, HREQ_RDSHARED, addr);
      wait_log(LOG_MEMRD, addr, start, 500, "victim choice", at);
      chosen = -1;
      foreach (snoop_log[k]) begin
        if (snoop_log[k].cycle >= start && snoop_log[k].cycle <= at) begin
          for (int way = 0; way < WAYS; way++) if (snoop_log[k].addr == way_line[way]) chosen = way;
        end
      end
      if (chosen < 0) begin
        fail("victim choice", $sformatf("miss of %h into a full set sent its MemRd without evicting a line of the set", addr));
      end else begin
        evictions[chosen]++;
        way_line[chosen] = addr;
      end
      drain("victim choice");
    end
    chosen = 0;
    foreach (evictions[way]) if (evictions[way] > 0) chosen++;
    if (chosen < 2) fail("victim choice", "twelve evictions from one full set all took the same way");
  endtask

  // READS IN FLIGHT IN EVERY TRACKER ENTRY
  // Ten full sets a bank have a read in flight to every way, held in consecutive tracker entries, and a miss into
  // each set must wait until one of them is answered. The device serves the sets one after another, so the misses
  // of later sets find free entries in time. The second pass moves the reads four entries up, behind reads of other
  // lines that hold the lowest entries until every read in flight has its entry.
  task automatic inflight_every_entry();
    int                     depth;
    int                     sets;
    int                     shift;
    int                     first_set;
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    longint                 answered;
    longint                 at;
    if (!$value$plusargs("tracker_depth=%d", depth)) depth = 84;
    sets = depth / WAYS;
    for (int pass = 0; pass < 2; pass++) begin
      shift     = pass * (depth - sets * WAYS);
      first_set = 160 + 16 * pass;
      for (int set = 0; set < sets; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          for (int bank = 0; bank < BANKS; bank++) read_line(way, HREQ_RDSHARED, line_at(bank, first_set + set, 60 + way));
        end
      end
      drain("in flight every entry");
      clear_logs();
      stall_expected = 1;
      start          = cycle;
      for (int i = 0; i < shift; i++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          addr = line_at(bank, 192 + i, 60 + pass);
          line_serve_delay[addr] = 450;
          read_line(20, HREQ_RDSHARED, addr);
        end
      end
      for (int set = 0; set < sets; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            addr = line_at(bank, first_set + set, 60 + way);
            line_serve_delay[addr] = 700 + 200 * set;
            read_line(8 + way, HREQ_RDSHARED, addr);
          end
        end
      end
      for (int set = 0; set < sets; set++) begin
        for (int bank = 0; bank < BANKS; bank++) read_line(21, HREQ_RDSHARED, line_at(bank, first_set + set, 80));
      end
      drain("in flight every entry", 6000);
      stall_expected = 0;
      for (int set = 0; set < sets; set++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          answered = -1;
          for (int way = 0; way < WAYS; way++) begin
            at = find_log(LOG_HRSP, line_at(bank, first_set + set, 60 + way), start);
            if (at >= 0 && (answered < 0 || at < answered)) answered = at;
          end
          for (int way = 0; way < WAYS; way++) begin
            at = find_log(LOG_SNOOP, line_at(bank, first_set + set, 60 + way), start);
            if (at >= 0 && at < answered) begin
              fail("O3 every entry", $sformatf("way of %h evicted while every way of its set in bank %0d had a read in flight",
                                               line_at(bank, first_set + set, 60 + way), bank));
            end
          end
        end
      end
      line_serve_delay.delete();
    end
  endtask

  // WAIT ON A SET IN EVERY TRACKER ENTRY
  // A read that the device holds keeps tracker entry 0 of every bank. The other entries fill with misses into a set
  // whose eight ways are transient under held snoops, so every miss waits on its set. The completions of the snoops,
  // and of the evictions that follow, must release them all while entry 0 is still held, since no entry of the bank
  // retires in the meantime that a wait on the set could mistake for its event.
  task automatic wait_set_every_entry();
    int                     depth;
    logic [LINE_ADDR_W-1:0] held [BANKS];
    longint                 start;
    longint                 served;
    if (!$value$plusargs("tracker_depth=%d", depth)) depth = 84;
    for (int way = 0; way < WAYS; way++) begin
      for (int bank = 0; bank < BANKS; bank++) read_line(way, HREQ_RDOWN, line_at(bank, 232, 70 + way));
    end
    drain("wait on a set");
    clear_logs();
    stall_expected = 1;
    start          = cycle;
    for (int bank = 0; bank < BANKS; bank++) begin
      held[bank] = line_at(bank, 233, 70);
      line_serve_delay[held[bank]] = 3000;
      read_line(20, HREQ_RDSHARED, held[bank]);
    end
    wait_memrds(BANKS, 200, "wait on a set");
    snp_req_hold = 1;
    for (int way = 0; way < WAYS; way++) begin
      for (int bank = 0; bank < BANKS; bank++) send_bisnp(BISNP_DATA, line_at(bank, 232, 70 + way), BIRSP_S);
    end
    wait_cycles(100);
    for (int i = 1; i < depth; i++) begin
      for (int bank = 0; bank < BANKS; bank++) read_line((8 + i) % GROUPS, HREQ_RDSHARED, line_at(bank, 232, i < 60 ? i : i + 20));
    end
    while (read_requests.size() > 0 && cycle - start < 2000) @(posedge clk);
    wait_cycles(50);
    snp_req_hold = 0;
    while (memrd_log.size() < BANKS * depth && find_log(LOG_HRSP, held[0], start) < 0) @(posedge clk);
    served = memrd_log.size();
    $display("bench: wait on a set, %0d MemRds %0d cycles after the release", served, cycle - start);
    if (served != BANKS * depth) begin
      fail("wait on a set", $sformatf("%0d of %0d reads waiting on their set sent their MemRd before tracker entry 0 was free",
                                      served - BANKS, BANKS * (depth - 1)));
    end
    drain("wait on a set", 6000);
    stall_expected = 0;
    line_serve_delay.delete();
  endtask

  // TEST: FULL SETS AND EVICTIONS (O3, O4)
  task automatic test_full_set();
    int                     depth;
    logic [LINE_ADDR_W-1:0] ways [10];
    longint                 start;
    longint                 at;
    longint                 window_start;
    longint                 other_done;
    longint                 first_other;
    startup(16, 6);
    configure(window_base, window_limit, 1);
    quiet_device();
    flush_transient_way();
    for (int i = 0; i < 10; i++) ways[i] = line_at(1, 40, 1 + i);

    // fill the set
    for (int i = 0; i < 8; i++) read_line(0, HREQ_RDSHARED, ways[i]);
    drain("O3 fill");

    // reads in flight to seven ways: the eighth is the only victim
    for (int i = 0; i < 7; i++) line_cmp_delay[ways[i]] = 400;
    start = cycle;
    for (int i = 0; i < 7; i++) read_line(1, HREQ_RDSHARED, ways[i]);
    for (int i = 0; i < 7; i++) wait_log(LOG_MEMRD, ways[i], start, 300, "O3 seven ways", at);
    read_line(2, HREQ_RDSHARED, ways[8]);
    wait_log(LOG_MEMRD, ways[8], start + 1, 350, "O3 seven ways", at);
    if (find_log(LOG_SNOOP, ways[7], start) < 0) fail("O3 seven ways", "the only way without a read in flight was not evicted");
    for (int i = 0; i < 7; i++) begin
      if (find_log(LOG_HRSP, ways[i], start) >= 0 && find_log(LOG_HRSP, ways[i], start) < at) begin
        fail("O3 seven ways", "the ninth read waited for a read in flight");
      end
    end
    drain("O3 seven ways");

    // reads in flight to all eight ways: the ninth read waits
    for (int i = 0; i < 9; i++) line_cmp_delay[ways[i]] = 300;
    start = cycle;
    for (int i = 0; i < 7; i++) read_line(3, HREQ_RDSHARED, ways[i]);
    read_line(3, HREQ_RDSHARED, ways[8]);
    for (int i = 0; i < 7; i++) wait_log(LOG_MEMRD, ways[i], start, 300, "O3 eight ways", at);
    wait_log(LOG_MEMRD, ways[8], start, 300, "O3 eight ways", at);
    read_line(4, HREQ_RDSHARED, ways[9]);
    drain("O3 eight ways", 3000);
    first_other = -1;
    for (int i = 0; i < 9; i++) begin
      if (i != 7) begin
        at = find_log(LOG_HRSP, ways[i], start);
        if (first_other < 0 || (at >= 0 && at < first_other)) first_other = at;
      end
    end
    at = find_log(LOG_MEMRD, ways[9], start);
    if (at >= 0 && first_other >= 0 && at < first_other) begin
      fail("O3 eight ways", "a read to a full set with every way in flight sent its MemRd before any way was free");
    end
    for (int i = 0; i < 10; i++) line_cmp_delay.delete(ways[i]);
    victim_choice();
    inflight_every_entry();
    wait_set_every_entry();

    // P1: a replayed read sends its MemRd as a read of another line of the full set is matched
    stall_expected = 1;
    for (int offset = 0; offset < 6; offset++) begin
      logic [LINE_ADDR_W-1:0] set_lines [9];
      for (int i = 0; i < 9; i++) set_lines[i] = line_at(1, 110 + offset, 1 + i);
      for (int i = 0; i < 8; i++) read_line(0, HREQ_RDSHARED, set_lines[i]);
      drain("P1 fill");
      for (int i = 0; i < 7; i++) line_cmp_delay[set_lines[i]] = 250;
      for (int i = 0; i < 7; i++) read_line(1, HREQ_RDSHARED, set_lines[i]);
      hrsp_hold = 1;
      start = cycle;
      read_line(1, HREQ_RDSHARED, set_lines[7]);
      wait_log(LOG_MEMRD, set_lines[7], start, 300, "P1", at);
      read_line(2, HREQ_RDSHARED, set_lines[7]);
      wait_cycles(30);
      hrsp_hold = 0;
      wait_cycles(offset);
      read_line(3, HREQ_RDSHARED, set_lines[8]);
      drain("P1", 3000);
      for (int i = 0; i < 9; i++) line_cmp_delay.delete(set_lines[i]);
    end
    stall_expected = 0;

    fill_trackers();

    // Every tracker entry waits for a way: eight reads a bank hold the ways of one set, the rest wait on that set.
    if (!$value$plusargs("tracker_depth=%d", depth)) depth = 84;
    clear_logs();
    device_hold    = 1;
    stall_expected = 1;
    for (int i = 0; i < 8; i++) begin
      for (int bank = 0; bank < BANKS; bank++) read_line(i, HREQ_RDSHARED, line_at(bank, 200, 20 + i));
    end
    start = cycle;
    while (memrd_log.size() < 8 * BANKS && cycle - start < 2000) @(posedge clk);
    for (int i = 8; i < depth; i++) begin
      for (int bank = 0; bank < BANKS; bank++) read_line(i % GROUPS, HREQ_RDSHARED, line_at(bank, 200, 20 + i));
    end
    while (read_requests.size() > 0 && cycle - start < 4000) @(posedge clk);
    wait_cycles(200);
    if (memrd_log.size() != 8 * BANKS) begin
      fail("O3 every entry", $sformatf("%0d MemRds with every way of the set in flight in each bank, expected %0d",
                                       memrd_log.size(), 8 * BANKS));
    end
    device_hold    = 0;
    stall_expected = 0;
    drain("O3 every entry", 20000);

    // O4: evictions in bank 0 while the other banks' reads keep flowing
    for (int i = 0; i < 48; i++) read_line(10 + i % 8, HREQ_RDSHARED, line_at(1 + i % 3, 100 + i, 1));
    drain("O4 warm");
    window_start = cycle;
    other_done   = 0;
    start        = count_reads;
    for (int i = 0; i < 2400; i++) begin
      if (i % 8 == 0) begin
        read_line(20 + (i / 8) % 4, HREQ_RDSHARED, line_at(0, (i / 8) % 4, 10 + i / 32));
      end else begin
        read_line(i % 20, HREQ_RDSHARED, line_at(1 + i % 3, 100 + (i / 3) % 48, 1));
      end
      while (read_requests.size() > 2) @(posedge clk);
    end
    at = cycle;
    drain("O4", 6000);
    begin
      int  other;
      int  bank0;
      real rate;
      other = 0;
      bank0 = 0;
      foreach (hrsp_log[i]) begin
        if (hrsp_log[i].cycle >= window_start && hrsp_log[i].cycle <= at) begin
          if (bank_of(hrsp_log[i].addr) == 0) bank0++;
          else other++;
        end
      end
      rate = real'(other) / real'(at - window_start);
      $display("bench: O4 other banks %0d reads in %0d cycles (%0.2f a cycle), bank 0 %0d reads with evictions", other,
               at - window_start, rate, bank0);
      if (rate < 0.5) fail("O4", $sformatf("reads to banks 1 to 3 flowed at %0.2f a cycle beside bank 0's evictions, below 0.5", rate));
    end
    flush_and_idle("full set");
  endtask

  // TEST: ECC ERRORS (L1)
  task automatic test_ecc();
    logic [LINE_ADDR_W-1:0] ways [12];
    logic [31:0]            data;
    longint                 start;
    longint                 at;
    int                     bank;
    int                     set;
    int                     corrected;
    int                     poisoned;
    int                     worst;
    startup(16, 6);
    configure(window_base, window_limit, 1);
    quiet_device();
    bank = 2;
    set  = 77;
    for (int i = 0; i < 12; i++) ways[i] = line_at(bank, set, 1 + i);
    read_line(0, HREQ_RDOWN, ways[0]);
    for (int i = 1; i < 8; i++) read_line(i, HREQ_RDSHARED, ways[i]);
    drain("ECC fill");
    write_percent = 0;
    drop_percent  = 0;
    corrected     = 0;
    worst         = 0;

    // single errors, every way in turn: a miss in the set, then a hit
    for (int way = 0; way < 8; way++) begin
      write_register(REG_INJECT, 32'(bank) | (32'(way) << 2) | (32'(set) << 5));
      write_register(REG_CMD, 32'h2);
      count_injects++;
      wait_cycles(10);
      last_bisnp_latency = -1;
      start = cycle;
      send_bisnp(BISNP_CUR, ways[10], BIRSP_I);
      wait_log(LOG_BIRSP, ways[10], start, 300, "L1 single", at);
      if (last_bisnp_latency > worst) worst = last_bisnp_latency;
      if (last_bisnp_latency > 10) begin
        fail("L1 single", $sformatf("BISnp miss over a corrected error in way %0d answered after %0d cycles, limit 10", way,
                                    last_bisnp_latency));
      end
      corrected++;
      read_register(REG_ECC_LOG, data);
      if (data[0] != 1 || data[1] != 0 || data[3:2] != 2'(bank) || data[6:4] != 3'(way) || data[14:7] != 8'(set)) begin
        fail("L1 single", $sformatf("ECC_LOG %h after a single error in bank %0d way %0d set %0d", data, bank, way, set));
      end
      write_register(REG_ECC_LOG, 32'h1);
      write_register(REG_CMD, 32'h2);
      count_injects++;
      wait_cycles(10);
      start = cycle;
      send_bisnp(BISNP_CUR, ways[3], BIRSP_S);
      send_bisnp(BISNP_CUR, ways[0], BIRSP_E);
      wait_log(LOG_BIRSP, ways[0], start, 300, "L1 single", at);
      corrected++;
      drain("L1 single");
      if (snoop_targets(ways[0], start, at) != 24'h1) begin
        fail("L1 single", $sformatf("BISnpCur of the line group 0 holds E snooped %h with a corrected error in way %0d",
                                    snoop_targets(ways[0], start, at), way));
      end
    end
    $display("bench: worst BISnp miss latency over a corrected error %0d cycles", worst);

    // two single errors found by one lookup: both counted, the higher way logged
    write_register(REG_INJECT, 32'(bank) | (32'(2) << 2) | (32'(set) << 5));
    write_register(REG_CMD, 32'h2);
    write_register(REG_INJECT, 32'(bank) | (32'(6) << 2) | (32'(set) << 5));
    write_register(REG_CMD, 32'h2);
    count_injects += 2;
    wait_cycles(10);
    start = cycle;
    send_bisnp(BISNP_CUR, ways[10], BIRSP_I);
    wait_log(LOG_BIRSP, ways[10], start, 300, "L1 two errors", at);
    corrected += 2;
    read_register(REG_ECC_LOG, data);
    if (data[0] != 1 || data[1] != 0 || data[6:4] != 3'd6) begin
      fail("L1 two errors", $sformatf("ECC_LOG %h after single errors in ways 2 and 6, expected way 6", data));
    end
    read_register(REG_ECC_COUNT + 12'(4 * bank), data);
    if (data[15:0] != 16'(corrected) || data[31:16] != 0) begin
      fail("L1 single", $sformatf("ECC_COUNT%0d reads %h after %0d corrected errors", bank, data, corrected));
    end

    // a double error poisons one way: the line in it is snooped in all groups
    write_register(REG_INJECT, 32'(bank) | (32'(5) << 2) | (32'(set) << 5) | (32'h1 << 13));
    write_register(REG_CMD, 32'h2);
    count_injects++;
    wait_cycles(10);
    poisoned = 0;
    for (int i = 0; i < 8; i++) begin
      start = cycle;
      send_bisnp(BISNP_CUR, ways[i]);
      wait_log(LOG_BIRSP, ways[i], start, 500, "L1 double", at);
      drain("L1 double");
      if (snoop_targets(ways[i], start, at) == {GROUPS{1'b1}}) poisoned++;
    end
    if (poisoned != 1) fail("L1 double", $sformatf("%0d lines snooped all groups after one way was poisoned, expected 1", poisoned));
    read_register(REG_ECC_LOG, data);
    if (data[0] != 1 || data[1] != 1 || data[6:4] != 3'd5 || data[14:7] != 8'(set)) begin
      fail("L1 double", $sformatf("ECC_LOG %h after a double error in way 5", data));
    end
    read_register(REG_ECC_COUNT + 12'(4 * bank), data);
    if (data[31:16] != 1) fail("L1 double", $sformatf("ECC_COUNT%0d reads %h after one double error", bank, data));

    // the poisoned way is never allocated: new lines evict among the seven others
    for (int i = 8; i < 12; i++) read_line(9 + i, HREQ_RDSHARED, ways[i]);
    drain("L1 poisoned");
    for (int i = 0; i < 12; i++) send_bisnp(BISNP_DATA, ways[i]);
    drain("L1 poisoned");
    for (int i = 0; i < 12; i++) send_bisnp(BISNP_INV, ways[i], BIRSP_I);
    drain("L1 poisoned");

    // poisoned set in bank 0, lines with address bit 32 clear
    for (int i = 0; i < 12; i++) ways[i] = line_at(0, 91, 2 + 2 * i);
    for (int i = 0; i < 8; i++) read_line(i, HREQ_RDSHARED, ways[i]);
    drain("L1 bank 0");
    write_register(REG_INJECT, (32'(3) << 2) | (32'(91) << 5) | (32'h1 << 13));
    write_register(REG_CMD, 32'h2);
    count_injects++;
    wait_cycles(10);
    for (int i = 0; i < 8; i++) send_bisnp(BISNP_CUR, ways[i]);
    drain("L1 bank 0");
    for (int i = 8; i < 12; i++) read_line(9 + i, HREQ_RDSHARED, ways[i]);
    drain("L1 bank 0");
    for (int i = 0; i < 12; i++) send_bisnp(BISNP_DATA, ways[i]);
    drain("L1 bank 0");
    for (int i = 0; i < 12; i++) send_bisnp(BISNP_INV, ways[i], BIRSP_I);
    drain("L1 bank 0");
    read_register(REG_ECC_COUNT, data);
    if (data[15:0] != 0 || data[31:16] == 0) begin
      fail("L1 bank 0", $sformatf("ECC_COUNT0 reads %h after one double error and reads into the poisoned set", data));
    end

    // a poisoned set in banks 1 and 3
    for (int other = 1; other < BANKS; other += 2) begin
      int lost;
      for (int i = 0; i < 9; i++) ways[i] = line_at(other, 33, 4 + i);
      for (int i = 0; i < 8; i++) read_line(i, HREQ_RDSHARED, ways[i]);
      drain("L1 banks 1 and 3");
      write_register(REG_INJECT, 32'(other) | (32'(6) << 2) | (32'(33) << 5) | (32'h1 << 13));
      write_register(REG_CMD, 32'h2);
      count_injects++;
      wait_cycles(10);

      // The BISnp of the lost line must wait for a job slot, since sixteen snoops of other sets hold them all.
      for (int i = 0; i < 16; i++) read_line(20, HREQ_RDSHARED, line_at(other, 140 + i, 5));
      drain("L1 banks 1 and 3");
      snp_req_hold   = 1;
      stall_expected = 1;
      start          = cycle;
      for (int i = 0; i < 16; i++) send_bisnp(BISNP_INV, line_at(other, 140 + i, 5), BIRSP_I);
      wait_cycles(100);
      for (int i = 0; i < 8; i++) send_bisnp(BISNP_CUR, ways[i]);
      wait_cycles(100);
      snp_req_hold   = 0;
      stall_expected = 0;
      drain("L1 banks 1 and 3");
      lost = 0;
      for (int i = 0; i < 8; i++) begin
        at = find_log(LOG_BIRSP, ways[i], start);
        if (at >= 0 && snoop_targets(ways[i], start, at) == {GROUPS{1'b1}}) lost++;
      end
      if (lost != 1) begin
        fail("L1 banks 1 and 3", $sformatf("%0d lines of bank %0d snooped all groups after one way was poisoned, expected 1",
                                           lost, other));
      end
      start = cycle;
      read_line(12, HREQ_RDOWN, ways[8]);
      wait_log(LOG_MEMRD, ways[8], start, 500, "L1 banks 1 and 3", at);
      if (snoop_targets(ways[8], start, at) != ~(GROUPS'(1) << 12)) begin
        fail("L1 banks 1 and 3", $sformatf("new line of the poisoned set in bank %0d recalled from %h before its MemRd, expected every group but 12",
                                           other, snoop_targets(ways[8], start, at)));
      end
      drain("L1 banks 1 and 3");
      for (int i = 0; i < 9; i++) send_bisnp(BISNP_INV, ways[i], BIRSP_I);
      drain("L1 banks 1 and 3");
    end

    // a read into the poisoned set waits while every job slot of bank 0 is held by a BISnp snoop
    for (int i = 0; i < 16; i++) read_line(20, HREQ_RDSHARED, line_at(0, 140 + i, 3));
    drain("L1 no job slot");
    snp_req_hold   = 1;
    stall_expected = 1;
    start          = cycle;
    for (int i = 0; i < 16; i++) send_bisnp(BISNP_INV, line_at(0, 140 + i, 3), BIRSP_I);
    wait_cycles(100);
    read_line(21, HREQ_RDSHARED, line_at(0, 91, 40));
    wait_cycles(100);
    snp_req_hold   = 0;
    stall_expected = 0;
    drain("L1 no job slot");
    begin
      longint first_birsp;
      longint recall_at;
      first_birsp = -1;
      for (int i = 0; i < 16; i++) begin
        at = find_log(LOG_BIRSP, line_at(0, 140 + i, 3), start);
        if (at >= 0 && (first_birsp < 0 || at < first_birsp)) first_birsp = at;
      end
      recall_at = find_log(LOG_SNOOP, line_at(0, 91, 40), start);
      if (recall_at < 0 || first_birsp < 0 || recall_at < first_birsp) begin
        fail("L1 no job slot", $sformatf("recall of the poisoned set's new line at %0d, first job slot free at %0d",
                                         recall_at, first_birsp));
      end else if (snoop_targets(line_at(0, 91, 40), start, recall_at) != ~(GROUPS'(1) << 21)) begin
        fail("L1 no job slot", $sformatf("recall of a new line in the poisoned set snooped %h, expected every group but 21",
                                         snoop_targets(line_at(0, 91, 40), start, recall_at)));
      end
    end

    // A fill and a hit update in each way of bank 0, each decided in the cycle after a corrected error elsewhere in
    // the set. Misses take the lowest invalid way in this design, so the new line goes to way n of set 200 + n.
    for (int way = 0; way < WAYS; way++) begin
      logic [LINE_ADDR_W-1:0] fresh;
      set = 200 + way;
      for (int i = 0; i < way; i++) read_line(i, HREQ_RDSHARED, line_at(0, set, 60 + i));
      drain("L1 write data");
      fresh = line_at(0, set, 60 + way);
      write_register(REG_INJECT, (32'((way + 1) % WAYS) << 2) | (32'(set) << 5));
      write_register(REG_CMD, 32'h2);
      count_injects++;
      wait_cycles(10);
      read_line(20, HREQ_RDSHARED, fresh);
      drain("L1 write data");
      write_register(REG_CMD, 32'h2);
      count_injects++;
      wait_cycles(10);
      read_line(21, HREQ_RDSHARED, fresh);
      drain("L1 write data");
      start = cycle;
      send_bisnp(BISNP_INV, fresh, BIRSP_I);
      wait_log(LOG_BIRSP, fresh, start, 500, "L1 write data", at);
      if ((snoop_targets(fresh, start, at) & 24'h30_0000) != 24'h30_0000) begin
        fail("L1 write data", $sformatf("BISnpInv of a line filled and then read again over corrected errors in set %0d snooped %h, expected groups 20 and 21",
                                        set, snoop_targets(fresh, start, at)));
      end
      drain("L1 write data");
    end
    double_error_in_job();
    double_error_traffic();
    flush_and_idle("ECC");
  endtask

  // DOUBLE ERROR IN THE WAY OF A LIVE JOB
  // Group 13's RdOwn recalls a line that group 4 has modified, and the device holds the writeback's Cmp for 1,000
  // cycles. A double error then poisons the line's way while its job waits for that Cmp, and the next lookup of the
  // set is a read of another line or a BISnp of the line itself. No second snoop of the line and no MemRd of it may
  // come before the Cmp, and the poisoned way must stay poisoned once the job has completed.
  task automatic double_error_in_job();
    logic [LINE_ADDR_W-1:0] first [2] = '{40'h0E_8400_01FE, 40'h0E_8400_01FA};
    logic [LINE_ADDR_W-1:0] other;
    logic [LINE_ADDR_W-1:0] fresh;
    logic [31:0]            data;
    longint                 start;
    longint                 rwd_at;
    longint                 cmp_at;
    longint                 at;
    int                     saved_min;
    int                     saved_max;
    other     = 40'h0E_8400_05FF;
    saved_min = rwd_cmp_delay_min;
    saved_max = rwd_cmp_delay_max;
    for (int variant = 0; variant < 2; variant++) begin
      logic [7:0] set;
      set = set_of(first[variant]);

      // modified line, recalled with its writeback held
      read_line(4, HREQ_RDOWN, first[variant]);
      drain("double error in a job");
      if (lines.exists(first[variant]) && lines[first[variant]].owner == 5) begin
        lines[first[variant]].truth     = fresh_line(first[variant], 4);
        lines[first[variant]].truth_set = 1;
        lines[first[variant]].dirty     = 1;
      end else begin
        fail("double error in a job", $sformatf("group 4 was not granted %h exclusive", first[variant]));
      end
      rwd_cmp_delay_min = 1000;
      rwd_cmp_delay_max = 1000;
      start = cycle;
      read_line(13, HREQ_RDOWN, first[variant]);
      wait_log(LOG_RWD, first[variant], start, 300, "double error in a job", rwd_at);
      rwd_cmp_delay_min = saved_min;
      rwd_cmp_delay_max = saved_max;

      // Misses take the lowest invalid way, so the line sits in way 0 of its empty set.
      write_register(REG_INJECT, (32'(set) << 5) | (32'h1 << 13));
      write_register(REG_CMD, 32'h2);
      count_injects++;
      wait_cycles(10);
      if (variant == 0) begin
        read_line(15, HREQ_RDSHARED, other);
      end else begin
        send_bisnp(BISNP_INV, first[variant], BIRSP_I);
      end
      drain("double error in a job", 3000);
      cmp_at = find_log(LOG_RWD_CMP, first[variant], rwd_at);
      at     = find_log(LOG_SNOOP, first[variant], rwd_at);
      if (cmp_at < 0 || (at >= 0 && at < cmp_at)) begin
        fail("double error in a job", $sformatf("%h snooped again at %0d, its recall's writeback Cmp came at %0d",
                                                first[variant], at, cmp_at));
      end
      at = find_log(LOG_MEMRD, first[variant], rwd_at);
      if (at < 0 || at < cmp_at) begin
        fail("double error in a job", $sformatf("MemRd of %h for group 13 at %0d, its recall's writeback Cmp came at %0d",
                                                first[variant], at, cmp_at));
      end
      read_register(REG_ECC_LOG, data);
      if (data[0] != 1 || data[1] != 1 || data[3:2] != 0 || data[6:4] != 0 || data[14:7] != set) begin
        fail("double error in a job", $sformatf("ECC_LOG %h after a double error in way 0 of set %h", data, set));
      end

      // way 0 still poisoned
      fresh = line_at(0, set, 30);
      start = cycle;
      read_line(20, HREQ_RDSHARED, fresh);
      wait_log(LOG_MEMRD, fresh, start, 500, "double error in a job", at);
      if (snoop_targets(fresh, start, at) != ~(GROUPS'(1) << 20)) begin
        fail("double error in a job", $sformatf("new line of set %h recalled from %h before its MemRd, so way 0 is no longer poisoned",
                                                set, snoop_targets(fresh, start, at)));
      end
      drain("double error in a job");
      send_bisnp(BISNP_INV, first[variant], BIRSP_I);
      send_bisnp(BISNP_INV, fresh, BIRSP_I);
      if (variant == 0) send_bisnp(BISNP_INV, other, BIRSP_I);
      drain("double error in a job");
    end
  endtask

  // DOUBLE ERRORS UNDER RANDOM TRAFFIC
  // Four lines of one set take random reads and BISnps with slow writebacks. Misses take the lowest invalid way, so
  // the lines sit in the low ways, and three double errors land there while jobs are likely to hold them. The snoop
  // overlap and MemRd order checks judge every line. A BISnpInv of every held line then clears the lines that the
  // poisoned ways lost, since the flush cannot snoop them.
  task automatic double_error_traffic();
    logic [LINE_ADDR_W-1:0] saved_base;
    saved_base = pool_base;
    for (int round = 0; round < 3; round++) begin
      int bank;
      int set;
      bank = 1 + round % 3;
      set  = 40 + 8 * round;
      random_traffic();
      pool_base         = saved_base + LINE_ADDR_W'(set << 2);
      pool_bank         = bank;
      pool_sets         = 1;
      pool_tags         = 4;
      own_percent       = 50;
      write_percent     = 60;
      bisnp_hit_percent = 80;
      snoop_delay_max   = 20;
      rwd_cmp_delay_min = 100;
      rwd_cmp_delay_max = 300;
      for (int k = 0; k < 3; k++) begin
        wait_cycles(60 + pick(60));
        write_register(REG_INJECT, 32'(bank) | (32'(pick(4)) << 2) | (32'(set) << 5) | (32'h1 << 13));
        write_register(REG_CMD, 32'h2);
        count_injects++;
      end
      wait_cycles(200);
      drain("double errors in traffic", 6000);
      foreach (lines[addr]) begin
        if (line_held(addr)) send_bisnp(BISNP_INV, addr, BIRSP_I);
      end
      drain("double errors in traffic", 6000);
    end
    pool_base         = saved_base;
    pool_bank         = -1;
    snoop_delay_max   = 6;
    rwd_cmp_delay_min = 1;
    rwd_cmp_delay_max = 9;
    write_percent     = 0;
    drop_percent      = 0;
  endtask

  // TRAFFIC
  task automatic random_traffic();
    read_percent      = 70;
    own_percent       = 30;
    reuse_percent     = 40;
    write_percent     = 15;
    drop_percent      = 4;
    pool_sets         = 16;
    pool_tags         = 24;
    bisnp_percent     = 30;
    bisnp_hit_percent = 60;
    auto_reads        = 1;
    auto_bisnps       = 1;
  endtask

  // TEST: CORE RESET ALONE (L2, R4)
  task automatic test_core_reset();
    logic [LINE_ADDR_W-1:0] held [$];
    logic [31:0]            status;
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    longint                 at;
    startup(CORE_RESET_MIN, APB_RESET_MIN);
    configure(window_base, window_limit, 1);
    random_traffic();
    addr = line_at(1, 3, 9);
    read_line(3, HREQ_RDOWN, addr);
    wait_cycles(1500);
    drain("before the flush");
    if (lines.exists(addr) && lines[addr].owner == 4) begin
      lines[addr].truth     = fresh_line(addr, 3);
      lines[addr].truth_set = 1;
      lines[addr].dirty     = 1;
    end

    // idle bit set: nothing outstanding, the reset loses nothing
    held.delete();
    foreach (lines[line]) begin
      if (line_held(line) && held.size() < 16) held.push_back(line);
    end
    flush_and_idle("idle set");
    auto_bisnps       = 1;
    bisnp_hit_percent = 0;
    auto_reads        = 1;
    wait_cycles(100);
    fork
      core_reset(CORE_RESET_MIN);
      begin
        wait_cycles(4);
        read_register(REG_STATUS, status, 2);
      end
    join
    wait_ports_open();
    read_status(status);
    if (!status[1] || status[3]) fail("L2 idle set", $sformatf("STATUS %h after the core reset", status));
    wait_cycles(200);
    start = cycle;
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    wait_log(LOG_BIRSP, addr, start, 500, "L2 idle set", at);
    foreach (held[i]) send_bisnp(BISNP_DATA, held[i], BIRSP_I);
    wait_cycles(300);
    write_register(REG_CTRL, 1);
    random_traffic();
    wait_cycles(1500);

    // idle bit clear: reads and BISnps in flight are lost with the record of held lines
    read_status(status);
    if (status[0]) fail("L2 idle clear", "STATUS shows idle with traffic in flight");
    held.delete();
    foreach (lines[line]) begin
      if (line_held(line) && held.size() < 16) held.push_back(line);
    end
    core_reset(CORE_RESET_MIN + pick(8));
    wait_ports_open();
    read_status(status);
    if (!status[1] || status[3]) fail("L2 idle clear", $sformatf("STATUS %h after the core reset", status));

    // The directory clear leaves every line not present, so a BISnp of a line held before the reset snoops nobody.
    auto_bisnps = 0;
    foreach (held[i]) begin
      start = cycle;
      send_bisnp(BISNP_INV, held[i], BIRSP_I);
      wait_log(LOG_BIRSP, held[i], start, 500, "L2 directory clear", at);
      if (snoop_targets(held[i], start, at) != 0) begin
        fail("L2 directory clear", $sformatf("BISnpInv of %h, held before the core reset, snooped %h after the directory clear",
                                             held[i], snoop_targets(held[i], start, at)));
      end
    end
    if (held.size() == 0) fail("L2 directory clear", "no line was held at the core reset");
    auto_bisnps = 1;
    wait_cycles(300);
    write_register(REG_CTRL, 1);
    wait_cycles(1500);
    drain("after the core reset");
    reset_during_replays();
    window_after_core_reset();
    flush_and_idle("core reset");
  endtask

  // WINDOW AFTER A CORE RESET
  // The APB copy keeps the window through a core reset, but CTRL must read 0 and a write of any other configuration
  // register, which sends the whole configuration, must leave the window off until CTRL is written again.
  task automatic window_after_core_reset();
    logic [11:0]            offsets [5] = '{REG_LIMIT_LOW, REG_BASE_LOW, REG_BASE_HIGH, REG_LIMIT_HIGH, REG_INJECT};
    logic [31:0]            values  [5] = '{32'h3FFF, 32'h1000, 32'h0, 32'h0, 32'h0};
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    longint                 at;
    configure(40'h1000, 40'h1FFF, 1);
    foreach (offsets[i]) begin
      addr = offsets[i] == REG_LIMIT_LOW ? 40'h3800 : 40'h1800;
      core_reset(11);
      wait_ports_open();
      check_register(REG_CTRL, 0, 32'h1, "CTRL after a core reset");
      check_register(REG_STATUS, 32'h3, 32'hF, "STATUS after a core reset");

      // write of another register
      write_register(offsets[i], values[i]);
      check_register(REG_STATUS, 32'h0, 32'h8, $sformatf("STATUS window bit after a core reset and a write to %h", offsets[i]));
      start = cycle;
      read_line(11, HREQ_RDSHARED, addr);
      wait_log(LOG_HRSP, addr, start, 300, "window after a core reset", at);
      drain("window after a core reset");

      // CTRL turns it on
      write_register(REG_CTRL, 1);
      start = cycle;
      read_line(12, HREQ_RDSHARED, addr);
      wait_log(LOG_HRSP, addr, start, 300, "window after a new CTRL write", at);
      drain("window after a new CTRL write");
    end
    configure(window_base, window_limit, 1);
  endtask

  // Seven BISnps of one line wait in the bank's wait table behind a snoop job, and the core reset comes while they
  // replay. No BIRsp may follow for a BISnp that the reset dropped.
  task automatic reset_during_replays();
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    longint                 at;
    for (int offset = 0; offset < 12; offset += 4) begin
      addr = line_at(0, 30 + offset, 50);
      read_line(2, HREQ_RDOWN, addr);
      drain("reset during replays");
      snp_req_hold   = 1;
      stall_expected = 1;
      start          = cycle;
      send_bisnp(BISNP_DATA, addr, BIRSP_S);
      wait_cycles(20);
      for (int k = 0; k < 7; k++) send_bisnp(BISNP_CUR, addr, BIRSP_S);
      wait_cycles(60);
      snp_req_hold = 0;
      wait_log(LOG_BIRSP, addr, start, 500, "reset during replays", at);
      wait_cycles(offset);
      core_reset(CORE_RESET_MIN);
      stall_expected = 0;
      wait_ports_open();
      write_register(REG_CTRL, 1);
      wait_cycles(100);
    end
  endtask

  // TEST: APB RESET ALONE AND A WINDOW CHANGE (L3)
  task automatic test_apb_reset_window();
    logic [31:0]            status;
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    longint                 at;
    startup(16, 6);
    configure(window_base, window_limit, 1);
    random_traffic();
    addr = pool_base + 40'h300;
    read_line(7, HREQ_RDOWN, addr);
    wait_cycles(1200);

    // APB reset alone in mid-traffic
    apb_reset(APB_RESET_MIN);
    check_register(REG_CTRL, 0, 32'h1, "CTRL in the first cycle after an APB reset");
    check_register(REG_STATUS, 32'h8, 32'h8, "STATUS window bit after an APB reset alone");
    wait_cycles(1200);

    // window moved in mid-traffic, away from held lines
    if (lines.exists(addr) && lines[addr].owner == 8) begin
      lines[addr].truth     = fresh_line(addr, 7);
      lines[addr].truth_set = 1;
      lines[addr].dirty     = 1;
    end
    configure(pool_base + 40'h1_0000_0000, window_limit, 1);
    wait_cycles(800);
    start = cycle;
    send_bisnp(BISNP_INV, addr, BIRSP_I);
    wait_log(LOG_BIRSP, addr, start, 2000, "L3 window", at);
    wait_cycles(400);
    write_register(REG_CTRL, 0);
    wait_cycles(400);
    configure(window_base, window_limit, 1);
    wait_cycles(800);
    drain("APB reset and window");
    flush_and_idle("APB reset and window");
  endtask

  // TEST: RESETS AT THEIR MINIMUM LENGTH AND ACROSS APB TRANSFERS (L4)
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] status;
    int          edges;
    startup(CORE_RESET_MIN, APB_RESET_MIN);
    check_register(REG_STATUS, 32'h3, 32'hF, "STATUS after both resets at their minimum length");
    check_register(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after both resets at their minimum length");
    configure(window_base, window_limit, 1);

    // the length of a configuration write in pclk cycles
    write_register(REG_BASE_LOW, window_base[31:0]);
    edges = u_apb.access_edges + 2;
    $display("bench: configuration write takes %0d pclk cycles", edges);

    // APB reset in each cycle of a configuration write
    random_traffic();
    for (int offset = 0; offset <= edges; offset++) begin
      fork
        write_register(REG_LIMIT_LOW, 32'hFFFF_FF00 + 32'(offset));
        begin
          repeat (offset) @(posedge pclk);
          apb_reset(APB_RESET_MIN);
        end
      join
      check_register(REG_LIMIT_LOW, 0, 32'hFFFF_FFFF, "WIN_LIMIT_LO in the first cycle after an APB reset");
      check_register(REG_STATUS, 32'h8, 32'h8, "STATUS window bit after an APB reset cut a write");
      configure(window_base, window_limit, 1);
    end

    // core reset in each cycle of a configuration write
    for (int offset = 0; offset <= edges; offset++) begin
      fork
        write_register(REG_CTRL, 32'h1, 2);
        begin
          repeat (offset) @(posedge pclk);
          core_reset(CORE_RESET_MIN);
        end
      join
      if (open_edges < 100) begin
        read_register(REG_STATUS, status, 2);
        if (!last_error && !last_cut && status[1]) begin
          fail("L4 core reset", $sformatf("STATUS %h in the first cycle after rst_n rose shows the clear done", status));
        end
      end
      wait_ports_open();
      read_status(status);
      if (!status[1]) fail("L4 core reset", $sformatf("STATUS %h after the directory clear", status));
      core_enable = status[3];
      write_register(REG_CTRL, 1);
      check_register(REG_STATUS, 32'h8, 32'h8, "STATUS window bit after a core reset and a new CTRL write");
      wait_cycles(100);
    end

    // both resets together in each cycle of a transfer
    for (int offset = 0; offset <= edges; offset += 2) begin
      fork
        write_register(REG_BASE_LOW, 32'h0010_0000, 2);
        begin
          repeat (offset) @(posedge pclk);
          fork
            core_reset(CORE_RESET_MIN);
            apb_reset(APB_RESET_MIN);
          join
        end
      join
      check_register(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL in the first cycle after both resets");
      wait_ports_open();
      check_register(REG_STATUS, 32'h2, 32'hA, "STATUS after both resets");
      configure(window_base, window_limit, 1);
      wait_cycles(100);
    end
    drain("resets");
    flush_and_idle("resets");
  endtask

  // COMPLETION ORDER IN ONE BANK
  // A stream of BISnpCur to lines that groups hold exclusive keeps every job slot of bank 3 busy, while
  // m2s_birsp_ready is high in one cycle of ten, so finished jobs wait for their BIRsp credit. A finished job must
  // not be passed by the jobs of the other fifteen slots over and over. The bound allows one round of the other
  // slots and the BIRsps already on their way, and is ours, not the specification's.
  task automatic completion_order();
    logic [LINE_ADDR_W-1:0] held [$];
    drop_percent  = 0;
    write_percent = 0;
    write_register(REG_CTRL, 1);
    for (int set = 240; set < 256; set++) begin
      for (int tag = 0; tag < 4; tag++) begin
        held.push_back(line_at(3, set, 16 + tag));
        read_line((set + 5 * tag) % GROUPS, HREQ_RDOWN, held[held.size() - 1]);
      end
    end
    drain("completion order");
    fair_bank        = 3;
    ready_percent[4] = 10;
    for (int round = 0; round < 2; round++) begin
      foreach (held[i]) send_bisnp(BISNP_CUR, held[i], BIRSP_E);
    end
    drain("completion order", 8000);
    $display("bench: completion order, a finished job of bank 3 passed by at most %0d others", fair_worst);
    fair_bank        = -1;
    ready_percent[4] = 100;
  endtask

  // DIRTY SNOOP IN EVERY JOB SLOT
  // Every job slot of every bank snoops a modified line, and the answers are held back until all 64 snoops are out,
  // so that they reach snp_rsp_ in one run while the writebacks read the dirty buffer. Each BISnpInv takes its line
  // out of the directory, so the flush that follows has nothing to snoop and the idle bit must come back.
  task automatic dirty_every_slot();
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    longint                 jobs_before;
    int                     group;
    drop_percent  = 0;
    write_percent = 0;
    write_register(REG_CTRL, 1);
    for (int slot = 0; slot < JOBS_PER_BANK; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) read_line((slot + 3 * bank) % GROUPS, HREQ_RDOWN, line_at(bank, 220 + slot, 14));
    end
    drain("dirty snoops");
    for (int slot = 0; slot < JOBS_PER_BANK; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        addr  = line_at(bank, 220 + slot, 14);
        group = (slot + 3 * bank) % GROUPS;
        if (lines.exists(addr) && lines[addr].owner == group + 1) begin
          lines[addr].truth     = fresh_line(addr, group);
          lines[addr].truth_set = 1;
          lines[addr].dirty     = 1;
        end
      end
    end
    snp_rsp_hold   = 1;
    stall_expected = 1;
    start          = cycle;
    jobs_before    = count_jobs;
    for (int slot = 0; slot < JOBS_PER_BANK; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) send_bisnp(BISNP_INV, line_at(bank, 220 + slot, 14), BIRSP_I);
    end
    while (count_jobs - jobs_before < JOBS && cycle - start < 3000) @(posedge clk);
    if (count_jobs - jobs_before != JOBS) begin
      fail("dirty snoops", $sformatf("%0d snoops for %0d BISnpInvs of modified lines", count_jobs - jobs_before, JOBS));
    end
    wait_cycles(20);
    snp_rsp_hold   = 0;
    stall_expected = 0;
    drain("dirty snoops");
  endtask

  // BIRSP ORDER ON ONE LINE
  // The BIRsp port register holds two beats, so two BISnps of other lines fill it first and the pair of one line then
  // waits in the return queues. The fillers come from each bank in turn and from the snoop engine, to start the round
  // robin between those queues from every place.
  task automatic birsp_order_pairs();
    int                     stalls [3] = '{40, 50, 60};
    logic [LINE_ADDR_W-1:0] addr;
    logic [LINE_ADDR_W-1:0] fillers [2];
    longint                 start;
    longint                 snoop_at;
    longint                 sent_at;
    longint                 rise_at;
    longint                 pair_first;
    longint                 pair_last;
    longint                 filler_last;
    int                     pair_count;
    int                     snoops;
    int                     met;
    drop_percent  = 0;
    write_percent = 0;
    quiet_device();
    write_register(REG_CTRL, 1);
    met = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 3; index++) begin
        for (int source = 0; source <= BANKS; source++) begin
          int group;

          // holders
          group = (5 * bank + 3 * index + source) % GROUPS;
          addr  = line_at(bank, 40 + 5 * index + source, 60);
          read_line(group, (index + source) % 2 == 1 ? HREQ_RDOWN : HREQ_RDSHARED, addr);
          for (int k = 0; k < 2; k++) begin
            if (source == BANKS) begin
              fillers[k] = line_at((bank + 1 + k) % BANKS, 120 + k, 61);
              line_snoop_delay[fillers[k]] = 0;
              read_line((group + 1 + k) % GROUPS, HREQ_RDSHARED, fillers[k]);
            end else begin
              fillers[k] = line_at(source, 200 + k, 62);
            end
          end
          drain("BIRsp order");

          // pair and fillers under the stall
          // The snoop answers are held back 12 cycles, so that the second BISnp reaches its bank while the job runs.
          line_snoop_delay[addr] = 12;
          start      = cycle;
          birsp_hold = 1;
          send_bisnp(BISNP_INV, addr, BIRSP_I);
          foreach (fillers[k]) send_bisnp(BISNP_INV, fillers[k], BIRSP_I);
          wait_log(LOG_SNOOP, addr, start, 100, "BIRsp order", snoop_at);
          send_bisnp(BISNP_INV, addr, BIRSP_I);
          wait_log(LOG_BISNP, addr, snoop_at, 100, "BIRsp order", sent_at);
          while (cycle < sent_at + stalls[index]) @(posedge clk);
          birsp_hold = 0;
          rise_at    = cycle;
          drain("BIRsp order");

          // the pair waited together
          pair_count  = 0;
          pair_first  = -1;
          pair_last   = -1;
          filler_last = -1;
          foreach (birsp_log[i]) begin
            if (birsp_log[i].cycle < start) continue;
            if (birsp_log[i].addr == addr) begin
              pair_count++;
              if (pair_first < 0) pair_first = birsp_log[i].cycle;
              pair_last = birsp_log[i].cycle;
            end else if (birsp_log[i].addr == fillers[0] || birsp_log[i].addr == fillers[1]) begin
              filler_last = birsp_log[i].cycle;
            end
          end
          snoops = 0;
          foreach (snoop_log[i]) begin
            if (snoop_log[i].addr == addr && snoop_log[i].cycle >= start) snoops++;
          end
          if (snoops != 1) begin
            fail("BISnp wait", $sformatf("%0d snoops of %h for two BISnpInvs, the second must find the line gone", snoops, addr));
          end
          if (pair_count != 2 || pair_first <= filler_last || pair_last > rise_at + 6) begin
            fail("BIRsp pair", $sformatf("bank %0d, stall %0d, fillers from %s: the BIRsps of %h left at %0d and %0d, fillers by %0d, ready rose at %0d",
                                         bank, stalls[index], source == BANKS ? "the snoop engine" : $sformatf("bank %0d", source),
                                         addr, pair_first, pair_last, filler_last, rise_at));
          end else begin
            met++;
          end
        end
      end
    end
    $display("bench: BIRsp order, %0d pairs of one line met in the return queues", met);
    line_snoop_delay.delete();
  endtask

  // TEST: BACK-PRESSURE ON EVERY OUTPUT CHANNEL (R5)
  task automatic test_backpressure();
    startup(16, 6);
    configure(window_base, window_limit, 1);
    random_traffic();
    ready_toggle = 1;
    wait_cycles(2500);
    ready_toggle   = 0;
    ready_percent  = '{50, 50, 50, 50, 50};
    stall_period   = 500;
    stall_length   = 180;
    stall_expected = 1;
    wait_cycles(2000);
    stall_period   = 0;
    stall_expected = 0;
    ready_percent  = '{100, 100, 100, 100, 100};
    drain("back-pressure");
    flush_and_idle("back-pressure");
    dirty_every_slot();
    flush_and_idle("dirty snoops");
    completion_order();
    flush_and_idle("completion order");
    birsp_order_pairs();
    flush_and_idle("BIRsp order");
    bisnp_order_recall();
    bisnp_order_stream();
    flush_and_idle("BISnp order");
  endtask

  // BISNP ORDER AROUND A RECALL
  // Group 17 holds the line exclusive. A BISnpCur snoops it with a late answer, and a RdOwn of group 1 and two more
  // BISnps wait behind that job. The RdOwn's recall then holds the line again while three BISnpInvs arrive, the last
  // one in each cycle from 8 before to 14 after the recall's answer. The device holds the RdOwn's MemRd while BISnps
  // of the line are outstanding, so every waiting BISnp meets an early conflict, and the BIRsps must still leave in
  // arrival order.
  task automatic bisnp_order_recall();
    logic [LINE_ADDR_W-1:0] addr;
    longint                 start;
    longint                 snoop_at;
    longint                 recall_at;
    longint                 answer_at;
    int                     count;
    drop_percent  = 0;
    write_percent = 0;
    quiet_device();
    write_register(REG_CTRL, 1);
    for (int i = 0; i < 46; i++) read_line(17, HREQ_RDOWN, line_at(i % BANKS, 100 + i / BANKS, 80));
    drain("BISnp order around a recall");
    count = 0;
    for (int delay = 30; delay <= 33; delay += 3) begin
      for (int offset = -8; offset <= 14; offset++) begin
        addr = line_at(count % BANKS, 100 + count / BANKS, 80);
        count++;
        line_snoop_delay[addr] = delay;

        // first job and the waiters behind it
        start = cycle;
        send_bisnp(BISNP_CUR, addr, BIRSP_E);
        wait_log(LOG_SNOOP, addr, start, 100, "BISnp order around a recall", snoop_at);
        while (cycle < snoop_at + 7) @(posedge clk);
        read_line(1, HREQ_RDOWN, addr);
        wait_cycles(2);
        send_bisnp(BISNP_CUR, addr);
        wait_cycles(2);
        send_bisnp(BISNP_DATA, addr);

        // BISnps behind the recall
        // The host drives the recall's answer delay + 1 cycles after the snoop beat, and the slice takes it one later.
        wait_log(LOG_SNOOP, addr, snoop_at + 1, 300, "BISnp order around a recall", recall_at);
        answer_at = recall_at + delay + 2;
        wait_cycles(1);
        send_bisnp(BISNP_INV, addr, BIRSP_I);
        wait_cycles(1);
        send_bisnp(BISNP_INV, addr, BIRSP_I);
        while (cycle < answer_at + offset - 1) @(posedge clk);
        send_bisnp(BISNP_INV, addr, BIRSP_I);
        drain("BISnp order around a recall");
        line_snoop_delay.delete(addr);
      end
    end
  endtask

  // BISNP STREAMS ON ONE LINE
  // Sixty BISnpCur of a line held exclusive, one every 7 cycles, with the snoop answers spread over 0 to 12 and then
  // 0 to 30 cycles, so that the line's jobs end at uneven times while later BISnps keep arriving. Then thirty BISnps
  // back to back, the three opcodes in turn, of a line in a set with a poisoned way, answered in the next cycle. Once
  // the line has left the directory, each of them snoops every group.
  task automatic bisnp_order_stream();
    logic [LINE_ADDR_W-1:0] addr;
    int                     spread [2] = '{12, 30};
    foreach (spread[i]) begin
      addr = line_at(2 * i, 90, 81);
      read_line(5 + i, HREQ_RDOWN, addr);
      drain("BISnp stream");
      snoop_delay_max = spread[i];
      for (int k = 0; k < 60; k++) begin
        send_bisnp(BISNP_CUR, addr, BIRSP_E);
        wait_cycles(7);
      end
      drain("BISnp stream");
    end
    snoop_delay_max = 6;

    // poisoned set
    addr = line_at(1, 91, 81);
    read_line(7, HREQ_RDOWN, addr);
    drain("BISnp stream");
    write_register(REG_INJECT, 32'h1 | (32'h5 << 2) | (32'(91) << 5) | (32'h1 << 13));
    write_register(REG_CMD, 32'h2);
    count_injects++;
    line_snoop_delay[addr] = 0;
    for (int k = 0; k < 30; k++) send_bisnp(2'(k % 3), addr);
    drain("BISnp stream");
    line_snoop_delay.delete(addr);
  endtask

  // TEST: RANDOM MIX
  task automatic test_random();
    startup(16, 6);
    configure(window_base, window_limit, 1);
    random_traffic();
    own_percent       = 10 + pick(50);
    write_percent     = 5 + pick(30);
    pool_sets         = 4 << pick(4);
    pool_tags         = 8 + pick(40);
    bisnp_percent     = 10 + pick(60);
    bad_group_percent = pick(3);
    ack_first_percent = pick(100);
    cmp_delay_max     = 4 + pick(60);
    drs_delay_max     = 4 + pick(80);
    for (int channel = 0; channel < 5; channel++) ready_percent[channel] = 40 + pick(61);
    if (seed % 2 == 0) begin
      stall_period   = 700;
      stall_length   = 250;
      stall_expected = 1;
    end
    wait_cycles(4000);
    stall_period   = 0;
    stall_expected = 0;
    ready_percent  = '{100, 100, 100, 100, 100};
    drain("random");
    flush_and_idle("random");
    same_line_stress();
  endtask

  // SAME-LINE STRESS
  // A few lines of one set take random reads and BISnps, several BISnps of a line at a time, with snoop answers
  // spread over 30 cycles. BIRsps of a line must keep their arrival order, and the watchdog catches a hang.
  task automatic same_line_stress();
    write_register(REG_CTRL, 1);
    random_traffic();
    pool_bank         = seed % BANKS;
    pool_sets         = 1;
    pool_tags         = 4 + pick(7);
    own_percent       = 40;
    reuse_percent     = 50;
    write_percent     = 30;
    read_percent      = 40;
    bad_group_percent = 0;
    bisnp_percent     = 25;
    bisnp_hit_percent = 50;
    bisnp_repeat      = 1;
    bisnps_limit      = 12;
    snoop_delay_max   = 30;
    ready_percent[4]  = 50 + pick(51);
    wait_cycles(2500);
    drain("same-line stress", 8000);
    bisnp_repeat     = 0;
    ready_percent[4] = 100;
    flush_and_idle("same-line stress");
  endtask

  // RUN
  initial begin
    #0.001;
    $display("bench: test %s seed %0d clk %0.3f ns pclk phase %0.3f ns", test, seed, period_ns, pclk_phase_ns);
    case (test)
      "apb_regs":         begin max_cycles = 40000;  test_apb_registers();    end
      "bisnp_latency":    begin max_cycles = 10000;  test_bisnp_latency();    end
      "workload":         begin max_cycles = 60000;  test_workload();         end
      "conflicts":        begin max_cycles = 60000;  test_conflicts();        end
      "full_set":         begin max_cycles = 60000;  test_full_set();         end
      "ecc":              begin max_cycles = 60000;  test_ecc();              end
      "core_reset":       begin max_cycles = 60000;  test_core_reset();       end
      "apb_reset_window": begin max_cycles = 60000;  test_apb_reset_window(); end
      "resets":           begin max_cycles = 100000; test_resets();           end
      "backpressure":     begin max_cycles = 60000;  test_backpressure();     end
      "random":           begin max_cycles = 60000;  test_random();           end
      default: fail("bench", $sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
