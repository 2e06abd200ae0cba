// Population count of the 16 bitmap bits selected by a mask, as a balanced adder tree
module lpm_masked_popcount (
  input  logic [15:0] bitmap,
  input  logic [15:0] mask,
  output logic [4:0]  count
);

  logic [15:0] masked;

  assign masked = bitmap & mask;

  // Tree of pairwise sums
  logic [1:0] sum2 [8];
  logic [2:0] sum4 [4];
  logic [3:0] sum8 [2];

  for (genvar i = 0; i < 8; i++) begin : g_sum2
    assign sum2[i] = {1'b0, masked[2*i]} + {1'b0, masked[2*i+1]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_sum4
    assign sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_sum8
    assign sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
  end

  assign count = {1'b0, sum8[0]} + {1'b0, sum8[1]};

endmodule
