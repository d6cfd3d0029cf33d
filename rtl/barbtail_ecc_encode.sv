// Check bits of the (30,24) SEC-DED code of a directory entry.
module barbtail_ecc_encode
  import barbtail_pkg::*;
(
  input  logic [23:0] data,
  output logic [5:0]  check
);

  logic [4:0] hamming;

  always_comb begin
    hamming = '0;
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 24; i++) begin
        if (DATA_POSITION[i][k]) begin
          hamming[k] = hamming[k] ^ data[i];
        end
      end
    end
  end

  assign check[4:0] = hamming;
  assign check[5] = (^data) ^ (^hamming);

endmodule
