diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -47,13 +47,13 @@
     return sorted(keys)
 
 
-def compare(image, route_set, keys, label, outcomes):
+def compare(image, route_set, keys, label, outcomes, miss_nexthop):
     failures = []
     for key in keys:
-        result = image.lookup(key)
+        result = image.lookup(key, miss_nexthop)
         outcomes[result.level, result.hit] = outcomes.get((result.level, result.hit), 0) + 1
         route = route_set.longest_match(key)
-        want = (route is not None, route.nexthop if route else 0)
+        want = (route is not None, route.nexthop if route else miss_nexthop)
         got = (result.hit, result.nexthop)
         if got != want or (result.hit and result.bank != result.leaf % 8):
             failures.append(f"{label}: {model.format_address(key)} expected "
@@ -64,6 +64,10 @@
 
 def check_random(sets, seed):
     rng = random.Random(seed)
+    # Miss values come from their own generator, so that the route sets stay
+    # those of release 1.0.
+    miss_rng = random.Random(seed + 1000)
+    miss_sets = 0
     failures = []
     keys_checked = 0
     wraps = [0, 0]
@@ -86,10 +90,13 @@
         image = model.TableImage.from_load_lines(built.load_lines())
         keys = probe_keys(rng, routes, 300)
         keys_checked += len(keys)
-        failures += compare(image, route_set, keys, f"set {number}", outcomes)
+        miss_nexthop = miss_rng.choice((0, miss_rng.randrange(1, 1 << 16)))
+        miss_sets += miss_nexthop != 0
+        failures += compare(image, route_set, keys, f"set {number}, miss next hop 0x{miss_nexthop:04x}",
+                            outcomes, miss_nexthop)
     print(f"random sets: {sets - over} built, {over} over capacity, {keys_checked} keys, "
           f"{wraps[0]} child ranges and {wraps[1]} leaf ranges wrapped, "
-          f"{len(failures)} mismatches")
+          f"{len(failures)} mismatches, {miss_sets} sets with a nonzero miss next hop")
     for level in range(model.LEVELS + 1):
         where = "dpt" if level == 0 else f"level {level}"
         hits = outcomes.get((level, True), 0)
@@ -101,6 +108,8 @@
         failures.append(f"random sets: {over} of {sets} over capacity, too few checked")
     if not wraps[0] or not wraps[1]:
         failures.append("random sets: no wrapped child or leaf range was exercised")
+    if miss_sets in (0, sets - over):
+        failures.append("random sets: miss next hop was not both zero and nonzero")
     return failures
 
 
diff -ruN a/model/lpm_model.py b/model/lpm_model.py
--- a/model/lpm_model.py
+++ b/model/lpm_model.py
@@ -211,7 +211,8 @@
 
     # lookup
 
-    def lookup(self, key):
+    def lookup(self, key, miss_nexthop=0):
+        """A miss carries miss_nexthop, the value of MISS_NEXT_HOP."""
         top = key >> 20
         entry = self.dpt_entry(top)
         kind = entry >> 14
@@ -219,11 +220,11 @@
         if kind == ENTRY_LEAF:
             return self._hit(entry & (LEAVES - 1), 0, trace)
         if kind != ENTRY_NODE:
-            return Result(False, 0, None, 0, 0, trace)
+            return Result(False, miss_nexthop, None, 0, 0, trace)
 
-        return self.walk(1, entry & (NODES_PER_LEVEL - 1), key, trace)
+        return self.walk(1, entry & (NODES_PER_LEVEL - 1), key, trace, miss_nexthop)
 
-    def walk(self, first_level, node, key, trace=None):
+    def walk(self, first_level, node, key, trace=None, miss_nexthop=0):
         """The lookup from a node of the given level down."""
         trace = [] if trace is None else trace
         for level in range(first_level, LEVELS + 1):
@@ -238,7 +239,7 @@
             if (fields["leaf_bitmap"] >> position) & 1:
                 rank = popcount(fields["leaf_bitmap"] & mask)
                 return self._hit((fields["leaf_base"] + rank - 1) % LEAVES, level, trace)
-            return Result(False, 0, None, 0, level, trace)
+            return Result(False, miss_nexthop, None, 0, level, trace)
         raise AssertionError("level 4 never descends")
 
     def _hit(self, leaf, level, trace):
@@ -411,6 +412,8 @@
         return (f"{format_address(key)} hit next hop 0x{result.nexthop:04x} "
                 f"leaf {result.leaf} bank {result.bank} at {where}")
     where = "dpt" if result.level == 0 else f"level {result.level}"
+    if result.nexthop:
+        return f"{format_address(key)} miss next hop 0x{result.nexthop:04x} at {where}"
     return f"{format_address(key)} miss at {where}"
 
 
@@ -418,7 +421,7 @@
     image = TableImage.from_load_file(arguments.load)
     for text in arguments.keys:
         key = parse_address(text)
-        result = image.lookup(key)
+        result = image.lookup(key, arguments.miss_next_hop)
         print(describe(key, result))
         if arguments.trace:
             for step in result.trace:
@@ -448,6 +451,8 @@
     lookup = commands.add_parser("lookup", help="look keys up in a load image")
     lookup.add_argument("--load", required=True, help="table image as staged updates (.load.hex)")
     lookup.add_argument("--trace", action="store_true", help="print every table read")
+    lookup.add_argument("--miss-next-hop", type=lambda text: int(text, 0), default=0,
+                        help="value of MISS_NEXT_HOP that a miss carries (default 0)")
     lookup.add_argument("keys", nargs="+", help="dotted quad or 0x hex")
     lookup.set_defaults(run=command_lookup)
 
diff -ruN a/tb/lpm_tb.sv b/tb/lpm_tb.sv
--- a/tb/lpm_tb.sv
+++ b/tb/lpm_tb.sv
@@ -420,6 +420,7 @@
   localparam logic [11:0] REG_STATUS   = 12'h008;
   localparam logic [11:0] REG_COMMAND  = 12'h00C;
   localparam logic [11:0] REG_TARGET   = 12'h010;
+  localparam logic [11:0] REG_MISS     = 12'h014;
   localparam logic [11:0] REG_DATA0    = 12'h020;
   localparam logic [11:0] REG_DATA1    = 12'h024;
   localparam logic [11:0] REG_DATA2    = 12'h028;
@@ -613,6 +614,7 @@
   bit         axi_reset_acted  = 1'b0;
   int         core_reset_episode = 0;
   int         axi_reset_episode  = 0;
+  longint     core_reset_first   = 0;
   longint     core_reset_last    = 0;
 
   // axi_clk is made from clk in the same process, so that both clocks rise
@@ -624,7 +626,10 @@
       axi_clk = ~axi_clk;
       edge_count++;
       report::cycle = edge_count;
-      if ((!core_sync[1] || (scan_mode && !rst_n)) && !core_reset_acted) core_reset_episode++;
+      if ((!core_sync[1] || (scan_mode && !rst_n)) && !core_reset_acted) begin
+        core_reset_episode++;
+        core_reset_first = edge_count;
+      end
       core_reset_acted = !core_sync[1] || (scan_mode && !rst_n);
       if (core_reset_acted) core_reset_last = edge_count;
       core_sync = {core_sync[0], rst_n};
@@ -713,6 +718,193 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // MISS_NEXT_HOP and the misses that carry it
+
+  typedef struct packed {
+    logic [31:0] key;
+    logic [7:0]  tag;
+    logic [15:0] value;
+    int          lane;
+    longint      ordinal;
+    longint      accept_edge;
+    longint      transfer_edge;
+  } miss_seen_t;
+
+  // Values since the last core reset, and the edges A (address and data
+  // accepted) and B (response taken) of the write that set each later one.
+  logic [15:0] miss_values  [$];
+  longint      miss_write_a [$];
+  longint      miss_write_b [$];
+
+  // An accepted write waiting for its response
+  bit          miss_open = 1'b0;
+  logic [15:0] miss_open_value = '0;
+  longint      miss_open_a = 0;
+  longint      miss_open_start = 0;
+
+  // A write that met a reset takes effect or not. The run reads the register
+  // back, and misses are judged only after that.
+  bit          miss_unsettled = 1'b0;
+  longint      miss_unsettled_from = 0;
+
+  miss_seen_t  miss_pending   [$];
+  miss_seen_t  miss_collected [$];
+  bit          miss_collect = 1'b0;
+  longint      miss_judged = 0;
+  longint      miss_either_old = 0;
+  longint      miss_either_new = 0;
+  longint unsigned miss_random_state = 64'h6A09_E667_F3BC_C909;
+
+  function automatic logic [15:0] miss_current();
+    return miss_values[miss_values.size() - 1];
+  endfunction
+
+  function automatic void miss_restart();
+    miss_values.delete();
+    miss_values.push_back(16'h0);
+    miss_write_a.delete();
+    miss_write_b.delete();
+  endfunction
+
+  // Values come from their own generator, so that the tables and key pools
+  // that a run draws before its first write of MISS_NEXT_HOP stay as they were.
+  function automatic logic [15:0] random_miss_value(input logic [15:0] avoid);
+    logic [15:0] value;
+    do begin
+      miss_random_state = miss_random_state ^ (miss_random_state << 13);
+      miss_random_state = miss_random_state ^ (miss_random_state >> 7);
+      miss_random_state = miss_random_state ^ (miss_random_state << 17);
+      value = miss_random_state[47:32];
+    end while (value[7:0] == avoid[7:0] || value[15:8] == avoid[15:8] || value == 16'h0);
+    return value;
+  endfunction
+
+  function automatic logic [15:0] strobe_merge(input logic [15:0] old_value, input logic [31:0] data,
+                                               input logic [3:0] strobe);
+    logic [15:0] value;
+    value = old_value;
+    if (strobe[0]) value[7:0] = data[7:0];
+    if (strobe[1]) value[15:8] = data[15:8];
+    return value;
+  endfunction
+
+  // Writes are sequential, so the writes with B at or before the key's
+  // acceptance, and those with A before the transfer, are prefixes of the
+  // list. The miss may carry any value from the end of the first prefix to
+  // the end of the second. An open write counts with B not yet reached.
+  function automatic void judge_miss(input miss_seen_t seen, input bit with_open);
+    logic [15:0] values [$];
+    longint      a_edges [$];
+    longint      b_edges [$];
+    int          low;
+    int          high;
+    bit          good;
+    string       written;
+    values  = miss_values;
+    a_edges = miss_write_a;
+    b_edges = miss_write_b;
+    if (with_open) begin
+      values.push_back(miss_open_value);
+      a_edges.push_back(miss_open_a);
+      b_edges.push_back(NEVER);
+    end
+    low  = 0;
+    high = 0;
+    foreach (a_edges[i]) begin
+      if (b_edges[i] <= seen.accept_edge) low = i + 1;
+      if (a_edges[i] < seen.transfer_edge) high = i + 1;
+    end
+    good = 1'b0;
+    for (int i = low; i <= high; i++) if (seen.value === values[i]) good = 1'b1;
+    miss_judged++;
+    if (values[low] != values[high]) begin
+      if (seen.value === values[low]) miss_either_old++;
+      else if (seen.value === values[high]) miss_either_new++;
+    end
+    if (!good) begin
+      written = (high == 0) ? "no write since the core reset" :
+                $sformatf("the last written with A at edge %0d and B at edge %0d", a_edges[high - 1], b_edges[high - 1]);
+      report::fail($sformatf("lane %0d: miss of key %h (tag %h, accepted edge %0d, taken edge %0d) carries next hop %h; MISS_NEXT_HOP allows %h to %h, %s",
+                     seen.lane, seen.key, seen.tag, seen.accept_edge, seen.transfer_edge, seen.value,
+                     values[low], values[high], written));
+    end
+    if (miss_collect) miss_collected.push_back(seen);
+  endfunction
+
+  function automatic void judge_pending_misses(input bit with_open);
+    foreach (miss_pending[i]) judge_miss(miss_pending[i], with_open);
+    miss_pending.delete();
+  endfunction
+
+  function automatic void note_miss_accept(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                                           input longint start_edge, input longint at_edge);
+    if (address[11:2] != REG_MISS[11:2]) return;
+    if (miss_unsettled) report::fail("bench: MISS_NEXT_HOP written again before a write cut by a reset was read back");
+    miss_open       = 1'b1;
+    miss_open_a     = at_edge;
+    miss_open_start = start_edge;
+    miss_open_value = strobe_merge(miss_current(), data, strobe);
+  endfunction
+
+  // SLVERR means no effect. An OKAY write that a core reset met may have
+  // been cleared by it, and is settled by reading the register back.
+  function automatic void note_miss_response(input logic [11:0] address, input longint at_edge, input logic [1:0] resp);
+    bit cut;
+    if (address[11:2] != REG_MISS[11:2]) return;
+    cut = core_reset_last >= miss_open_start;
+    if (resp !== RESP_OKAY) begin
+      if (!cut) report::fail($sformatf("MISS_NEXT_HOP write with A at edge %0d got response %0d with the core out of reset",
+                                       miss_open_a, resp));
+      miss_open      = 1'b0;
+      miss_unsettled = 1'b0;
+    end else if (miss_open && !cut) begin
+      miss_values.push_back(miss_open_value);
+      miss_write_a.push_back(miss_open_a);
+      miss_write_b.push_back(at_edge);
+      miss_open = 1'b0;
+    end else if (miss_open) begin
+      miss_open           = 1'b0;
+      miss_unsettled      = 1'b1;
+      miss_unsettled_from = (miss_open_a > core_reset_last) ? miss_open_a : core_reset_last;
+    end
+  endfunction
+
+  function automatic void note_miss_dropped(input logic [11:0] address);
+    if (address[11:2] != REG_MISS[11:2] || !miss_open) return;
+    miss_open           = 1'b0;
+    miss_unsettled      = 1'b1;
+    miss_unsettled_from = miss_open_a;
+  endfunction
+
+  // The value read back after a write that met a reset, with the edge at
+  // which the read address was accepted
+  function automatic void settle_miss(input logic [15:0] value, input longint read_edge);
+    if (!miss_unsettled) return;
+    if (value !== miss_current()) begin
+      miss_values.push_back(value);
+      miss_write_a.push_back(miss_unsettled_from);
+      miss_write_b.push_back(read_edge);
+    end
+    miss_unsettled = 1'b0;
+  endfunction
+
+  // What a read with its address accepted at the given edge may return: a
+  // read at edge A sees the old value, one at or after B the new one.
+  function automatic bit miss_read_allowed(input logic [15:0] value, input longint address_edge);
+    int low;
+    int high;
+    low  = 0;
+    high = 0;
+    foreach (miss_write_a[i]) begin
+      if (miss_write_b[i] <= address_edge) low = i + 1;
+      if (miss_write_a[i] < address_edge) high = i + 1;
+    end
+    for (int i = low; i <= high; i++) if (value === miss_values[i]) return 1'b1;
+    if (miss_open && miss_open_a < address_edge && value === miss_open_value) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // test cases from the reference model
 
   logic [175:0] load_lines [MAX_LOAD];
@@ -872,6 +1064,8 @@
   int          latency_max = 0;
   longint      latency_count = 0;
   int          flushed_episode = 0;
+  longint      watch_ordinal [LANES];
+  longint      watch_edge    [LANES];
 
   function automatic void fetch_key(input int lane);
     int index;
@@ -981,11 +1175,13 @@
     int          latency;
 
     seen = {res_hit[lane], res_nexthop[lane]};
+    if (res_hit[lane] !== 1'b1) seen[15:0] = '0;
     if (expected[lane].size() == 0) begin
       report::fail($sformatf("lane %0d: result with tag %h but no key outstanding", lane, res_tag[lane]));
       return;
     end
     entry = expected[lane].pop_front();
+    if (lane_results[lane] == watch_ordinal[lane]) watch_edge[lane] = edge_count + 1;
     lane_results[lane]++;
     if (res_hit[lane] === 1'b1) count_hits[lane]++;
     else count_misses[lane]++;
@@ -994,8 +1190,10 @@
       report::fail($sformatf("lane %0d: result tag %h, expected %h for key %h accepted at edge %0d",
                      lane, res_tag[lane], entry.tag, entry.key, entry.accept_edge));
     end
-    if (res_hit[lane] !== 1'b1 && res_nexthop[lane] !== 16'd0) begin
-      report::fail($sformatf("lane %0d: miss with next hop %h", lane, res_nexthop[lane]));
+    // A miss is judged against MISS_NEXT_HOP once no write of it is open.
+    if (res_hit[lane] !== 1'b1) begin
+      miss_pending.push_back('{entry.key, entry.tag, res_nexthop[lane], lane, lane_results[lane] - 1,
+                               entry.accept_edge, edge_count + 1});
     end
 
     window = window_of(entry);
@@ -1054,6 +1252,13 @@
   logic [31:0] staged_regs [7];
 
   function automatic void flush_core();
+    judge_pending_misses(miss_open);
+    if (miss_open) begin
+      miss_open           = 1'b0;
+      miss_unsettled      = 1'b1;
+      miss_unsettled_from = edge_count;
+    end
+    miss_restart();
     count_start_edge = edge_count;
     for (int lane = 0; lane < LANES; lane++) begin
       expected[lane].delete();
@@ -1092,6 +1297,7 @@
       if (s_axi_bvalid !== 1'b0 && !write_outstanding) report::fail("write response without a write");
       if (s_axi_rvalid !== 1'b0 && !read_outstanding) report::fail("read data without a read");
     end
+    if (!miss_open && !miss_unsettled) judge_pending_misses(1'b0);
   endfunction
 
   // Every input is driven, and every output sampled, at the falling edge of
@@ -1223,6 +1429,7 @@
     result.both_edge  = (aw_edge > w_edge) ? aw_edge : w_edge;
     write_outstanding = 1'b1;
     note_command(address, result.both_edge, 1'b0, '0);
+    note_miss_accept(address, data, strobe, result.start_edge, result.both_edge);
     axi_step();
     s_axi_awvalid = 1'b0;
     s_axi_wvalid  = 1'b0;
@@ -1233,6 +1440,7 @@
         axi_write_idle();
         write_outstanding = 1'b0;
         result.dropped    = 1'b1;
+        note_miss_dropped(address);
         return;
       end
       s_axi_bready = (hold <= 0);
@@ -1242,6 +1450,7 @@
           result.resp      = s_axi_bresp;
           result.resp_edge = edge_count + 1;
           note_command(address, result.resp_edge, 1'b1, result.resp);
+          note_miss_response(address, result.resp_edge, result.resp);
           break;
         end
         seen      = 1'b1;
@@ -2295,7 +2504,8 @@
     drain();
     check_counters(1'b0, 1'b0, 1'b0);
 
-    // and again with gaps and back-pressure
+    // and again with gaps and back-pressure, with misses carrying a value
+    write_miss_value(random_miss_value(16'h0));
     for (int lane = 0; lane < LANES; lane++) begin
       for (int i = 0; i < key_total; i++) lane_list[lane].push_back(key_total - 1 - i);
       set_source(lane, SOURCE_LIST, 40 + 20 * lane);
@@ -2329,6 +2539,7 @@
     load_random_tables(1024);
     enable_lookups();
     clear_counters();
+    write_miss_value(random_miss_value(16'h0));
 
     // long stalls on every lane, so each return buffer fills
     traffic_all(100, 100);
@@ -2347,6 +2558,7 @@
     // random phases, with every lane changing pattern on its own
     phases = 30;
     for (int phase = 0; phase < phases; phase++) begin
+      write_miss_value(random_miss_value(miss_current()), 4'(random_miss_value(16'h0)));
       for (int lane = 0; lane < LANES; lane++) begin
         case (bench_random::random_range(0, 9))
           0, 1:    void'(lpm_tables::select_keys(SELECT_BANK, bench_random::random_range(0, 7), 0));
@@ -2586,6 +2798,10 @@
     drain();
     check_counters(1'b0, 1'b1, 1'b0);
     axi_random_timing = 1'b0;
+
+    miss_order_sweep();
+    drain();
+    check_counters(1'b0, 1'b0, 1'b0);
   endtask
 
   // one core reset of the given length in the middle of traffic
@@ -2840,6 +3056,7 @@
     reload_top_down();
     cycles(400);
 
+    miss_core_reset_checks();
     drain();
     check_counters(1'b0, 1'b0, 1'b0);
   endtask
@@ -2926,6 +3143,7 @@
     for (int offset = 0; offset < 20; offset++) commit_with_resets(offset, 1'b0, 1'b1);
     report_sweep("AXI reset");
 
+    miss_axi_reset_checks();
     drain();
     check_counters(1'b0, 1'b0, 1'b0);
   endtask
@@ -2962,6 +3180,7 @@
       check_register(REG_STATUS, 32'h0);
       if (open_update >= 0) mark_cut(open_update, update_write_edge[open_update] == NEVER ? edge_count : update_write_edge[open_update]);
       enable_lookups();
+      write_miss_value(random_miss_value(16'h0));
       traffic_all(85, 90);
       cycles(100);
       resolve_cut_update();
@@ -3102,7 +3321,7 @@
     end
 
     // unmapped addresses, which must not touch the staging registers
-    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h114, 12'h118,
+    unmapped = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h114, 12'h118,
                  12'h11C, 12'h134, 12'h158, 12'h17C, 12'h180, 12'h200, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       check_register(unmapped[i], 32'h0, RESP_SLVERR);
@@ -3119,6 +3338,8 @@
     axi_write(REG_ID, 32'h0, 4'hF, write_scratch);
     check_register(REG_ID, ID_VALUE);
 
+    miss_register_checks();
+
     // address before data, data before address, response and data held
     axi_random_timing = 1'b1;
     for (int i = 0; i < 24; i++) begin
@@ -3273,6 +3494,7 @@
     power_up();
     load_random_tables(512);
     enable_lookups();
+    write_miss_value(random_miss_value(16'h0));
     traffic_all(90, 90);
     cycles(400);
 
@@ -3320,10 +3542,421 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // MISS_NEXT_HOP checks
+
+  int miss_outcomes [4];
+
+  function automatic void clear_miss_outcomes();
+    for (int i = 0; i < 4; i++) miss_outcomes[i] = 0;
+  endfunction
+
+  task automatic write_miss_value(input logic [15:0] value, input logic [3:0] strobe = 4'hF);
+    write_register(REG_MISS, {random_miss_value(16'h0), value}, strobe);
+  endtask
+
+  // reset value, unlisted bits, strobes and address bits 1:0
+  task automatic miss_register_checks();
+    logic [3:0]  strobes [$];
+    logic [31:0] data;
+    logic [15:0] value;
+
+    check_register(REG_MISS, 32'h0);
+    write_register(REG_MISS, 32'hFFFF_FFFF);
+    check_register(REG_MISS, 32'h0000_FFFF);
+    write_register(REG_MISS, 32'h0);
+    check_register(REG_MISS, 32'h0);
+
+    strobes = '{4'b0001, 4'b0010, 4'b0011, 4'b0000, 4'b1100, 4'b0100, 4'b1000, 4'b1101, 4'b1110, 4'b1111};
+    for (int i = 0; i < 8; i++) strobes.push_back(4'(random_miss_value(16'h0)));
+    value = 16'h0;
+    foreach (strobes[i]) begin
+      data  = {random_miss_value(value), random_miss_value(value)};
+      value = strobe_merge(value, data, strobes[i]);
+      write_register(REG_MISS, data, strobes[i]);
+      check_register(REG_MISS, {16'h0, value});
+    end
+
+    value = random_miss_value(value);
+    write_register(REG_MISS | 12'h3, {16'hFFFF, value});
+    check_register(REG_MISS | 12'h2, {16'h0, value});
+    read_during_write(REG_MISS, {16'h0, random_miss_value(value)});
+  endtask
+
+  // the value set before a core reset in traffic is gone after it
+  task automatic miss_core_reset_in_traffic();
+    longint judged;
+    write_miss_value(random_miss_value(miss_current()));
+    cycles(200);
+    judged = miss_judged;
+    core_reset_in_traffic(4);
+    check_register(REG_MISS, 32'h0);
+    cycles(200);
+    if (miss_judged == judged) report::fail("no miss around the core reset that clears MISS_NEXT_HOP");
+  endtask
+
+  task automatic miss_during_core_reset();
+    write_miss_value(random_miss_value(miss_current()));
+    cycles(50);
+    @(negedge clk);
+    rst_n = 1'b0;
+    while (!core_reset_acted) @(negedge clk);
+    cycles(4);
+    check_register(REG_MISS, 32'h0);
+    write_register(REG_MISS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
+    write_register(REG_MISS, {16'h0, random_miss_value(16'h0)}, 4'h1, RESP_SLVERR);
+    write_register(REG_MISS, {16'h0, random_miss_value(16'h0)}, 4'h2, RESP_SLVERR);
+    write_register(REG_MISS, {16'h0, random_miss_value(16'h0)}, 4'h0, RESP_SLVERR);
+    check_register(REG_MISS, 32'h0);
+    rst_n = 1'b1;
+    wait_core_reset_done();
+    check_register(REG_MISS, 32'h0);
+    enable_lookups();
+    cycles(100);
+  endtask
+
+  // A write and a read of MISS_NEXT_HOP both accepted at the first axi_clk
+  // edge after the core reset ends. rst_n rises at a falling clk edge with
+  // axi_clk at the given level, so the internal reset is off from the third
+  // clk edge, and that edge or the next one is an axi_clk edge.
+  task automatic first_access_after_core_reset(input bit axi_level);
+    write_result_t write_result;
+    read_result_t  read_result;
+    longint        first_edge;
+    logic [15:0]   value;
+
+    write_miss_value(random_miss_value(miss_current()));
+    cycles(40);
+    @(negedge clk);
+    rst_n = 1'b0;
+    while (!core_reset_acted) @(negedge clk);
+    cycles(4);
+    @(negedge clk);
+    while (axi_clk !== axi_level) @(negedge clk);
+    rst_n = 1'b1;
+    first_edge = edge_count + (axi_level ? 4 : 3);
+    while (edge_count < first_edge - 2) @(negedge clk);
+
+    value = random_miss_value(16'h0);
+    fork
+      axi_write(REG_MISS, {16'h0, value}, 4'hF, write_result);
+      axi_read(REG_MISS, read_result);
+    join
+    if (core_reset_last != first_edge - 1 && core_reset_last != first_edge - 2)
+      report::fail($sformatf("bench: core reset ended at edge %0d, expected before edge %0d", core_reset_last, first_edge));
+    if (write_result.both_edge != first_edge || read_result.address_edge != first_edge)
+      report::fail($sformatf("MISS_NEXT_HOP write and read offered for edge %0d after a core reset were accepted at edges %0d and %0d",
+                             first_edge, write_result.both_edge, read_result.address_edge));
+    if (read_result.dropped || read_result.resp !== RESP_OKAY || read_result.data !== 32'h0)
+      report::fail($sformatf("read of MISS_NEXT_HOP at the first edge after a core reset: %h with response %0d, expected 0",
+                             read_result.data, read_result.resp));
+    if (write_result.dropped || write_result.resp !== RESP_OKAY)
+      report::fail($sformatf("write of MISS_NEXT_HOP at the first edge after a core reset: response %0d", write_result.resp));
+    check_register(REG_MISS, {16'h0, value});
+    enable_lookups();
+    cycles(150);
+  endtask
+
+  // A write of MISS_NEXT_HOP at one cycle offset from a core reset. The
+  // response and the value read back afterwards must agree: SLVERR leaves
+  // zero, OKAY with the response taken inside the reset is cleared by it,
+  // and a write accepted after the reset takes effect.
+  task automatic miss_write_across_core_reset(input int offset, input int length);
+    write_result_t result;
+    read_result_t  read_result;
+    logic [15:0]   value;
+    logic [15:0]   seen;
+    bit            good;
+
+    write_miss_value(random_miss_value(miss_current()));
+    value = random_miss_value(miss_current());
+    axi_step();
+    fork
+      begin
+        cycles(6);
+        axi_write(REG_MISS, {random_miss_value(16'h0), value}, 4'hF, result);
+      end
+      begin
+        cycles(offset);
+        pulse_core_reset(length);
+      end
+    join
+    wait_core_reset_done();
+    axi_read(REG_MISS, read_result);
+    seen = read_result.data[15:0];
+
+    if (result.dropped) begin
+      report::fail($sformatf("a core reset at offset %0d dropped a MISS_NEXT_HOP write", offset));
+      good = 1'b1;
+    end else if (result.resp === RESP_SLVERR) begin
+      miss_outcomes[2]++;
+      good = (seen == 16'h0);
+      if (result.both_edge > core_reset_last)
+        report::fail($sformatf("MISS_NEXT_HOP write accepted at edge %0d, after the core reset ended at %0d, got SLVERR",
+                               result.both_edge, core_reset_last));
+    end else if (result.resp === RESP_OKAY) begin
+      if (result.both_edge >= core_reset_first && result.resp_edge <= core_reset_last)
+        report::fail($sformatf("MISS_NEXT_HOP write accepted at edge %0d and answered at %0d, inside a core reset from %0d to %0d, got OKAY",
+                               result.both_edge, result.resp_edge, core_reset_first, core_reset_last));
+      if (result.resp_edge <= core_reset_last) good = (seen == 16'h0);
+      else if (result.both_edge > core_reset_last) good = (seen == value);
+      else good = (seen == 16'h0 || seen == value);
+      miss_outcomes[(seen == value) ? 0 : 1]++;
+    end else begin
+      report::fail($sformatf("MISS_NEXT_HOP write at offset %0d of a core reset: response %0d", offset, result.resp));
+      good = 1'b1;
+    end
+    if (read_result.dropped || read_result.resp !== RESP_OKAY || read_result.data[31:16] !== 16'h0) good = 1'b0;
+    if (!good)
+      report::fail($sformatf("MISS_NEXT_HOP write of %h (A edge %0d, B edge %0d, response %0d) with a core reset from edge %0d to %0d reads back %h",
+                             value, result.both_edge, result.resp_edge, result.resp, core_reset_first, core_reset_last,
+                             read_result.data));
+    settle_miss(seen, read_result.address_edge);
+    enable_lookups();
+    cycles(60);
+  endtask
+
+  task automatic miss_core_reset_checks();
+    traffic_all(85, 90);
+    miss_core_reset_in_traffic();
+    miss_during_core_reset();
+    first_access_after_core_reset(1'b0);
+    first_access_after_core_reset(1'b1);
+
+    // at the minimum length, and long enough to hold a whole write
+    clear_miss_outcomes();
+    for (int offset = 0; offset < 20; offset++) miss_write_across_core_reset(offset, 4);
+    for (int offset = 0; offset < 24; offset += 2) miss_write_across_core_reset(offset, 12);
+    $display("MISS_NEXT_HOP writes across a core reset: %0d took effect, %0d OKAY and cleared, %0d SLVERR",
+             miss_outcomes[0], miss_outcomes[1], miss_outcomes[2]);
+  endtask
+
+  // An AXI reset leaves the value, and misses keep carrying it meanwhile.
+  task automatic miss_axi_reset_keeps_value();
+    write_result_t write_result;
+    read_result_t  read_result;
+    logic [15:0]   value;
+    logic [15:0]   next_value;
+    longint        judged;
+
+    value = random_miss_value(miss_current());
+    write_miss_value(value);
+    cycles(100);
+    judged = miss_judged;
+    pulse_axi_reset(4);
+    wait_axi_reset_done();
+    next_value = random_miss_value(value);
+    fork
+      axi_write(REG_MISS, {16'h0, next_value}, 4'hF, write_result);
+      axi_read(REG_MISS, read_result);
+    join
+    if (read_result.dropped || read_result.resp !== RESP_OKAY || read_result.data !== {16'h0, value})
+      report::fail($sformatf("first read of MISS_NEXT_HOP after an AXI reset: %h with response %0d, expected %h",
+                             read_result.data, read_result.resp, value));
+    if (write_result.dropped || write_result.resp !== RESP_OKAY)
+      report::fail($sformatf("first write of MISS_NEXT_HOP after an AXI reset: response %0d", write_result.resp));
+    if (miss_judged == judged) report::fail("no miss around the AXI reset");
+    check_register(REG_MISS, {16'h0, next_value});
+    cycles(100);
+  endtask
+
+  // A write of MISS_NEXT_HOP at one cycle offset from an AXI reset. A write
+  // dropped before its address and data were both accepted has no effect,
+  // and one dropped after that leaves the old or the new value.
+  task automatic miss_write_across_axi_reset(input int offset);
+    write_result_t result;
+    read_result_t  read_result;
+    logic [15:0]   old_value;
+    logic [15:0]   value;
+    logic [15:0]   seen;
+    bit            good;
+
+    old_value = random_miss_value(miss_current());
+    write_miss_value(old_value);
+    value = random_miss_value(old_value);
+    axi_step();
+    fork
+      begin
+        cycles(6);
+        axi_write(REG_MISS, {random_miss_value(16'h0), value}, 4'hF, result);
+      end
+      begin
+        cycles(offset);
+        pulse_axi_reset(4);
+      end
+    join
+    wait_axi_reset_done();
+    axi_read(REG_MISS, read_result);
+    seen = read_result.data[15:0];
+
+    if (!result.dropped) begin
+      if (result.resp !== RESP_OKAY) report::fail($sformatf("MISS_NEXT_HOP write before an AXI reset: response %0d", result.resp));
+      good = (seen == value);
+      miss_outcomes[0]++;
+    end else if (result.both_edge == NEVER) begin
+      good = (seen == old_value);
+      miss_outcomes[3]++;
+    end else begin
+      good = (seen == old_value || seen == value);
+      miss_outcomes[(seen == value) ? 1 : 2]++;
+    end
+    if (read_result.dropped || read_result.resp !== RESP_OKAY || read_result.data[31:16] !== 16'h0) good = 1'b0;
+    if (!good)
+      report::fail($sformatf("MISS_NEXT_HOP write of %h over %h (A edge %0d, dropped %0d) with an AXI reset at offset %0d reads back %h",
+                             value, old_value, result.both_edge, result.dropped, offset, read_result.data));
+    settle_miss(seen, read_result.address_edge);
+    cycles(60);
+  endtask
+
+  task automatic miss_axi_reset_checks();
+    traffic_all(85, 90);
+    miss_axi_reset_keeps_value();
+    clear_miss_outcomes();
+    for (int offset = 0; offset < 20; offset++) miss_write_across_axi_reset(offset);
+    $display("MISS_NEXT_HOP writes across an AXI reset: %0d answered, %0d dropped with the new value, %0d with the old, %0d dropped before acceptance",
+             miss_outcomes[0], miss_outcomes[1], miss_outcomes[2], miss_outcomes[3]);
+  endtask
+
+  // Results around a write of MISS_NEXT_HOP on all four lanes. Keys are
+  // offered every cycle. In each trial every lane has a role: res_ready
+  // high, res_ready held low from well before the write until a release
+  // point that moves one cycle every four trials, periodic, or in bursts.
+  // The roles rotate, so every lane is held once at every release point.
+  localparam int MISS_SWEEP_POINTS = 28;
+  localparam int MISS_SWEEP_EARLY  = 36;
+  localparam int MISS_SWEEP_LATE   = 12;
+  localparam int MISS_HELD_RESULTS = 4;
+
+  task automatic miss_order_sweep();
+    write_result_t result;
+    read_result_t  read_result;
+    miss_seen_t    seen;
+    logic [31:0]   keys [$];
+    logic [15:0]   old_value;
+    logic [15:0]   new_value;
+    int            misses;
+    int            role [LANES];
+    int            held;
+    int            read_delay;
+    longint        held_base;
+    longint        offset;
+    int            key_bins [LANES][MISS_SWEEP_EARLY + MISS_SWEEP_LATE];
+    int            release_bins [LANES][3];
+    int            read_bins [3];
+    int            rows [3];
+    int            waited;
+
+    // misses, with a quarter of hits
+    misses = lpm_tables::select_keys(SELECT_MISS, 0, 0);
+    keys   = lpm_tables::selection;
+    void'(lpm_tables::select_keys(SELECT_HIT, 0, 0));
+    for (int i = 0; i < lpm_tables::selection.size() && i < misses / 3; i++) keys.push_back(lpm_tables::selection[i]);
+    if (misses == 0) begin
+      report::fail("the key pool has no miss for the MISS_NEXT_HOP sweep");
+      return;
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int i = 0; i < MISS_SWEEP_EARLY + MISS_SWEEP_LATE; i++) key_bins[lane][i] = 0;
+      release_bins[lane] = '{0, 0, 0};
+      lane_pool[lane] = keys;
+      set_source(lane, SOURCE_POOL, 100);
+    end
+    read_bins = '{0, 0, 0};
+    rows      = '{0, 0, 0};
+    waited    = 0;
+
+    for (int trial = 0; trial < LANES * MISS_SWEEP_POINTS; trial++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        role[lane] = (lane + trial) % LANES;
+        case (role[lane])
+          0:       set_ready(lane, READY_HIGH);
+          1: begin
+            set_ready(lane, READY_LOW);
+            held = lane;
+          end
+          2:       set_ready(lane, READY_PERIODIC, 2 + trial % 5, 1);
+          default: set_ready(lane, READY_BURSTS, 1, 6, 4, 30);
+        endcase
+      end
+      axi_random_timing = random_miss_value(16'h0) % 2 == 0;
+      read_delay        = int'(random_miss_value(16'h0) % 20);
+      cycles(80);
+
+      held_base           = lane_results[held];
+      watch_ordinal[held] = held_base;
+      watch_edge[held]    = NEVER;
+      old_value = miss_current();
+      new_value = random_miss_value(old_value);
+      miss_collected.delete();
+      miss_collect = 1'b1;
+      axi_step();
+      fork
+        axi_write(REG_MISS, {random_miss_value(16'h0), new_value}, {2'(random_miss_value(16'h0)), 2'b11}, result);
+        begin
+          cycles(read_delay);
+          axi_read(REG_MISS, read_result);
+        end
+        begin
+          cycles(trial / LANES);
+          set_ready(held, READY_HIGH);
+        end
+      join
+      cycles(60);
+      miss_collect = 1'b0;
+      watch_ordinal[held] = -1;
+
+      // a read at A sees the old value, one at or after B the new one
+      if (result.dropped || result.resp !== RESP_OKAY) report::fail("MISS_NEXT_HOP write in the sweep refused");
+      if (read_result.dropped || read_result.resp !== RESP_OKAY || read_result.data[31:16] !== 16'h0 ||
+          !miss_read_allowed(read_result.data[15:0], read_result.address_edge))
+        report::fail($sformatf("read of MISS_NEXT_HOP accepted at edge %0d gave %h with response %0d; write of %h over %h with A at edge %0d and B at %0d",
+                               read_result.address_edge, read_result.data, read_result.resp, new_value, old_value,
+                               result.both_edge, result.resp_edge));
+      read_bins[(read_result.address_edge <= result.both_edge) ? 0 : (read_result.address_edge < result.resp_edge) ? 1 : 2]++;
+      release_bins[held][(watch_edge[held] <= result.both_edge) ? 0 : (watch_edge[held] < result.resp_edge) ? 1 : 2]++;
+
+      // The held lane's result buffer was full at edge A, so the results
+      // that leave first after the release waited there across the write.
+      foreach (miss_collected[i]) begin
+        seen = miss_collected[i];
+        if (seen.transfer_edge <= result.both_edge) rows[0]++;
+        else if (seen.accept_edge >= result.resp_edge) rows[2]++;
+        else rows[1]++;
+        if (role[seen.lane] == 0) begin
+          offset = seen.accept_edge - result.both_edge + MISS_SWEEP_EARLY;
+          if (offset >= 0 && offset < MISS_SWEEP_EARLY + MISS_SWEEP_LATE) key_bins[seen.lane][offset]++;
+        end
+        if (seen.lane == held && seen.ordinal < held_base + MISS_HELD_RESULTS) waited++;
+        if (seen.lane == held && seen.ordinal < held_base + MISS_HELD_RESULTS && seen.value !== old_value)
+          report::fail($sformatf("lane %0d: result %0d after a hold across a MISS_NEXT_HOP write (A edge %0d, B edge %0d, released at %0d) carries %h; it waited in the result buffer since before A and keeps %h",
+                                 held, seen.ordinal - held_base, result.both_edge, result.resp_edge, watch_edge[held],
+                                 seen.value, old_value));
+      end
+    end
+    axi_random_timing = 1'b0;
+
+    // the sweep must have reached every point that it claims
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int i = 0; i < MISS_SWEEP_EARLY + MISS_SWEEP_LATE; i++) begin
+        if (key_bins[lane][i] == 0)
+          report::fail($sformatf("MISS_NEXT_HOP sweep: no miss on lane %0d with its key accepted %0d edges from A", lane, i - MISS_SWEEP_EARLY));
+      end
+      if (release_bins[lane][0] == 0 || release_bins[lane][1] == 0 || release_bins[lane][2] == 0)
+        report::fail($sformatf("MISS_NEXT_HOP sweep: lane %0d released %0d times by A, %0d between A and B and %0d at or after B",
+                               lane, release_bins[lane][0], release_bins[lane][1], release_bins[lane][2]));
+    end
+    $display("MISS_NEXT_HOP sweep: %0d misses taken by A, %0d between, %0d with the key at or after B; %0d held across the write; reads %0d by A, %0d between, %0d after",
+             rows[0], rows[1], rows[2], waited, read_bins[0], read_bins[1], read_bins[2]);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // main
 
   task automatic finish_run();
     if (outstanding_keys() != 0) drain();
+    if (miss_open || miss_unsettled) report::fail("bench: a MISS_NEXT_HOP write was left open or unsettled");
+    judge_pending_misses(1'b0);
+    $display("misses: %0d judged against MISS_NEXT_HOP, %0d in the either window with the old value and %0d with the new",
+             miss_judged, miss_either_old, miss_either_new);
     $display("results: %0d %0d %0d %0d; windows old %0d new %0d either %0d any %0d",
              lane_results[0], lane_results[1], lane_results[2], lane_results[3],
              window_results[0], window_results[1], window_results[2], window_results[3]);
@@ -3342,6 +3975,8 @@
     void'($value$plusargs("cases=%s", case_dir));
     bench_random::state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
     if (bench_random::state == 0) bench_random::state = 64'd1;
+    miss_random_state = miss_random_state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
+    miss_restart();
     $display("test %s, seed %0d, clk period %0d ps", test_name, seed, period_ps);
 
     for (int lane = 0; lane < LANES; lane++) begin
@@ -3364,6 +3999,8 @@
       count_hits[lane]        = 0;
       count_misses[lane]      = 0;
       lane_results[lane]      = 0;
+      watch_ordinal[lane]     = -1;
+      watch_edge[lane]        = NEVER;
     end
     for (int i = 0; i < 4; i++) window_results[i] = 0;
     for (int i = 0; i < 7; i++) staged_regs[i] = '0;
