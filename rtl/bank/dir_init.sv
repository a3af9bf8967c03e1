// Directory clear after reset, one set of all eight ways per cycle.
module dir_init
  import ilex_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             active,
  output logic [SET_W-1:0] set,
  output logic             done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set  <= '0;
      done <= 1'b0;
    end else if (!done) begin
      set  <= set + 1'b1;
      done <= (set == SET_W'(SETS - 1));
    end
  end

  assign active = ~done;

endmodule
