// SEC-DED check bits of one directory entry, a Hamming code over the 57 data bits and an overall parity bit.
module dir_ecc_enc (
  input  logic [56:0] data,
  output logic [6:0]  check
);

  // Data bit i sits at the i-th codeword position that is not a power of two.
  function automatic logic [5:0] position(input int bit_index);
    int count;
    logic [5:0] result;
    count  = 0;
    result = '0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == bit_index) begin
          result = 6'(p);
        end
        count++;
      end
    end
    return result;
  endfunction

  logic [5:0] hamming;

  always_comb begin
    hamming = '0;
    for (int i = 0; i < 57; i++) begin
      if (data[i]) begin
        hamming = hamming ^ position(i);
      end
    end
  end

  assign check[5:0] = hamming;
  assign check[6]   = ^{data, hamming};

endmodule
