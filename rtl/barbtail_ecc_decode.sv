// Syndrome check and single-bit correction of one directory codeword.
module barbtail_ecc_decode
  import barbtail_pkg::*;
(
  input  logic [29:0] codeword,
  output logic [23:0] data,
  output logic        single_error,
  output logic        double_error
);

  logic [23:0] stored;
  logic [4:0]  check;
  logic [4:0]  recomputed;
  logic [4:0]  syndrome;
  logic        parity_odd;
  logic        out_of_range;

  assign stored = codeword[23:0];
  assign check = codeword[28:24];

  // SYNDROME
  always_comb begin
    recomputed = '0;
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 24; i++) begin
        if (DATA_POSITION[i][k]) begin
          recomputed[k] = recomputed[k] ^ stored[i];
        end
      end
    end
  end

  assign syndrome = recomputed ^ check;
  assign parity_odd = ^codeword;
  assign out_of_range = syndrome[4] & syndrome[3] & syndrome[2] & syndrome[1];

  // CLASSIFY
  // Odd parity with a syndrome of 30 or 31 names no bit of the word, so it counts as a double error.
  assign single_error = parity_odd & ~out_of_range;
  assign double_error = parity_odd ? out_of_range : (syndrome != 5'd0);

  // CORRECT
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      data[i] = stored[i] ^ (single_error & (syndrome == 5'(DATA_POSITION[i])));
    end
  end

endmodule
