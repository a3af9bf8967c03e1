// Way choice for a read miss, the lowest invalid way or else an LFSR pick among stable ways with no read in flight.
module victim_select
  import ilex_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [WAYS-1:0] free,
  input  logic [WAYS-1:0] eligible,
  input  logic            advance,      // a victim was taken
  output logic [WAYS-1:0] fill_way,
  output logic [WAYS-1:0] victim_way
);

  logic [7:0]      lfsr;
  logic [WAYS-1:0] rotated;
  logic [WAYS-1:0] rotated_pick;

  // FIRST FREE WAY
  always_comb begin
    logic seen;
    fill_way = '0;
    seen     = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      fill_way[w] = free[w] & ~seen;
      seen        = seen | free[w];
    end
  end

  // LFSR VICTIM
  // The search starts at the way that the LFSR names and wraps, so every eligible way can be chosen.
  assign rotated = (eligible >> lfsr[2:0]) | (eligible << (WAYS - int'(lfsr[2:0])));

  always_comb begin
    logic seen;
    rotated_pick = '0;
    seen         = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      rotated_pick[w] = rotated[w] & ~seen;
      seen            = seen | rotated[w];
    end
  end

  assign victim_way = (rotated_pick << lfsr[2:0]) | (rotated_pick >> (WAYS - int'(lfsr[2:0])));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 8'h01;
    end else if (advance) begin
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    end
  end

endmodule
