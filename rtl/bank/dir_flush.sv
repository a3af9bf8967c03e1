// Flush walk over the 256 sets, one eviction per step.
module dir_flush
  import ilex_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,          // registered flush command
  input  logic             step_start,     // a flush step won arbitration
  input  logic             step,           // a flush step decided this cycle
  input  logic             step_advance,   // nothing left to start in this set
  input  logic             step_hold,      // wait for a completion update or a retirement
  input  logic [WAYS-1:0]  step_evict,     // way whose eviction this step started
  input  logic             release_hold,
  output logic             busy,
  output logic             ready,
  output logic [SET_W-1:0] set,
  output logic [WAYS-1:0]  evicting        // ways of this set that the walk has already sent
);

  logic hold;
  logic released;   // an event came while a step was in the pipeline

  // A step decides from a match registered before its arbitration, so an event after that must still count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else if (step_start) begin
      released <= 1'b0;
    end else if (release_hold) begin
      released <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      hold     <= 1'b0;
      set      <= '0;
      evicting <= '0;
    end else if (!busy) begin
      busy     <= start;
      hold     <= 1'b0;
      set      <= '0;
      evicting <= '0;
    end else if (step) begin
      hold <= step_hold & ~release_hold & ~released;
      if (step_advance) begin
        busy     <= (set != SET_W'(SETS - 1));
        set      <= set + 1'b1;
        evicting <= '0;
      end else begin
        evicting <= evicting | step_evict;
      end
    end else if (release_hold) begin
      hold <= 1'b0;
    end
  end

  assign ready = busy & ~hold;

endmodule
