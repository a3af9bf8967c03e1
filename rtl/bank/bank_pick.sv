// Lowest set bit of a request vector, as a one-hot vector and an index, in logarithmic depth.
module bank_pick #(
  parameter int N = 84,
  parameter int W = 7
) (
  input  logic [N-1:0] request,
  output logic         any,
  output logic [N-1:0] onehot,
  output logic [W-1:0] index
);

  logic [N-1:0] below;   // some lower bit is set

  // PREFIX OR
  always_comb begin
    logic [N-1:0] span;
    span = request;
    for (int s = 1; s < N; s = s * 2) begin
      span = span | (span << s);
    end
    below = span << 1;
  end

  assign onehot = request & ~below;
  assign any    = |request;

  // ENCODE
  always_comb begin
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (onehot[i]) begin
        index = index | W'(i);
      end
    end
  end

endmodule
