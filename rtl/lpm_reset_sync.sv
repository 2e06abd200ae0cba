// Reset synchronizer and domain reset register
module lpm_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst,
  output logic rst_next
);

  logic [1:0] sync_q;
  logic       rst_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_n_async};
  end

  always_ff @(posedge clk) begin
    rst_q <= ~sync_q[1];
  end

  // rst_next is the value that rst takes at the next edge. Port handshake
  // registers reset on it, so that they are low exactly while rst is high.
  // In scan mode the reset port drives the domain directly, so that the
  // tester controls it.
  assign rst_next = scan_mode ? ~rst_n_async : ~sync_q[1];
  assign rst      = scan_mode ? ~rst_n_async : rst_q;

endmodule
