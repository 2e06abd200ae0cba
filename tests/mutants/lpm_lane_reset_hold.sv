// Lane behind a reset of at least two cycles, for the mutant comparison
module lpm_lane_reset_hold (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,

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

  // Reset stretch
  // Every rst pulse reaches the lane for at least two cycles. The minimum
  // rst_n length gives the core reset two edges, so a one-cycle lane reset
  // never happens in the top and a mutant is not judged by one.
  logic       rst_delay;
  logic [1:0] scan_out_unused;

  always_ff @(posedge clk) begin
    rst_delay <= rst;
  end

  lpm_lane u_lane (
    .clk       (clk),
    .rst       (rst | rst_delay),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out_unused),
    .stall     (stall),
    .in_valid  (in_valid),
    .in_kind   (in_kind),
    .in_key    (in_key),
    .in_tag    (in_tag),
    .upd_table (upd_table),
    .upd_index (upd_index),
    .upd_data  (upd_data),
    .out_valid (out_valid),
    .out_kind  (out_kind),
    .out_hit   (out_hit),
    .out_index (out_index),
    .out_tag   (out_tag)
  );

endmodule
