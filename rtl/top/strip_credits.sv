// Credit counter of one channel toward a partition queue.
module strip_credits #(
  parameter int CREDITS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic spend,
  input  logic refund,
  output logic available
);

  localparam int CNT_W = $clog2(CREDITS + 1);

  logic [CNT_W-1:0] count;

  assign available = (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= CNT_W'(CREDITS);
    end else begin
      count <= count + CNT_W'(refund) - CNT_W'(spend);
    end
  end

endmodule
