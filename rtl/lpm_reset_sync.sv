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
  logic       scan_off;
  logic       bypass;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_n_async};
  end

  always_ff @(posedge clk) begin
    rst_q <= ~sync_q[1];
  end

  // In scan mode the reset port also drives the domain directly, so that
  // the tester controls it. The bypass is a kit gate of its own, so that the
  // functional mode's scan_mode = 0 makes its output a constant for timing;
  // merged into other logic, the port would be timed into every register.
  assign scan_off = ~scan_mode;

  NOR2x1_ASAP7_75t_L u_bypass (
    .A (scan_off),
    .B (rst_n_async),
    .Y (bypass)
  );

  // rst_next is the value that rst takes at the next edge. Port handshake
  // registers reset on it, so that they are low exactly while rst is high.
  assign rst_next = ~sync_q[1] | bypass;
  assign rst      = rst_q | bypass;

endmodule
