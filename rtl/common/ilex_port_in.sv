// Input port flops of a valid/ready port, followed by a small FIFO that the port flops bypass when it is empty.
module ilex_port_in #(
  parameter int W     = 64,
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept_en,   // low during reset sweeps
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CNT_W = $clog2(DEPTH + 1);

  logic             port_valid;
  logic [W-1:0]     port_data;
  logic [W-1:0]     store [DEPTH];
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] rd_ptr;
  logic [CNT_W-1:0] count;
  logic [CNT_W:0]   held;
  logic             room_for_one;
  logic             room_for_two;
  logic             empty;
  logic             pop;
  logic             push;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_gclk;

  // PORT FLOPS
  // The data flops load every cycle, so the input pin drives no enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  // FIFO CONTROL
  assign empty     = (count == '0);
  assign out_valid = empty ? port_valid : 1'b1;
  assign out_data  = empty ? port_data : store[rd_ptr];
  assign pop       = out_valid & out_ready;
  assign push      = port_valid & ~(empty & pop);

  // A beat accepted in this cycle lands in the port flops, so ready looks one beat ahead. The valid pin arrives
  // late, so it only picks between two compares made without it.
  assign held         = (CNT_W+1)'(count) + (CNT_W+1)'(port_valid) - (CNT_W+1)'(pop);
  assign room_for_one = held < (CNT_W+1)'(DEPTH);
  assign room_for_two = held < (CNT_W+1)'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      count    <= '0;
    end else begin
      in_ready <= accept_en & ((in_valid & in_ready) ? room_for_two : room_for_one);
      if (push) begin
        wr_ptr <= (wr_ptr == PTR_W'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
      end
      if (pop && !empty) begin
        rd_ptr <= (rd_ptr == PTR_W'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      end
      count <= count + CNT_W'(push) - CNT_W'(pop && !empty);
    end
  end

  // FIFO ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = push & (wr_ptr == PTR_W'(i));

    ilex_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_write[i]),
      .test_en (scan_en),
      .gclk    (entry_gclk[i])
    );

    logic [W-1:0] word;

    always_ff @(posedge entry_gclk[i]) begin
      word <= port_data;
    end

    assign store[i] = word;
  end

endmodule
