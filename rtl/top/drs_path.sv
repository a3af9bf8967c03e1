// DRS data path: the DRS FIFO, the banks' payload for each arrival, and the host response port.
module drs_path
  import ilex_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                accept_en,

  // S2M DRS PINS
  input  logic                                s2m_drs_valid,
  output logic                                s2m_drs_ready,
  input  logic [MEM_TAG_W-1:0]                s2m_drs_tag,
  input  logic [DATA_W-1:0]                   s2m_drs_data,

  // HOST READ RESPONSE PINS
  output logic                                hrsp_valid,
  input  logic                                hrsp_ready,
  output logic [HOST_TAG_W-1:0]               hrsp_tag,
  output logic [GROUP_W-1:0]                  hrsp_group,
  output logic [1:0]                          hrsp_status,
  output logic [DATA_W-1:0]                   hrsp_data,

  // DRS ARRIVALS TOWARD THE BANKS
  output logic [BANKS-1:0]                    dr_valid,
  output logic [INDEX_W-1:0]                  dr_index,

  // PAYLOAD FROM THE BANKS
  input  logic [BANKS-1:0]                    dp_valid,
  input  logic [BANKS-1:0][INDEX_W-1:0]       dp_index,
  input  logic [BANKS-1:0][HOST_TAG_W-1:0]    dp_host_tag,
  input  logic [BANKS-1:0][GROUP_W-1:0]       dp_group,
  input  logic [BANKS-1:0]                    dp_exclusive,

  // RESPONSES SENT, TOWARD THE BANKS
  output logic [BANKS-1:0]                    hd_valid,
  output logic [INDEX_W-1:0]                  hd_index,

  // REJECTED READS
  input  logic                                rj_valid,
  output logic                                rj_ready,
  input  logic [HOST_TAG_W-1:0]               rj_host_tag,
  input  logic [GROUP_W-1:0]                  rj_group,

  output logic                                busy
);

  localparam int SLOTS   = 8;
  localparam int PTR_W   = 3;
  localparam int ARR_W   = MEM_TAG_W + DATA_W;
  localparam int SIDE_W  = 1 + MEM_TAG_W;
  localparam int RSP_W   = HOST_TAG_W + GROUP_W + 2 + DATA_W + SIDE_W;
  localparam int PAY_W   = HOST_TAG_W + GROUP_W + 1;

  logic                           arr_valid;
  logic                           arr_ready;
  logic [ARR_W-1:0]               arr_data;
  logic [BANK_W-1:0]              arr_bank;
  logic [INDEX_W-1:0]             arr_index;
  logic                           alloc;

  logic [PTR_W-1:0]              wr_ptr;
  logic [PTR_W-1:0]              rd_ptr;
  logic [PTR_W:0]                count;
  logic [SLOTS-1:0]               slot_valid;
  logic [SLOTS-1:0]               slot_done;
  logic [SLOTS-1:0][BANK_W-1:0]   slot_bank;
  logic [SLOTS-1:0][INDEX_W-1:0]  slot_index;
  logic [SLOTS-1:0][PAY_W-1:0]    slot_payload;
  logic [SLOTS-1:0][DATA_W-1:0]   slot_data;
  logic [SLOTS-1:0]               complete;
  logic [SLOTS-1:0]               from_head;

  logic                           half_valid;
  logic [PTR_W-1:0]              half_slot;
  logic [DATA_W-1:0]              half_data;

  logic                           head_ready;
  logic [1:0]                     merge_grant;
  logic                           rsp_in_ready;
  logic                           release_head;
  logic [HOST_TAG_W-1:0]          head_host_tag;
  logic [GROUP_W-1:0]             head_group;
  logic                           head_exclusive;
  logic [RSP_W-1:0]               rsp_word;
  logic [DATA_W-1:0]              rsp_data;
  logic                           side_read;
  logic [MEM_TAG_W-1:0]           side_tag;

  logic                           hd_valid_q;
  logic [MEM_TAG_W-1:0]           hd_tag_q;

  // DRS PORT
  ilex_port_in #(
    .W     (ARR_W),
    .DEPTH (2)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept_en (accept_en),
    .in_valid  (s2m_drs_valid),
    .in_ready  (s2m_drs_ready),
    .in_data   ({s2m_drs_tag, s2m_drs_data}),
    .out_valid (arr_valid),
    .out_ready (arr_ready),
    .out_data  (arr_data)
  );

  // ALLOCATION
  // A slot is taken when the beat leaves the port, and its data lands one cycle later from the halfway flop.
  assign arr_bank  = arr_data[DATA_W + INDEX_W +: BANK_W];
  assign arr_index = arr_data[DATA_W +: INDEX_W];
  assign arr_ready = (count != (PTR_W+1)'(SLOTS));
  assign alloc     = arr_valid & arr_ready;

  for (genvar b = 0; b < BANKS; b++) begin : g_arrival
    assign dr_valid[b] = alloc && arr_bank == BANK_W'(b);
  end

  assign dr_index = arr_index;

  // HALFWAY FLOP
  strip_repeater #(
    .W (PTR_W + DATA_W)
  ) u_halfway (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (alloc),
    .in_data   ({wr_ptr, arr_data[DATA_W-1:0]}),
    .out_valid (half_valid),
    .out_data  ({half_slot, half_data})
  );

  // FIFO CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      count      <= '0;
      slot_valid <= '0;
      slot_done  <= '0;
    end else begin
      if (alloc) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (release_head) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      count <= count + (PTR_W+1)'(alloc) - (PTR_W+1)'(release_head);
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc && wr_ptr == PTR_W'(s)) begin
          slot_valid[s] <= 1'b1;
          slot_done[s]  <= 1'b0;
        end else if (release_head && rd_ptr == PTR_W'(s)) begin
          slot_valid[s] <= 1'b0;
        end else if (complete[s]) begin
          slot_done[s] <= 1'b1;
        end
      end
    end
  end

  // PAYLOAD MATCH
  // Payloads of one bank come in arrival order, so each completes that bank's oldest open slot.
  assign from_head = ~((SLOTS'(1) << rd_ptr) - SLOTS'(1));

  always_comb begin
    complete = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [SLOTS-1:0] open_slots;
      logic [SLOTS-1:0] newer;
      logic [SLOTS-1:0] oldest;
      for (int s = 0; s < SLOTS; s++) begin
        open_slots[s] = slot_valid[s] && !slot_done[s] && slot_bank[s] == BANK_W'(b);
      end
      newer  = open_slots & from_head;
      oldest = (newer != '0) ? (newer & (~newer + SLOTS'(1))) : (open_slots & (~open_slots + SLOTS'(1)));
      if (dp_valid[b]) begin
        complete = complete | oldest;
      end
    end
  end

  // FIFO ENTRIES
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                alloc_gclk;
    logic                payload_gclk;
    logic                data_gclk;
    logic [BANK_W-1:0]   bank;
    logic [INDEX_W-1:0]  index;
    logic [PAY_W-1:0]    payload;
    logic [DATA_W-1:0]   data;

    ilex_clock_gate u_alloc_gate (
      .clk     (clk),
      .en      (alloc && wr_ptr == PTR_W'(s)),
      .test_en (scan_en),
      .gclk    (alloc_gclk)
    );

    always_ff @(posedge alloc_gclk) begin
      bank  <= arr_bank;
      index <= arr_index;
    end

    ilex_clock_gate u_payload_gate (
      .clk     (clk),
      .en      (complete[s]),
      .test_en (scan_en),
      .gclk    (payload_gclk)
    );

    always_ff @(posedge payload_gclk) begin
      payload <= {dp_host_tag[bank], dp_group[bank], dp_exclusive[bank]};
    end

    ilex_clock_gate u_data_gate (
      .clk     (clk),
      .en      (half_valid && half_slot == PTR_W'(s)),
      .test_en (scan_en),
      .gclk    (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      data <= half_data;
    end

    assign slot_bank[s]    = bank;
    assign slot_index[s]   = index;
    assign slot_payload[s] = payload;
    assign slot_data[s]    = data;
  end

  // RESPONSE MERGE
  // The FIFO head waits for its payload, and rejected reads take turns with it.
  assign head_ready = slot_valid[rd_ptr] & slot_done[rd_ptr];
  assign {head_host_tag, head_group, head_exclusive} = slot_payload[rd_ptr];

  strip_arbiter #(
    .N (2)
  ) u_merge (
    .clk     (clk),
    .rst_n   (rst_n),
    .request ({rj_valid, head_ready}),
    .advance ((head_ready | rj_valid) & rsp_in_ready),
    .grant   (merge_grant)
  );

  assign release_head = merge_grant[0] & rsp_in_ready;
  assign rj_ready     = merge_grant[1] & rsp_in_ready;
  assign rsp_data     = slot_data[rd_ptr] & {DATA_W{merge_grant[0]}};

  always_comb begin
    if (merge_grant[0]) begin
      rsp_word = {head_host_tag, head_group, head_exclusive ? HRSP_EXCLUSIVE : HRSP_SHARED, rsp_data,
                  1'b1, slot_bank[rd_ptr], slot_index[rd_ptr]};
    end else begin
      rsp_word = {rj_host_tag, rj_group, HRSP_REJECTED, rsp_data, 1'b0, MEM_TAG_W'(0)};
    end
  end

  // RESPONSE PORT
  ilex_port_out #(
    .W          (RSP_W),
    .SEL_COPIES ((RSP_W + 7) / 8)
  ) u_rsp_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (head_ready | rj_valid),
    .in_ready  (rsp_in_ready),
    .in_data   (rsp_word),
    .out_valid (hrsp_valid),
    .out_ready (hrsp_ready),
    .out_data  ({hrsp_tag, hrsp_group, hrsp_status, hrsp_data, side_read, side_tag})
  );

  // RESPONSE SENT
  // The tracker entry retires only once the host has taken the beat at the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd_valid_q <= 1'b0;
    end else begin
      hd_valid_q <= hrsp_valid & hrsp_ready & side_read;
    end
  end

  always_ff @(posedge clk) begin
    hd_tag_q <= side_tag;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_sent
    assign hd_valid[b] = hd_valid_q && hd_tag_q[INDEX_W +: BANK_W] == BANK_W'(b);
  end

  assign hd_index = hd_tag_q[INDEX_W-1:0];

  assign busy = arr_valid | half_valid | (count != '0) | hrsp_valid | hd_valid_q;

  // CHECK ENABLE
  // From a random start the port runs for a few cycles before the synchronized reset reaches it, so the checks
  // wait for the first reset. The flag feeds only the assertions and leaves no cell after synthesis.
  bit reset_seen;
  logic checks_on;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_on = rst_n & reset_seen;

  // CHECKS
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    logic [SLOTS-1:0] owned;
    for (genvar s = 0; s < SLOTS; s++) begin : g_owned
      assign owned[s] = slot_valid[s] && !slot_done[s] && slot_bank[s] == BANK_W'(b)
                        && slot_index[s] == dp_index[b];
    end
    assert property (@(posedge clk) disable iff (!checks_on) dp_valid[b] |-> (owned & complete) != '0);
  end

  assert property (@(posedge clk) disable iff (!checks_on) release_head |-> !(half_valid && half_slot == rd_ptr));

endmodule
