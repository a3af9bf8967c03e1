`timescale 1ns/10ps
module scansim_tb;

  `include "scan_chains.svh"

  logic                  shift_clock = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  bit pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int misses [CHAINS];
  int unknown [CHAINS];
  int first_miss [CHAINS];

  always #5 shift_clock = ~shift_clock;

  // DUT
  `include "scan_dut.svh"

  // SHIFT
  // Bits go in at the falling edge, so every flop takes them half a period later. The output is read at
  // the next falling edge: after k rising edges the chain gives back the bit fed LENGTH-1 edges earlier.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_miss[chain] = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1, 0);
      end
      scan_in[PORT[chain]] = pattern[chain][0];
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int fed;
        logic seen;
        logic expected;
        fed = cycle - LENGTH[chain] + 1;
        seen = scan_out[PORT[chain]];
        if (fed >= 0) begin
          expected = pattern[chain][fed] ^ INVERT[chain];
          checked[chain]++;
          if ($isunknown(seen)) begin
            unknown[chain]++;
          end
          if (seen !== expected) begin
            misses[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
            end
          end
        end
        if (cycle + 1 < CYCLES) begin
          scan_in[PORT[chain]] = pattern[chain][cycle + 1];
        end
      end
    end

    // VERDICT
    begin
      int total_checked;
      int total_misses;
      int total_unknown;
      total_checked = 0;
      total_misses = 0;
      total_unknown = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (misses[chain] == 0) begin
          $display("scansim: chain %0d, %0d flops, %0d bits checked, 0 wrong, 0 unknown",
                   PORT[chain], LENGTH[chain], checked[chain]);
        end else begin
          $display("scansim: chain %0d, %0d flops, %0d bits checked, %0d wrong, %0d unknown, first wrong at cycle %0d",
                   PORT[chain], LENGTH[chain], checked[chain], misses[chain], unknown[chain], first_miss[chain]);
        end
        total_checked += checked[chain];
        total_misses += misses[chain];
        total_unknown += unknown[chain];
      end
      $display("scansim: %s, %0d chains, %0d shift cycles, %0d bits checked, %0d wrong, %0d unknown",
               LEVEL, CHAINS, CYCLES, total_checked, total_misses, total_unknown);
      if (total_misses != 0 || total_checked == 0) begin
        $error("scansim: a scan output did not give back its pattern");
      end
    end
    $finish;
  end

endmodule
