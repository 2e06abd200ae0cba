// Return buffer of one lane in the leaf.
// Every item the lane hands over takes the next entry in arrival order. Leaf
// lookups also join a waiting queue kept in age order, so the two oldest
// waiting requests are always at its positions 0 and 1 and the offer logic
// reads them straight from registers. Issued requests leave the queue by a
// shift of one or two, and their next hops come back on two write ports.
// Results leave from the head in order against egress credits, and write
// tokens leave from the head without a result. The barrier counts pending
// tokens on its own, so a token never holds up the lane's later results.
module lpm_return_buffer
  import lpm_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     req_valid,
  input  logic [1:0]               req_kind,
  input  logic                     req_hit,
  input  logic [13:0]              req_index,
  input  logic [7:0]               req_tag,
  output logic                     req_taken,
  output logic                     stall,

  output logic [BANKS-1:0]         offer0_bank,
  output logic [$clog2(DEPTH)-1:0] offer0_slot,
  output logic [10:0]              offer0_address,
  output logic [BANKS-1:0]         offer1_bank,
  output logic [$clog2(DEPTH)-1:0] offer1_slot,
  output logic [10:0]              offer1_address,
  input  logic                     issue0,
  input  logic                     issue1,

  input  logic                     return0_valid,
  input  logic [$clog2(DEPTH)-1:0] return0_slot,
  input  logic [15:0]              return0_nexthop,
  input  logic                     return1_valid,
  input  logic [$clog2(DEPTH)-1:0] return1_slot,
  input  logic [15:0]              return1_nexthop,

  output logic                     barrier_ready,
  input  logic                     barrier_retire,

  input  logic                     rsp_credit,
  output logic                     rsp_valid,
  output logic                     rsp_hit,
  output logic [15:0]              rsp_nexthop,
  output logic [7:0]               rsp_tag,
  output logic                     conflict
);

  localparam int SLOT_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(EGRESS_DEPTH + 1);
  localparam int PENDING_BITS = 9;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [2:0]           bank;
    logic [7:0]           word;
    logic [2:0]           entry;
    logic                 epoch;
  } waiting_t;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return slot + SLOT_BITS'(1);
  endfunction

  // taking requests
  // The lane output register holds while the lane is stalled, so a request
  // is new only if the lane loaded at the edge before.
  logic stall_q;
  logic stall_prev_q;
  logic take;
  logic take_lookup;
  logic take_token;

  assign take        = req_valid & ~stall_prev_q;
  assign take_lookup = take & (req_kind == KIND_LOOKUP) & req_hit;
  assign take_token  = take & (req_kind != KIND_LOOKUP);
  assign req_taken   = take;
  assign stall       = stall_q;

  // entries
  logic [SLOT_BITS-1:0]  head_q;
  logic [SLOT_BITS-1:0]  tail_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  full;

  logic [DEPTH-1:0] entry_done_q;
  logic [DEPTH-1:0] entry_hit_q;
  logic [DEPTH-1:0] entry_token_q;
  logic [15:0]      entry_nexthop_q [DEPTH];
  logic [7:0]       entry_tag_q     [DEPTH];

  assign full = (count_q == COUNT_BITS'(DEPTH));

  // The tail entry is free, so it is written every cycle and the request
  // valid only moves the pointer. This keeps the input off the wide enables.
  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (!full && tail_q == SLOT_BITS'(j)) begin
        entry_done_q[j]  <= (req_kind == KIND_LOOKUP) & ~req_hit;
        entry_hit_q[j]   <= req_hit;
        entry_token_q[j] <= (req_kind != KIND_LOOKUP);
        entry_tag_q[j]   <= req_tag;
      end
      if (return0_valid && return0_slot == SLOT_BITS'(j)) begin
        entry_nexthop_q[j] <= return0_nexthop;
        entry_done_q[j]    <= 1'b1;
      end else if (return1_valid && return1_slot == SLOT_BITS'(j)) begin
        entry_nexthop_q[j] <= return1_nexthop;
        entry_done_q[j]    <= 1'b1;
      end
    end
  end

  // waiting queue
  waiting_t         waiting_q [DEPTH];
  logic [DEPTH-1:0] waiting_valid_q;
  waiting_t         incoming;
  waiting_t         waiting_source [DEPTH+2];
  logic [DEPTH+1:0] valid_source;
  waiting_t         shifted [DEPTH];
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] first_free;
  logic             arrive_epoch_q;

  assign incoming.slot  = tail_q;
  assign incoming.bank  = req_index[2:0];
  assign incoming.word  = req_index[13:6];
  assign incoming.entry = req_index[5:3];
  assign incoming.epoch = arrive_epoch_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      waiting_source[i] = waiting_q[i];
    end
    waiting_source[DEPTH]   = incoming;
    waiting_source[DEPTH+1] = incoming;
  end

  assign valid_source = {2'b00, waiting_valid_q};

  // offers
  logic same_bank;
  logic offer0_valid;
  logic offer1_valid;

  assign same_bank      = (waiting_q[0].bank == waiting_q[1].bank);
  assign offer0_valid   = waiting_valid_q[0];
  assign offer1_valid   = waiting_valid_q[1] & ~same_bank;
  assign offer0_slot    = waiting_q[0].slot;
  assign offer1_slot    = waiting_q[1].slot;
  assign offer0_address = {waiting_q[0].word, waiting_q[0].entry};
  assign offer1_address = {waiting_q[1].word, waiting_q[1].entry};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      offer0_bank[b] = offer0_valid & (waiting_q[0].bank == 3'(b));
      offer1_bank[b] = offer1_valid & (waiting_q[1].bank == 3'(b));
    end
  end

  // Issued offers leave the queue. When only the second one is issued, the
  // first keeps position 0 and the rest move up by one.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (issue0 && issue1) begin
        shifted[i]       = waiting_source[i+2];
        shifted_valid[i] = valid_source[i+2];
      end else if (issue0 || (issue1 && i > 0)) begin
        shifted[i]       = waiting_source[i+1];
        shifted_valid[i] = valid_source[i+1];
      end else begin
        shifted[i]       = waiting_source[i];
        shifted_valid[i] = valid_source[i];
      end
    end
  end

  assign first_free = ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      waiting_q[i] <= shifted_valid[i] ? shifted[i] : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid_q <= '0;
    end else begin
      waiting_valid_q <= shifted_valid | (first_free & {DEPTH{take_lookup}});
    end
  end

  // barrier tokens
  // A request carries the parity of the tokens that arrived before it. The
  // oldest pending token has no older waiting request once the oldest one
  // in the queue carries the other parity. With two or more tokens pending a
  // younger request can alias, which only delays the barrier until it issues.
  // A clear sends 256 tokens, and a lane can be that far ahead of a held one.
  logic [PENDING_BITS-1:0] pending_q;
  logic                    retire_epoch_q;

  assign barrier_ready = (pending_q != '0)
                       & ~(waiting_valid_q[0] & (waiting_q[0].epoch == retire_epoch_q));

  // results
  logic [CREDIT_BITS-1:0] credit_q;
  logic                   not_empty;
  logic                   send;
  logic                   drop;
  logic                   pop;

  assign not_empty = (count_q != '0);
  assign send      = not_empty & entry_done_q[head_q] & (credit_q != '0);
  assign drop      = not_empty & entry_token_q[head_q];
  assign pop       = send | drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q         <= '0;
      tail_q         <= '0;
      count_q        <= '0;
      pending_q      <= '0;
      arrive_epoch_q <= 1'b0;
      retire_epoch_q <= 1'b0;
      credit_q       <= CREDIT_BITS'(EGRESS_DEPTH);
      stall_q        <= 1'b0;
      stall_prev_q   <= 1'b0;
      rsp_valid      <= 1'b0;
      conflict       <= 1'b0;
    end else begin
      if (pop) begin
        head_q <= next_slot(head_q);
      end
      if (take) begin
        tail_q <= next_slot(tail_q);
      end
      count_q        <= count_q + COUNT_BITS'(take) - COUNT_BITS'(pop);
      pending_q      <= pending_q + PENDING_BITS'(take_token) - PENDING_BITS'(barrier_retire);
      arrive_epoch_q <= arrive_epoch_q ^ take_token;
      retire_epoch_q <= retire_epoch_q ^ barrier_retire;
      credit_q       <= credit_q - CREDIT_BITS'(send) + CREDIT_BITS'(rsp_credit);
      // Two requests may still arrive after the edge that raises stall, the
      // one in the lane output register and the one the lane loads then.
      stall_q        <= (count_q >= COUNT_BITS'(DEPTH - 2));
      stall_prev_q   <= stall_q;
      rsp_valid      <= send;
      conflict       <= (offer0_valid & ~issue0) | (offer1_valid & ~issue1);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rsp_hit     <= entry_hit_q[head_q];
      rsp_nexthop <= entry_nexthop_q[head_q] & {16{entry_hit_q[head_q]}};
      rsp_tag     <= entry_tag_q[head_q];
    end
  end

  // checks
  // They start once a reset has been seen, because a gate-level run starts
  // from random state. The flag feeds nothing but the checks, so synthesis
  // drops it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed <= checks_armed | rst;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      overflow : assert (!(take && full));
      count_range : assert (count_q <= COUNT_BITS'(DEPTH));
      issue_offered : assert ((!issue0 || offer0_valid) && (!issue1 || offer1_valid));
      pending_range : assert (pending_q <= PENDING_BITS'(256));
    end
  end

endmodule
