diff -ruN a/rtl/lpm_axi_regs.sv b/rtl/lpm_axi_regs.sv
--- a/rtl/lpm_axi_regs.sv
+++ b/rtl/lpm_axi_regs.sv
@@ -36,6 +36,7 @@
   input  logic                         busy,
   input  logic                         capture_toggle,
   input  logic                         lookup_enable,
+  input  logic [LANES-1:0]             lane_disable,
   input  logic [15:0]                  miss_nexthop,
   input  logic [LANES-1:0][4:0][31:0]  count,
 
@@ -48,6 +49,7 @@
   output logic                         control_write,
   output logic                         control_enable,
   output logic                         control_clear,
+  output logic [LANES-1:0]             control_lane_disable,
   output logic [1:0]                   miss_write,
   output logic [15:0]                  miss_write_data
 );
@@ -224,6 +226,10 @@
     end
   end
 
+  // LANE_DISABLE has no register of its own here. The core takes it from
+  // the write-data register, which holds while control_write is high.
+  assign control_lane_disable = write_data[7:4];
+
   // staged update
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
@@ -306,7 +312,8 @@
           read_value = ID_VALUE;
         end
         ADDR_CONTROL: begin
-          read_value[0] = lookup_enable;
+          read_value[0]   = lookup_enable;
+          read_value[7:4] = lane_disable;
         end
         ADDR_STATUS: begin
           read_value[2:0] = {lookup_enable, core_rst, busy};
diff -ruN a/rtl/lpm_update_engine.sv b/rtl/lpm_update_engine.sv
--- a/rtl/lpm_update_engine.sv
+++ b/rtl/lpm_update_engine.sv
@@ -1,4 +1,5 @@
-// Core side of the register file: table-update engine and lookup enable.
+// Core side of the register file: table-update engine, lookup and lane
+// enables.
 //
 // A commit or clear arrives as a flip of the AXI request toggle. At the next
 // clk edge we load the staged word into the broadcast register, flip the
@@ -24,6 +25,7 @@
   input  logic                   control_write,
   input  logic                   control_enable,
   input  logic                   control_clear,
+  input  logic [LANES-1:0]       control_lane_disable,
   input  logic [1:0]             miss_write,
   input  logic [15:0]            miss_write_data,
 
@@ -31,10 +33,11 @@
   output logic                   capture_toggle,
   output logic                   busy,
   output logic                   lookup_enable,
+  output logic [LANES-1:0]       lane_disable,
   output logic [15:0]            miss_nexthop,
 
   // core
-  output logic                   lookup_enable_next,
+  output logic [LANES-1:0]       lane_enable_next,
   output logic                   counter_clear,
   output logic                   token_start,
   output logic                   token_clear,
@@ -45,6 +48,9 @@
   output logic [UPDATE_BITS-1:0] upd_data
 );
 
+  logic                   lookup_enable_next;
+  logic [LANES-1:0]       lane_disable_next;
+
   logic       request_pending;
   logic       capture;
   logic       capture_q;
@@ -60,13 +66,17 @@
   // The AXI side raises CONTROL writes as a one-cycle axi_clk level, which we
   // apply at both clk edges that it spans. Applying a write twice is harmless.
   assign lookup_enable_next = control_write ? control_enable : lookup_enable;
+  assign lane_disable_next  = control_write ? control_lane_disable : lane_disable;
+  assign lane_enable_next   = {LANES{lookup_enable_next}} & ~lane_disable_next;
   assign counter_clear      = control_write & control_clear;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       lookup_enable <= 1'b0;
+      lane_disable  <= '0;
     end else begin
       lookup_enable <= lookup_enable_next;
+      lane_disable  <= lane_disable_next;
     end
   end
 
diff -ruN a/rtl/sabzevar_lpm.sv b/rtl/sabzevar_lpm.sv
--- a/rtl/sabzevar_lpm.sv
+++ b/rtl/sabzevar_lpm.sv
@@ -147,7 +147,9 @@
   logic                         capture_toggle;
   logic                         busy;
   logic                         lookup_enable;
-  logic                         lookup_enable_next;
+  logic [LANES-1:0]             lane_disable;
+  logic [LANES-1:0]             control_lane_disable;
+  logic [LANES-1:0]             lane_enable_next;
   logic [1:0]                   miss_write;
   logic [15:0]                  miss_write_data;
   logic [15:0]                  miss_nexthop;
@@ -185,6 +187,7 @@
     .busy           (busy),
     .capture_toggle (capture_toggle),
     .lookup_enable  (lookup_enable),
+    .lane_disable   (lane_disable),
     .miss_nexthop   (miss_nexthop),
     .count          (count),
     .request_toggle (request_toggle),
@@ -195,6 +198,7 @@
     .control_write  (control_write),
     .control_enable (control_enable),
     .control_clear  (control_clear),
+    .control_lane_disable (control_lane_disable),
     .miss_write     (miss_write),
     .miss_write_data (miss_write_data)
   );
@@ -211,13 +215,15 @@
     .control_write      (control_write),
     .control_enable     (control_enable),
     .control_clear      (control_clear),
+    .control_lane_disable (control_lane_disable),
     .miss_write         (miss_write),
     .miss_write_data    (miss_write_data),
     .capture_toggle     (capture_toggle),
     .busy               (busy),
     .lookup_enable      (lookup_enable),
+    .lane_disable       (lane_disable),
     .miss_nexthop       (miss_nexthop),
-    .lookup_enable_next (lookup_enable_next),
+    .lane_enable_next   (lane_enable_next),
     .counter_clear      (counter_clear),
     .token_start        (token_start),
     .token_clear        (token_clear),
@@ -255,7 +261,7 @@
       .clk           (clk),
       .rst           (core_rst),
       .rst_next      (core_rst_next),
-      .lookup_enable (lookup_enable_next),
+      .lookup_enable (lane_enable_next[lane]),
       .stall         (stall[lane]),
       .token_start   (token_start),
       .token_clear   (token_clear),
