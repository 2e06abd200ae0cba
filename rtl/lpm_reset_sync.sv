// Reset synchronizer: assertion and release both take two edges
module lpm_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_n_async};
  end

  // In scan mode the reset port drives the domain directly, so that the
  // tester controls it.
  assign rst = scan_mode ? ~rst_n_async : ~sync_q[1];

endmodule
