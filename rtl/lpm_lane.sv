// Lane partition: the DPT stage and four level stages in a chain, then the
// lane output register. Every stage has its own clock gate, opened by
// ~stall | rst, so a held lane keeps each register and each macro's read word,
// and the core reset empties the lane at the edge at which it empties the rest
// of the core.
module lpm_lane
  import lpm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         stall,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [31:0]  in_key,
  input  logic [7:0]   in_tag,

  input  logic [2:0]   upd_table,
  input  logic [10:0]  upd_index,
  input  logic [161:0] upd_data,

  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic         out_hit,
  output logic [13:0]  out_index,
  output logic [7:0]   out_tag
);

  // Scan chains are stitched in layout
  assign scan_out = 2'b00;

  // Direct-pointing table
  logic        dpt_valid;
  logic [1:0]  dpt_kind;
  logic        dpt_done;
  logic        dpt_hit;
  logic [13:0] dpt_index;
  logic [19:0] dpt_key;
  logic [7:0]  dpt_tag;

  lpm_dpt_stage u_dpt (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .stall     (stall),
    .upd_table (upd_table),
    .upd_index (upd_index[8:0]),
    .upd_data  (upd_data[127:0]),
    .in_valid  (in_valid),
    .in_kind   (in_kind),
    .in_key    (in_key),
    .in_tag    (in_tag),
    .out_valid (dpt_valid),
    .out_kind  (dpt_kind),
    .out_done  (dpt_done),
    .out_hit   (dpt_hit),
    .out_index (dpt_index),
    .out_key   (dpt_key),
    .out_tag   (dpt_tag)
  );

  // Level 1, key[19:14]
  logic        level1_valid;
  logic [1:0]  level1_kind;
  logic        level1_done;
  logic        level1_hit;
  logic [13:0] level1_index;
  logic [21:0] level1_payload;

  lpm_level_stage #(
    .LEVEL         (1),
    .PAYLOAD_WIDTH (22)
  ) u_level1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stall       (stall),
    .upd_table   (upd_table),
    .upd_data    (upd_data),
    .in_valid    (dpt_valid),
    .in_kind     (dpt_kind),
    .in_done     (dpt_done),
    .in_hit      (dpt_hit),
    .in_index    (dpt_index),
    .in_position (dpt_key[19:14]),
    .in_payload  ({dpt_tag, dpt_key[13:0]}),
    .out_valid   (level1_valid),
    .out_kind    (level1_kind),
    .out_done    (level1_done),
    .out_hit     (level1_hit),
    .out_index   (level1_index),
    .out_payload (level1_payload)
  );

  // Level 2, key[13:8]
  logic        level2_valid;
  logic [1:0]  level2_kind;
  logic        level2_done;
  logic        level2_hit;
  logic [13:0] level2_index;
  logic [15:0] level2_payload;

  lpm_level_stage #(
    .LEVEL         (2),
    .PAYLOAD_WIDTH (16)
  ) u_level2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stall       (stall),
    .upd_table   (upd_table),
    .upd_data    (upd_data),
    .in_valid    (level1_valid),
    .in_kind     (level1_kind),
    .in_done     (level1_done),
    .in_hit      (level1_hit),
    .in_index    (level1_index),
    .in_position (level1_payload[13:8]),
    .in_payload  ({level1_payload[21:14], level1_payload[7:0]}),
    .out_valid   (level2_valid),
    .out_kind    (level2_kind),
    .out_done    (level2_done),
    .out_hit     (level2_hit),
    .out_index   (level2_index),
    .out_payload (level2_payload)
  );

  // Level 3, key[7:2]
  logic        level3_valid;
  logic [1:0]  level3_kind;
  logic        level3_done;
  logic        level3_hit;
  logic [13:0] level3_index;
  logic [9:0]  level3_payload;

  lpm_level_stage #(
    .LEVEL         (3),
    .PAYLOAD_WIDTH (10)
  ) u_level3 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stall       (stall),
    .upd_table   (upd_table),
    .upd_data    (upd_data),
    .in_valid    (level2_valid),
    .in_kind     (level2_kind),
    .in_done     (level2_done),
    .in_hit      (level2_hit),
    .in_index    (level2_index),
    .in_position (level2_payload[7:2]),
    .in_payload  ({level2_payload[15:8], level2_payload[1:0]}),
    .out_valid   (level3_valid),
    .out_kind    (level3_kind),
    .out_done    (level3_done),
    .out_hit     (level3_hit),
    .out_index   (level3_index),
    .out_payload (level3_payload)
  );

  // Level 4, {key[1:0], 4'b0000}
  logic        level4_valid;
  logic [1:0]  level4_kind;
  logic        level4_done;
  logic        level4_hit;
  logic [13:0] level4_index;
  logic [7:0]  level4_tag;

  lpm_level_stage #(
    .LEVEL         (4),
    .PAYLOAD_WIDTH (8)
  ) u_level4 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stall       (stall),
    .upd_table   (upd_table),
    .upd_data    (upd_data),
    .in_valid    (level3_valid),
    .in_kind     (level3_kind),
    .in_done     (level3_done),
    .in_hit      (level3_hit),
    .in_index    (level3_index),
    .in_position (level3_payload[1:0]),
    .in_payload  (level3_payload[9:2]),
    .out_valid   (level4_valid),
    .out_kind    (level4_kind),
    .out_done    (level4_done),
    .out_hit     (level4_hit),
    .out_index   (level4_index),
    .out_payload (level4_tag)
  );

  // Output register
  logic output_clk;

  lpm_clock_gate u_output_clock_gate (
    .clk       (clk),
    .enable    (~stall | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_kind <= KIND_LOOKUP;
    end else begin
      out_valid <= level4_valid;
      out_kind <= level4_kind;
    end
  end

  always_ff @(posedge output_clk) begin
    out_hit <= level4_valid & level4_hit;
    out_index <= level4_index;
    out_tag <= level4_tag;
  end

  // Ports read by no stage
  logic unused_ports;
  assign unused_ports = ^{scan_in, upd_index[10:9]};

  // checks
  // They start once a reset has been seen, because a gate-level run starts
  // from random state. The flag feeds only the checks, so synthesis drops it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed <= checks_armed | rst;
  end

  // Every lookup has its answer once it leaves level 4
  assert property (@(posedge clk) disable iff (rst || !checks_armed) level4_valid && level4_kind == KIND_LOOKUP |-> level4_done);

endmodule
