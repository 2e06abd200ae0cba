// Return buffer with free inputs, for the proof that it never overflows
module return_buffer_harness #(
  parameter int DEPTH = 14
) (
  input logic        clk,
  input logic        rst,
  input logic        req_valid,
  input logic [1:0]  req_kind,
  input logic        req_hit,
  input logic [13:0] req_index,
  input logic [7:0]  req_tag,
  input logic        issue0,
  input logic        issue1,
  input logic        return0_valid,
  input logic [$clog2(DEPTH)-1:0] return0_slot,
  input logic [15:0] return0_nexthop,
  input logic        return1_valid,
  input logic [$clog2(DEPTH)-1:0] return1_slot,
  input logic [15:0] return1_nexthop,
  input logic        barrier_retire,
  input logic        rsp_credit
);

  logic       started = 1'b0;
  logic [7:0] offer0_bank;
  logic [7:0] offer1_bank;
  logic       barrier_ready;
  logic       rsp_valid;
  logic [2:0] outstanding;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // results in the egress
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(rsp_valid) - 3'(rsp_credit);
    end
  end

  // The lane, the arbiters, the barrier and the egress keep their own rules:
  // a grant only on an offer, a retire only when ready, a credit only for a
  // result sent, and at most the 256 tokens of a clear.
  always_comb begin
    if (!started) assume (rst);
    assume (!issue0 || offer0_bank != 0);
    assume (!issue1 || offer1_bank != 0);
    assume (!barrier_retire || barrier_ready);
    assume (!rsp_credit || outstanding != 0);
    assume (dut.pending_q < 9'd256 || !req_valid || req_kind == 2'd0);
  end

  lpm_return_buffer #(
    .DEPTH (DEPTH)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .req_valid       (req_valid),
    .req_kind        (req_kind),
    .req_hit         (req_hit),
    .req_index       (req_index),
    .req_tag         (req_tag),
    .req_taken       (),
    .stall           (),
    .offer0_bank     (offer0_bank),
    .offer0_slot     (),
    .offer0_address  (),
    .offer1_bank     (offer1_bank),
    .offer1_slot     (),
    .offer1_address  (),
    .issue0          (issue0),
    .issue1          (issue1),
    .return0_valid   (return0_valid),
    .return0_slot    (return0_slot),
    .return0_nexthop (return0_nexthop),
    .return1_valid   (return1_valid),
    .return1_slot    (return1_slot),
    .return1_nexthop (return1_nexthop),
    .barrier_ready   (barrier_ready),
    .barrier_retire  (barrier_retire),
    .rsp_credit      (rsp_credit),
    .rsp_valid       (rsp_valid),
    .rsp_hit         (),
    .rsp_nexthop     (),
    .rsp_tag         (),
    .conflict        ()
  );

endmodule
