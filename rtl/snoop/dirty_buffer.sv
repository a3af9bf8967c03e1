// Dirty line buffer, one half-line in each of two 64x256 SRAMs at the job id.
module dirty_buffer
  import ilex_pkg::*;
(
  input  logic                              clk,

  // WRITE FROM THE RESPONSES
  input  logic                              write_valid,
  output logic                              write_ready,
  input  logic [JOB_W-1:0]                  write_id,
  input  logic [DATA_W-1:0]                 write_data,

  // READ FOR THE WRITEBACK
  input  logic                              read_valid,
  input  logic [JOB_W-1:0]                  read_id,
  output logic [DATA_W-1:0]                 read_data
);

  logic             ce;
  logic             we;
  logic [JOB_W-1:0] addr;

  // PORT SHARING
  // Reads win, because a writeback read comes at most once a job and a waiting response loses only a cycle.
  assign write_ready = ~read_valid;
  assign ce          = read_valid | write_valid;
  assign we          = ~read_valid;
  assign addr        = read_valid ? read_id : write_id;

  // HALF-LINE SRAMS
  ilex_sram_64x256 u_sram_low (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (write_data[HALF_DATA_W-1:0]),
    .rdata (read_data[HALF_DATA_W-1:0])
  );

  ilex_sram_64x256 u_sram_high (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (write_data[DATA_W-1:HALF_DATA_W]),
    .rdata (read_data[DATA_W-1:HALF_DATA_W])
  );

endmodule
