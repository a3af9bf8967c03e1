// Operation and ECC counters of the bank, and the count of ways that hold a line.
module bank_counters
  import ilex_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init_active,
  input  logic              op_start,      // an operation won arbitration
  input  logic              fix,           // decision cycle after an ECC error, counted as a scrub
  input  logic [SET_W-1:0]  fix_set,
  input  logic [WAYS-1:0]   error_single,
  input  logic [WAYS-1:0]   error_double,
  input  logic [WAYS-1:0]   write,
  input  logic [WAYS-1:0]   valid_old,
  input  logic [WAYS-1:0]   valid_new,
  output logic [31:0]       st_ops,
  output logic [15:0]       st_ecc_corrected,
  output logic [15:0]       st_ecc_uncorrected,
  output logic              st_ecc_event,
  output logic              st_ecc_double,
  output logic [SET_W-1:0]  st_ecc_set,
  output logic [WAY_W-1:0]  st_ecc_way,
  output logic              st_dir_empty
);

  localparam int COUNT_W = $clog2(SETS * WAYS + 1);

  logic [3:0]         singles;
  logic [3:0]         doubles;
  logic [16:0]        corrected_sum;
  logic [16:0]        uncorrected_sum;
  logic               any_double;
  logic [WAY_W-1:0]   log_way;
  logic [WAYS-1:0]    gained;
  logic [WAYS-1:0]    lost;
  logic [3:0]         gained_count;
  logic [3:0]         lost_count;
  logic [COUNT_W-1:0] valid_ways;

  // OPERATIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_ops <= '0;
    end else begin
      st_ops <= st_ops + 32'(op_start) + 32'(fix);
    end
  end

  // ECC COUNTS
  always_comb begin
    singles = '0;
    doubles = '0;
    for (int w = 0; w < WAYS; w++) begin
      singles = singles + 4'(error_single[w]);
      doubles = doubles + 4'(error_double[w]);
    end
  end

  assign corrected_sum   = 17'(st_ecc_corrected) + 17'(singles);
  assign uncorrected_sum = 17'(st_ecc_uncorrected) + 17'(doubles);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_ecc_corrected   <= '0;
      st_ecc_uncorrected <= '0;
    end else if (fix) begin
      st_ecc_corrected   <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      st_ecc_uncorrected <= uncorrected_sum[16] ? 16'hFFFF : uncorrected_sum[15:0];
    end
  end

  // ECC EVENT
  // One lookup reports one error: a double one ahead of a single one, then the highest way.
  assign any_double = |error_double;

  always_comb begin
    log_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (any_double ? error_double[w] : error_single[w]) begin
        log_way = WAY_W'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_ecc_event <= 1'b0;
    end else begin
      st_ecc_event <= fix;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_ecc_double <= 1'b0;
      st_ecc_set    <= '0;
      st_ecc_way    <= '0;
    end else if (fix) begin
      st_ecc_double <= any_double;
      st_ecc_set    <= fix_set;
      st_ecc_way    <= log_way;
    end
  end

  // VALID WAYS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gained <= '0;
      lost   <= '0;
    end else if (init_active) begin
      gained <= '0;
      lost   <= '0;
    end else begin
      gained <= write & valid_new & ~valid_old;
      lost   <= write & ~valid_new & valid_old;
    end
  end

  always_comb begin
    gained_count = '0;
    lost_count   = '0;
    for (int w = 0; w < WAYS; w++) begin
      gained_count = gained_count + 4'(gained[w]);
      lost_count   = lost_count + 4'(lost[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_ways <= '0;
    end else if (init_active) begin
      valid_ways <= '0;
    end else begin
      valid_ways <= valid_ways + COUNT_W'(gained_count) - COUNT_W'(lost_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_dir_empty <= 1'b1;
    end else begin
      st_dir_empty <= (valid_ways == '0);
    end
  end

endmodule
