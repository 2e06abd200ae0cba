// Rotating-priority arbiter of one leaf bank over the four lanes
module lpm_bank_arbiter
  import lpm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] request,
  input  logic             block,
  output logic [LANES-1:0] grant
);

  // one-hot: the lane that comes first
  logic [LANES-1:0] priority_q;

  // ahead[m][n]: lane m comes before lane n for the current priority
  logic [LANES-1:0] ahead [LANES];

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      for (int n = 0; n < LANES; n++) begin
        ahead[m][n] = 1'b0;
        for (int p = 0; p < LANES; p++) begin
          if ((m - p + LANES) % LANES < (n - p + LANES) % LANES) begin
            ahead[m][n] = ahead[m][n] | priority_q[p];
          end
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      grant[n] = request[n] & ~block;
      for (int m = 0; m < LANES; m++) begin
        if (m != n) begin
          grant[n] = grant[n] & ~(request[m] & ahead[m][n]);
        end
      end
    end
  end

  // the lane after the granted one comes first next
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_q <= LANES'(1);
    end else if (|grant) begin
      priority_q <= {grant[LANES-2:0], grant[LANES-1]};
    end
  end

endmodule
