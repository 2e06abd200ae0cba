// Result egress of one lane.
//
// The head register drives the result port, and three more entries queue
// behind it in arrival order. The leaf sends only against credits, four to
// start with and one back for every result transferred at the port, so the
// buffer never holds more than EGRESS_DEPTH results.
module lpm_egress
  import lpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,

  input  logic        rsp_valid,
  input  logic        rsp_hit,
  input  logic [15:0] rsp_nexthop,
  input  logic [7:0]  rsp_tag,
  output logic        rsp_credit,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [15:0] res_nexthop,
  output logic        res_hit,
  output logic [7:0]  res_tag,

  output logic        result_hit,
  output logic        result_miss
);

  localparam int QUEUE_DEPTH = EGRESS_DEPTH - 1;
  localparam int RESULT_BITS = 25;

  logic                   transfer;
  logic                   head_free;
  logic [RESULT_BITS-1:0] arriving;

  logic [RESULT_BITS-1:0] queue [QUEUE_DEPTH];
  logic [RESULT_BITS-1:0] oldest;
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic [1:0]             queue_count;
  logic                   queue_push;
  logic                   queue_pop;

  assign transfer  = res_valid & res_ready;
  assign head_free = ~res_valid | res_ready;
  assign arriving  = {rsp_hit, rsp_nexthop, rsp_tag};

  // The queue is bypassed when it is empty and the head is free.
  assign queue_pop  = head_free & (queue_count != 2'd0);
  assign queue_push = rsp_valid & ~(head_free & (queue_count == 2'd0));

  // queue pointers and count
  // Both outcomes of the late res_ready are formed ahead and chosen last, so
  // the port input passes only the final multiplexer.
  typedef struct packed {
    logic [1:0] read_pointer;
    logic [1:0] write_pointer;
    logic [1:0] count;
  } queue_state_t;

  queue_state_t state_free;
  queue_state_t state_held;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return (pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  function automatic queue_state_t next_state(input logic free);
    queue_state_t next;
    logic         pop;
    logic         push;
    pop  = free & (queue_count != 2'd0);
    push = rsp_valid & ~(free & (queue_count == 2'd0));
    next.read_pointer  = pop ? advance(read_pointer) : read_pointer;
    next.write_pointer = push ? advance(write_pointer) : write_pointer;
    next.count         = queue_count + {1'b0, push} - {1'b0, pop};
    return next;
  endfunction

  assign state_free = next_state(1'b1);
  assign state_held = next_state(1'b0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      queue_count   <= 2'd0;
    end else begin
      {read_pointer, write_pointer, queue_count} <= head_free ? state_free : state_held;
    end
  end

  // An arriving result is written at the write pointer even when it goes
  // straight to the head, which keeps res_ready out of the queue's enables.
  // The entry there is free, or is being read at the same edge.
  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      queue[write_pointer] <= arriving;
    end
  end

  always_comb begin
    unique case (read_pointer)
      2'd0: begin
        oldest = queue[0];
      end
      2'd1: begin
        oldest = queue[1];
      end
      default: begin
        oldest = queue[2];
      end
    endcase
  end

  // head register at the port
  always_ff @(posedge clk) begin
    if (rst | rst_next) begin
      res_valid <= 1'b0;
    end else if (head_free) begin
      res_valid <= rsp_valid | (queue_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      {res_hit, res_nexthop, res_tag} <= (queue_count != 2'd0) ? oldest : arriving;
    end
  end

  // credit and counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_credit  <= 1'b0;
      result_hit  <= 1'b0;
      result_miss <= 1'b0;
    end else begin
      rsp_credit  <= transfer;
      result_hit  <= transfer & res_hit;
      result_miss <= transfer & ~res_hit;
    end
  end

  // checks
  // They start once a reset has been seen, because a gate-level run starts
  // from random state. The flag feeds only the checks, so synthesis drops it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed <= checks_armed | rst;
  end

  assert property (@(posedge clk) disable iff (rst || !checks_armed)
    queue_push |-> (queue_count != 2'(QUEUE_DEPTH)) || queue_pop);

endmodule
