diff -ruN a/tb/lpm_tb.sv b/tb/lpm_tb.sv
--- a/tb/lpm_tb.sv
+++ b/tb/lpm_tb.sv
@@ -441,6 +441,7 @@
   localparam int SOURCE_LIST   = 2;
   localparam int SOURCE_SHARED = 3;
   localparam int SOURCE_KEYS   = 4;
+  localparam int SOURCE_PULSE  = 5;
 
   // result ready patterns
   localparam int READY_HIGH     = 0;
@@ -616,6 +617,8 @@
   int         axi_reset_episode  = 0;
   longint     core_reset_first   = 0;
   longint     core_reset_last    = 0;
+  longint     axi_reset_first    = 0;
+  longint     axi_reset_last     = 0;
 
   // axi_clk is made from clk in the same process, so that both clocks rise
   // in one time step ahead of every register update.
@@ -634,8 +637,12 @@
       if (core_reset_acted) core_reset_last = edge_count;
       core_sync = {core_sync[0], rst_n};
       if (axi_clk) begin
-        if ((!axi_sync[1] || (scan_mode && !axi_rst_n)) && !axi_reset_acted) axi_reset_episode++;
+        if ((!axi_sync[1] || (scan_mode && !axi_rst_n)) && !axi_reset_acted) begin
+          axi_reset_episode++;
+          axi_reset_first = edge_count;
+        end
         axi_reset_acted = !axi_sync[1] || (scan_mode && !axi_rst_n);
+        if (axi_reset_acted) axi_reset_last = edge_count;
         axi_sync = {axi_sync[0], axi_rst_n};
       end
       if (edge_count >= edge_limit) report::fatal($sformatf("watchdog: %0d cycles exceeded", edge_limit));
@@ -905,6 +912,118 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // CONTROL as the core holds it
+
+  // The setting is kept as {LANE_DISABLE, LOOKUP_ENABLE}. A write accepted
+  // at edge A governs key transfers from A+4 on and reads accepted from A+4
+  // on. A core reset that acts at A+2, A+3 or A+4 voids it, and an AXI reset
+  // that acts at A+2 cuts it off before it reaches the core.
+  //
+  // Note that the reset flags of the clock process are set at the edge that
+  // asserts a domain's internal reset, while the reset acts on registers, and
+  // refuses transfers, from the next edge of that domain on. So outside scan
+  // mode a core reset acts at edge X when core_reset_acted was set at X-1,
+  // and an AXI reset at axi_clk edge X when axi_reset_acted was set at X-2.
+  logic [4:0]  control_applied = '0;
+  logic [4:0]  control_pending_value [$];
+  longint      control_pending_a     [$];
+  logic [4:0]  control_history [1024];
+  longint      control_last_a       = 0;
+  bit          control_last_strobed = 1'b0;
+  bit          control_last_refused = 1'b0;
+  bit          control_reset_before = 1'b0;
+
+  // Lanes whose ready must be high whenever their port is open: results
+  // taken at once, keys on banks of their own and no update under way.
+  bit          control_strict [LANES];
+  longint      control_reported [LANES];
+  longint      lane_accepted  [LANES];
+  longint      pulse_edge     [LANES];
+  longint      pulse_taken    [LANES];
+
+  function automatic logic [31:0] control_word(input bit enable, input logic [3:0] mask, input bit clear = 1'b0);
+    return {24'd0, mask, 2'b00, clear, enable};
+  endfunction
+
+  function automatic bit port_open(input logic [4:0] setting, input int lane);
+    return setting[0] && !setting[1 + lane];
+  endfunction
+
+  // the setting that the last accepted write leaves
+  function automatic logic [4:0] control_latest();
+    if (control_pending_value.size() != 0) return control_pending_value[control_pending_value.size() - 1];
+    return control_applied;
+  endfunction
+
+  function automatic logic [4:0] control_at(input longint at_edge);
+    if (at_edge > edge_count + 1 || at_edge <= edge_count + 1 - 1024)
+      report::fatal($sformatf("bench: CONTROL setting asked for edge %0d at edge %0d", at_edge, edge_count));
+    return control_history[at_edge % 1024];
+  endfunction
+
+  // Runs at every falling clk edge, before the monitor, and gives the
+  // setting that a key transfer at the next rising edge meets.
+  function automatic void control_step();
+    longint next_edge;
+    next_edge = edge_count + 1;
+    for (int i = control_pending_a.size() - 1; i >= 0; i--) begin
+      if (core_reset_acted && next_edge >= control_pending_a[i] + 2 && next_edge <= control_pending_a[i] + 4) begin
+        control_pending_value.delete(i);
+        control_pending_a.delete(i);
+      end else if (axi_reset_acted && edge_count == control_pending_a[i]) begin
+        control_pending_value.delete(i);
+        control_pending_a.delete(i);
+      end
+    end
+    if (core_reset_acted && next_edge == control_last_a + 2) control_last_refused = 1'b1;
+    if (control_reset_before) control_applied = '0;
+    control_reset_before = core_reset_acted;
+    while (control_pending_a.size() != 0 && control_pending_a[0] + 4 <= next_edge) begin
+      control_applied = control_pending_value.pop_front();
+      void'(control_pending_a.pop_front());
+    end
+    control_history[next_edge % 1024] = control_applied;
+  endfunction
+
+  function automatic void note_control_accept(input logic [11:0] address, input logic [31:0] data,
+                                              input logic [3:0] strobe, input longint at_edge);
+    if (address[11:2] != REG_CONTROL[11:2]) return;
+    control_last_a       = at_edge;
+    control_last_strobed = strobe[0];
+    control_last_refused = 1'b0;
+    if (!strobe[0]) return;
+    control_pending_value.push_back({data[7:4], data[0]});
+    control_pending_a.push_back(at_edge);
+  endfunction
+
+  // SLVERR exactly when the core reset acts at A+2. A write without
+  // s_axi_wstrb[0] that meets the reset may get either answer.
+  function automatic void note_control_response(input logic [11:0] address, input longint at_edge, input logic [1:0] resp);
+    if (address[11:2] != REG_CONTROL[11:2]) return;
+    if (at_edge < control_last_a + 4)
+      report::fail($sformatf("CONTROL write accepted at edge %0d answered at edge %0d, before A+4", control_last_a, at_edge));
+    if (control_last_refused && !control_last_strobed) begin
+      if (resp !== RESP_OKAY && resp !== RESP_SLVERR)
+        report::fail($sformatf("CONTROL write accepted at edge %0d: response %0d", control_last_a, resp));
+    end else if (resp !== (control_last_refused ? RESP_SLVERR : RESP_OKAY)) begin
+      report::fail($sformatf("CONTROL write accepted at edge %0d got response %0d; the core reset %s at A+2",
+                             control_last_a, resp, control_last_refused ? "acted" : "did not act"));
+    end
+  endfunction
+
+  // A read returns the setting just before the edge that accepts its address.
+  function automatic void note_control_read(input logic [11:0] address, input longint at_edge, input logic [31:0] data,
+                                            input logic [1:0] resp);
+    logic [4:0] setting;
+    if (address[11:2] != REG_CONTROL[11:2]) return;
+    setting = control_at(at_edge);
+    if (resp !== RESP_OKAY || data !== control_word(setting[0], setting[4:1])) begin
+      report::fail($sformatf("read of CONTROL accepted at edge %0d gave %h with response %0d, expected %h (last write accepted at edge %0d)",
+                             at_edge, data, resp, control_word(setting[0], setting[4:1]), control_last_a));
+    end
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // test cases from the reference model
 
   logic [175:0] load_lines [MAX_LOAD];
@@ -1031,7 +1150,6 @@
   int          shared_next = 0;
   int          shared_end  = 0;
   int          key_swap_percent = 10;
-  bit          lane_blocked      [LANES];
   bit          measure_latency = 1'b0;
   bit          record_results  = 1'b0;
   bit          checks_suspended = 1'b0;
@@ -1094,7 +1212,7 @@
           key_have[lane]      = 1'b1;
         end
       end
-      SOURCE_KEYS: begin
+      SOURCE_KEYS, SOURCE_PULSE: begin
         if (lane_keys[lane].size() != 0) begin
           key_next[lane] = lane_keys[lane].pop_front();
           key_have[lane] = 1'b1;
@@ -1128,6 +1246,8 @@
       end
     end
     expected[lane].push_back(entry);
+    if (key_source[lane] == SOURCE_PULSE) pulse_taken[lane] = edge_count + 1;
+    lane_accepted[lane]++;
     key_sequence[lane]++;
     count_lookups[lane]++;
     accepted_total++;
@@ -1138,7 +1258,8 @@
     bit present;
     if (key_source[lane] == SOURCE_NONE || checks_suspended) key_have[lane] = 1'b0;
     else if (!key_have[lane]) fetch_key(lane);
-    present = key_have[lane] && bench_random::chance(key_valid_percent[lane]);
+    if (key_source[lane] == SOURCE_PULSE) present = key_have[lane] && edge_count + 1 == pulse_edge[lane];
+    else present = key_have[lane] && bench_random::chance(key_valid_percent[lane]);
     key_valid[lane] = present;
     key_addr[lane]  = present ? key_next[lane] : bench_random::random32();
     key_tag[lane]   = present ? 8'(key_sequence[lane]) : 8'(bench_random::random32());
@@ -1262,7 +1383,7 @@
     count_start_edge = edge_count;
     for (int lane = 0; lane < LANES; lane++) begin
       expected[lane].delete();
-      lane_blocked[lane]  = 1'b1;
+      control_strict[lane] = 1'b0;
       result_held[lane]   = 1'b0;
       count_lookups[lane] = 0;
       count_hits[lane]    = 0;
@@ -1282,9 +1403,18 @@
         if (res_valid[lane] !== 1'b0) report::fail($sformatf("res%0d_valid is not low while the core is in reset", lane));
       end
     end
+    // CONTROL setting, one report for each port and write
     for (int lane = 0; lane < LANES; lane++) begin
-      if (lane_blocked[lane] && key_ready[lane] !== 1'b0) begin
-        report::fail($sformatf("key%0d_ready is high while lookups are disabled", lane));
+      if (!port_open(control_applied, lane) && key_ready[lane] !== 1'b0 && control_reported[lane] != control_last_a) begin
+        control_reported[lane] = control_last_a;
+        report::fail($sformatf("key%0d_ready is high for edge %0d, where CONTROL has LOOKUP_ENABLE %0d and LANE_DISABLE %b (last write accepted at edge %0d)",
+                               lane, edge_count + 1, control_applied[0], control_applied[4:1], control_last_a));
+      end
+      if (port_open(control_applied, lane) && control_strict[lane] && !core_reset_acted && key_ready[lane] !== 1'b1 &&
+          control_reported[lane] != control_last_a) begin
+        control_reported[lane] = control_last_a;
+        report::fail($sformatf("key%0d_ready is low for edge %0d, where CONTROL opens the port and nothing holds it (last write accepted at edge %0d)",
+                               lane, edge_count + 1, control_last_a));
       end
     end
     if (axi_reset_acted) begin
@@ -1305,6 +1435,7 @@
   // clocks follow. What is sampled there holds across the next rising edge.
   always @(negedge clk) begin
     if (bench_running) begin
+      control_step();
       monitor_step();
       for (int lane = 0; lane < LANES; lane++) begin
         key_step(lane);
@@ -1430,6 +1561,7 @@
     write_outstanding = 1'b1;
     note_command(address, result.both_edge, 1'b0, '0);
     note_miss_accept(address, data, strobe, result.start_edge, result.both_edge);
+    note_control_accept(address, data, strobe, result.both_edge);
     axi_step();
     s_axi_awvalid = 1'b0;
     s_axi_wvalid  = 1'b0;
@@ -1451,6 +1583,7 @@
           result.resp_edge = edge_count + 1;
           note_command(address, result.resp_edge, 1'b1, result.resp);
           note_miss_response(address, result.resp_edge, result.resp);
+          note_control_response(address, result.resp_edge, result.resp);
           break;
         end
         seen      = 1'b1;
@@ -1532,6 +1665,7 @@
           result.data      = s_axi_rdata;
           result.resp      = s_axi_rresp;
           result.data_edge = edge_count + 1;
+          note_control_read(address, result.address_edge, result.data, result.resp);
           break;
         end
         seen = 1'b1;
@@ -1849,14 +1983,16 @@
   endtask
 
   task automatic do_enable_lookups();
-    for (int lane = 0; lane < LANES; lane++) lane_blocked[lane] = 1'b0;
-    do_write_register(REG_CONTROL, 32'h1);
+    logic [4:0] setting;
+    setting = control_latest();
+    do_write_register(REG_CONTROL, control_word(1'b1, setting[4:1]));
   endtask
 
   task automatic do_disable_lookups();
-    do_write_register(REG_CONTROL, 32'h0);
+    logic [4:0] setting;
+    setting = control_latest();
+    do_write_register(REG_CONTROL, control_word(1'b0, setting[4:1]));
     cycles(6);
-    for (int lane = 0; lane < LANES; lane++) lane_blocked[lane] = 1'b1;
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1901,8 +2037,10 @@
   endtask
 
   task automatic do_clear_counters();
+    logic [4:0] setting;
+    setting = control_latest();
     count_start_edge = edge_count;
-    do_write_register(REG_CONTROL, 32'h3);
+    do_write_register(REG_CONTROL, control_word(setting[0], setting[4:1], 1'b1));
     for (int lane = 0; lane < LANES; lane++) begin
       count_lookups[lane] = 0;
       count_hits[lane]    = 0;
@@ -2134,6 +2272,10 @@
 
     drain();
     check_counters(1'b0, 1'b0, 1'b0);
+
+    // the same workload with ports disabled
+    lane_disable_throughput();
+    check_counters(1'b0, 1'b0, 1'b0);
   endtask
 
   task automatic run_latency();
@@ -2187,6 +2329,14 @@
 
     // known arbitration outcomes, every lane with each neighbour
     for (int n = 0; n < LANES; n++) arbitration_pair(n, (n + 1) % LANES);
+
+    // LANE_DISABLE with every lane on banks of its own
+    edge_limit = edge_count + 30000;
+    clear_counters();
+    lane_disable_edges();
+    lane_disable_with_enable();
+    lane_disable_full_rate();
+    check_counters(1'b0, 1'b0, 1'b1);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2516,6 +2666,10 @@
     check_counters(1'b0, 1'b0, 1'b0);
 
     barrier_waits_on_lane3();
+
+    edge_limit = edge_count + 20000;
+    lane_disable_alone();
+    lane_disable_combinations();
   endtask
 
   task automatic random_ready(input int lane);
@@ -2800,6 +2954,7 @@
     axi_random_timing = 1'b0;
 
     miss_order_sweep();
+    lane_disable_updates();
     drain();
     check_counters(1'b0, 1'b0, 1'b0);
   endtask
@@ -2972,39 +3127,6 @@
     enable_lookups();
   endtask
 
-  // A CONTROL write that sets LOOKUP_ENABLE, at one cycle offset from a core
-  // reset. The monitor is held off while the reset and the write overlap,
-  // and the outcome is then judged from the response: SLVERR leaves lookups
-  // disabled, and OKAY after the reset enables them. An OKAY before the end
-  // of the reset may have been cleared by it.
-  task automatic control_write_across_reset(input int offset);
-    write_result_t result;
-    logic [31:0]   data;
-    drain();
-    checks_suspended = 1'b1;
-    fork
-      pulse_core_reset(4);
-      begin
-        cycles(offset);
-        axi_write(REG_CONTROL, 32'h1, 4'hF, result);
-      end
-    join
-    wait_core_reset_done();
-    flush_core();
-    read_register(REG_CONTROL, data);
-    if (result.dropped || (result.resp !== RESP_OKAY && result.resp !== RESP_SLVERR))
-      report::fail($sformatf("CONTROL write at offset %0d of a core reset: response %0d", offset, result.resp));
-    else if ((result.resp === RESP_SLVERR && data !== 32'h0) ||
-             (result.resp === RESP_OKAY && result.resp_edge > core_reset_last && data !== 32'h1))
-      report::fail($sformatf("CONTROL write at offset %0d of a core reset got response %0d and CONTROL reads %h",
-                             offset, result.resp, data));
-    if (result.resp === RESP_OKAY) sweep_okay++;
-    else sweep_slverr++;
-    for (int lane = 0; lane < LANES; lane++) lane_blocked[lane] = (data !== 32'h1);
-    checks_suspended = 1'b0;
-    if (data !== 32'h1) enable_lookups();
-  endtask
-
   task automatic report_sweep(input string name);
     $display("%s sweep: %0d commits OKAY, %0d SLVERR, %0d dropped, %0d lane agreement checks",
              name, sweep_okay, sweep_slverr, sweep_dropped, sweep_agreed);
@@ -3030,11 +3152,8 @@
     long_core_reset_checks();
     cycles(200);
 
-    // a CONTROL write at every cycle offset of a core reset
-    for (int offset = 0; offset < 16; offset++) control_write_across_reset(offset);
-    $display("CONTROL writes across a core reset: %0d OKAY, %0d SLVERR", sweep_okay, sweep_slverr);
-    sweep_okay   = 0;
-    sweep_slverr = 0;
+    // LANE_DISABLE cleared, and a CONTROL write at every cycle offset of a core reset
+    lane_disable_core_reset_checks();
     traffic_all(85, 90);
     cycles(200);
 
@@ -3144,6 +3263,7 @@
     report_sweep("AXI reset");
 
     miss_axi_reset_checks();
+    lane_disable_axi_reset_checks();
     drain();
     check_counters(1'b0, 1'b0, 1'b0);
   endtask
@@ -3292,11 +3412,12 @@
     check_register(REG_CONTROL, 32'h0);
     write_register(REG_CONTROL, 32'h1, 4'h0);
     check_register(REG_CONTROL, 32'h0);
-    for (int lane = 0; lane < LANES; lane++) lane_blocked[lane] = 1'b0;
     write_register(REG_CONTROL, 32'hFFFF_FFFD);
-    check_register(REG_CONTROL, 32'h1);
+    check_register(REG_CONTROL, 32'hF1);
     check_register(REG_STATUS, 32'h4);
     write_register(REG_CONTROL, 32'h0, 4'hE);
+    check_register(REG_CONTROL, 32'hF1);
+    write_register(REG_CONTROL, 32'h1);
     check_register(REG_CONTROL, 32'h1);
     disable_lookups();
     check_register(REG_CONTROL, 32'h0);
@@ -3441,6 +3562,8 @@
     core_reset_in_traffic(4);
     drain();
     check_counters(1'b0, 1'b0, 1'b0);
+
+    lane_disable_register_checks();
   endtask
 
   // Reset ports in scan mode with shift off. Each domain must be in reset at
@@ -3949,6 +4072,682 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // LANE_DISABLE checks
+
+  task automatic write_control(input bit enable, input logic [3:0] mask);
+    write_register(REG_CONTROL, control_word(enable, mask));
+  endtask
+
+  // Each lane gets keys of its own two banks and a share of the misses, so
+  // no lane waits for another and every open port takes a key each cycle.
+  function automatic void own_bank_lists(input int count);
+    logic [31:0] bank_keys [LANES][$];
+    logic [31:0] misses [$];
+    lookup_t     result;
+    for (int i = 0; i < key_total; i++) begin
+      result = lpm_tables::lookup_key(list_key[i], '0);
+      if (result.hit) bank_keys[int'(result.bank) / 2].push_back(list_key[i]);
+      else misses.push_back(list_key[i]);
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_keys[lane].delete();
+      if (bank_keys[lane].size() == 0) begin
+        report::fail($sformatf("case has no hit on banks %0d and %0d", 2 * lane, 2 * lane + 1));
+        continue;
+      end
+      for (int k = 0; k < count; k++) begin
+        if (misses.size() != 0 && k % 4 == 3) lane_keys[lane].push_back(misses[(k / 4 + 5 * lane) % misses.size()]);
+        else lane_keys[lane].push_back(bank_keys[lane][(k + 3 * lane) % bank_keys[lane].size()]);
+      end
+    end
+  endfunction
+
+  task automatic strict_traffic(input int count);
+    own_bank_lists(count);
+    for (int lane = 0; lane < LANES; lane++) begin
+      set_source(lane, SOURCE_KEYS, 100);
+      set_ready(lane, READY_HIGH);
+      control_strict[lane] = 1'b1;
+    end
+  endtask
+
+  task automatic strict_end();
+    for (int lane = 0; lane < LANES; lane++) control_strict[lane] = 1'b0;
+    drain();
+  endtask
+
+  function automatic void shuffle(ref int values [$]);
+    int pick;
+    int held;
+    for (int i = values.size() - 1; i > 0; i--) begin
+      pick         = bench_random::random_range(0, i);
+      held         = values[i];
+      values[i]    = values[pick];
+      values[pick] = held;
+    end
+  endfunction
+
+  // A key offered on one port at a single edge, A-3 to A+8 around the
+  // CONTROL write that disables or re-enables that port. The write is
+  // offered at a known axi_clk edge of an idle port, so A is known ahead,
+  // and the offset is then taken from the A that the write really had.
+  localparam int EDGE_FIRST = -3;
+  localparam int EDGE_LAST  = 8;
+  localparam int EDGE_SPAN  = EDGE_LAST - EDGE_FIRST + 1;
+
+  task automatic lane_disable_edges();
+    write_result_t result;
+    logic [3:0]    old_mask;
+    logic [3:0]    new_mask;
+    int            lane;
+    int            offset;
+    bit            disabling;
+    bit            taken;
+    bit            expect_taken;
+    int            hits [LANES][2][EDGE_SPAN];
+    int            taken_count;
+    int            at_response;
+
+    for (int l = 0; l < LANES; l++) begin
+      for (int d = 0; d < 2; d++) begin
+        for (int i = 0; i < EDGE_SPAN; i++) hits[l][d][i] = 0;
+      end
+    end
+    taken_count = 0;
+    at_response = 0;
+    strict_traffic(3000);
+
+    for (int trial = 0; trial < 2 * LANES * EDGE_SPAN; trial++) begin
+      lane      = trial % LANES;
+      disabling = (trial / LANES) % 2;
+      offset    = EDGE_FIRST + trial / (2 * LANES);
+      old_mask       = 4'(bench_random::random32());
+      new_mask       = 4'(bench_random::random32());
+      old_mask[lane] = !disabling;
+      new_mask[lane] = disabling;
+      for (int l = 0; l < LANES; l++) set_source(l, (l == lane) ? SOURCE_PULSE : SOURCE_KEYS, 100);
+      pulse_edge[lane]  = NEVER;
+      pulse_taken[lane] = NEVER;
+      write_control(1'b1, old_mask);
+      cycles(4);
+
+      // axi_step returns just before an axi_clk edge E. The write offered
+      // two axi_clk periods later is accepted at E+6, the first axi_clk edge
+      // that its channel reaches, since the port is idle.
+      axi_step();
+      pulse_edge[lane] = edge_count + 7 + offset;
+      cycles(4);
+      axi_write(REG_CONTROL, control_word(1'b1, new_mask), 4'hF, result);
+      while (edge_count < pulse_edge[lane] + 2) @(negedge clk);
+
+      if (result.dropped || result.resp !== RESP_OKAY) begin
+        report::fail($sformatf("CONTROL write of LANE_DISABLE %b refused or dropped", new_mask));
+        continue;
+      end
+      offset = int'(pulse_edge[lane] - result.both_edge);
+      if (offset >= EDGE_FIRST && offset <= EDGE_LAST) hits[lane][disabling][offset - EDGE_FIRST]++;
+      if (pulse_edge[lane] == result.resp_edge) at_response++;
+      taken        = (pulse_taken[lane] == pulse_edge[lane]);
+      expect_taken = (offset <= 3) ? !old_mask[lane] : !new_mask[lane];
+      taken_count += taken;
+      if (taken != expect_taken)
+        report::fail($sformatf("port %0d %s at edge A%0s%0d (A %0d, B %0d): the key was %s, LANE_DISABLE goes from %b to %b",
+                               lane, disabling ? "disabled" : "re-enabled", (offset < 0) ? "" : "+", offset,
+                               result.both_edge, result.resp_edge, taken ? "taken" : "not taken", old_mask, new_mask));
+    end
+
+    for (int l = 0; l < LANES; l++) begin
+      for (int d = 0; d < 2; d++) begin
+        for (int i = 0; i < EDGE_SPAN; i++) begin
+          if (hits[l][d][i] == 0)
+            report::fail($sformatf("LANE_DISABLE edges: no key offered on port %0d at A%0s%0d of a %s", l,
+                                   (i + EDGE_FIRST < 0) ? "" : "+", i + EDGE_FIRST, d ? "disable" : "re-enable"));
+        end
+      end
+    end
+    write_control(1'b1, 4'b0000);
+    strict_end();
+    $display("LANE_DISABLE edges: %0d single keys from A%0d to A+%0d on every port, %0d taken, %0d offered at B",
+             2 * LANES * EDGE_SPAN, EDGE_FIRST, EDGE_LAST, taken_count, at_response);
+  endtask
+
+  // Every value of LOOKUP_ENABLE and LANE_DISABLE in one write, each value
+  // twice and from random settings, with keys on all four ports. The
+  // monitor holds every port to the setting edge by edge; here the ports
+  // are counted over a window and the register is read back.
+  task automatic lane_disable_with_enable();
+    write_result_t result;
+    int            order [$];
+    logic [4:0]    setting;
+    longint        start [LANES];
+    longint        taken;
+    int            window;
+
+    window = 16;
+    strict_traffic(6000);
+    for (int round = 0; round < 2; round++) begin
+      order.delete();
+      for (int value = 0; value < 32; value++) order.push_back(value);
+      shuffle(order);
+      foreach (order[i]) begin
+        setting = 5'(order[i]);
+        axi_write(REG_CONTROL, control_word(setting[0], setting[4:1]), 4'hF, result);
+        if (result.dropped || result.resp !== RESP_OKAY) report::fail("CONTROL write refused or dropped");
+        while (edge_count < result.both_edge + 6) @(negedge clk);
+        for (int lane = 0; lane < LANES; lane++) start[lane] = lane_accepted[lane];
+        cycles(window);
+        for (int lane = 0; lane < LANES; lane++) begin
+          taken = lane_accepted[lane] - start[lane];
+          if (port_open(setting, lane) ? (taken < window - 1) : (taken != 0))
+            report::fail($sformatf("LOOKUP_ENABLE %0d and LANE_DISABLE %b: port %0d took %0d keys in %0d cycles",
+                                   setting[0], setting[4:1], lane, taken, window));
+        end
+        check_register(REG_CONTROL, control_word(setting[0], setting[4:1]));
+      end
+    end
+    write_control(1'b1, 4'b0000);
+    strict_end();
+    $display("LANE_DISABLE with LOOKUP_ENABLE: all 32 values written twice with keys on every port");
+  endtask
+
+  // Open ports take one key every cycle whatever the others do.
+  task automatic lane_disable_full_rate();
+    logic [3:0] mask;
+    longint start [LANES];
+    longint taken;
+    int     window;
+    real    lowest;
+
+    window = 200;
+    lowest = 1.0;
+    strict_traffic(16 * 280);
+    for (int setting = 0; setting < 16; setting++) begin
+      mask = 4'(setting);
+      write_control(1'b1, mask);
+      cycles(20);
+      for (int lane = 0; lane < LANES; lane++) start[lane] = lane_accepted[lane];
+      cycles(window);
+      for (int lane = 0; lane < LANES; lane++) begin
+        taken = lane_accepted[lane] - start[lane];
+        if (mask[lane] ? (taken != 0) : (taken < window - 1))
+          report::fail($sformatf("LANE_DISABLE %b: port %0d took %0d keys in %0d cycles on banks of its own", mask, lane, taken, window));
+        if (!mask[lane] && real'(taken) / real'(window) < lowest) lowest = real'(taken) / real'(window);
+      end
+    end
+    write_control(1'b1, 4'b0000);
+    strict_end();
+    $display("LANE_DISABLE full rate: every open port of all 16 settings took at least %0.3f keys per cycle", lowest);
+  endtask
+
+  // Each port disabled alone in the middle of the directed case on all four
+  // lanes. The keys it took before must all give their results, in order
+  // and right, while the port stays closed, even with its results held now
+  // and then, and the other ports keep going.
+  task automatic lane_disable_alone();
+    write_result_t result;
+    int            in_flight;
+    int            waited;
+    longint        others;
+    longint        start;
+
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int l = 0; l < LANES; l++) begin
+        lane_keys[l].delete();
+        for (int i = 0; i < key_total; i++) lane_keys[l].push_back(list_key[(i * 7 + l * 101) % key_total]);
+        set_source(l, SOURCE_KEYS, 100);
+        if (l == lane) set_ready(l, READY_BURSTS, 4, 12, 1, 6);
+        else set_ready(l, READY_HIGH);
+      end
+      cycles(150);
+
+      axi_write(REG_CONTROL, control_word(1'b1, 4'(1 << lane)), 4'hF, result);
+      if (result.dropped || result.resp !== RESP_OKAY) report::fail("CONTROL write refused or dropped");
+      while (edge_count < result.both_edge + 4) @(negedge clk);
+      in_flight = expected[lane].size();
+      start     = lane_accepted[lane];
+      others    = lane_accepted[0] + lane_accepted[1] + lane_accepted[2] + lane_accepted[3] - start;
+      if (in_flight == 0) report::fail($sformatf("port %0d had no key in flight when it was disabled", lane));
+
+      waited = 0;
+      while (expected[lane].size() != 0 && waited < 500) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (expected[lane].size() != 0)
+        report::fail($sformatf("lane %0d: %0d keys still without a result %0d cycles after the disable, which found %0d in flight",
+                               lane, expected[lane].size(), waited, in_flight));
+      cycles(40);
+      if (lane_accepted[lane] != start) report::fail($sformatf("port %0d took keys while disabled", lane));
+      if (lane_accepted[0] + lane_accepted[1] + lane_accepted[2] + lane_accepted[3] - lane_accepted[lane] - others < 3 * (waited + 40) / 2)
+        report::fail($sformatf("the other ports took %0d keys in %0d cycles while port %0d was disabled",
+                               lane_accepted[0] + lane_accepted[1] + lane_accepted[2] + lane_accepted[3] - lane_accepted[lane] - others,
+                               waited + 40, lane));
+      $display("port %0d disabled with %0d keys in flight, all given in %0d cycles", lane, in_flight, waited);
+      write_control(1'b1, 4'b0000);
+      cycles(30);
+    end
+    drain();
+  endtask
+
+  // All 16 values of LANE_DISABLE, each reached twice from another value,
+  // with keys on all four ports.
+  task automatic lane_disable_combinations();
+    logic [3:0] mask;
+    int     order [$];
+    longint start [LANES];
+    longint taken;
+    int     window;
+
+    window = 24;
+    clear_counters();
+    strict_traffic(4000);
+    for (int round = 0; round < 2; round++) begin
+      order.delete();
+      for (int mask = 0; mask < 16; mask++) order.push_back(mask);
+      shuffle(order);
+      foreach (order[i]) begin
+        mask = 4'(order[i]);
+        write_control(1'b1, mask);
+        cycles(2);
+        for (int lane = 0; lane < LANES; lane++) start[lane] = lane_accepted[lane];
+        cycles(window);
+        for (int lane = 0; lane < LANES; lane++) begin
+          taken = lane_accepted[lane] - start[lane];
+          if (mask[lane] ? (taken != 0) : (taken < window - 1))
+            report::fail($sformatf("LANE_DISABLE %b: port %0d took %0d keys in %0d cycles", mask, lane, taken, window));
+        end
+      end
+    end
+    write_control(1'b1, 4'b0000);
+    strict_end();
+    check_counters(1'b0, 1'b0, 1'b1);
+    $display("LANE_DISABLE: all 16 values reached twice with keys on every port");
+  endtask
+
+  // Write tokens enter disabled lanes, so commits and a clear finish with
+  // lanes closed, and results follow the update order on every lane.
+  task automatic lane_disable_updates();
+    logic [31:0] data;
+    logic [3:0]  mask;
+    bit          enable;
+    change_t     change;
+
+    traffic_all(90, 90);
+    cycles(100);
+    for (int i = 0; i < 18; i++) begin
+      mask   = (i % 6 == 5) ? 4'b1111 : 4'(bench_random::random32());
+      enable = (i % 7 != 6);
+      write_control(enable, mask);
+      cycles(bench_random::random_range(0, 30));
+      change = lpm_tables::random_word_change(i % 6);
+      update_table(change);
+      read_register(REG_STATUS, data);
+      if (data[2] !== enable) report::fail($sformatf("STATUS reads %h with LOOKUP_ENABLE written as %0d", data, enable));
+      cycles(bench_random::random_range(0, 30));
+    end
+
+    // a clear and the reload with every lane closed, then all open
+    write_control(1'b1, 4'b1111);
+    update_table(lpm_tables::clear_change());
+    write_control(1'b0, 4'(bench_random::random32()));
+    reload_top_down();
+    write_control(1'b1, 4'b0000);
+    traffic_all(90, 90);
+    cycles(400);
+    drain();
+    $display("LANE_DISABLE with updates: 18 commits and a clear finished with lanes disabled");
+  endtask
+
+  // A CONTROL write with a random LANE_DISABLE at one cycle offset from a
+  // core reset, with keys offered on every port. A reset that acts at A+2
+  // refuses the write, one that acts at A+3 or later clears what it wrote,
+  // and one that ended by A+1 lets it act.
+  int control_outcomes [4];
+
+  task automatic control_write_across_reset(input int offset, input int length);
+    write_result_t result;
+    logic [31:0]   data;
+    logic [3:0]    mask;
+    logic [31:0]   expected_value;
+    longint        accepted;
+    longint        start [LANES];
+    int            outcome;
+
+    mask = 4'(bench_random::random32());
+    traffic_all(90, 100);
+    axi_step();
+    fork
+      begin
+        cycles(6);
+        axi_write(REG_CONTROL, control_word(1'b1, mask), 4'hF, result);
+      end
+      begin
+        cycles(offset);
+        pulse_core_reset(length);
+      end
+    join
+    wait_core_reset_done();
+    cycles(4);
+
+    accepted = result.both_edge;
+    if (result.dropped) begin
+      report::fail($sformatf("a core reset at offset %0d dropped a CONTROL write", offset));
+      outcome = 3;
+    end else if (core_reset_first <= accepted + 1 && accepted + 1 <= core_reset_last) begin
+      outcome = 0;
+    end else if (core_reset_last >= accepted + 2) begin
+      outcome = 1;
+    end else begin
+      outcome = 2;
+    end
+    control_outcomes[outcome]++;
+    expected_value = (outcome == 2) ? control_word(1'b1, mask) : 32'h0;
+    if (outcome != 3 && result.resp !== ((outcome == 0) ? RESP_SLVERR : RESP_OKAY))
+      report::fail($sformatf("CONTROL write accepted at edge %0d with a core reset acting from edge %0d to %0d: response %0d",
+                             accepted, core_reset_first + 1, core_reset_last + 1, result.resp));
+    read_register(REG_CONTROL, data);
+    if (data !== expected_value)
+      report::fail($sformatf("CONTROL write of %h accepted at edge %0d with a core reset acting from edge %0d to %0d: reads %h, expected %h",
+                             control_word(1'b1, mask), accepted, core_reset_first + 1, core_reset_last + 1, data, expected_value));
+
+    // the ports as the read says
+    for (int lane = 0; lane < LANES; lane++) start[lane] = lane_accepted[lane];
+    cycles(60);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (data[0] && !data[4 + lane] && lane_accepted[lane] == start[lane])
+        report::fail($sformatf("port %0d took no key in 60 cycles after a CONTROL write across a core reset left it open", lane));
+    end
+    write_control(1'b1, 4'b0000);
+    cycles(20);
+  endtask
+
+  // Reads of CONTROL back to back while a core reset starts: those accepted
+  // up to the first edge at which the reset acts return the field, later
+  // ones zero.
+  int control_read_at_reset    = 0;
+  int control_read_after_reset = 0;
+
+  task automatic lane_disable_read_across_core_reset(input int delay);
+    read_result_t result;
+    logic [3:0]   mask;
+    int           reads_before;
+    int           reads_after;
+    longint       first_edge;
+
+    mask = 4'(bench_random::random_range(1, 15));
+    write_control(1'b1, mask);
+    traffic_all(90, 100);
+    cycles(20);
+    reads_before = 0;
+    reads_after  = 0;
+    first_edge = NEVER;
+    fork
+      begin
+        cycles(delay);
+        @(negedge clk);
+        rst_n = 1'b0;
+        while (!core_reset_acted) @(negedge clk);
+        first_edge = core_reset_first;
+        cycles(4);
+        rst_n = 1'b1;
+      end
+      for (int i = 0; i < 12; i++) begin
+        axi_read(REG_CONTROL, result);
+        if (result.dropped || result.resp !== RESP_OKAY) report::fail("CONTROL read across a core reset refused or dropped");
+        else if (first_edge == NEVER || result.address_edge <= first_edge + 1) begin
+          if (result.data[7:4] !== mask) report::fail($sformatf("CONTROL read at edge %0d, up to the first edge %0d of a core reset, gave %h", result.address_edge, first_edge + 1, result.data));
+          reads_before++;
+          if (result.address_edge == first_edge + 1) control_read_at_reset++;
+        end else begin
+          if (result.data[7:4] !== 4'h0) report::fail($sformatf("CONTROL read at edge %0d, after the first edge %0d of a core reset, gave %h", result.address_edge, first_edge + 1, result.data));
+          reads_after++;
+          if (result.address_edge == first_edge + 2 || result.address_edge == first_edge + 3) control_read_after_reset++;
+        end
+      end
+    join
+    wait_core_reset_done();
+    check_register(REG_CONTROL, 32'h0);
+    if (reads_before == 0 || reads_after == 0) report::fail($sformatf("CONTROL reads across a core reset: %0d before and %0d after its first edge", reads_before, reads_after));
+    enable_lookups();
+    check_register(REG_CONTROL, 32'h1);
+    cycles(50);
+  endtask
+
+  task automatic lane_disable_core_reset_checks();
+    // set, then cleared by a core reset in traffic
+    write_control(1'b1, 4'b1010);
+    traffic_all(90, 95);
+    cycles(200);
+    core_reset_in_traffic(4);
+    check_register(REG_CONTROL, 32'h1);
+    cycles(100);
+    for (int delay = 0; delay < 8; delay++) lane_disable_read_across_core_reset(delay);
+    $display("CONTROL reads across a core reset: %0d at its first edge, %0d one or two edges after it",
+             control_read_at_reset, control_read_after_reset);
+    if (control_read_at_reset == 0 || control_read_after_reset == 0)
+      report::fail("CONTROL reads across a core reset missed its first edge or the edges just after it");
+
+    for (int i = 0; i < 4; i++) control_outcomes[i] = 0;
+    for (int offset = 0; offset < 20; offset++) control_write_across_reset(offset, 4);
+    for (int offset = 0; offset < 24; offset += 2) control_write_across_reset(offset, 12);
+    $display("CONTROL writes across a core reset: %0d refused at A+2, %0d cleared after A+2, %0d took effect",
+             control_outcomes[0], control_outcomes[1], control_outcomes[2]);
+    for (int i = 0; i < 3; i++) begin
+      if (control_outcomes[i] == 0) report::fail($sformatf("CONTROL writes across a core reset never had outcome %0d", i));
+    end
+  endtask
+
+  // An AXI reset leaves LANE_DISABLE, and the ports go on as they were.
+  task automatic lane_disable_axi_reset_keeps();
+    read_result_t result;
+    logic [3:0]   mask;
+    mask = 4'(bench_random::random_range(1, 14));
+    write_control(1'b1, mask);
+    traffic_all(90, 95);
+    cycles(100);
+    pulse_axi_reset(4);
+    wait_axi_reset_done();
+    axi_read(REG_CONTROL, result);
+    if (result.dropped || result.resp !== RESP_OKAY || result.data !== control_word(1'b1, mask))
+      report::fail($sformatf("first read of CONTROL after an AXI reset: %h with response %0d, expected %h",
+                             result.data, result.resp, control_word(1'b1, mask)));
+    cycles(100);
+  endtask
+
+  // A CONTROL write at one cycle offset from an AXI reset. Not accepted, or
+  // cut at A+2, it has no effect; with the reset first acting at A+4 or
+  // later it takes effect whether or not its response comes.
+  task automatic control_write_across_axi_reset(input int offset);
+    write_result_t result;
+    logic [31:0]   data;
+    logic [3:0]    old_mask;
+    logic [3:0]    mask;
+    logic [31:0]   expected_value;
+    int            outcome;
+
+    old_mask = 4'(bench_random::random32());
+    write_control(1'b1, old_mask);
+    mask = ~old_mask;
+    axi_step();
+    fork
+      begin
+        cycles(6);
+        axi_write(REG_CONTROL, control_word(1'b1, mask), 4'hF, result);
+      end
+      begin
+        cycles(offset);
+        pulse_axi_reset(4);
+      end
+    join
+    wait_axi_reset_done();
+
+    if (result.both_edge == NEVER) outcome = 0;
+    else if (axi_reset_first <= result.both_edge && result.both_edge <= axi_reset_last) outcome = 1;
+    else if (result.dropped) outcome = 2;
+    else outcome = 3;
+    control_outcomes[outcome]++;
+    if (outcome == 1 && !result.dropped)
+      report::fail($sformatf("CONTROL write accepted at edge %0d got a response across an AXI reset acting from edge %0d", result.both_edge, axi_reset_first + 2));
+    if (outcome == 3 && result.resp !== RESP_OKAY) report::fail($sformatf("CONTROL write before an AXI reset: response %0d", result.resp));
+    expected_value = control_word(1'b1, (outcome <= 1) ? old_mask : mask);
+    read_register(REG_CONTROL, data);
+    if (data !== expected_value)
+      report::fail($sformatf("CONTROL write of %h over %h (A edge %0d, dropped %0d) with an AXI reset acting from edge %0d: reads %h",
+                             control_word(1'b1, mask), control_word(1'b1, old_mask), result.both_edge, result.dropped,
+                             axi_reset_first + 2, data));
+    cycles(30);
+  endtask
+
+  task automatic lane_disable_axi_reset_checks();
+    lane_disable_axi_reset_keeps();
+    for (int i = 0; i < 4; i++) control_outcomes[i] = 0;
+    traffic_all(90, 95);
+    for (int offset = 0; offset < 20; offset++) control_write_across_axi_reset(offset);
+    $display("CONTROL writes across an AXI reset: %0d not accepted, %0d cut at A+2, %0d took effect without a response, %0d answered",
+             control_outcomes[0], control_outcomes[1], control_outcomes[2], control_outcomes[3]);
+    for (int i = 0; i < 4; i++) begin
+      if (control_outcomes[i] == 0) report::fail($sformatf("CONTROL writes across an AXI reset never had outcome %0d", i));
+    end
+    write_control(1'b1, 4'b0000);
+  endtask
+
+  // Reads accepted from A-4 to A+6 around a CONTROL write: up to A+2 they
+  // return the value before it, from A+4 on the value written.
+  task automatic control_read_offsets();
+    write_result_t write_result;
+    read_result_t  read_result;
+    logic [4:0]    old_setting;
+    logic [4:0]    new_setting;
+    int            hits [6];
+
+    for (int i = 0; i < 6; i++) hits[i] = 0;
+    for (int trial = 0; trial < 24; trial++) begin
+      old_setting = 5'(bench_random::random32());
+      new_setting = ~old_setting;
+      write_control(old_setting[0], old_setting[4:1]);
+      cycles(4);
+      axi_step();
+      fork
+        begin
+          cycles(6);
+          axi_write(REG_CONTROL, control_word(new_setting[0], new_setting[4:1]), 4'hF, write_result);
+        end
+        begin
+          cycles(2 * (trial % 6) + 2);
+          axi_read(REG_CONTROL, read_result);
+        end
+      join
+      if (write_result.dropped || read_result.dropped) begin
+        report::fail("CONTROL write or read dropped");
+        continue;
+      end
+      if (read_result.address_edge - write_result.both_edge == 2 * (trial % 6) - 4) hits[trial % 6]++;
+      if (read_result.data !== control_word((read_result.address_edge <= write_result.both_edge + 2) ? old_setting[0] : new_setting[0],
+                                            (read_result.address_edge <= write_result.both_edge + 2) ? old_setting[4:1] : new_setting[4:1]))
+        report::fail($sformatf("CONTROL read at A%0s%0d gave %h; written %h over %h",
+                               (read_result.address_edge < write_result.both_edge) ? "" : "+",
+                               read_result.address_edge - write_result.both_edge, read_result.data,
+                               control_word(new_setting[0], new_setting[4:1]), control_word(old_setting[0], old_setting[4:1])));
+    end
+    for (int i = 0; i < 6; i++) begin
+      if (hits[i] == 0) report::fail($sformatf("no CONTROL read accepted at A%0s%0d", (i < 2) ? "" : "+", 2 * i - 4));
+    end
+  endtask
+
+  // Both fields through the register: every value, the unlisted bits,
+  // COUNTER_CLEAR beside them, the strobes, and reads at the edge of a write.
+  task automatic lane_disable_register_checks();
+    logic [31:0] value;
+    logic [31:0] held;
+    logic [3:0]  strobe;
+
+    for (int setting = 0; setting < 32; setting++) begin
+      write_register(REG_CONTROL, control_word(setting[0], 4'(setting >> 1)));
+      check_register(REG_CONTROL, control_word(setting[0], 4'(setting >> 1)));
+    end
+    write_register(REG_CONTROL, 32'hFFFF_FF0D);
+    check_register(REG_CONTROL, 32'h0000_0001);
+    write_register(REG_CONTROL, 32'h0000_00FC);
+    check_register(REG_CONTROL, 32'h0000_00F0);
+    write_register(REG_CONTROL, 32'h5A5A_5A5C);
+    check_register(REG_CONTROL, 32'h0000_0050);
+
+    // COUNTER_CLEAR writes both fields as well
+    write_register(REG_CONTROL, control_word(1'b1, 4'b1001, 1'b1));
+    for (int lane = 0; lane < LANES; lane++) begin
+      count_lookups[lane] = 0;
+      count_hits[lane]    = 0;
+      count_misses[lane]  = 0;
+    end
+    count_start_edge = edge_count;
+    check_register(REG_CONTROL, control_word(1'b1, 4'b1001));
+
+    // s_axi_wstrb[0] low leaves both fields, the other strobes are ignored
+    held = control_word(1'b1, 4'b0110);
+    write_register(REG_CONTROL, held);
+    for (int i = 0; i < 16; i++) begin
+      strobe = 4'(i);
+      value  = control_word(!held[0], ~held[7:4]) | {bench_random::random32() & 32'hFFFF_FF0C};
+      write_register(REG_CONTROL, value & 32'hFFFF_FFFD, strobe);
+      if (strobe[0]) held = {24'd0, value[7:4], 3'd0, value[0]};
+      check_register(REG_CONTROL, held);
+    end
+
+    read_during_write(REG_CONTROL, control_word(1'b0, 4'b1100));
+    read_during_write(REG_CONTROL, control_word(1'b1, 4'b0011));
+    control_read_offsets();
+    write_control(1'b0, 4'b0000);
+    check_register(REG_CONTROL, 32'h0);
+  endtask
+
+  // The random-route workload on the ports left open: each must take at
+  // least its quarter of the 3.5 keys a cycle that the block gives.
+  task automatic lane_disable_throughput();
+    logic [3:0] mask;
+    longint start [LANES];
+    longint taken;
+    int     window;
+    int     open_ports;
+    real    rate;
+    real    lowest;
+
+    window = 256;
+    lowest = 1.0;
+    for (int setting = 1; setting < 15; setting++) begin
+      mask = 4'(setting);
+      if (shared_end - shared_next < 4 * (window + 64)) shared_next = 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        set_source(lane, SOURCE_SHARED, 100);
+        set_ready(lane, READY_HIGH);
+      end
+      write_control(1'b1, mask);
+      cycles(64);
+      for (int lane = 0; lane < LANES; lane++) start[lane] = lane_accepted[lane];
+      cycles(window);
+      open_ports = 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        taken = lane_accepted[lane] - start[lane];
+        if (mask[lane]) begin
+          if (taken != 0) report::fail($sformatf("LANE_DISABLE %b: disabled port %0d took %0d keys", mask, lane, taken));
+          continue;
+        end
+        open_ports++;
+        rate = real'(taken) / real'(window);
+        if (rate < lowest) lowest = rate;
+        if (rate < 3.5 / 4.0)
+          report::fail($sformatf("LANE_DISABLE %b: port %0d took %0.3f keys per cycle on the workload, at least %0.3f required",
+                                 mask, lane, rate, 3.5 / 4.0));
+      end
+      $display("LANE_DISABLE %b: %0d open ports, %0d keys in %0d cycles", mask, open_ports,
+               lane_accepted[0] + lane_accepted[1] + lane_accepted[2] + lane_accepted[3]
+               - start[0] - start[1] - start[2] - start[3], window);
+    end
+    write_control(1'b1, 4'b0000);
+    drain();
+    $display("FIGURE enabled_port_lookups_per_cycle %0.3f", lowest);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // main
 
   task automatic finish_run();
@@ -3988,7 +4787,11 @@
       key_next[lane]          = '0;
       key_next_list[lane]     = -1;
       key_sequence[lane]      = 0;
-      lane_blocked[lane]      = 1'b1;
+      control_strict[lane]    = 1'b0;
+      control_reported[lane]  = -1;
+      lane_accepted[lane]     = 0;
+      pulse_edge[lane]        = NEVER;
+      pulse_taken[lane]       = NEVER;
       ready_mode[lane]        = READY_HIGH;
       ready_param[lane]       = '{100, 1, 1, 1};
       ready_run[lane]         = 0;
