// Host-read and BISnp queues, the BISnp wait table and the replay register of the bank.
module bank_queues
  import ilex_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // host reads
  input  logic                   hq_valid,
  input  logic                   hq_opcode,
  input  logic [LINE_ADDR_W-1:0] hq_addr,
  input  logic [HOST_TAG_W-1:0]  hq_host_tag,
  input  logic [GROUP_W-1:0]     hq_group,
  output logic                   hq_credit,
  input  logic                   hq_pop,
  output logic                   hq_head_valid,
  output logic                   hq_head_rdown,
  output logic [LINE_ADDR_W-1:0] hq_head_addr,
  output logic [HOST_TAG_W-1:0]  hq_head_host_tag,
  output logic [GROUP_W-1:0]     hq_head_group,

  // BISnps
  input  logic                   bq_valid,
  input  logic [1:0]             bq_opcode,
  input  logic [LINE_ADDR_W-1:0] bq_addr,
  input  logic [BISNP_TAG_W-1:0] bq_tag,
  output logic                   bq_credit,
  input  logic                   bq_pop,
  output logic                   bq_head_valid,
  output logic [1:0]             bq_head_opcode,
  output logic [LINE_ADDR_W-1:0] bq_head_addr,
  output logic [BISNP_TAG_W-1:0] bq_head_tag,

  // wait table
  input  logic                   wt_insert,
  input  logic [LINE_ADDR_W-1:0] wt_insert_addr,
  input  logic [1:0]             wt_insert_opcode,
  input  logic [BISNP_TAG_W-1:0] wt_insert_tag,
  input  logic                   wt_insert_slot,     // waits for any free job slot
  input  logic                   wt_insert_keep,     // released by an early conflict
  input  logic                   wt_insert_prior,
  input  logic [GROUP_W-1:0]     wt_insert_group,
  input  logic [INDEX_W-1:0]     wt_insert_origin,   // entry it was released from
  input  logic                   wt_insert_first,    // from a tracker entry, ahead of every entry of its line
  input  logic                   wt_rearm,
  input  logic [2:0]             wt_rearm_index,
  input  logic                   wt_rearm_slot,
  input  logic                   wt_free,
  input  logic [2:0]             wt_free_index,
  input  logic                   wt_wake_set_valid,
  input  logic [SET_W-1:0]       wt_wake_set,
  input  logic                   wt_wake_slot,
  input  logic [SET_W-1:0]       wt_probe_set,       // BISnp port candidate, every cycle
  output logic                   wt_probe_hit,       // an earlier BISnp of that set waits
  input  logic                   wt_pipe_reserve,    // a BISnp in the pipeline may still take an entry
  output logic                   wt_space,           // room for a new BISnp from its queue
  output logic                   wt_free_any,
  output logic                   wt_busy,

  // replay register
  output logic                   fetch_enable,
  output logic                   fetch_bisnp_enable,
  input  logic                   fetch_start,
  input  logic                   fetch_start_bisnp,
  input  logic                   fetch_valid,
  input  logic                   fetch_bisnp,
  input  logic [INDEX_W-1:0]     fetch_index,
  input  logic [LINE_ADDR_W-1:0] fetch_addr,
  input  logic [GROUP_W-1:0]     fetch_group,
  input  logic                   fetch_rdown,
  input  logic [1:0]             fetch_opcode,
  input  logic [BISNP_TAG_W-1:0] fetch_tag,
  input  logic                   fetch_keep,
  input  logic                   fetch_prior,
  input  logic                   rq_pop,
  output logic                   rq_valid,
  output logic                   rq_bisnp,
  output logic                   rq_from_table,
  output logic [INDEX_W-1:0]     rq_index,
  output logic [LINE_ADDR_W-1:0] rq_addr,
  output logic [GROUP_W-1:0]     rq_group,
  output logic                   rq_rdown,
  output logic [1:0]             rq_opcode,
  output logic [BISNP_TAG_W-1:0] rq_tag,
  output logic                   rq_keep,
  output logic                   rq_prior,
  output logic [INDEX_W-1:0]     rq_origin,
  output logic                   rq_held             // an earlier BISnp of its line still waits in the table
);

  localparam int QUEUE_DEPTH = 8;
  localparam int TABLE_DEPTH = 8;
  localparam int HQ_W        = 1 + LINE_ADDR_W + HOST_TAG_W + GROUP_W;
  localparam int BQ_W        = 2 + LINE_ADDR_W + BISNP_TAG_W;

  // HOST-READ QUEUE
  logic [HQ_W-1:0] hq_head;

  bank_fifo #(
    .W     (HQ_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_hq (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (hq_valid),
    .push_data ({hq_opcode, hq_addr, hq_host_tag, hq_group}),
    .pop       (hq_pop),
    .head      (hq_head),
    .not_empty (hq_head_valid),
    .count     ()
  );

  assign {hq_head_rdown, hq_head_addr, hq_head_host_tag, hq_head_group} = hq_head;

  // BISNP QUEUE
  logic [BQ_W-1:0] bq_head;

  bank_fifo #(
    .W     (BQ_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_bq (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (bq_valid),
    .push_data ({bq_opcode, bq_addr, bq_tag}),
    .pop       (bq_pop),
    .head      (bq_head),
    .not_empty (bq_head_valid),
    .count     ()
  );

  assign {bq_head_opcode, bq_head_addr, bq_head_tag} = bq_head;

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hq_credit <= 1'b0;
      bq_credit <= 1'b0;
    end else begin
      hq_credit <= hq_pop & hq_head_valid;
      bq_credit <= bq_pop & bq_head_valid;
    end
  end

  // WAIT TABLE
  logic [TABLE_DEPTH-1:0]  table_valid;
  logic [TABLE_DEPTH-1:0]  table_ready;     // woken, waiting for the replay register
  logic [TABLE_DEPTH-1:0]  table_busy;      // in the replay register or the pipeline
  logic [TABLE_DEPTH-1:0]  table_slot;
  logic [TABLE_DEPTH-1:0]  older [TABLE_DEPTH];   // older[i][j]: entry j was inserted before entry i
  logic [TABLE_DEPTH-1:0]  ahead [TABLE_DEPTH];   // ahead[i][j]: entry j is of the same line and arrived before entry i
  logic [TABLE_DEPTH-1:0]  insert_line;
  logic [TABLE_DEPTH-1:0]  loadable;
  logic [LINE_ADDR_W-1:0]  table_addr   [TABLE_DEPTH];
  logic [1:0]              table_opcode [TABLE_DEPTH];
  logic [BISNP_TAG_W-1:0]  table_tag    [TABLE_DEPTH];
  logic                    table_keep   [TABLE_DEPTH];
  logic                    table_prior  [TABLE_DEPTH];
  logic [GROUP_W-1:0]      table_group  [TABLE_DEPTH];
  logic [INDEX_W-1:0]      table_origin [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0]  probe_q;
  logic                    fresh_insert;
  logic [SET_W-1:0]        fresh_set;
  logic [SET_W-1:0]        probe_set_q;
  logic [2:0]              insert_index;
  logic                    table_full;
  logic [TABLE_DEPTH-1:0]  oldest_ready;
  logic [2:0]              load_index;
  logic                    table_load;
  logic                    load_free;
  logic                    fetch_inflight;
  logic                    fetch_inflight_bisnp;
  logic [3:0]              free_count;
  logic                    replay_reserve;

  always_comb begin
    table_full   = 1'b1;
    insert_index = '0;
    for (int i = TABLE_DEPTH - 1; i >= 0; i--) begin
      if (!table_valid[i]) begin
        table_full   = 1'b0;
        insert_index = 3'(i);
      end
    end
  end

  // BISnps from the queue leave one entry spare, and a released BISnp holds that entry from its fetch until it leaves
  // the replay register. Queue BISnps may wait in the table for a parked one, so without the spare a full table and
  // the parked BISnps it waits for block each other.
  always_comb begin
    free_count = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      free_count = free_count + 4'(~table_valid[i]);
    end
  end

  assign replay_reserve     = (rq_valid & rq_bisnp & ~rq_from_table) | fetch_inflight_bisnp;
  assign wt_free_any        = ~table_full;
  assign wt_space           = free_count > 4'(replay_reserve) + 4'd1;
  assign fetch_bisnp_enable = free_count > 4'(wt_pipe_reserve);
  assign wt_busy  = |table_valid;

  // BISnps of one line replay in arrival order. A woken entry waits for every earlier entry of its line to leave, and
  // the oldest of the entries left goes first.
  always_comb begin
    load_index = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      loadable[i] = table_ready[i] & ~|(ahead[i] & table_valid);
    end
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      oldest_ready[i] = loadable[i] & ~|(older[i] & loadable);
      if (oldest_ready[i]) begin
        load_index = 3'(i);
      end
    end
  end

  // A BISnp from the queue arrived after every entry of its line. One released from a tracker entry arrived before
  // them, since they all waited while it was parked.
  always_comb begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      insert_line[i] = table_valid[i] & (table_addr[i] == wt_insert_addr);
    end
  end

  assign rq_held = rq_from_table & |(ahead[rq_index[2:0]] & table_valid);

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_table
    logic                   insert_hit;
    logic                   rearm_hit;
    logic                   free_hit;
    logic                   load_hit;
    logic                   wake;
    logic                   insert_gclk;
    logic [LINE_ADDR_W-1:0] addr_q;
    logic [1:0]             opcode_q;
    logic [BISNP_TAG_W-1:0] tag_q;
    logic                   keep_q;
    logic                   prior_q;
    logic [GROUP_W-1:0]     group_q;
    logic [INDEX_W-1:0]     origin_q;

    assign insert_hit = wt_insert & (insert_index == 3'(i));
    assign rearm_hit  = wt_rearm & (wt_rearm_index == 3'(i));
    assign free_hit   = wt_free & (wt_free_index == 3'(i));
    assign load_hit   = table_load & (load_index == 3'(i));
    assign wake       = table_valid[i] & ~table_busy[i] & ~table_ready[i] &
                        ((wt_wake_set_valid & (addr_q[9:2] == wt_wake_set)) | (wt_wake_slot & table_slot[i]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_valid[i] <= 1'b0;
        table_ready[i] <= 1'b0;
        table_busy[i]  <= 1'b0;
        table_slot[i]  <= 1'b0;
        older[i]       <= '0;
        ahead[i]       <= '0;
      end else begin
        if (insert_hit) begin
          table_valid[i] <= 1'b1;
          table_ready[i] <= 1'b0;
          table_busy[i]  <= 1'b0;
          table_slot[i]  <= wt_insert_slot;
          older[i]       <= table_valid;
          ahead[i]       <= wt_insert_first ? '0 : insert_line;
        end else begin
          if (free_hit) begin
            table_valid[i] <= 1'b0;
          end
          if (rearm_hit) begin
            table_busy[i] <= 1'b0;
            table_slot[i] <= wt_rearm_slot;
          end else if (load_hit) begin
            table_busy[i] <= 1'b1;
          end else if (free_hit) begin
            table_busy[i] <= 1'b0;
          end
          if (load_hit) begin
            table_ready[i] <= 1'b0;
          end else if (wake) begin
            table_ready[i] <= 1'b1;
          end
          if (wt_insert) begin
            older[i][insert_index] <= 1'b0;
            ahead[i][insert_index] <= wt_insert_first & insert_line[i];
          end
        end
      end
    end

    ilex_clock_gate u_insert_gate (
      .clk     (clk),
      .en      (insert_hit | ~rst_n),
      .test_en (scan_en),
      .gclk    (insert_gclk)
    );

    // An early-conflict BISnp keeps its release here, or its replay would park on its own read again.
    always_ff @(posedge insert_gclk) begin
      addr_q   <= wt_insert_addr;
      opcode_q <= wt_insert_opcode;
      tag_q    <= wt_insert_tag;
      keep_q   <= wt_insert_keep;
      prior_q  <= wt_insert_prior;
      group_q  <= wt_insert_group;
      origin_q <= wt_insert_origin;
    end

    assign table_addr[i]   = addr_q;
    assign table_opcode[i] = opcode_q;
    assign table_tag[i]    = tag_q;
    assign table_keep[i]   = keep_q;
    assign table_prior[i]  = prior_q;
    assign table_group[i]  = group_q;
    assign table_origin[i] = origin_q;

    // EARLIER BISNP OF THE SET
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        probe_q[i] <= 1'b0;
      end else begin
        probe_q[i] <= table_valid[i] & (addr_q[9:2] == wt_probe_set);
      end
    end
  end

  // An entry inserted on the probe's own edge is compared alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_insert <= 1'b0;
    end else begin
      fresh_insert <= wt_insert;
    end
  end

  always_ff @(posedge clk) begin
    fresh_set   <= wt_insert_addr[9:2];
    probe_set_q <= wt_probe_set;
  end

  assign wt_probe_hit = (|(probe_q & table_valid)) | (fresh_insert & (fresh_set == probe_set_q));

  // REPLAY REGISTER
  // The tracker's replays need a cycle in its payload file, so the register waits empty for them.
  assign load_free    = ~rq_valid & ~fetch_inflight;
  assign fetch_enable = load_free;
  assign table_load   = load_free & ~fetch_start & (|loadable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_inflight       <= 1'b0;
      fetch_inflight_bisnp <= 1'b0;
      rq_valid             <= 1'b0;
    end else begin
      fetch_inflight       <= fetch_start;
      fetch_inflight_bisnp <= fetch_start & fetch_start_bisnp;
      if (fetch_valid | table_load) begin
        rq_valid <= 1'b1;
      end else if (rq_pop) begin
        rq_valid <= 1'b0;
      end
    end
  end

  logic rq_gclk;

  ilex_clock_gate u_rq_gate (
    .clk     (clk),
    .en      (fetch_valid | table_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (rq_gclk)
  );

  always_ff @(posedge rq_gclk) begin
    if (fetch_valid) begin
      rq_bisnp      <= fetch_bisnp;
      rq_from_table <= 1'b0;
      rq_index      <= fetch_index;
      rq_addr       <= fetch_addr;
      rq_group      <= fetch_group;
      rq_rdown      <= fetch_rdown;
      rq_opcode     <= fetch_opcode;
      rq_tag        <= fetch_tag;
      rq_keep       <= fetch_keep;
      rq_prior      <= fetch_prior;
      rq_origin     <= fetch_index;
    end else begin
      rq_bisnp      <= 1'b1;
      rq_from_table <= 1'b1;
      rq_index      <= INDEX_W'(load_index);
      rq_addr       <= table_addr[load_index];
      rq_group      <= table_group[load_index];
      rq_rdown      <= 1'b0;
      rq_opcode     <= table_opcode[load_index];
      rq_tag        <= table_tag[load_index];
      rq_keep       <= table_keep[load_index];
      rq_prior      <= table_prior[load_index];
      rq_origin     <= table_origin[load_index];
    end
  end

endmodule
