// One trie level of a lane. The node address at the input pins is read from
// the bitmap and base macros, the node word is registered as it leaves them,
// the next rank holds the masked population counts of each bitmap quarter and
// the bits at the position, and a five-input add of base and quarter counts
// gives the next node address or the leaf index. We count only the bits below the
// position, which is popcount - 1 whenever the bit at the position is set, and
// only that case uses the sum.
module lpm_level_stage
  import lpm_pkg::*;
#(
  parameter int LEVEL = 1,
  parameter int PAYLOAD_WIDTH = 8,
  parameter int POSITION_BITS = (LEVEL == 4) ? 2 : 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     stall,

  input  logic [2:0]               upd_table,
  input  logic [161:0]             upd_data,

  input  logic                     in_valid,
  input  logic [1:0]               in_kind,
  input  logic                     in_done,
  input  logic                     in_hit,
  input  logic [13:0]              in_index,
  input  logic [POSITION_BITS-1:0] in_position,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,

  output logic                     out_valid,
  output logic [1:0]               out_kind,
  output logic                     out_done,
  output logic                     out_hit,
  output logic [13:0]              out_index,
  output logic [PAYLOAD_WIDTH-1:0] out_payload
);

  localparam logic [2:0] TABLE = TABLE_LEVEL1 + 3'(LEVEL - 1);

  // Stage clock
  logic stage_clk;

  lpm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (~stall | rst),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // Macro pins
  // A lookup that is still walking reads its node at in_index[7:0]. A token
  // carries its word there, so the same pins serve both.
  logic         node_read;
  logic         node_write;
  logic         clear;
  logic [127:0] bitmap_wdata;
  logic [33:0]  base_wdata;
  logic [127:0] bitmap_word;
  logic [33:0]  base_word;

  assign clear = in_kind == KIND_CLEAR;
  assign node_read = ~rst & in_valid & (in_kind == KIND_LOOKUP) & ~in_done;
  assign node_write = ~rst & in_valid & (clear | ((in_kind == KIND_UPDATE) & (upd_table == TABLE)));
  // Zero data is selected by in_kind[1] alone, because only a clear has that
  // bit set and writes. This keeps the kind decode out of the 162-bit fanout.
  assign bitmap_wdata = upd_data[127:0] & {128{~in_kind[1]}};
  assign base_wdata = upd_data[161:128] & {34{~in_kind[1]}};

  lpm_sram_256x128 u_bitmap (
    .clk     (stage_clk),
    .scan_en (scan_en),
    .read    (node_read),
    .write   (node_write),
    .addr    (in_index[7:0]),
    .wdata   (bitmap_wdata),
    .rdata   (bitmap_word)
  );

  lpm_sram_256x34 u_base (
    .clk     (stage_clk),
    .scan_en (scan_en),
    .read    (node_read),
    .write   (node_write),
    .addr    (in_index[7:0]),
    .wdata   (base_wdata),
    .rdata   (base_word)
  );

  // Rank A, beside the macro read
  logic                     valid_a;
  logic [1:0]               kind_a;
  logic                     done_a;
  logic                     hit_a;
  logic [13:0]              index_a;
  logic [POSITION_BITS-1:0] position_a;
  logic [PAYLOAD_WIDTH-1:0] payload_a;

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      valid_a <= 1'b0;
      kind_a <= KIND_LOOKUP;
    end else begin
      valid_a <= in_valid;
      kind_a <= in_kind;
    end
  end

  always_ff @(posedge stage_clk) begin
    done_a <= in_done;
    hit_a <= in_hit;
    index_a <= in_index;
    position_a <= in_position;
    payload_a <= in_payload;
  end

  // Position decode into 8-bit groups
  // A bit is below the position if its group is below the position's group,
  // or if it shares that group and lies below the position's bit. The last
  // group has nothing above it and the last bit of a group is never below.
  logic [5:0] position_a_full;
  logic [6:0] group_below;
  logic [7:0] group_at;
  logic [6:0] bit_below;

  assign position_a_full = 6'(position_a) << (6 - POSITION_BITS);

  for (genvar i = 0; i < 7; i++) begin : g_below
    assign group_below[i] = 3'(i) < position_a_full[5:3];
    assign bit_below[i] = 3'(i) < position_a_full[2:0];
  end

  for (genvar i = 0; i < 8; i++) begin : g_at
    assign group_at[i] = 3'(i) == position_a_full[5:3];
  end

  // Rank B, node word
  logic                     valid_b;
  logic [1:0]               kind_b;
  logic                     done_b;
  logic                     hit_b;
  logic [13:0]              index_b;
  logic [POSITION_BITS-1:0] position_b;
  logic [PAYLOAD_WIDTH-1:0] payload_b;
  logic [6:0]               group_below_b;
  logic [7:0]               group_at_b;
  logic [6:0]               bit_below_b;
  logic [63:0]              leaf_bitmap_b;
  logic [13:0]              leaf_base_b;

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      valid_b <= 1'b0;
      kind_b <= KIND_LOOKUP;
    end else begin
      valid_b <= valid_a;
      kind_b <= kind_a;
    end
  end

  always_ff @(posedge stage_clk) begin
    done_b <= done_a;
    hit_b <= hit_a;
    index_b <= index_a;
    position_b <= position_a;
    payload_b <= payload_a;
    group_below_b <= group_below;
    group_at_b <= group_at;
    bit_below_b <= bit_below;
    leaf_bitmap_b <= bitmap_word[63:0];
    leaf_base_b <= base_word[13:0];
  end

  // Mask of the bits below the position
  logic [5:0]  position;
  logic [63:0] mask;

  assign position = 6'(position_b) << (6 - POSITION_BITS);

  for (genvar g = 0; g < 8; g++) begin : g_mask_group
    for (genvar j = 0; j < 8; j++) begin : g_mask_bit
      if (g == 7 && j == 7) begin : g_none
        assign mask[8*g+j] = 1'b0;
      end else if (g == 7) begin : g_last_group
        assign mask[8*g+j] = group_at_b[g] & bit_below_b[j];
      end else if (j == 7) begin : g_last_bit
        assign mask[8*g+j] = group_below_b[g];
      end else begin : g_any
        assign mask[8*g+j] = group_below_b[g] | (group_at_b[g] & bit_below_b[j]);
      end
    end
  end

  // Rank C, quarter counts and bits at the position
  logic [4:0]               leaf_count [4];
  logic                     valid_c;
  logic [1:0]               kind_c;
  logic                     done_c;
  logic                     hit_c;
  logic [13:0]              index_c;
  logic [PAYLOAD_WIDTH-1:0] payload_c;
  logic                     leaf_c;
  logic                     answer_c;
  logic [4:0]               leaf_count_c [4];
  logic [13:0]              leaf_base_c;

  for (genvar q = 0; q < 4; q++) begin : g_leaf_count
    lpm_masked_popcount u_count (
      .bitmap (leaf_bitmap_b[16*q +: 16]),
      .mask   (mask[16*q +: 16]),
      .count  (leaf_count[q])
    );
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      valid_c <= 1'b0;
      kind_c <= KIND_LOOKUP;
    end else begin
      valid_c <= valid_b;
      kind_c <= kind_b;
    end
  end

  always_ff @(posedge stage_clk) begin
    done_c <= done_b;
    hit_c <= hit_b;
    index_c <= index_b;
    payload_c <= payload_b;
    leaf_c <= leaf_bitmap_b[position];
    leaf_count_c <= leaf_count;
    leaf_base_c <= leaf_base_b;
  end

  // Open lookup
  // The answer and descend flags are registered rather than decoded from the
  // kind after rank C, because they select the next node address and the
  // index, and that cycle already holds the base add.
  logic active_b;

  assign active_b = valid_b & (kind_b == KIND_LOOKUP) & ~done_b;

  // Base adds and the answer
  logic [13:0] leaf_index;

  assign leaf_index = leaf_base_c + 14'(leaf_count_c[0]) + 14'(leaf_count_c[1]) + 14'(leaf_count_c[2]) + 14'(leaf_count_c[3]);

  assign out_valid = valid_c;
  assign out_kind = kind_c;
  assign out_payload = payload_c;

  if (LEVEL < 4) begin : g_child
    logic [63:0] child_bitmap_b;
    logic [7:0]  child_base_b;
    logic [4:0]  child_count [4];
    logic        descend_c;
    logic [4:0]  child_count_c [4];
    logic [7:0]  child_base_c;
    logic [7:0]  child_node;

    always_ff @(posedge stage_clk) begin
      child_bitmap_b <= bitmap_word[127:64];
      child_base_b <= base_word[24:17];
    end

    for (genvar q = 0; q < 4; q++) begin : g_child_count
      lpm_masked_popcount u_count (
        .bitmap (child_bitmap_b[16*q +: 16]),
        .mask   (mask[16*q +: 16]),
        .count  (child_count[q])
      );
    end

    always_ff @(posedge stage_clk) begin
      descend_c <= active_b & child_bitmap_b[position];
      answer_c <= active_b & ~child_bitmap_b[position];
      child_count_c <= child_count;
      child_base_c <= child_base_b;
    end

    assign child_node = child_base_c + 8'(child_count_c[0]) + 8'(child_count_c[1]) + 8'(child_count_c[2]) + 8'(child_count_c[3]);

    // A lookup that moves on carries its next node in the low index bits
    always_comb begin
      out_done = done_c;
      out_hit = hit_c;
      out_index = index_c;
      if (answer_c) begin
        out_done = 1'b1;
        out_hit = leaf_c;
        out_index = leaf_index;
      end
      if (descend_c) begin
        out_done = 1'b0;
        out_hit = 1'b0;
        out_index = {leaf_index[13:8], child_node};
      end
    end

    logic unused_word_bits;
    assign unused_word_bits = ^{base_word[33:25], base_word[16:14]};
  end else begin : g_last
    always_ff @(posedge stage_clk) begin
      answer_c <= active_b;
    end

    always_comb begin
      out_done = done_c;
      out_hit = hit_c;
      out_index = index_c;
      if (answer_c) begin
        out_done = 1'b1;
        out_hit = leaf_c;
        out_index = leaf_index;
      end
    end

    // The last level has no children, so the child half of each word is unread
    logic unused_word_bits;
    assign unused_word_bits = ^{bitmap_word[127:64], base_word[33:14]};
  end

  // checks
  // They start once a reset has been seen, because a gate-level run starts
  // from random state. The flag feeds only the checks, so synthesis drops it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed <= checks_armed | rst;
  end

  // Token writes
  // A write lands at the edge that moves its token into rank A, and a held
  // stage sees no edge, so every token writes once.
  assert property (@(posedge clk) disable iff (!checks_armed) !(node_read && node_write));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) node_write && !stall |=> valid_a && kind_a != KIND_LOOKUP);

endmodule
