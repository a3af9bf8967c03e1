module ilex_tb_apb
  import ilex_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  logic        next_psel    = 0;
  logic        next_penable = 0;
  logic        next_pwrite  = 0;
  logic [11:0] next_paddr   = 0;
  logic [31:0] next_pwdata  = 0;
  longint      pclk_count   = 0;
  longint      start_cycle  = 0;      // clk cycle at the setup phase of the last transfer
  longint      end_cycle    = 0;      // clk cycle at its completion
  int          access_edges = 0;      // pclk edges in its access phase

  initial begin
    psel    = 0;
    penable = 0;
    pwrite  = 0;
    paddr   = 0;
    pwdata  = 0;
  end

  always @(negedge pclk) begin
    psel    <= next_psel;
    penable <= next_penable;
    pwrite  <= next_pwrite;
    paddr   <= next_paddr;
    pwdata  <= next_pwdata;
  end

  always @(posedge pclk) begin
    pclk_count++;
  end

  // One transfer, begun at the next rising edge. An APB reset during it ends it as cut.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output bit cut);
    read_data = 0;
    error     = 0;
    cut       = 0;
    @(posedge pclk);
    next_psel    = 1;
    next_penable = 0;
    next_pwrite  = write;
    next_paddr   = addr;
    next_pwdata  = data;
    @(posedge pclk);
    start_cycle  = cycle;
    next_penable = 1;
    access_edges = 0;
    forever begin
      @(posedge pclk);
      access_edges++;
      if (presetn !== 1'b1) begin
        cut = 1;
        break;
      end
      if (pready === 1'b1) begin
        read_data = prdata;
        error     = pslverr;
        if ($isunknown(prdata) && !write) fail("APB", $sformatf("read of %h returned unknown bits", addr));
        if ($isunknown(pslverr)) fail("APB", $sformatf("pslverr unknown for %h", addr));
        break;
      end
      if (pready !== 1'b0) begin
        fail("APB", $sformatf("pready unknown in a transfer to %h", addr));
      end
      if (access_edges > 400) begin
        fail("APB", $sformatf("%s of %h not completed after 400 pclk cycles", write ? "write" : "read", addr));
        break;
      end
    end
    end_cycle     = cycle;
    last_progress = cycle;
    next_psel     = 0;
    next_penable = 0;
  endtask

endmodule
