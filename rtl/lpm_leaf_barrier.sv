// Leaf write barrier.
// Once every lane holds a token with no waiting request older than it, the
// four tokens retire together. In the next cycle the leaf write, if any,
// blocks the grants to its banks and takes their address registers at the
// edge after, and upd_done pulses in the cycle the address registers hold
// it. Lane 0's tokens are queued here for their kind and clear word, since
// every lane carries the same token sequence.
module lpm_leaf_barrier
  import lpm_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [LANES-1:0] lane_ready,
  output logic             retire,

  input  logic             token_push,
  input  logic             token_clear,
  input  logic [7:0]       token_word,

  input  logic [2:0]       upd_table,
  input  logic [10:0]      upd_index,
  input  logic [127:0]     upd_data,

  output logic [BANKS-1:0] bank_write,
  output logic [7:0]       write_word,
  output logic [127:0]     write_data,
  output logic             upd_done
);

  localparam int SLOT_BITS = $clog2(DEPTH);

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return slot + SLOT_BITS'(1);
  endfunction

  assign retire = &lane_ready;

  // lane 0 token queue
  // It never overflows, because each queued token still holds an entry of
  // lane 0's return buffer.
  logic [8:0]           token_q [DEPTH];
  logic [SLOT_BITS-1:0] read_q;
  logic [SLOT_BITS-1:0] write_q;
  logic                 head_clear;
  logic [7:0]           head_word;

  always_ff @(posedge clk) begin
    if (token_push) begin
      token_q[write_q] <= {token_clear, token_word};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q  <= '0;
      write_q <= '0;
    end else begin
      if (token_push) begin
        write_q <= next_slot(write_q);
      end
      if (retire) begin
        read_q <= next_slot(read_q);
      end
    end
  end

  assign head_clear = token_q[read_q][8];
  assign head_word  = token_q[read_q][7:0];

  // leaf write
  logic retire_q;
  logic clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_q   <= 1'b0;
      bank_write <= '0;
      upd_done   <= 1'b0;
    end else begin
      retire_q <= retire;
      for (int b = 0; b < BANKS; b++) begin
        bank_write[b] <= retire
                       & (head_clear | ((upd_table == TABLE_LEAF) & (upd_index[2:0] == 3'(b))));
      end
      upd_done <= retire_q;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      clear_q    <= head_clear;
      write_word <= head_clear ? head_word : upd_index[10:3];
    end
  end

  // The data are taken at the same edge as the address, so the macro sees
  // them at its write edge even when the next set retires right behind.
  always_ff @(posedge clk) begin
    if (retire_q) begin
      write_data <= upd_data & {128{~clear_q}};
    end
  end

endmodule
