// One directory way: its SRAM, tag compare, syndrome and the write word formed beside it.
module dir_way
  import ilex_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // SRAM access
  input  logic                 read,          // arbitration edge
  input  logic                 write,         // this way's write enable
  input  logic [SET_W-1:0]     addr,

  // pipeline stage
  input  logic                 capture,       // lookup found an error somewhere in the set
  input  logic                 target,        // decision way in the fix cycle

  // operation
  input  logic [DIR_TAG_W-1:0] op_tag,
  input  logic [GROUPS-1:0]    op_group_bit,
  input  logic [GROUPS-1:0]    op_exclude,
  input  logic                 op_rdown,
  input  logic                 kind_read,
  input  logic                 kind_cu,
  input  logic                 kind_inject,
  input  logic                 kind_init,
  input  logic [STATE_W-1:0]   cu_state,
  input  logic [GROUPS-1:0]    cu_presence,
  input  logic [1:0]           flip,
  input  logic [ENTRY_W-1:0]   fill_word,
  input  logic [ENTRY_W-1:0]   fill_poison_word,
  input  logic                 set_poisoned,

  // lookup results
  output logic                 hit,
  output logic                 free,
  output logic                 stable,        // S or A
  output logic                 state_a,
  output logic                 transient,
  output logic                 poisoned,
  output logic                 others,        // a group other than the reader is named
  output logic                 targets_any,   // a group outside op_exclude is named
  output logic [DIR_TAG_W-1:0] tag,
  output logic [GROUPS-1:0]    presence,
  output logic                 error,
  output logic                 error_single,
  output logic                 error_double,
  output logic                 valid_old,
  output logic                 valid_new
);

  logic [ENTRY_W-1:0]   rdata;
  logic [ENTRY_W-1:0]   wdata;
  logic [ENTRY_W-1:0]   raw_corrected;
  logic                 raw_single;
  logic                 raw_double;
  logic [ENTRY_W-1:0]   corrected_q;
  logic                 single_q;
  logic                 double_q;
  logic                 fix;           // decision cycle after an ECC error
  logic                 capture_gclk;
  logic [ENTRY_W-1:0]   base;
  logic [STATE_W-1:0]   state;
  logic                 bad;
  logic                 recall;
  logic                 update;
  logic [STATE_W-1:0]   new_state;
  logic [GROUPS-1:0]    new_presence;
  logic [6:0]           delta_check;
  logic [ENTRY_W-1:0]   modify_word;
  logic [ENTRY_W-1:0]   poison_word;
  logic [6:0]           poison_check;
  logic                 fill_select;

  ilex_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (read | write),
    .we    (write),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  // SYNDROME
  dir_ecc_dec u_dec (
    .word      (rdata),
    .single    (raw_single),
    .double    (raw_double),
    .corrected (raw_corrected)
  );

  assign error = raw_single | raw_double;

  // CORRECTED ENTRY
  ilex_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture | ~rst_n),
    .test_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    corrected_q <= raw_corrected;
  end

  // Each way keeps its own copy of the fix-cycle flag, which selects all 64 bits of its entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix      <= 1'b0;
      single_q <= 1'b0;
      double_q <= 1'b0;
    end else begin
      fix <= capture;
      if (capture) begin
        single_q <= raw_single;
        double_q <= raw_double;
      end
    end
  end

  assign error_single = single_q;
  assign error_double = double_q;

  // ENTRY FIELDS
  assign base     = fix ? corrected_q : rdata;
  assign tag      = base[29:0];
  assign state    = base[32:30];
  assign presence = base[56:33];
  assign bad      = fix & double_q;

  assign free      = (state == DIR_I) & ~bad;
  assign stable    = ((state == DIR_S) | (state == DIR_A)) & ~bad;
  assign state_a   = (state == DIR_A) & ~bad;
  assign transient = (state == DIR_T) & ~bad;
  assign poisoned  = state[2] | bad;
  assign hit       = (tag == op_tag) & (stable | transient);
  assign others    = (presence & ~op_group_bit) != '0;
  assign targets_any = (presence & ~op_exclude) != '0;
  assign valid_old = (state == DIR_S) | (state == DIR_A) | (state == DIR_T);

  // MODIFIED ENTRY
  // A read that hits records its group unless it must first recall the line from other groups, which marks it T.
  assign recall = others & (op_rdown | state_a);
  assign update = kind_read & hit & ~recall;

  always_comb begin
    if (kind_cu) begin
      new_state    = cu_state;
      new_presence = cu_presence;
    end else if (update) begin
      new_state    = (op_rdown | state_a) ? DIR_A : DIR_S;
      new_presence = presence | op_group_bit;
    end else begin
      new_state    = DIR_T;
      new_presence = presence;
    end
  end

  // The tag never changes here, so only state and presence feed the check-bit update.
  dir_ecc_enc u_delta (
    .data  ({new_presence ^ presence, new_state ^ state, {DIR_TAG_W{1'b0}}}),
    .check (delta_check)
  );

  assign modify_word = {base[63:57] ^ delta_check, new_presence, new_state, tag};

  // POISONED ENTRY
  dir_ecc_enc u_poison (
    .data  ({{GROUPS{1'b0}}, DIR_POISONED, {DIR_TAG_W{1'b0}}}),
    .check (poison_check)
  );

  assign poison_word = {poison_check, {GROUPS{1'b0}}, DIR_POISONED, {DIR_TAG_W{1'b0}}};

  // WRITE WORD
  assign fill_select = kind_read & ~hit & free;

  // The clear comes first, so that the unknown words of a memory that was never written can't reach its write data.
  always_comb begin
    if (kind_init) begin
      wdata = fill_word;
    end else if (bad) begin
      wdata = poison_word;
    end else if (fix & ~target) begin
      wdata = base;
    end else if (kind_inject) begin
      wdata = base ^ {62'b0, flip};
    end else if (fill_select) begin
      wdata = set_poisoned ? fill_poison_word : fill_word;
    end else begin
      wdata = modify_word;
    end
  end

  assign valid_new = (wdata[32:30] == DIR_S) | (wdata[32:30] == DIR_A) | (wdata[32:30] == DIR_T);

endmodule
