// Leaf partition: return buffers, bank arbiters, crossbar, banks and barrier.
// Each lane's requests enter its return buffer, which offers its two oldest
// waiting requests to their banks every cycle. Each bank grants one lane by
// rotating priority, and the granted address goes through the bank's address
// register to the macro, whose next hop returns to its buffer entry two
// edges after the grant. Results leave each buffer in order.
module lpm_leaf
  import lpm_pkg::*;
#(
  parameter int RETURN_DEPTH = 14
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out,

  input  logic [LANES-1:0]    req_valid,
  input  logic [2*LANES-1:0]  req_kind,
  input  logic [LANES-1:0]    req_hit,
  input  logic [14*LANES-1:0] req_index,
  input  logic [8*LANES-1:0]  req_tag,
  output logic [LANES-1:0]    stall,

  input  logic [2:0]          upd_table,
  input  logic [10:0]         upd_index,
  input  logic [127:0]        upd_data,
  output logic                upd_done,

  output logic [LANES-1:0]    rsp_valid,
  output logic [LANES-1:0]    rsp_hit,
  output logic [16*LANES-1:0] rsp_nexthop,
  output logic [8*LANES-1:0]  rsp_tag,
  input  logic [LANES-1:0]    rsp_credit,
  output logic [LANES-1:0]    conflict
);

  localparam int SLOT_BITS = $clog2(RETURN_DEPTH);

  // Scan chains are stitched in the layout.
  logic [1:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

  logic [LANES-1:0]     req_taken;
  logic [BANKS-1:0]     offer0_bank    [LANES];
  logic [BANKS-1:0]     offer1_bank    [LANES];
  logic [SLOT_BITS-1:0] offer0_slot    [LANES];
  logic [SLOT_BITS-1:0] offer1_slot    [LANES];
  logic [10:0]          offer0_address [LANES];
  logic [10:0]          offer1_address [LANES];
  logic [LANES-1:0]     issue0;
  logic [LANES-1:0]     issue1;
  logic [LANES-1:0]     return0_valid;
  logic [LANES-1:0]     return1_valid;
  logic [SLOT_BITS-1:0] return0_slot    [LANES];
  logic [SLOT_BITS-1:0] return1_slot    [LANES];
  logic [15:0]          return0_nexthop [LANES];
  logic [15:0]          return1_nexthop [LANES];
  logic [LANES-1:0]     barrier_ready;
  logic                 barrier_retire;

  // return buffers
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    lpm_return_buffer #(
      .DEPTH (RETURN_DEPTH)
    ) u_buffer (
      .clk             (clk),
      .rst             (rst),
      .req_valid       (req_valid[n]),
      .req_kind        (req_kind[2*n +: 2]),
      .req_hit         (req_hit[n]),
      .req_index       (req_index[14*n +: 14]),
      .req_tag         (req_tag[8*n +: 8]),
      .req_taken       (req_taken[n]),
      .stall           (stall[n]),
      .offer0_bank     (offer0_bank[n]),
      .offer0_slot     (offer0_slot[n]),
      .offer0_address  (offer0_address[n]),
      .offer1_bank     (offer1_bank[n]),
      .offer1_slot     (offer1_slot[n]),
      .offer1_address  (offer1_address[n]),
      .issue0          (issue0[n]),
      .issue1          (issue1[n]),
      .return0_valid   (return0_valid[n]),
      .return0_slot    (return0_slot[n]),
      .return0_nexthop (return0_nexthop[n]),
      .return1_valid   (return1_valid[n]),
      .return1_slot    (return1_slot[n]),
      .return1_nexthop (return1_nexthop[n]),
      .barrier_ready   (barrier_ready[n]),
      .barrier_retire  (barrier_retire),
      .rsp_credit      (rsp_credit[n]),
      .rsp_valid       (rsp_valid[n]),
      .rsp_hit         (rsp_hit[n]),
      .rsp_nexthop     (rsp_nexthop[16*n +: 16]),
      .rsp_tag         (rsp_tag[8*n +: 8]),
      .conflict        (conflict[n])
    );
  end

  // barrier
  // Every lane carries the same token sequence, so lane 0's tokens give the
  // kind of each set.
  logic             token_taken;
  logic [LANES-2:0] taken_unused;
  logic [BANKS-1:0] bank_write;
  logic [7:0]       write_word;
  logic [127:0]     write_data;

  assign token_taken  = req_taken[0] & (req_kind[1:0] != KIND_LOOKUP);
  assign taken_unused = req_taken[LANES-1:1];

  lpm_leaf_barrier u_barrier (
    .clk         (clk),
    .rst         (rst),
    .lane_ready  (barrier_ready),
    .retire      (barrier_retire),
    .token_push  (token_taken),
    .token_clear (req_kind[1:0] == KIND_CLEAR),
    .upd_table   (upd_table),
    .upd_index   (upd_index),
    .upd_data    (upd_data),
    .bank_write  (bank_write),
    .write_word  (write_word),
    .write_data  (write_data),
    .upd_done    (upd_done)
  );

  // arbitration
  logic [LANES-1:0] bank_request [BANKS];
  logic [LANES-1:0] bank_grant   [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < LANES; n++) begin
        bank_request[b][n] = offer0_bank[n][b] | offer1_bank[n][b];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    lpm_bank_arbiter u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (bank_request[b]),
      .block   (bank_write[b]),
      .grant   (bank_grant[b])
    );
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      issue0[n] = 1'b0;
      issue1[n] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        issue0[n] = issue0[n] | (bank_grant[b][n] & offer0_bank[n][b]);
        issue1[n] = issue1[n] | (bank_grant[b][n] & offer1_bank[n][b]);
      end
    end
  end

  // request crossbar
  // A lane offers each bank at most one request, so its offer for a bank is
  // selected from registers alone and the late grant only picks the lane.
  logic [BANKS-1:0]     grant_valid;
  logic [2*LANES-1:0]   grant_target  [BANKS];
  logic [SLOT_BITS-1:0] grant_slot    [BANKS];
  logic [10:0]          grant_address [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_valid[b]   = |bank_grant[b];
      grant_slot[b]    = '0;
      grant_address[b] = '0;
      for (int n = 0; n < LANES; n++) begin
        grant_target[b][2*n]   = bank_grant[b][n] & offer0_bank[n][b];
        grant_target[b][2*n+1] = bank_grant[b][n] & offer1_bank[n][b];
        if (offer0_bank[n][b]) begin
          grant_slot[b]    = grant_slot[b] | (offer0_slot[n] & {SLOT_BITS{bank_grant[b][n]}});
          grant_address[b] = grant_address[b] | (offer0_address[n] & {11{bank_grant[b][n]}});
        end else begin
          grant_slot[b]    = grant_slot[b] | (offer1_slot[n] & {SLOT_BITS{bank_grant[b][n]}});
          grant_address[b] = grant_address[b] | (offer1_address[n] & {11{bank_grant[b][n]}});
        end
      end
    end
  end

  // banks
  logic [BANKS-1:0]     bank_return_valid;
  logic [2*LANES-1:0]   bank_return_target  [BANKS];
  logic [SLOT_BITS-1:0] bank_return_slot    [BANKS];
  logic [15:0]          bank_return_nexthop [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    lpm_leaf_bank #(
      .SLOT_BITS (SLOT_BITS)
    ) u_bank (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .grant_valid    (grant_valid[b]),
      .grant_target   (grant_target[b]),
      .grant_slot     (grant_slot[b]),
      .grant_address  (grant_address[b]),
      .write_valid    (bank_write[b]),
      .write_word     (write_word),
      .write_data     (write_data),
      .return_valid   (bank_return_valid[b]),
      .return_target  (bank_return_target[b]),
      .return_slot    (bank_return_slot[b]),
      .return_nexthop (bank_return_nexthop[b])
    );
  end

  // return crossbar
  // Each lane issues at most one request per port in a cycle, so at most
  // one bank returns to each port.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      return0_valid[n]   = 1'b0;
      return1_valid[n]   = 1'b0;
      return0_slot[n]    = '0;
      return1_slot[n]    = '0;
      return0_nexthop[n] = '0;
      return1_nexthop[n] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_return_valid[b] && bank_return_target[b][2*n]) begin
          return0_valid[n]   = 1'b1;
          return0_slot[n]    = return0_slot[n] | bank_return_slot[b];
          return0_nexthop[n] = return0_nexthop[n] | bank_return_nexthop[b];
        end
        if (bank_return_valid[b] && bank_return_target[b][2*n+1]) begin
          return1_valid[n]   = 1'b1;
          return1_slot[n]    = return1_slot[n] | bank_return_slot[b];
          return1_nexthop[n] = return1_nexthop[n] | bank_return_nexthop[b];
        end
      end
    end
  end

endmodule
