// Round-robin choice among requesters, moving past the winner only when its beat is taken.
module strip_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] last;
  logic [N-1:0] after_last;
  logic [N-1:0] masked;
  logic [N-1:0] pick_masked;
  logic [N-1:0] pick_any;

  // Requesters above the last winner go first.
  assign after_last  = ~((last << 1) - N'(1));
  assign masked      = request & after_last;
  assign pick_masked = masked & (~masked + N'(1));
  assign pick_any    = request & (~request + N'(1));
  assign grant       = (masked != '0) ? pick_masked : pick_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= N'(1) << (N - 1);
    end else if (advance) begin
      last <= grant;
    end
  end

endmodule
