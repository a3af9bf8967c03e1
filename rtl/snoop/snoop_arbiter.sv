// Round-robin choice of one job: the banks take turns, and each bank's jobs take turns within it.
module snoop_arbiter
  import ilex_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [JOBS-1:0]                   request,
  input  logic                              enable,
  output logic [JOBS-1:0]                   grant,
  output logic                              grant_valid,
  output logic [JOB_W-1:0]                  grant_id
);

  logic [BANKS-1:0]  bank_request;
  logic [BANKS-1:0]  bank_pick;
  logic [BANK_W-1:0] bank_id;
  logic [BANK_W-1:0] bank_last;      // bank chosen most recently
  logic [BANKS-1:0]  bank_above;
  logic [BANKS-1:0]  bank_masked;
  logic [SLOT_W-1:0] slot_id [BANKS];

  // The two levels decide in parallel, and the bank choice then selects one of the four slot choices.

  // SLOT CHOICE IN EACH BANK
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [JOBS_PER_BANK-1:0] slot_request;
    logic [SLOT_W-1:0]        slot_last;
    logic [JOBS_PER_BANK-1:0] slot_above;
    logic [JOBS_PER_BANK-1:0] slot_masked;
    logic [JOBS_PER_BANK-1:0] slot_pick;
    logic [SLOT_W-1:0]        slot_index;

    assign slot_request    = request[b*JOBS_PER_BANK +: JOBS_PER_BANK];
    assign bank_request[b] = |slot_request;

    assign slot_above  = {{JOBS_PER_BANK{1'b1}} << slot_last} << 1;
    assign slot_masked = slot_request & slot_above;
    assign slot_pick   = (|slot_masked) ? (slot_masked & (~slot_masked + 1'b1))
                                        : (slot_request & (~slot_request + 1'b1));

    always_comb begin
      slot_index = '0;
      for (int i = 0; i < JOBS_PER_BANK; i++) begin
        slot_index = slot_index | (slot_pick[i] ? SLOT_W'(i) : '0);
      end
    end

    assign slot_id[b] = slot_index;

    assign grant[b*JOBS_PER_BANK +: JOBS_PER_BANK] = (enable & bank_pick[b]) ? slot_pick : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_last <= '1;
      end else if (grant_valid && bank_pick[b]) begin
        slot_last <= slot_index;
      end
    end
  end

  // BANK CHOICE
  assign bank_above  = {{BANKS{1'b1}} << bank_last} << 1;
  assign bank_masked = bank_request & bank_above;
  assign bank_pick   = (|bank_masked) ? (bank_masked & (~bank_masked + 1'b1))
                                      : (bank_request & (~bank_request + 1'b1));

  always_comb begin
    bank_id = '0;
    for (int i = 0; i < BANKS; i++) begin
      bank_id = bank_id | (bank_pick[i] ? BANK_W'(i) : '0);
    end
  end

  assign grant_valid = enable & (|bank_request);
  assign grant_id    = {bank_id, slot_id[bank_id]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_last <= '1;
    end else if (grant_valid) begin
      bank_last <= bank_id;
    end
  end

endmodule
