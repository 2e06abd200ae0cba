// Key ingress of one lane.
//
// A two-entry skid buffer sits behind the registered key_ready. Its head
// register drives the lane's inputs, and the lane takes the head at every
// edge at which the leaf's stall was low. Write tokens from the update engine
// wait behind every key already taken and hold key_ready low until they have
// moved into the head; a clear sends 256 tokens for words 0 to 255 in a row.
module lpm_ingress
  import lpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,

  input  logic        lookup_enable,
  input  logic        stall,
  input  logic        token_start,
  input  logic        token_clear,

  input  logic        key_valid,
  output logic        key_ready,
  input  logic [31:0] key_addr,
  input  logic [7:0]  key_tag,

  output logic        key_accepted,

  output logic        in_valid,
  output logic [1:0]  in_kind,
  output logic [31:0] in_key,
  output logic [7:0]  in_tag
);

  logic        accept;
  logic        head_free;
  logic        load_spare;
  logic        load_token;
  logic        park_key;

  logic        spare_valid;
  logic        spare_valid_next;
  logic [31:0] spare_addr;
  logic [7:0]  spare_tag;

  logic        token_pending;
  logic        token_pending_next;
  logic        token_is_clear;
  logic [7:0]  token_word;

  assign accept = key_valid & key_ready;

  // The head moves on at an edge where the lane was not held. Tokens never
  // meet an accepted key, because key_ready is low while one is pending, so
  // the key's valid is kept out of the data enables.
  assign head_free  = ~in_valid | ~stall;
  assign load_spare = head_free & spare_valid;
  assign load_token = head_free & ~spare_valid & token_pending;
  assign park_key   = accept & ~head_free;

  // spare entry, loaded from the port while it is empty
  assign spare_valid_next = (spare_valid & ~head_free) | park_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (~spare_valid) begin
      spare_addr <= key_addr;
      spare_tag  <= key_tag;
    end
  end

  // write tokens
  always_comb begin
    token_pending_next = token_pending;
    if (token_start) begin
      token_pending_next = 1'b1;
    end else if (load_token) begin
      token_pending_next = token_is_clear & (token_word != 8'hFF);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_pending <= 1'b0;
    end else begin
      token_pending <= token_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (token_start) begin
      token_is_clear <= token_clear;
      token_word     <= 8'd0;
    end else if (load_token) begin
      token_word <= token_word + 8'd1;
    end
  end

  // head register, read by the lane's DPT macros
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (head_free) begin
      in_valid <= spare_valid | accept | token_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (load_spare) begin
      in_kind <= KIND_LOOKUP;
      in_key  <= spare_addr;
      in_tag  <= spare_tag;
    end else if (load_token) begin
      in_kind <= token_is_clear ? KIND_CLEAR : KIND_UPDATE;
      in_key  <= {24'd0, token_word};
      in_tag  <= 8'd0;
    end else if (head_free) begin
      in_kind <= KIND_LOOKUP;
      in_key  <= key_addr;
      in_tag  <= key_tag;
    end
  end

  // port ready and lookup event
  always_ff @(posedge clk) begin
    if (rst | rst_next) begin
      key_ready    <= 1'b0;
      key_accepted <= 1'b0;
    end else begin
      key_ready    <= lookup_enable & ~token_pending_next & ~spare_valid_next;
      key_accepted <= accept;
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

  assert property (@(posedge clk) disable iff (rst || !checks_armed) accept |-> ~spare_valid);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) accept |-> ~token_pending);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) token_start |-> ~token_pending);

endmodule
