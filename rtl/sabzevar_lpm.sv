// Sabzevar-LPM top level: ports, register file, update engine, lanes and leaf
module sabzevar_lpm
  import lpm_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  input  logic        key0_valid,
  output logic        key0_ready,
  input  logic [31:0] key0_addr,
  input  logic [7:0]  key0_tag,

  input  logic        key1_valid,
  output logic        key1_ready,
  input  logic [31:0] key1_addr,
  input  logic [7:0]  key1_tag,

  input  logic        key2_valid,
  output logic        key2_ready,
  input  logic [31:0] key2_addr,
  input  logic [7:0]  key2_tag,

  input  logic        key3_valid,
  output logic        key3_ready,
  input  logic [31:0] key3_addr,
  input  logic [7:0]  key3_tag,

  output logic        res0_valid,
  input  logic        res0_ready,
  output logic [15:0] res0_nexthop,
  output logic        res0_hit,
  output logic [7:0]  res0_tag,

  output logic        res1_valid,
  input  logic        res1_ready,
  output logic [15:0] res1_nexthop,
  output logic        res1_hit,
  output logic [7:0]  res1_tag,

  output logic        res2_valid,
  input  logic        res2_ready,
  output logic [15:0] res2_nexthop,
  output logic        res2_hit,
  output logic [7:0]  res2_tag,

  output logic        res3_valid,
  input  logic        res3_ready,
  output logic [15:0] res3_nexthop,
  output logic        res3_hit,
  output logic [7:0]  res3_tag,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // resets
  logic core_rst;
  logic core_rst_next;
  logic axi_rst;
  logic axi_rst_next;

  lpm_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst),
    .rst_next    (core_rst_next)
  );

  lpm_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_n_async (axi_rst_n),
    .scan_mode   (scan_mode),
    .rst         (axi_rst),
    .rst_next    (axi_rst_next)
  );

  // key and result ports gathered by lane
  logic [LANES-1:0]       key_valid;
  logic [LANES-1:0]       key_ready;
  logic [LANES-1:0][31:0] key_addr;
  logic [LANES-1:0][7:0]  key_tag;

  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0]       res_ready;
  logic [LANES-1:0][15:0] res_nexthop;
  logic [LANES-1:0]       res_hit;
  logic [LANES-1:0][7:0]  res_tag;

  assign key_valid = {key3_valid, key2_valid, key1_valid, key0_valid};
  assign key_addr  = {key3_addr, key2_addr, key1_addr, key0_addr};
  assign key_tag   = {key3_tag, key2_tag, key1_tag, key0_tag};
  assign res_ready = {res3_ready, res2_ready, res1_ready, res0_ready};

  assign key0_ready = key_ready[0];
  assign key1_ready = key_ready[1];
  assign key2_ready = key_ready[2];
  assign key3_ready = key_ready[3];

  assign res0_valid   = res_valid[0];
  assign res0_nexthop = res_nexthop[0];
  assign res0_hit     = res_hit[0];
  assign res0_tag     = res_tag[0];
  assign res1_valid   = res_valid[1];
  assign res1_nexthop = res_nexthop[1];
  assign res1_hit     = res_hit[1];
  assign res1_tag     = res_tag[1];
  assign res2_valid   = res_valid[2];
  assign res2_nexthop = res_nexthop[2];
  assign res2_hit     = res_hit[2];
  assign res2_tag     = res_tag[2];
  assign res3_valid   = res_valid[3];
  assign res3_nexthop = res_nexthop[3];
  assign res3_hit     = res_hit[3];
  assign res3_tag     = res_tag[3];

  // register file and update engine
  logic                         request_toggle;
  logic                         request_clear;
  logic [2:0]                   staged_table;
  logic [10:0]                  staged_index;
  logic [UPDATE_BITS-1:0]       staged_data;
  logic                         control_write;
  logic                         control_enable;
  logic                         control_clear;
  logic                         capture_toggle;
  logic                         busy;
  logic                         lookup_enable;
  logic                         lookup_enable_next;
  logic                         counter_clear;
  logic                         token_start;
  logic                         token_clear;
  logic [2:0]                   upd_table;
  logic [10:0]                  upd_index;
  logic [UPDATE_BITS-1:0]       upd_data;
  logic                         upd_done;
  logic [LANES-1:0][4:0][31:0]  count;

  lpm_axi_regs u_axi_regs (
    .axi_clk        (axi_clk),
    .axi_rst        (axi_rst),
    .axi_rst_next   (axi_rst_next),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr[11:2]),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr[11:2]),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .core_rst       (core_rst),
    .busy           (busy),
    .capture_toggle (capture_toggle),
    .lookup_enable  (lookup_enable),
    .count          (count),
    .request_toggle (request_toggle),
    .request_clear  (request_clear),
    .staged_table   (staged_table),
    .staged_index   (staged_index),
    .staged_data    (staged_data),
    .control_write  (control_write),
    .control_enable (control_enable),
    .control_clear  (control_clear)
  );

  lpm_update_engine u_update_engine (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_clear      (request_clear),
    .staged_table       (staged_table),
    .staged_index       (staged_index),
    .staged_data        (staged_data),
    .control_write      (control_write),
    .control_enable     (control_enable),
    .control_clear      (control_clear),
    .capture_toggle     (capture_toggle),
    .busy               (busy),
    .lookup_enable      (lookup_enable),
    .lookup_enable_next (lookup_enable_next),
    .counter_clear      (counter_clear),
    .token_start        (token_start),
    .token_clear        (token_clear),
    .upd_done           (upd_done),
    .upd_table          (upd_table),
    .upd_index          (upd_index),
    .upd_data           (upd_data)
  );

  // ingress and egress
  logic [LANES-1:0]       lane_in_valid;
  logic [LANES-1:0][1:0]  lane_in_kind;
  logic [LANES-1:0][31:0] lane_in_key;
  logic [LANES-1:0][7:0]  lane_in_tag;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][1:0]  lane_out_kind;
  logic [LANES-1:0]       lane_out_hit;
  logic [LANES-1:0][13:0] lane_out_index;
  logic [LANES-1:0][7:0]  lane_out_tag;

  logic [LANES-1:0]       stall;
  logic [LANES-1:0]       conflict;
  logic [LANES-1:0]       rsp_valid;
  logic [LANES-1:0]       rsp_hit;
  logic [LANES-1:0][15:0] rsp_nexthop;
  logic [LANES-1:0][7:0]  rsp_tag;
  logic [LANES-1:0]       rsp_credit;

  logic [LANES-1:0]       lookup_event;
  logic [LANES-1:0]       hit_event;
  logic [LANES-1:0]       miss_event;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_port
    lpm_ingress u_ingress (
      .clk           (clk),
      .rst           (core_rst),
      .rst_next      (core_rst_next),
      .lookup_enable (lookup_enable_next),
      .stall         (stall[lane]),
      .token_start   (token_start),
      .token_clear   (token_clear),
      .key_valid     (key_valid[lane]),
      .key_ready     (key_ready[lane]),
      .key_addr      (key_addr[lane]),
      .key_tag       (key_tag[lane]),
      .key_accepted  (lookup_event[lane]),
      .in_valid      (lane_in_valid[lane]),
      .in_kind       (lane_in_kind[lane]),
      .in_key        (lane_in_key[lane]),
      .in_tag        (lane_in_tag[lane])
    );

    lpm_egress u_egress (
      .clk         (clk),
      .rst         (core_rst),
      .rst_next    (core_rst_next),
      .rsp_valid   (rsp_valid[lane]),
      .rsp_hit     (rsp_hit[lane]),
      .rsp_nexthop (rsp_nexthop[lane]),
      .rsp_tag     (rsp_tag[lane]),
      .rsp_credit  (rsp_credit[lane]),
      .res_valid   (res_valid[lane]),
      .res_ready   (res_ready[lane]),
      .res_nexthop (res_nexthop[lane]),
      .res_hit     (res_hit[lane]),
      .res_tag     (res_tag[lane]),
      .result_hit  (hit_event[lane]),
      .result_miss (miss_event[lane])
    );
  end

  lpm_counters u_counters (
    .clk            (clk),
    .rst            (core_rst),
    .clear          (counter_clear),
    .lookup_event   (lookup_event),
    .hit_event      (hit_event),
    .miss_event     (miss_event),
    .stall_event    (stall),
    .conflict_event (conflict),
    .count          (count)
  );

  // lanes
  lpm_lane u_lane0 (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .stall      (stall[0]),
    .in_valid   (lane_in_valid[0]),
    .in_kind    (lane_in_kind[0]),
    .in_key     (lane_in_key[0]),
    .in_tag     (lane_in_tag[0]),
    .upd_table  (upd_table),
    .upd_index  (upd_index),
    .upd_data   (upd_data),
    .out_valid  (lane_out_valid[0]),
    .out_kind   (lane_out_kind[0]),
    .out_hit    (lane_out_hit[0]),
    .out_index  (lane_out_index[0]),
    .out_tag    (lane_out_tag[0])
  );

  lpm_lane u_lane1 (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .stall      (stall[1]),
    .in_valid   (lane_in_valid[1]),
    .in_kind    (lane_in_kind[1]),
    .in_key     (lane_in_key[1]),
    .in_tag     (lane_in_tag[1]),
    .upd_table  (upd_table),
    .upd_index  (upd_index),
    .upd_data   (upd_data),
    .out_valid  (lane_out_valid[1]),
    .out_kind   (lane_out_kind[1]),
    .out_hit    (lane_out_hit[1]),
    .out_index  (lane_out_index[1]),
    .out_tag    (lane_out_tag[1])
  );

  lpm_lane u_lane2 (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .stall      (stall[2]),
    .in_valid   (lane_in_valid[2]),
    .in_kind    (lane_in_kind[2]),
    .in_key     (lane_in_key[2]),
    .in_tag     (lane_in_tag[2]),
    .upd_table  (upd_table),
    .upd_index  (upd_index),
    .upd_data   (upd_data),
    .out_valid  (lane_out_valid[2]),
    .out_kind   (lane_out_kind[2]),
    .out_hit    (lane_out_hit[2]),
    .out_index  (lane_out_index[2]),
    .out_tag    (lane_out_tag[2])
  );

  lpm_lane u_lane3 (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .stall      (stall[3]),
    .in_valid   (lane_in_valid[3]),
    .in_kind    (lane_in_kind[3]),
    .in_key     (lane_in_key[3]),
    .in_tag     (lane_in_tag[3]),
    .upd_table  (upd_table),
    .upd_index  (upd_index),
    .upd_data   (upd_data),
    .out_valid  (lane_out_valid[3]),
    .out_kind   (lane_out_kind[3]),
    .out_hit    (lane_out_hit[3]),
    .out_index  (lane_out_index[3]),
    .out_tag    (lane_out_tag[3])
  );

  // leaf
  lpm_leaf u_leaf (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8]),
    .req_valid   (lane_out_valid),
    .req_kind    (lane_out_kind),
    .req_hit     (lane_out_hit),
    .req_index   (lane_out_index),
    .req_tag     (lane_out_tag),
    .stall       (stall),
    .upd_table   (upd_table),
    .upd_index   (upd_index),
    .upd_data    (upd_data[127:0]),
    .upd_done    (upd_done),
    .rsp_valid   (rsp_valid),
    .rsp_hit     (rsp_hit),
    .rsp_nexthop (rsp_nexthop),
    .rsp_tag     (rsp_tag),
    .rsp_credit  (rsp_credit),
    .conflict    (conflict)
  );

  // Chains 10 (clk) and 11 (axi_clk) of the top's own registers are stitched
  // in layout, so they are tied off here and their inputs left open.
  logic [1:0] scan_in_unused;

  assign scan_in_unused  = scan_in[11:10];
  assign scan_out[11:10] = 2'b00;

  // AXI address bits 1:0 are ignored
  logic [3:0] address_unused;

  assign address_unused = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

endmodule
