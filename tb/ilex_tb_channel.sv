module ilex_tb_channel
  import ilex_tb_pkg::*;
#(
  parameter int    W    = 1,
  parameter string NAME = "channel"
) (
  input logic         clk,
  input logic         valid,
  input logic         ready,
  input logic [W-1:0] fields
);

  bit           waiting     = 0;
  logic [W-1:0] held_fields = 0;
  int           seen_resets = 0;
  bit [3:0]     reported    = 0;     // each kind of fault is reported once

  function automatic void report(int kind, string detail);
    if (!reported[kind]) begin
      reported[kind] = 1;
      fail({NAME, " handshake"}, detail);
    end
  endfunction

  always @(posedge clk) begin
    if (seen_resets != core_resets || !core_live) begin
      seen_resets = core_resets;
      waiting     = 0;
    end else begin
      if (waiting) begin
        if (valid !== 1'b1) begin
          report(0, "valid fell before the beat was taken");
        end else if (fields !== held_fields) begin
          report(1, "fields changed while the beat waited for ready");
        end
      end
      if (valid === 1'b1 && $isunknown(fields)) begin
        report(2, "unknown bits in a valid beat");
      end
      if ($isunknown(valid)) begin
        report(3, "valid unknown after reset");
      end
      waiting     = (valid === 1'b1) && (ready !== 1'b1);
      held_fields = fields;
    end
  end

endmodule
