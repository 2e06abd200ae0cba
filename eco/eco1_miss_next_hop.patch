diff -ruN a/rtl/lpm_axi_regs.sv b/rtl/lpm_axi_regs.sv
--- a/rtl/lpm_axi_regs.sv
+++ b/rtl/lpm_axi_regs.sv
@@ -36,6 +36,7 @@
   input  logic                         busy,
   input  logic                         capture_toggle,
   input  logic                         lookup_enable,
+  input  logic [15:0]                  miss_nexthop,
   input  logic [LANES-1:0][4:0][31:0]  count,
 
   // to the core
@@ -46,7 +47,9 @@
   output logic [UPDATE_BITS-1:0]       staged_data,
   output logic                         control_write,
   output logic                         control_enable,
-  output logic                         control_clear
+  output logic                         control_clear,
+  output logic [1:0]                   miss_write,
+  output logic [15:0]                  miss_write_data
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4C50_4D31;
@@ -59,6 +62,7 @@
   localparam logic [9:0] ADDR_STATUS  = 10'h002;
   localparam logic [9:0] ADDR_COMMAND = 10'h003;
   localparam logic [9:0] ADDR_TARGET  = 10'h004;
+  localparam logic [9:0] ADDR_MISS    = 10'h005;
   localparam logic [9:0] ADDR_DATA0   = 10'h008;
   localparam logic [9:0] ADDR_DATA5   = 10'h00D;
 
@@ -82,6 +86,7 @@
   logic        write_control;
   logic        write_command;
   logic        write_target;
+  logic        write_miss;
   logic        write_staged;
   logic        write_readonly;
   logic        command_refused;
@@ -126,6 +131,7 @@
   assign write_control  = write_word == ADDR_CONTROL;
   assign write_command  = write_word == ADDR_COMMAND;
   assign write_target   = write_word == ADDR_TARGET;
+  assign write_miss     = write_word == ADDR_MISS;
   assign write_staged   = (write_word >= ADDR_DATA0) && (write_word <= ADDR_DATA5);
   assign write_readonly = (write_word == ADDR_ID) || (write_word == ADDR_STATUS) || write_counter;
 
@@ -163,7 +169,7 @@
         end else begin
           command_wait <= 1'b1;
         end
-      end else if (write_control) begin
+      end else if (write_control | write_miss) begin
         s_axi_bvalid <= 1'b1;
         s_axi_bresp  <= core_rst ? SLVERR : OKAY;
       end else begin
@@ -198,6 +204,19 @@
     end
   end
 
+  // MISS_NEXT_HOP byte levels, held for one axi_clk cycle like CONTROL's.
+  // The core takes the data straight from the write-data register, which
+  // holds until the response has been transferred.
+  always_ff @(posedge axi_clk) begin
+    if (axi_rst) begin
+      miss_write <= 2'd0;
+    end else begin
+      miss_write <= {2{execute & write_miss & ~core_rst}} & write_strobe[1:0];
+    end
+  end
+
+  assign miss_write_data = write_data[15:0];
+
   always_ff @(posedge axi_clk) begin
     if (execute & write_control) begin
       control_enable <= write_data[0];
@@ -299,6 +318,9 @@
           read_value[18:16] = staged_table;
           read_value[10:0]  = staged_index;
         end
+        ADDR_MISS: begin
+          read_value[15:0] = miss_nexthop;
+        end
         ADDR_DATA0: begin
           read_value = staged_data[31:0];
         end
diff -ruN a/rtl/lpm_egress.sv b/rtl/lpm_egress.sv
--- a/rtl/lpm_egress.sv
+++ b/rtl/lpm_egress.sv
@@ -16,6 +16,7 @@
   input  logic [15:0] rsp_nexthop,
   input  logic [7:0]  rsp_tag,
   output logic        rsp_credit,
+  input  logic [15:0] miss_nexthop,
 
   output logic        res_valid,
   input  logic        res_ready,
@@ -44,7 +45,7 @@
 
   assign transfer  = res_valid & res_ready;
   assign head_free = ~res_valid | res_ready;
-  assign arriving  = {rsp_hit, rsp_nexthop, rsp_tag};
+  assign arriving  = {rsp_hit, rsp_hit ? rsp_nexthop : miss_nexthop, rsp_tag};
 
   // The queue is bypassed when it is empty and the head is free.
   assign queue_pop  = head_free & (queue_count != 2'd0);
diff -ruN a/rtl/lpm_update_engine.sv b/rtl/lpm_update_engine.sv
--- a/rtl/lpm_update_engine.sv
+++ b/rtl/lpm_update_engine.sv
@@ -24,11 +24,14 @@
   input  logic                   control_write,
   input  logic                   control_enable,
   input  logic                   control_clear,
+  input  logic [1:0]             miss_write,
+  input  logic [15:0]            miss_write_data,
 
   // to the AXI domain
   output logic                   capture_toggle,
   output logic                   busy,
   output logic                   lookup_enable,
+  output logic [15:0]            miss_nexthop,
 
   // core
   output logic                   lookup_enable_next,
@@ -67,6 +70,17 @@
     end
   end
 
+  // MISS_NEXT_HOP, one byte for each level, applied like CONTROL
+  for (genvar byte_lane = 0; byte_lane < 2; byte_lane++) begin : g_miss_byte
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        miss_nexthop[8*byte_lane +: 8] <= 8'd0;
+      end else if (miss_write[byte_lane]) begin
+        miss_nexthop[8*byte_lane +: 8] <= miss_write_data[8*byte_lane +: 8];
+      end
+    end
+  end
+
   // command capture
   assign request_pending = request_toggle ^ capture_toggle;
   assign capture         = request_pending & ~busy;
diff -ruN a/rtl/sabzevar_lpm.sv b/rtl/sabzevar_lpm.sv
--- a/rtl/sabzevar_lpm.sv
+++ b/rtl/sabzevar_lpm.sv
@@ -148,6 +148,9 @@
   logic                         busy;
   logic                         lookup_enable;
   logic                         lookup_enable_next;
+  logic [1:0]                   miss_write;
+  logic [15:0]                  miss_write_data;
+  logic [15:0]                  miss_nexthop;
   logic                         counter_clear;
   logic                         token_start;
   logic                         token_clear;
@@ -182,6 +185,7 @@
     .busy           (busy),
     .capture_toggle (capture_toggle),
     .lookup_enable  (lookup_enable),
+    .miss_nexthop   (miss_nexthop),
     .count          (count),
     .request_toggle (request_toggle),
     .request_clear  (request_clear),
@@ -190,7 +194,9 @@
     .staged_data    (staged_data),
     .control_write  (control_write),
     .control_enable (control_enable),
-    .control_clear  (control_clear)
+    .control_clear  (control_clear),
+    .miss_write     (miss_write),
+    .miss_write_data (miss_write_data)
   );
 
   lpm_update_engine u_update_engine (
@@ -205,9 +211,12 @@
     .control_write      (control_write),
     .control_enable     (control_enable),
     .control_clear      (control_clear),
+    .miss_write         (miss_write),
+    .miss_write_data    (miss_write_data),
     .capture_toggle     (capture_toggle),
     .busy               (busy),
     .lookup_enable      (lookup_enable),
+    .miss_nexthop       (miss_nexthop),
     .lookup_enable_next (lookup_enable_next),
     .counter_clear      (counter_clear),
     .token_start        (token_start),
@@ -270,6 +279,7 @@
       .rsp_nexthop (rsp_nexthop[lane]),
       .rsp_tag     (rsp_tag[lane]),
       .rsp_credit  (rsp_credit[lane]),
+      .miss_nexthop (miss_nexthop),
       .res_valid   (res_valid[lane]),
       .res_ready   (res_ready[lane]),
       .res_nexthop (res_nexthop[lane]),
