// Leaf write barrier.
// Once every lane holds a token with no waiting request older than it, the
// four tokens retire together. In the next cycle the leaf write, if any,
// blocks the grants to its banks and takes their address registers at the
// edge after, and upd_done pulses in the cycle the address registers hold
// it. Lane 0's tokens give the kind of the pending sets, since every lane
// carries the same token sequence.
module lpm_leaf_barrier
  import lpm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [LANES-1:0] lane_ready,
  output logic             retire,

  input  logic             token_push,
  input  logic             token_clear,

  input  logic [2:0]       upd_table,
  input  logic [10:0]      upd_index,
  input  logic [127:0]     upd_data,

  output logic [BANKS-1:0] bank_write,
  output logic [7:0]       write_word,
  output logic [127:0]     write_data,
  output logic             upd_done
);

  assign retire = &lane_ready;

  // token kind and clear word
  // The engine sends the next command only after the last set has retired,
  // so every pending token has the kind of the newest one, and the sets of
  // a clear retire in word order from zero.
  logic       pending_clear_q;
  logic [7:0] clear_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_clear_q <= 1'b0;
      clear_word_q    <= '0;
    end else begin
      if (token_push) begin
        pending_clear_q <= token_clear;
      end
      if (retire && pending_clear_q) begin
        clear_word_q <= clear_word_q + 8'd1;
      end
    end
  end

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
                       & (pending_clear_q | ((upd_table == TABLE_LEAF) & (upd_index[2:0] == 3'(b))));
      end
      upd_done <= retire_q;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      clear_q    <= pending_clear_q;
      write_word <= pending_clear_q ? clear_word_q : upd_index[10:3];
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
