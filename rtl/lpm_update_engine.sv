// Core side of the register file: table-update engine and lookup enable.
//
// A commit or clear arrives as a flip of the AXI request toggle. At the next
// clk edge we load the staged word into the broadcast register, flip the
// capture toggle that the AXI side waits for and set BUSY. The broadcast
// word is registered once more on its way to the lanes, and the tokens start
// in every ingress at that same edge, so that no token reaches a macro before
// its data. BUSY falls with the last upd_done from the leaf (one for a
// commit, 256 for a clear), so the broadcast register never changes under a
// token that is still on its way.
module lpm_update_engine
  import lpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // from the AXI domain
  input  logic                   request_toggle,
  input  logic                   request_clear,
  input  logic [2:0]             staged_table,
  input  logic [10:0]            staged_index,
  input  logic [UPDATE_BITS-1:0] staged_data,
  input  logic                   control_write,
  input  logic                   control_enable,
  input  logic                   control_clear,

  // to the AXI domain
  output logic                   capture_toggle,
  output logic                   busy,
  output logic                   lookup_enable,

  // core
  output logic                   lookup_enable_next,
  output logic                   counter_clear,
  output logic                   token_start,
  output logic                   token_clear,
  input  logic                   upd_done,

  output logic [2:0]             upd_table,
  output logic [10:0]            upd_index,
  output logic [UPDATE_BITS-1:0] upd_data
);

  logic       request_pending;
  logic       capture;
  logic       capture_q;
  logic       clear_q;
  logic [7:0] done_remaining;
  logic       broadcast_clk;
  logic       repeat_clk;

  logic [2:0]             broadcast_table;
  logic [10:0]            broadcast_index;
  logic [UPDATE_BITS-1:0] broadcast_data;

  // The AXI side raises CONTROL writes as a one-cycle axi_clk level, which we
  // apply at both clk edges that it spans. Applying a write twice is harmless.
  assign lookup_enable_next = control_write ? control_enable : lookup_enable;
  assign counter_clear      = control_write & control_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_enable <= 1'b0;
    end else begin
      lookup_enable <= lookup_enable_next;
    end
  end

  // command capture
  assign request_pending = request_toggle ^ capture_toggle;
  assign capture         = request_pending & ~busy;
  assign token_start     = capture_q;
  assign token_clear     = clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= capture;
    end
  end

  // A core reset clears both toggles: ours here, and the request toggle on
  // the AXI side at every axi_clk edge that sees the core in reset. The AXI
  // reset leaves the request toggle alone, because clearing it after an odd
  // number of commits would look like a new request. So the toggles start
  // equal after power-up (also from X in a four-state simulation), and a
  // request flipped just before the core reset is dropped here and answered
  // with SLVERR: the internal reset lasts longer than one axi_clk cycle, so
  // the AXI side sees it before the toggles match again.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_toggle <= 1'b0;
      busy           <= 1'b0;
    end else if (capture) begin
      capture_toggle <= request_toggle;
      busy           <= 1'b1;
    end else if (upd_done & (done_remaining == 8'd0)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      done_remaining <= request_clear ? 8'hFF : 8'h00;
    end else if (upd_done) begin
      done_remaining <= done_remaining - 8'd1;
    end
  end

  // broadcast register, loaded once per command
  lpm_clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_table <= staged_table;
    broadcast_index <= staged_index;
    broadcast_data  <= staged_data;
    clear_q         <= request_clear;
  end

  // The second register halves the distance from the north strip to the
  // far lanes; the placer puts it between them.
  lpm_clock_gate u_repeat_gate (
    .clk       (clk),
    .enable    (capture_q),
    .scan_en   (scan_en),
    .gated_clk (repeat_clk)
  );

  always_ff @(posedge repeat_clk) begin
    upd_table <= broadcast_table;
    upd_index <= broadcast_index;
    upd_data  <= broadcast_data;
  end

  // checks
  // They start once a reset has been seen, because a gate-level run starts
  // from random state, and stop in scan shift until the next reset, because
  // the partitions' netlists then shift random items to the leaf. The flag
  // feeds only the checks, so synthesis drops it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed <= (checks_armed | rst) & ~scan_en;
  end

  assert property (@(posedge clk) disable iff (rst || !checks_armed) upd_done |-> busy);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) request_pending |-> ~busy);
  assert property (@(posedge clk) disable iff (rst || !checks_armed)
    busy & $past(busy) |-> $stable(broadcast_table) && $stable(broadcast_index) && $stable(broadcast_data));
  assert property (@(posedge clk) disable iff (rst || !checks_armed)
    busy & $past(busy) & $past(busy, 2) |-> $stable(upd_table) && $stable(upd_index) && $stable(upd_data));

endmodule
