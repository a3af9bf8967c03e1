// Sixteen snoop job slots of the bank, with the completion updates that arrive for them.
module job_slots
  import ilex_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // job start, at a lookup edge
  input  logic                   alloc,
  input  logic [SLOT_W-1:0]      alloc_slot,
  input  logic [SET_W-1:0]       alloc_set,
  input  logic [WAY_W-1:0]       alloc_way,
  input  logic                   alloc_write,      // the job owns a way
  input  logic                   alloc_keep,       // a group outside the targets keeps its bit
  input  logic [GROUP_W-1:0]     alloc_keep_group,
  input  logic                   alloc_keep_a,
  input  logic [LINE_ADDR_W-1:0] alloc_addr,

  // completion update from the snoop engine
  input  logic                   cu_valid,
  input  logic [SLOT_W-1:0]      cu_slot,
  input  logic [STATE_W-1:0]     cu_state,
  input  logic [GROUPS-1:0]      cu_presence,

  // completion operation, at its arbitration edge
  input  logic                   take,
  input  logic [SLOT_W-1:0]      take_slot,
  output logic [SET_W-1:0]       take_set,
  output logic [WAY_W-1:0]       take_way,
  output logic                   take_write,
  output logic [STATE_W-1:0]     take_state,
  output logic [GROUPS-1:0]      take_presence,

  output logic                   free_any,
  output logic [SLOT_W-1:0]      free_slot,
  output logic                   pending_any,
  output logic [SLOT_W-1:0]      pending_slot,
  output logic [SET_W-1:0]       pending_set,
  output logic                   busy_any,

  // line of the job that snoops every group of a poisoned set, which has no way to mark
  output logic                   open_busy,
  output logic [LINE_ADDR_W-1:0] open_addr,

  // jobs whose way a double error has poisoned
  input  logic                   fix_valid,
  input  logic [SET_W-1:0]       fix_set,
  input  logic [WAYS-1:0]        fix_double,
  input  logic [SET_W-1:0]       look_set,
  output logic [WAYS-1:0]        look_ways,        // ways that live jobs of look_set own
  input  logic [SET_W-1:0]       probe_set,
  output logic                   probe_lost        // a job of probe_set has lost its way
);

  localparam int SLOTS = JOBS_PER_BANK;

  logic [SLOTS-1:0]     busy;
  logic [SLOTS-1:0]     pending;
  logic [SET_W-1:0]     set_q      [SLOTS];
  logic [WAY_W-1:0]     way_q      [SLOTS];
  logic [SLOTS-1:0]     write_q;
  logic [SLOTS-1:0]     keep_q;
  logic [GROUP_W-1:0]   group_q    [SLOTS];
  logic [SLOTS-1:0]     keep_a_q;
  logic [STATE_W-1:0]   state_q    [SLOTS];
  logic [GROUPS-1:0]    presence_q [SLOTS];
  logic [SLOTS-1:0]     lost;
  logic                 open_slot_valid;
  logic [SLOT_W-1:0]    open_slot;

  logic                 arrive;
  logic [SLOT_W-1:0]    arrive_slot;
  logic [STATE_W-1:0]   arrive_state;
  logic [GROUPS-1:0]    arrive_presence;
  logic [GROUPS-1:0]    merged_presence;
  logic [STATE_W-1:0]   merged_state;
  logic                 merged_keep;
  logic [GROUP_W-1:0]   merged_group;
  logic                 merged_keep_a;

  // COMPLETION INPUT FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive <= 1'b0;
    end else begin
      arrive <= cu_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_slot     <= cu_slot;
    arrive_state    <= cu_state;
    arrive_presence <= cu_presence;
  end

  // FINAL STATE
  // The engine reports the targets only, so a kept group is added back here, and a line left with no group is freed.
  assign merged_keep   = keep_q[arrive_slot];
  assign merged_group  = group_q[arrive_slot];
  assign merged_keep_a = keep_a_q[arrive_slot];

  always_comb begin
    merged_presence = arrive_presence;
    if (merged_keep) begin
      merged_presence[merged_group] = 1'b1;
    end
    if (merged_presence == '0) begin
      merged_state = DIR_I;
    end else if (merged_keep) begin
      merged_state = (merged_keep_a | (arrive_state == DIR_A)) ? DIR_A : DIR_S;
    end else begin
      merged_state = arrive_state;
    end
  end

  // SLOTS
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic alloc_hit;
    logic arrive_hit;
    logic take_hit;
    logic alloc_gclk;
    logic arrive_gclk;

    logic poison_hit;

    assign alloc_hit  = alloc & (alloc_slot == SLOT_W'(s));
    assign arrive_hit = arrive & (arrive_slot == SLOT_W'(s));
    assign take_hit   = take & (take_slot == SLOT_W'(s));
    assign poison_hit = fix_valid & busy[s] & write_q[s] & (set_q[s] == fix_set) & fix_double[way_q[s]];

    // A poisoned way no longer shows its job as T, so the slot keeps that record until its completion update.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[s]    <= 1'b0;
        pending[s] <= 1'b0;
        lost[s]    <= 1'b0;
      end else begin
        busy[s]    <= (busy[s] & ~take_hit) | alloc_hit;
        pending[s] <= (pending[s] & ~take_hit) | (arrive_hit & busy[s]);
        lost[s]    <= (lost[s] & ~take_hit & ~alloc_hit) | poison_hit;
      end
    end

    ilex_clock_gate u_alloc_gate (
      .clk     (clk),
      .en      (alloc_hit | ~rst_n),
      .test_en (scan_en),
      .gclk    (alloc_gclk)
    );

    logic [SET_W-1:0]   set_r;
    logic [WAY_W-1:0]   way_r;
    logic               write_r;
    logic               keep_r;
    logic [GROUP_W-1:0] group_r;
    logic               keep_a_r;
    logic [STATE_W-1:0] state_r;
    logic [GROUPS-1:0]  presence_r;

    always_ff @(posedge alloc_gclk) begin
      set_r    <= alloc_set;
      way_r    <= alloc_way;
      write_r  <= alloc_write;
      keep_r   <= alloc_keep;
      group_r  <= alloc_keep_group;
      keep_a_r <= alloc_keep_a;
    end

    assign set_q[s]    = set_r;
    assign way_q[s]    = way_r;
    assign write_q[s]  = write_r;
    assign keep_q[s]   = keep_r;
    assign group_q[s]  = group_r;
    assign keep_a_q[s] = keep_a_r;
    assign state_q[s]    = state_r;
    assign presence_q[s] = presence_r;

    ilex_clock_gate u_arrive_gate (
      .clk     (clk),
      .en      (arrive_hit | ~rst_n),
      .test_en (scan_en),
      .gclk    (arrive_gclk)
    );

    always_ff @(posedge arrive_gclk) begin
      state_r    <= merged_state;
      presence_r <= merged_presence;
    end
  end

  // PICKS
  bank_pick #(
    .N (SLOTS),
    .W (SLOT_W)
  ) u_free_pick (
    .request (~busy),
    .any     (free_any),
    .onehot  (),
    .index   (free_slot)
  );

  bank_pick #(
    .N (SLOTS),
    .W (SLOT_W)
  ) u_pending_pick (
    .request (pending),
    .any     (pending_any),
    .onehot  (),
    .index   (pending_slot)
  );

  assign pending_set   = set_q[pending_slot];
  assign take_set      = set_q[take_slot];
  assign take_way      = way_q[take_slot];
  assign take_write    = write_q[take_slot];
  assign take_state    = state_q[take_slot];
  assign take_presence = presence_q[take_slot];
  assign busy_any      = |busy;

  // LOST JOBS
  always_comb begin
    look_ways  = '0;
    probe_lost = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (busy[i] & write_q[i] & (set_q[i] == look_set)) begin
        look_ways[way_q[i]] = 1'b1;
      end
      if (lost[i] & (set_q[i] == probe_set)) begin
        probe_lost = 1'b1;
      end
    end
  end

  // OPEN LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_slot_valid <= 1'b0;
      open_slot       <= '0;
    end else if (alloc & ~alloc_write) begin
      open_slot_valid <= 1'b1;
      open_slot       <= alloc_slot;
    end else if (take & (take_slot == open_slot)) begin
      open_slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc & ~alloc_write) begin
      open_addr <= alloc_addr;
    end
  end

  assign open_busy = open_slot_valid;

endmodule
