// Tracker of the bank's reads, with entry state, two match ports, parked BISnps, retirement and the payload file.
module tracker
  import ilex_pkg::*;
#(
  parameter int DEPTH = 84
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // match ports, compared every cycle and registered
  input  logic [LINE_ADDR_W-1:0] read_addr,
  input  logic [LINE_ADDR_W-1:0] bisnp_addr,
  input  logic                   bisnp_self_valid,   // a released BISnp ignores the entry it came from
  input  logic [INDEX_W-1:0]     bisnp_self_index,

  // arbitration view of the registered matches
  output logic [LINE_ADDR_W-1:0] read_addr_q,
  output logic [LINE_ADDR_W-1:0] bisnp_addr_q,
  output logic                   read_line_hit,
  output logic [INDEX_W-1:0]     read_line_index,
  output logic [WAYS-1:0]        read_inflight_ways,
  output logic                   bisnp_active_hit,
  output logic [INDEX_W-1:0]     bisnp_active_index,
  output logic                   bisnp_active_out,
  output logic                   bisnp_parked_busy,
  output logic                   free_any,
  output logic [INDEX_W-1:0]     free_index,
  output logic                   any_valid,

  // completion update of the set on the read port, at its arbitration edge
  input  logic                   cu_wake,

  // lookup result, at the lookup edge
  input  logic                   upd_valid,
  input  logic                   upd_alloc,
  input  logic [INDEX_W-1:0]     upd_index,
  input  logic [LINE_ADDR_W-1:0] upd_addr,
  input  logic [HOST_TAG_W-1:0]  upd_host_tag,
  input  logic [GROUP_W-1:0]     upd_group,
  input  logic                   upd_rdown,
  input  logic                   upd_out,            // MemRd sent
  input  logic                   upd_has_way,
  input  logic [WAY_W-1:0]       upd_way,
  input  logic                   upd_prior,
  input  logic                   upd_wait,
  input  logic [1:0]             upd_wait_kind,
  input  logic [INDEX_W-1:0]     upd_wait_index,
  input  logic                   upd_replay,
  input  logic                   upd_tail_clear,
  input  logic [INDEX_W-1:0]     upd_tail_index,

  // parking, at an arbitration edge
  input  logic                   park_valid,
  input  logic [INDEX_W-1:0]     park_index,
  input  logic [1:0]             park_opcode,
  input  logic [BISNP_TAG_W-1:0] park_tag,
  input  logic                   park_conflict,
  input  logic                   unpark_valid,
  input  logic [INDEX_W-1:0]     unpark_index,

  // retirement, the cycle after the entry is freed
  output logic                   retire_valid,
  output logic [INDEX_W-1:0]     retire_index,
  output logic [SET_W-1:0]       retire_set,

  // device and response events
  input  logic                   nd_valid,
  input  logic [1:0]             nd_opcode,
  input  logic [INDEX_W-1:0]     nd_index,
  input  logic                   dr_valid,
  input  logic [INDEX_W-1:0]     dr_index,
  input  logic                   hd_valid,
  input  logic [INDEX_W-1:0]     hd_index,
  output logic                   dp_valid,
  output logic [INDEX_W-1:0]     dp_index,
  output logic [HOST_TAG_W-1:0]  dp_host_tag,
  output logic [GROUP_W-1:0]     dp_group,
  output logic                   dp_exclusive,

  // replay fetch
  input  logic                   fetch_enable,
  input  logic                   fetch_bisnp_enable,
  output logic                   fetch_start,
  output logic                   fetch_start_bisnp,
  output logic                   fetch_valid,
  output logic                   fetch_bisnp,
  output logic [INDEX_W-1:0]     fetch_index,
  output logic [LINE_ADDR_W-1:0] fetch_addr,
  output logic [GROUP_W-1:0]     fetch_group,
  output logic                   fetch_rdown,
  output logic [1:0]             fetch_opcode,
  output logic [BISNP_TAG_W-1:0] fetch_tag,
  output logic                   fetch_keep,
  output logic                   fetch_prior
);

  localparam logic [1:0] PHASE_WAIT = 2'd0;   // no MemRd yet
  localparam logic [1:0] PHASE_OUT  = 2'd1;   // MemRd sent, Cmp not arrived
  localparam logic [1:0] PHASE_CMP  = 2'd2;   // Cmp arrived, hrsp_ not taken
  localparam logic [1:0] PHASE_DONE = 2'd3;   // hrsp_ taken

  localparam int          PICK_W     = $clog2(DEPTH);   // index bits that address an entry

  localparam logic [1:0] WAIT_ENTRY = 2'd0;
  localparam logic [1:0] WAIT_SET   = 2'd1;
  localparam logic [1:0] WAIT_SLOT  = 2'd2;

  // ENTRY VIEW
  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       tail;
  logic [DEPTH-1:0]       phase_wait;
  logic [DEPTH-1:0]       phase_out;
  logic [DEPTH-1:0]       phase_cmp;    // Cmp arrived
  logic [DEPTH-1:0]       phase_done;
  logic [DEPTH-1:0]       has_way;
  logic [WAY_W-1:0]       way        [DEPTH];
  logic [DEPTH-1:0]       prior;
  logic [DEPTH-1:0]       exclusive;
  logic [DEPTH-1:0]       parked;
  logic [DEPTH-1:0]       keep;
  logic [DEPTH-1:0]       release_pending;
  logic [DEPTH-1:0]       fetched;
  logic [DEPTH-1:0]       replay_pending;
  logic [DEPTH-1:0]       can_retire;
  logic [DEPTH-1:0]       retire_now;
  logic [DEPTH-1:0]       fetch_hit;
  logic [1:0]             parked_opcode [DEPTH];
  logic [BISNP_TAG_W-1:0] parked_tag    [DEPTH];

  // REGISTERED MATCHES
  logic [DEPTH-1:0]       read_line_q;
  logic [DEPTH-1:0]       read_set_q;
  logic [DEPTH-1:0]       bisnp_line_q;
  logic                   bisnp_self_valid_q;
  logic [INDEX_W-1:0]     bisnp_self_index_q;

  // NEWEST ALLOCATION
  logic                   fresh;
  logic [INDEX_W-1:0]     fresh_index;
  logic [LINE_ADDR_W-1:0] fresh_addr;
  logic                   fresh_out;
  logic [WAY_W-1:0]       fresh_way;
  logic                   fresh_read_line;
  logic                   fresh_read_set;
  logic                   fresh_bisnp_line;

  // EVENT INPUT FLOPS
  logic                   nd_q;
  logic [1:0]             nd_opcode_q;
  logic [INDEX_W-1:0]     nd_index_q;
  logic                   hd_q;
  logic [INDEX_W-1:0]     hd_index_q;
  logic                   dr_q;
  logic [INDEX_W-1:0]     dr_index_q;

  logic                   retire_any;
  logic [INDEX_W-1:0]     retire_pick;
  logic [SET_W-1:0]       entry_set [DEPTH];
  logic [SET_W-1:0]       retire_set_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nd_q <= 1'b0;
      hd_q <= 1'b0;
      dr_q <= 1'b0;
    end else begin
      nd_q <= nd_valid;
      hd_q <= hd_valid;
      dr_q <= dr_valid;
    end
  end

  always_ff @(posedge clk) begin
    nd_opcode_q <= nd_opcode;
    nd_index_q  <= nd_index;
    hd_index_q  <= hd_index;
    dr_index_q  <= dr_index;
  end

  // MATCH CANDIDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bisnp_self_valid_q <= 1'b0;
    end else begin
      bisnp_self_valid_q <= bisnp_self_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q        <= read_addr;
    bisnp_addr_q       <= bisnp_addr;
    bisnp_self_index_q <= bisnp_self_index;
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                   alloc_hit;
    logic                   upd_hit;
    logic                   park_hit;
    logic                   unpark_hit;
    logic                   nd_hit;
    logic                   cmp_hit;
    logic                   ack_hit;
    logic                   hd_hit;
    logic                   tail_clear_hit;
    logic                   wake;
    logic                   release_keep;
    logic                   release_plain;
    logic                   holding;
    logic                   valid_q;
    logic [1:0]             phase_q;
    logic                   waiting_q;
    logic [1:0]             wait_kind_q;
    logic [INDEX_W-1:0]     wait_index_q;
    logic                   replay_q;
    logic                   tail_q;
    logic                   has_way_q;
    logic [WAY_W-1:0]       way_q;
    logic                   prior_q;
    logic                   exclusive_q;
    logic                   parked_q;
    logic                   ack_wait_q;
    logic                   release_q;
    logic                   fetched_q;
    logic                   keep_q;
    logic [LINE_ADDR_W-1:0] addr_q;
    logic [1:0]             opcode_q;
    logic [BISNP_TAG_W-1:0] tag_q;
    logic                   alloc_gclk;
    logic                   update_gclk;
    logic                   park_gclk;
    logic [LINE_ADDR_W-1:0] read_equal;
    logic [LINE_ADDR_W-1:0] bisnp_equal;

    assign upd_hit        = upd_valid & (upd_index == INDEX_W'(e));
    assign alloc_hit      = upd_hit & upd_alloc;
    assign park_hit       = park_valid & (park_index == INDEX_W'(e));
    assign unpark_hit     = unpark_valid & (unpark_index == INDEX_W'(e));
    assign nd_hit         = nd_q & valid_q & (nd_index_q == INDEX_W'(e));
    assign cmp_hit        = nd_hit & ((nd_opcode_q == NDR_CMP_S) | (nd_opcode_q == NDR_CMP_E));
    assign ack_hit        = nd_hit & (nd_opcode_q == NDR_BICONFACK);
    assign hd_hit         = hd_q & valid_q & (hd_index_q == INDEX_W'(e));
    assign tail_clear_hit = upd_tail_clear & (upd_tail_index == INDEX_W'(e));

    // WAKE
    // A read waiting on its set replays at a completion update or a retirement in that set, which may free a way.
    assign wake = valid_q & waiting_q & (
                    ((wait_kind_q == WAIT_ENTRY) & retire_valid & (wait_index_q == retire_index)) |
                    (cu_wake & (wait_kind_q == WAIT_SET) & (read_set_q[e] | (fresh_read_set & (fresh_index == INDEX_W'(e))))) |
                    (retire_valid & (wait_kind_q == WAIT_SET) & (addr_q[9:2] == retire_set)) |
                    (cu_wake & (wait_kind_q == WAIT_SLOT)));

    // PARKED BISNP RELEASE
    // An early BIConflictAck releases the BISnp at once, ordered before the read. Otherwise it waits for hrsp_.
    assign holding       = parked_q & ~release_q & ~fetched_q;
    assign release_keep  = holding & ack_hit & (phase_q == PHASE_OUT);
    assign release_plain = holding & (hd_hit | (phase_q == PHASE_DONE)) & (~ack_wait_q | ack_hit);

    // CONTROL
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q     <= 1'b0;
        phase_q     <= PHASE_WAIT;
        waiting_q   <= 1'b0;
        replay_q    <= 1'b0;
        tail_q      <= 1'b0;
        exclusive_q <= 1'b0;
        parked_q    <= 1'b0;
        ack_wait_q  <= 1'b0;
        release_q   <= 1'b0;
        fetched_q   <= 1'b0;
        keep_q      <= 1'b0;
      end else begin
        if (alloc_hit) begin
          valid_q <= 1'b1;
        end else if (retire_now[e]) begin
          valid_q <= 1'b0;
        end

        if (upd_hit) begin
          phase_q <= upd_out ? PHASE_OUT : PHASE_WAIT;
        end else if (cmp_hit & (phase_q == PHASE_OUT)) begin
          phase_q <= PHASE_CMP;
        end else if (hd_hit & (phase_q == PHASE_CMP)) begin
          phase_q <= PHASE_DONE;
        end

        if (upd_hit) begin
          exclusive_q <= 1'b0;
        end else if (cmp_hit) begin
          exclusive_q <= (nd_opcode_q == NDR_CMP_E);
        end

        if (upd_hit) begin
          waiting_q <= upd_wait;
        end else if (wake) begin
          waiting_q <= 1'b0;
        end

        if (upd_hit) begin
          replay_q <= upd_replay;
        end else if (wake) begin
          replay_q <= 1'b1;
        end else if (fetch_hit[e]) begin
          replay_q <= 1'b0;
        end

        if (alloc_hit) begin
          tail_q <= 1'b1;
        end else if (tail_clear_hit) begin
          tail_q <= 1'b0;
        end

        if (park_hit) begin
          parked_q <= 1'b1;
        end else if (unpark_hit) begin
          parked_q <= 1'b0;
        end

        if (park_hit) begin
          ack_wait_q <= park_conflict;
        end else if (ack_hit) begin
          ack_wait_q <= 1'b0;
        end

        if (park_hit | unpark_hit) begin
          release_q <= 1'b0;
          fetched_q <= 1'b0;
          keep_q    <= 1'b0;
        end else if (release_keep | release_plain) begin
          release_q <= 1'b1;
          keep_q    <= release_keep;
        end else if (fetch_hit[e] & release_q) begin
          release_q <= 1'b0;
          fetched_q <= 1'b1;
        end
      end
    end

    // LINE ADDRESS
    ilex_clock_gate u_alloc_gate (
      .clk     (clk),
      .en      (alloc_hit | ~rst_n),
      .test_en (scan_en),
      .gclk    (alloc_gclk)
    );

    always_ff @(posedge alloc_gclk) begin
      addr_q <= upd_addr;
    end

    // LOOKUP RESULT
    ilex_clock_gate u_update_gate (
      .clk     (clk),
      .en      (upd_hit | ~rst_n),
      .test_en (scan_en),
      .gclk    (update_gclk)
    );

    always_ff @(posedge update_gclk) begin
      if (!rst_n) begin
        has_way_q    <= 1'b0;
        way_q        <= '0;
        prior_q      <= 1'b0;
        wait_kind_q  <= WAIT_ENTRY;
        wait_index_q <= '0;
      end else begin
        has_way_q    <= upd_out & upd_has_way;
        way_q        <= upd_way;
        prior_q      <= upd_prior;
        wait_kind_q  <= upd_wait_kind;
        wait_index_q <= upd_wait_index;
      end
    end

    // PARKED BISNP
    ilex_clock_gate u_park_gate (
      .clk     (clk),
      .en      (park_hit | ~rst_n),
      .test_en (scan_en),
      .gclk    (park_gclk)
    );

    always_ff @(posedge park_gclk) begin
      opcode_q <= park_opcode;
      tag_q    <= park_tag;
    end

    // MATCH PORTS
    assign read_equal  = ~(addr_q ^ read_addr);
    assign bisnp_equal = ~(addr_q ^ bisnp_addr);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_line_q[e]  <= 1'b0;
        read_set_q[e]   <= 1'b0;
        bisnp_line_q[e] <= 1'b0;
      end else begin
        read_line_q[e]  <= valid_q & (&read_equal);
        read_set_q[e]   <= valid_q & (&read_equal[9:2]);
        bisnp_line_q[e] <= valid_q & (&bisnp_equal);
      end
    end

    // VIEW
    assign valid[e]           = valid_q;
    assign entry_set[e]       = addr_q[9:2];
    assign phase_wait[e]      = (phase_q == PHASE_WAIT);
    assign phase_out[e]       = (phase_q == PHASE_OUT);
    assign phase_cmp[e]       = (phase_q == PHASE_CMP) | (phase_q == PHASE_DONE);
    assign phase_done[e]      = (phase_q == PHASE_DONE);
    assign tail[e]            = tail_q;
    assign has_way[e]         = has_way_q;
    assign way[e]             = way_q;
    assign prior[e]           = prior_q;
    assign exclusive[e]       = exclusive_q;
    assign parked[e]          = parked_q;
    assign keep[e]            = keep_q;
    assign release_pending[e] = release_q;
    assign fetched[e]         = fetched_q;
    assign replay_pending[e]  = replay_q;
    assign parked_opcode[e]   = opcode_q;
    assign parked_tag[e]      = tag_q;
    assign can_retire[e]      = valid_q & (phase_q == PHASE_DONE) & ~ack_wait_q & ~parked_q;
  end

  assign any_valid = |valid;

  // NEWEST ALLOCATION
  // The registered matches miss an entry allocated on their own edge, so that one is compared alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= upd_valid & upd_alloc;
    end
  end

  always_ff @(posedge clk) begin
    fresh_index <= upd_index;
    fresh_addr  <= upd_addr;
    fresh_out   <= upd_out & upd_has_way;
    fresh_way   <= upd_way;
  end

  assign fresh_read_line  = fresh & (fresh_addr == read_addr_q);
  assign fresh_read_set   = fresh & (fresh_addr[9:2] == read_addr_q[9:2]);
  assign fresh_bisnp_line = fresh & (fresh_addr == bisnp_addr_q) & fresh_out;

  // READ PORT VIEW
  always_comb begin
    logic [DEPTH-1:0] line;
    logic [DEPTH-1:0] inflight;
    read_line_index    = '0;
    read_inflight_ways = '0;
    line     = read_line_q & valid & tail;
    inflight = read_set_q & valid & has_way & ~phase_wait;
    for (int e = 0; e < DEPTH; e++) begin
      if (line[e]) begin
        read_line_index = read_line_index | INDEX_W'(e);
      end
      if (inflight[e]) begin
        read_inflight_ways[way[e]] = 1'b1;
      end
    end
    read_line_hit = fresh_read_line | (|line);
    if (fresh_read_line) begin
      read_line_index = fresh_index;
    end
    if (fresh_read_set & fresh_out) begin
      read_inflight_ways[fresh_way] = 1'b1;
    end
  end

  // BISNP PORT VIEW
  always_comb begin
    logic [DEPTH-1:0] matched;
    logic [DEPTH-1:0] active;
    logic [DEPTH-1:0] out;
    matched = bisnp_line_q & valid;
    if (bisnp_self_valid_q) begin
      matched[bisnp_self_index_q[PICK_W-1:0]] = 1'b0;
    end
    active = matched & (phase_out | (phase_cmp & ~phase_done));
    out    = matched & phase_out;
    bisnp_active_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (active[e]) begin
        bisnp_active_index = bisnp_active_index | INDEX_W'(e);
      end
    end
    if (fresh_bisnp_line) begin
      bisnp_active_index = fresh_index;
    end
    bisnp_active_hit  = (|active) | fresh_bisnp_line;
    bisnp_active_out  = (|out) | fresh_bisnp_line;
    bisnp_parked_busy = |(matched & parked);
  end

  // FREE ENTRY
  bank_pick #(
    .N (DEPTH),
    .W (INDEX_W)
  ) u_free_pick (
    .request (~valid),
    .any     (free_any),
    .onehot  (),
    .index   (free_index)
  );

  // RETIREMENT
  // An entry retires after its hrsp_ handshake, with no BIConflictAck outstanding and no BISnp still parked in it.
  bank_pick #(
    .N (DEPTH),
    .W (INDEX_W)
  ) u_retire_pick (
    .request (can_retire),
    .any     (retire_any),
    .onehot  (retire_now),
    .index   (retire_pick)
  );

  always_comb begin
    retire_set_next = '0;
    for (int e = 0; e < DEPTH; e++) begin
      retire_set_next = retire_set_next | (entry_set[e] & {SET_W{retire_now[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      retire_index <= '0;
      retire_set   <= '0;
    end else begin
      retire_valid <= retire_any;
      retire_index <= retire_pick;
      retire_set   <= retire_set_next;
    end
  end

  // PAYLOAD FILE
  logic                   dr_pending;
  logic [INDEX_W-1:0]     dr_head;
  logic                   dp_read;
  logic                   dp_stage;
  logic [INDEX_W-1:0]     dp_stage_index;
  logic                   dp_stage_exclusive;
  logic                   rf_read;
  logic [INDEX_W-1:0]     rf_raddr;
  logic [ENTRY_W-1:0]     rf_rdata;
  logic [DEPTH-1:0]       fetch_request;
  logic                   fetch_any;
  logic [INDEX_W-1:0]     fetch_pick;
  logic [DEPTH-1:0]       fetch_onehot;

  ilex_rf_128x64 u_payload (
    .wclk  (clk),
    .wen   (upd_valid & upd_alloc),
    .waddr (upd_index),
    .wdata ({8'b0, upd_addr, upd_rdown, upd_group, upd_host_tag}),
    .rclk  (clk),
    .ren   (rf_read),
    .raddr (rf_raddr),
    .rdata (rf_rdata)
  );

  // DRS ARRIVALS
  // The payload goes out in DRS order, each once its read's Cmp is in.
  bank_fifo #(
    .W     (INDEX_W),
    .DEPTH (8)
  ) u_dr_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (dr_q),
    .push_data (dr_index_q),
    .pop       (dp_read),
    .head      (dr_head),
    .not_empty (dr_pending),
    .count     ()
  );

  assign dp_read = dr_pending & phase_cmp[dr_head[PICK_W-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dp_stage <= 1'b0;
      dp_valid <= 1'b0;
    end else begin
      dp_stage <= dp_read;
      dp_valid <= dp_stage;
    end
  end

  always_ff @(posedge clk) begin
    dp_stage_index     <= dr_head;
    dp_stage_exclusive <= exclusive[dr_head[PICK_W-1:0]];
  end

  // Only a RdOwn completed with Cmp-E is answered exclusive.
  always_ff @(posedge clk) begin
    if (dp_stage) begin
      dp_index     <= dp_stage_index;
      dp_host_tag  <= rf_rdata[9:0];
      dp_group     <= rf_rdata[14:10];
      dp_exclusive <= dp_stage_exclusive & rf_rdata[15];
    end
  end

  // REPLAY FETCH
  // The payload file holds the line address, so a replay reads it there and the entries need no address mux.
  assign fetch_request = replay_pending | (release_pending & {DEPTH{fetch_bisnp_enable}});

  bank_pick #(
    .N (DEPTH),
    .W (INDEX_W)
  ) u_fetch_pick (
    .request (fetch_request),
    .any     (fetch_any),
    .onehot  (fetch_onehot),
    .index   (fetch_pick)
  );

  assign fetch_hit = fetch_onehot & {DEPTH{fetch_start}};

  assign fetch_start = fetch_enable & fetch_any & ~dp_read;
  assign fetch_start_bisnp = |(fetch_onehot & release_pending);
  assign rf_read     = dp_read | fetch_start;
  assign rf_raddr    = dp_read ? dr_head : fetch_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_start;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_index <= fetch_pick;
    end
  end

  // The parked fields of the fetched entry stay put until it leaves, so they are read with the payload file.
  assign fetch_bisnp  = fetched[fetch_index[PICK_W-1:0]];
  assign fetch_opcode = parked_opcode[fetch_index[PICK_W-1:0]];
  assign fetch_tag    = parked_tag[fetch_index[PICK_W-1:0]];
  assign fetch_keep   = keep[fetch_index[PICK_W-1:0]];
  assign fetch_prior  = prior[fetch_index[PICK_W-1:0]];

  assign fetch_addr  = rf_rdata[55:16];
  assign fetch_group = rf_rdata[14:10];
  assign fetch_rdown = rf_rdata[15];

endmodule
