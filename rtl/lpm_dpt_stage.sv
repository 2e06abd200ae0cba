// Direct-pointing table stage of a lane. Both DPT macros take their address
// from the lane's input pins, and the one that holds the key's entry is read.
// The selected 16-bit entry is registered one edge later, and decodes into
// the level-1 node address or the lookup's answer for the level stages.
module lpm_dpt_stage
  import lpm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,

  input  logic [2:0]   upd_table,
  input  logic [8:0]   upd_index,
  input  logic [127:0] upd_data,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [31:0]  in_key,
  input  logic [7:0]   in_tag,

  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic         out_done,
  output logic         out_hit,
  output logic [13:0]  out_index,
  output logic [19:0]  out_key,
  output logic [7:0]   out_tag
);

  // Stage clock
  logic stage_clk;

  lpm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (~stall | rst),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // Token word
  // An update token takes its word from upd_index and a clear token from its
  // key. The word replaces key[7:0] in the lane, which a token never uses.
  logic       lookup;
  logic       clear;
  logic       update;
  logic [7:0] word;
  logic [7:0] address;

  assign lookup = in_kind == KIND_LOOKUP;
  assign clear = in_kind == KIND_CLEAR;
  assign update = in_kind == KIND_UPDATE;
  assign word = update ? upd_index[7:0] : in_key[7:0];
  assign address = lookup ? in_key[30:23] : word;

  // Macro pins
  logic [1:0]   entry_read;
  logic [1:0]   entry_write;
  logic [127:0] entry_wdata;
  logic [127:0] entry_word [2];

  // Zero data is selected by in_kind[1] alone. Only a clear has that bit set
  // and writes, and the full kind decode would sit in front of a fanout of 128
  // on a path from the lane's pins.
  assign entry_wdata = upd_data & {128{~in_kind[1]}};

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign entry_read[m] = ~rst & in_valid & lookup & (in_key[31] == 1'(m));
    assign entry_write[m] = ~rst & in_valid & (clear | (update & (upd_table == TABLE_DPT) & (upd_index[8] == 1'(m))));

    lpm_sram_256x128 u_entries (
      .clk     (stage_clk),
      .scan_en (scan_en),
      .read    (entry_read[m]),
      .write   (entry_write[m]),
      .addr    (address),
      .wdata   (entry_wdata),
      .rdata   (entry_word[m])
    );
  end

  // Rank 1, beside the macro read
  logic        valid_1;
  logic [1:0]  kind_1;
  logic        macro_1;
  logic [2:0]  entry_1;
  logic [19:0] key_1;
  logic [7:0]  tag_1;

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      kind_1 <= KIND_LOOKUP;
    end else begin
      valid_1 <= in_valid;
      kind_1 <= in_kind;
    end
  end

  always_ff @(posedge stage_clk) begin
    macro_1 <= in_key[31];
    entry_1 <= in_key[22:20];
    key_1 <= {in_key[19:8], lookup ? in_key[7:0] : word};
    tag_1 <= in_tag;
  end

  // Rank 2, selected entry
  logic [127:0] selected_word;
  logic         valid_2;
  logic [1:0]   kind_2;
  logic [19:0]  key_2;
  logic [7:0]   tag_2;
  logic [15:0]  entry_2;

  assign selected_word = macro_1 ? entry_word[1] : entry_word[0];

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      kind_2 <= KIND_LOOKUP;
    end else begin
      valid_2 <= valid_1;
      kind_2 <= kind_1;
    end
  end

  always_ff @(posedge stage_clk) begin
    key_2 <= key_1;
    tag_2 <= tag_1;
    entry_2 <= selected_word[16*entry_1 +: 16];
  end

  // Entry decode
  // A node entry leaves the lookup open with the level-1 node in index[7:0].
  // Tokens count as done, so no level reads for them.
  logic lookup_2;

  assign lookup_2 = kind_2 == KIND_LOOKUP;

  assign out_valid = valid_2;
  assign out_kind = kind_2;
  assign out_done = ~lookup_2 | (entry_2[15:14] != ENTRY_NODE);
  assign out_hit = lookup_2 & (entry_2[15:14] == ENTRY_LEAF);
  assign out_index = lookup_2 ? entry_2[13:0] : {6'd0, key_2[7:0]};
  assign out_key = key_2;
  assign out_tag = tag_2;

  // checks
  // They start once a reset has been seen, because a gate-level run starts
  // from random state. The flag feeds only the checks, so synthesis drops it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed <= checks_armed | rst;
  end

  // Token writes
  // A write lands at the edge that moves its token into rank 1, and a held
  // stage sees no edge, so every token writes once.
  for (genvar m = 0; m < 2; m++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_armed) !(entry_read[m] && entry_write[m]));
    assert property (@(posedge clk) disable iff (rst || !checks_armed) entry_write[m] && !stall |=> valid_1 && kind_1 != KIND_LOOKUP);
  end

endmodule
