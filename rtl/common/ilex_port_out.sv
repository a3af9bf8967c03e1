// Two-entry output register for a valid/ready port, with the head chosen by flops that the raw ready drives.
module ilex_port_out #(
  parameter int W          = 64,
  parameter int SEL_COPIES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data
);

  logic [1:0]            full;
  logic                  wr_sel;
  logic [SEL_COPIES-1:0] rd_sel;   // copies of the head pointer, one per slice of out_data
  logic [W-1:0]          entry0;
  logic [W-1:0]          entry1;
  logic                  gclk0;
  logic                  gclk1;
  logic                  take;
  logic                  write;

  // ENTRY CONTROL
  // Only full and rd_sel see the raw ready, which arrives late in the cycle.
  assign out_valid = rd_sel[0] ? full[1] : full[0];
  assign take      = out_valid & out_ready;
  assign in_ready  = ~(full[0] & full[1]);
  assign write     = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full   <= 2'b00;
      wr_sel <= 1'b0;
      rd_sel <= '0;
    end else begin
      full[0] <= (full[0] & ~(take & ~rd_sel[0])) | (write & ~wr_sel);
      full[1] <= (full[1] & ~(take & rd_sel[0])) | (write & wr_sel);
      if (write) begin
        wr_sel <= ~wr_sel;
      end
      if (take) begin
        rd_sel <= ~rd_sel;
      end
    end
  end

  // DATA ENTRIES
  ilex_clock_gate u_gate0 (
    .clk     (clk),
    .en      (write & ~wr_sel),
    .test_en (scan_en),
    .gclk    (gclk0)
  );

  ilex_clock_gate u_gate1 (
    .clk     (clk),
    .en      (write & wr_sel),
    .test_en (scan_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk0) begin
    entry0 <= in_data;
  end

  always_ff @(posedge gclk1) begin
    entry1 <= in_data;
  end

  // OUTPUT MUX
  for (genvar i = 0; i < W; i++) begin : g_mux
    assign out_data[i] = rd_sel[(i * SEL_COPIES) / W] ? entry1[i] : entry0[i];
  end

endmodule
