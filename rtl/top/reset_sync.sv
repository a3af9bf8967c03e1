// Synchronizers of the two reset pins, with registered copies for the top and each partition.
module reset_sync (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  output logic       core_rst_n,
  output logic [4:0] part_rst_n,
  output logic       apb_rst_n
);

  logic core_sync;

  // CORE RESET
  // Both edges are synchronized, so the reset is synchronous to clk everywhere behind this point.
  ilex_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_sync)
  );

  // One copy for the top and one for each partition, so that all leave reset on the same edge.
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync;
    part_rst_n <= {5{core_sync}};
  end

  // APB RESET
  ilex_sync #(
    .RESET_VALUE (1'b0)
  ) u_apb_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_rst_n)
  );

endmodule
