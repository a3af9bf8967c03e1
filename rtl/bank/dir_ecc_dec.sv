// SEC-DED syndrome and correction of one stored directory entry.
module dir_ecc_dec (
  input  logic [63:0] word,
  output logic        single,
  output logic        double,
  output logic [63:0] corrected
);

  logic [6:0]  check;
  logic [5:0]  syndrome;
  logic        odd;
  logic [63:0] flip;

  dir_ecc_enc u_enc (
    .data  (word[56:0]),
    .check (check)
  );

  assign syndrome = word[62:57] ^ check[5:0];
  // The parity of the whole word, from the encoder's parity of the data and the syndrome.
  assign odd      = check[6] ^ (^syndrome) ^ word[63];
  assign single   = odd;
  assign double   = ~odd & (syndrome != '0);

  // Codeword position p holds data bit (p minus the powers of two below it), check bit log2(p), or parity at 0.
  always_comb begin
    int data_bit;
    int check_bit;
    flip      = '0;
    data_bit  = 0;
    check_bit = 0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) == 0) begin
        flip[57 + check_bit] = odd & (syndrome == 6'(p));
        check_bit++;
      end else begin
        flip[data_bit] = odd & (syndrome == 6'(p));
        data_bit++;
      end
    end
    flip[63] = odd & (syndrome == '0);
  end

  assign corrected = word ^ flip;

endmodule
