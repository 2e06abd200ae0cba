package lpm_pkg;

  // item kinds on the lane and leaf request path
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_CLEAR  = 2'd2;

  // update targets
  localparam logic [2:0] TABLE_DPT    = 3'd0;
  localparam logic [2:0] TABLE_LEVEL1 = 3'd1;
  localparam logic [2:0] TABLE_LEVEL2 = 3'd2;
  localparam logic [2:0] TABLE_LEVEL3 = 3'd3;
  localparam logic [2:0] TABLE_LEVEL4 = 3'd4;
  localparam logic [2:0] TABLE_LEAF   = 3'd5;

  // DPT entry types, bits 15:14
  localparam logic [1:0] ENTRY_MISS = 2'b00;
  localparam logic [1:0] ENTRY_NODE = 2'b01;
  localparam logic [1:0] ENTRY_LEAF = 2'b10;

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int UPDATE_BITS = 162;
  localparam int EGRESS_DEPTH = 4;

endpackage
