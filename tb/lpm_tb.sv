`timescale 1ns / 1ps

// Random source, table shadow and lookup of the testbench. Static class
// methods compile once, where module functions would be copied into every
// caller.
package lpm_tb_pkg;

  // key selections from the pool
  localparam int SELECT_ALL       = 0;
  localparam int SELECT_BANK      = 1;
  localparam int SELECT_LEAF_WORD = 2;
  localparam int SELECT_NODE      = 3;
  localparam int SELECT_DPT_WORD  = 4;
  localparam int SELECT_MISS      = 5;
  localparam int SELECT_HIT       = 6;

  typedef struct packed {
    logic         valid;
    logic         clear;
    logic [2:0]   table_id;
    logic [10:0]  index;
    logic [161:0] data;
  } change_t;

  typedef struct packed {
    logic            hit;
    logic [15:0]     nexthop;
    logic [2:0]      bank;
    logic [13:0]     leaf;
    logic [10:0]     leaf_word;
    logic [2:0]      depth;
    logic [3:0]      visited;
    logic [3:0][7:0] nodes;
  } lookup_t;

  class report;
    static int     errors = 0;
    static longint cycle  = 0;

    static function void fail(input string message);
      errors++;
      $display("BENCH ERROR edge %0d: %s", cycle, message);
      if (errors >= 25) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void fatal(input string message);
      errors++;
      $display("BENCH ERROR edge %0d: %s", cycle, message);
      $display("BENCH FAIL");
      $finish;
    endfunction

  endclass

  class bench_random;
    static longint unsigned state = 64'h2545_F491_4F6C_DD1D;

    static function logic [31:0] random32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    static function logic [63:0] random64();
      return {random32(), random32()};
    endfunction

    static function int random_range(input int low, input int high);
      if (high <= low) return low;
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    static function bit chance(input int percent);
      if (percent >= 100) return 1'b1;
      if (percent <= 0) return 1'b0;
      return random_range(0, 99) < percent;
    endfunction

  endclass

  class lpm_tables;
    static logic [127:0] dpt_table   [512];
    static logic [161:0] level_table [4][256];
    static logic [127:0] leaf_table  [2048];
    static int           dpt_words_used [8] = '{0, 1, 2, 3, 256, 257, 258, 511};
    static int           leaf_blocks    [4] = '{0, 1, 100, 255};

    static function int table_index(input logic [2:0] table_id, input logic [10:0] index);
      case (table_id)
        3'd0:    return int'(index[8:0]);
        3'd5:    return int'(index);
        default: return int'(index[7:0]);
      endcase
    endfunction

    static function logic [161:0] table_word(input logic [2:0] table_id, input int index,
                                                input change_t change);
      logic [161:0] word;
      case (table_id)
        3'd0:    word = {34'd0, dpt_table[index]};
        3'd5:    word = {34'd0, leaf_table[index]};
        default: word = level_table[table_id - 3'd1][index];
      endcase
      if (change.valid) begin
        if (change.clear) begin
          word = '0;
        end else if (change.table_id == table_id && table_index(change.table_id, change.index) == index) begin
          word = change.data;
          if (table_id == 3'd0 || table_id == 3'd5) word[161:128] = '0;
        end
      end
      return word;
    endfunction

    static function logic [63:0] mask_to(input int position);
      if (position >= 63) return '1;
      return (64'd1 << (position + 1)) - 64'd1;
    endfunction

    static function int level_position(input int level, input logic [31:0] key);
      case (level)
        1:       return int'(key[19:14]);
        2:       return int'(key[13:8]);
        3:       return int'(key[7:2]);
        default: return int'({key[1:0], 4'b0000});
      endcase
    endfunction

    static function lookup_t lookup_key(input logic [31:0] key, input change_t change);
      lookup_t      result;
      logic [161:0] word;
      logic [15:0]  entry;
      logic [7:0]   node;
      logic [63:0]  child_bitmap;
      logic [63:0]  leaf_bitmap;
      logic [16:0]  child_base;
      logic [16:0]  leaf_base;
      logic [13:0]  leaf;
      int           position;
      bit           found;
      bit           done;

      result = '0;
      found  = 1'b0;
      done   = 1'b0;
      leaf   = '0;
      word   = table_word(3'd0, int'(key[31:23]), change);
      entry  = word[16 * key[22:20] +: 16];

      if (entry[15:14] == 2'b10) begin
        leaf  = entry[13:0];
        found = 1'b1;
      end else if (entry[15:14] == 2'b01) begin
        node = entry[7:0];
        for (int level = 1; level <= 4 && !done; level++) begin
          word = table_word(3'(level), int'(node), change);
          result.visited[level - 1] = 1'b1;
          result.nodes[level - 1]   = node;
          position     = level_position(level, key);
          child_bitmap = word[127:64];
          leaf_bitmap  = word[63:0];
          child_base   = word[161:145];
          leaf_base    = word[144:128];
          if (level < 4 && child_bitmap[position]) begin
            node = 8'(child_base + 17'($countones(child_bitmap & mask_to(position))) - 17'd1);
          end else begin
            if (leaf_bitmap[position]) begin
              leaf  = 14'(leaf_base + 17'($countones(leaf_bitmap & mask_to(position))) - 17'd1);
              found = 1'b1;
              result.depth = 3'(level);
            end
            done = 1'b1;
          end
        end
      end

      if (found) begin
        result.hit       = 1'b1;
        result.leaf      = leaf;
        result.bank      = leaf[2:0];
        result.leaf_word = {leaf[13:6], leaf[2:0]};
        word             = table_word(3'd5, int'(result.leaf_word), change);
        result.nexthop   = word[16 * leaf[5:3] +: 16];
      end
      return result;
    endfunction

    static function void apply_change(input change_t change);
      if (change.clear) begin
        for (int i = 0; i < 512; i++) dpt_table[i] = '0;
        for (int level = 0; level < 4; level++) begin
          for (int i = 0; i < 256; i++) level_table[level][i] = '0;
        end
        for (int i = 0; i < 2048; i++) leaf_table[i] = '0;
        return;
      end
      case (change.table_id)
        3'd0:    dpt_table[table_index(change.table_id, change.index)] = change.data[127:0];
        3'd5:    leaf_table[table_index(change.table_id, change.index)] = change.data[127:0];
        default: level_table[change.table_id - 3'd1][table_index(change.table_id, change.index)] = change.data;
      endcase
    endfunction

    static function change_t clear_change();
      change_t change;
      change       = '0;
      change.valid = 1'b1;
      change.clear = 1'b1;
      return change;
    endfunction

    static function change_t word_change(input int table_id, input int index, input logic [161:0] data);
      change_t change;
      change          = '0;
      change.valid    = 1'b1;
      change.table_id = 3'(table_id);
      change.index    = 11'(index);
      change.data     = data;
      return change;
    endfunction

    static function logic [7:0] ring_node(input int position);
      return 8'(252 + position);
    endfunction

    static function logic [13:0] random_leaf_index();
      return 14'(leaf_blocks[bench_random::random_range(0, 3)] * 64 + bench_random::random_range(0, 63));
    endfunction

    static function logic [15:0] random_dpt_entry();
      int choice;
      choice = bench_random::random_range(0, 99);
      if (choice < 8) return {2'b00, 14'(bench_random::random32())};
      if (choice < 14) return {2'b11, 14'(bench_random::random32())};
      if (choice < 38) return {2'b10, random_leaf_index()};
      return {2'b01, 6'(bench_random::random32()), ring_node(bench_random::random_range(0, 15))};
    endfunction

    static function logic [127:0] random_dpt_word();
      logic [127:0] word;
      for (int entry = 0; entry < 8; entry++) word[16 * entry +: 16] = random_dpt_entry();
      return word;
    endfunction

    static function logic [127:0] random_leaf_word();
      logic [127:0] word;
      word = {bench_random::random64(), bench_random::random64()};
      for (int entry = 0; entry < 8; entry++) begin
        if (bench_random::chance(8)) word[16 * entry +: 16] = '0;
      end
      return word;
    endfunction

    static function logic [161:0] random_node_word(input int level);
      logic [63:0] child_bitmap;
      logic [63:0] leaf_bitmap;
      logic [16:0] child_base;
      logic [16:0] leaf_base;
      int          children;
      int          count;
      int          base;

      if (bench_random::chance(5)) return '0;

      child_bitmap = '0;
      if (level < 4) begin
        children = bench_random::random_range(0, 4);
        for (int i = 0; i < children; i++) child_bitmap[bench_random::random_range(0, 63)] = 1'b1;
        if (bench_random::chance(10)) child_bitmap[63] = 1'b1;
        if (bench_random::chance(10)) child_bitmap[0] = 1'b1;
        // dense quarters, up to all sixteen ring nodes
        if (bench_random::chance(8)) begin
          child_bitmap = '0;
          child_bitmap[16 * bench_random::random_range(0, 3) +: 16] =
            bench_random::chance(50) ? 16'hFFFF : 16'(bench_random::random32() | bench_random::random32());
        end
        count      = $countones(child_bitmap);
        child_base = {9'(bench_random::random32()), ring_node(bench_random::random_range(0, 16 - count))};
      end else begin
        child_bitmap = bench_random::random64();
        child_base   = 17'(bench_random::random32());
      end

      case (bench_random::random_range(0, 3))
        0:       leaf_bitmap = bench_random::random64();
        1:       leaf_bitmap = bench_random::random64() & bench_random::random64();
        2:       leaf_bitmap = bench_random::random64() | bench_random::random64();
        default: leaf_bitmap = bench_random::random64() & bench_random::random64() & bench_random::random64();
      endcase
      if (bench_random::chance(15)) leaf_bitmap[63] = 1'b1;
      if (bench_random::chance(15)) leaf_bitmap[0] = 1'b1;
      count = $countones(leaf_bitmap);
      case (bench_random::random_range(0, 2))
        0:       base = bench_random::random_range(0, 128 - count);
        1:       base = bench_random::random_range(6400, 6464 - count);
        default: base = bench_random::random_range(16320, 16383);
      endcase
      leaf_base = {3'(bench_random::random32()), 14'(base)};
      return {child_base, leaf_base, child_bitmap, leaf_bitmap};
    endfunction

    static function change_t random_word_change(input int table_id);
      int index;
      case (table_id)
        0: return word_change(0, {2'(bench_random::random_range(0, 3)), 9'(dpt_words_used[bench_random::random_range(0, 7)])},
                              {34'(bench_random::random64()), random_dpt_word()});
        5: begin
          index = leaf_blocks[bench_random::random_range(0, 3)] * 8 + bench_random::random_range(0, 7);
          return word_change(5, index, {34'(bench_random::random64()), random_leaf_word()});
        end
        default: return word_change(table_id, {3'(bench_random::random_range(0, 7)), ring_node(bench_random::random_range(0, 15))},
                                    random_node_word(table_id));
      endcase
    endfunction

    static function int pick_set_bit(input logic [63:0] bits);
      int count;
      int pick;
      count = $countones(bits);
      pick  = bench_random::random_range(0, count - 1);
      for (int i = 0; i < 64; i++) begin
        if (bits[i]) begin
          if (pick == 0) return i;
          pick--;
        end
      end
      return 0;
    endfunction

    static function logic [31:0] with_position(input logic [31:0] key, input int level, input int position);
      logic [31:0] result;
      result = key;
      case (level)
        1:       result[19:14] = 6'(position);
        2:       result[13:8]  = 6'(position);
        default: result[7:2]   = 6'(position);
      endcase
      return result;
    endfunction

    static function logic [31:0] guided_key();
      logic [31:0]  key;
      logic [15:0]  entry;
      logic [161:0] word;
      logic [7:0]   node;
      int           position;

      key = bench_random::random32();
      if (bench_random::chance(4)) return key;
      key[31:20] = {9'(dpt_words_used[bench_random::random_range(0, 7)]), 3'(bench_random::random32())};
      entry = dpt_table[key[31:23]][16 * key[22:20] +: 16];
      if (entry[15:14] != 2'b01) return key;
      node = entry[7:0];
      for (int level = 1; level <= 3; level++) begin
        word = level_table[level - 1][node];
        if (word[127:64] != 0 && bench_random::chance(60)) begin
          position = pick_set_bit(word[127:64]);
          key      = with_position(key, level, position);
          node     = 8'(word[161:145] + 17'($countones(word[127:64] & mask_to(position))) - 17'd1);
        end else begin
          if (word[63:0] != 0 && bench_random::chance(75)) key = with_position(key, level, pick_set_bit(word[63:0]));
          return key;
        end
      end
      return key;
    endfunction

    static logic [31:0] key_pool  [$];
    static logic [31:0] selection [$];

    static function void make_key_pool(input int count);
      key_pool.delete();
      for (int i = 0; i < count; i++) key_pool.push_back(guided_key());
    endfunction

    static function int select_keys(input int kind, input int first, input int second);
      lookup_t result;
      bit      take;
      selection.delete();
      foreach (key_pool[i]) begin
        result = lookup_key(key_pool[i], '0);
        case (kind)
          SELECT_BANK:      take = result.hit && result.bank == 3'(first);
          SELECT_LEAF_WORD: take = result.hit && result.leaf_word == 11'(first);
          SELECT_NODE:      take = result.visited[first - 1] && result.nodes[first - 1] == 8'(second);
          SELECT_DPT_WORD:  take = key_pool[i][31:23] == 9'(first);
          SELECT_MISS:      take = !result.hit;
          SELECT_HIT:       take = result.hit;
          default:          take = 1'b1;
        endcase
        if (take) selection.push_back(key_pool[i]);
      end
      return selection.size();
    endfunction

  endclass

endpackage


// Self-checking top-level testbench of sabzevar_lpm
module lpm_tb;

  import lpm_tb_pkg::*;

  localparam int LANES       = 4;
  localparam int MAX_LOAD    = 4096;
  localparam int MAX_KEYS    = 20000;
  localparam int MAX_UPDATES = 8192;
  localparam longint NEVER   = 64'sh3FFF_FFFF_FFFF_FFFF;

  // register map
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CONTROL  = 12'h004;
  localparam logic [11:0] REG_STATUS   = 12'h008;
  localparam logic [11:0] REG_COMMAND  = 12'h00C;
  localparam logic [11:0] REG_TARGET   = 12'h010;
  localparam logic [11:0] REG_DATA0    = 12'h020;
  localparam logic [11:0] REG_DATA1    = 12'h024;
  localparam logic [11:0] REG_DATA2    = 12'h028;
  localparam logic [11:0] REG_COUNTERS = 12'h100;
  localparam logic [31:0] ID_VALUE     = 32'h4C50_4D31;
  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;

  localparam int COUNT_LOOKUPS   = 0;
  localparam int COUNT_HITS      = 1;
  localparam int COUNT_MISSES    = 2;
  localparam int COUNT_STALLS    = 3;
  localparam int COUNT_CONFLICTS = 4;

  // key sources
  localparam int SOURCE_NONE   = 0;
  localparam int SOURCE_POOL   = 1;
  localparam int SOURCE_LIST   = 2;
  localparam int SOURCE_SHARED = 3;
  localparam int SOURCE_KEYS   = 4;

  // result ready patterns
  localparam int READY_HIGH     = 0;
  localparam int READY_LOW      = 1;
  localparam int READY_RANDOM   = 2;
  localparam int READY_BURSTS   = 3;
  localparam int READY_PERIODIC = 4;

  // result windows of an update
  localparam int WINDOW_OLD    = 0;
  localparam int WINDOW_NEW    = 1;
  localparam int WINDOW_EITHER = 2;
  localparam int WINDOW_ANY    = 3;


  typedef struct packed {
    logic [31:0] key;
    logic [7:0]  tag;
    logic        any;
    logic        measure;
    logic        record;
    logic [16:0] old_result;
    logic [16:0] new_result;
    int          update_id;
    longint      accept_edge;
  } expect_t;

  typedef struct packed {
    logic [1:0] resp;
    logic       dropped;
    longint     start_edge;
    longint     both_edge;
    longint     resp_edge;
  } write_result_t;

  typedef struct packed {
    logic [31:0] data;
    logic [1:0]  resp;
    logic        dropped;
    longint      address_edge;
    longint      data_edge;
  } read_result_t;

  // ---------------------------------------------------------------------------
  // design under test

  logic        clk       = 1'b0;
  logic        axi_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [11:0] scan_in   = '0;
  wire  [11:0] scan_out;

  logic [LANES-1:0] key_valid = '0;
  wire  [LANES-1:0] key_ready;
  logic [31:0]      key_addr [LANES];
  logic [7:0]       key_tag  [LANES];

  wire  [LANES-1:0] res_valid;
  logic [LANES-1:0] res_ready = '0;
  wire  [15:0]      res_nexthop [LANES];
  wire  [LANES-1:0] res_hit;
  wire  [7:0]       res_tag [LANES];

  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  sabzevar_lpm dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .key0_valid    (key_valid[0]),
    .key0_ready    (key_ready[0]),
    .key0_addr     (key_addr[0]),
    .key0_tag      (key_tag[0]),
    .key1_valid    (key_valid[1]),
    .key1_ready    (key_ready[1]),
    .key1_addr     (key_addr[1]),
    .key1_tag      (key_tag[1]),
    .key2_valid    (key_valid[2]),
    .key2_ready    (key_ready[2]),
    .key2_addr     (key_addr[2]),
    .key2_tag      (key_tag[2]),
    .key3_valid    (key_valid[3]),
    .key3_ready    (key_ready[3]),
    .key3_addr     (key_addr[3]),
    .key3_tag      (key_tag[3]),
    .res0_valid    (res_valid[0]),
    .res0_ready    (res_ready[0]),
    .res0_nexthop  (res_nexthop[0]),
    .res0_hit      (res_hit[0]),
    .res0_tag      (res_tag[0]),
    .res1_valid    (res_valid[1]),
    .res1_ready    (res_ready[1]),
    .res1_nexthop  (res_nexthop[1]),
    .res1_hit      (res_hit[1]),
    .res1_tag      (res_tag[1]),
    .res2_valid    (res_valid[2]),
    .res2_ready    (res_ready[2]),
    .res2_nexthop  (res_nexthop[2]),
    .res2_hit      (res_hit[2]),
    .res2_tag      (res_tag[2]),
    .res3_valid    (res_valid[3]),
    .res3_ready    (res_ready[3]),
    .res3_nexthop  (res_nexthop[3]),
    .res3_hit      (res_hit[3]),
    .res3_tag      (res_tag[3]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ---------------------------------------------------------------------------
  // run state and reporting

  string  test_name = "";
  string  case_dir  = "tests/cases";
  bit     bench_running = 1'b0;
  longint edge_limit = 200000;

  // ---------------------------------------------------------------------------
  // clocks and the reset synchronizer model

  real    period_ns = 0.943;
  int     period_ps = 943;
  longint edge_count = 0;

  // The model follows the interface document: the internal reset starts
  // three edges after the port falls and ends three edges after it rises. The
  // "acted" flags are set when the last edge was taken with the reset on.
  // With scan_mode high a low port acts at once, bypassing the synchronizer.
  logic [1:0] core_sync = 2'b11;
  logic [1:0] axi_sync  = 2'b11;
  bit         core_reset_acted = 1'b0;
  bit         axi_reset_acted  = 1'b0;
  int         core_reset_episode = 0;
  int         axi_reset_episode  = 0;
  longint     core_reset_last    = 0;

  // axi_clk is made from clk in the same process, so that both clocks rise
  // in one time step ahead of every register update.
  task automatic run_clocks();
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      edge_count++;
      report::cycle = edge_count;
      if ((!core_sync[1] || (scan_mode && !rst_n)) && !core_reset_acted) core_reset_episode++;
      core_reset_acted = !core_sync[1] || (scan_mode && !rst_n);
      if (core_reset_acted) core_reset_last = edge_count;
      core_sync = {core_sync[0], rst_n};
      if (axi_clk) begin
        if ((!axi_sync[1] || (scan_mode && !axi_rst_n)) && !axi_reset_acted) axi_reset_episode++;
        axi_reset_acted = !axi_sync[1] || (scan_mode && !axi_rst_n);
        axi_sync = {axi_sync[0], axi_rst_n};
      end
      if (edge_count >= edge_limit) report::fatal($sformatf("watchdog: %0d cycles exceeded", edge_limit));
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // updates and their ordering windows

  // Edges of each update: address and data of its COMMAND write accepted,
  // its OKAY taken, and the address of a STATUS read that then found BUSY 0.
  change_t update_change          [MAX_UPDATES];
  longint  update_write_edge      [MAX_UPDATES];
  longint  update_response_edge   [MAX_UPDATES];
  longint  update_idle_edge       [MAX_UPDATES];
  longint  update_commit_response [MAX_UPDATES];
  bit      update_cut             [MAX_UPDATES];
  int      update_count = 0;
  int      open_update  = -1;
  change_t open_change  = '0;

  // The record is opened a cycle before the COMMAND write is driven, so that
  // every key accepted at or after the edge of the write carries it.
  function automatic int open_update_record(input change_t change);
    int id;
    if (open_update >= 0) report::fatal("an update was opened while another is open");
    if (update_count >= MAX_UPDATES) report::fatal("too many updates for the bench");
    id = update_count;
    update_count++;
    update_change[id]          = change;
    update_write_edge[id]      = NEVER;
    update_response_edge[id]   = NEVER;
    update_idle_edge[id]       = NEVER;
    update_commit_response[id] = NEVER;
    update_cut[id]             = 1'b0;
    open_update                = id;
    open_change                = change;
    open_change.valid          = 1'b1;
    return id;
  endfunction

  function automatic void close_update(input int id, input longint r_edge);
    update_idle_edge[id] = r_edge;
    lpm_tables::apply_change(update_change[id]);
    open_update = -1;
    open_change = '0;
  endfunction

  // A reset cut the update short: any lane may hold either version until
  // the update is committed again and seen finished.
  function automatic void mark_cut(input int id, input longint start_edge);
    update_cut[id] = 1'b1;
    if (update_write_edge[id] > start_edge) update_write_edge[id] = start_edge;
  endfunction

  function automatic int window_of(input expect_t entry);
    int     id;
    longint accepted;
    id       = entry.update_id;
    accepted = entry.accept_edge;
    if (entry.any) return WINDOW_ANY;
    if (id < 0) return WINDOW_OLD;
    if (accepted >= update_idle_edge[id]) return WINDOW_NEW;
    if (update_cut[id]) begin
      if (accepted < update_write_edge[id]) return WINDOW_OLD;
      return update_change[id].clear ? WINDOW_ANY : WINDOW_EITHER;
    end
    if (accepted >= update_response_edge[id]) begin
      if (update_change[id].clear) return WINDOW_ANY;
      return (update_change[id].table_id == 3'd5) ? WINDOW_EITHER : WINDOW_NEW;
    end
    if (accepted >= update_write_edge[id]) return update_change[id].clear ? WINDOW_ANY : WINDOW_EITHER;
    return WINDOW_OLD;
  endfunction

  // ---------------------------------------------------------------------------
  // test cases from the reference model

  logic [175:0] load_lines [MAX_LOAD];
  logic [55:0]  key_lines  [MAX_KEYS];
  int           load_total = 0;
  int           key_total  = 0;
  logic [31:0]  list_key    [MAX_KEYS];
  logic [16:0]  list_result [MAX_KEYS];
  logic [2:0]   list_bank   [MAX_KEYS];
  change_t      plan [$];
  change_t      table_plan [$];

  task automatic read_case(input string name);
    string load_file;
    string key_file;
    load_file = {case_dir, "/", name, ".load.hex"};
    key_file  = {case_dir, "/", name, ".keys.hex"};
    for (int i = 0; i < MAX_LOAD; i++) load_lines[i] = '1;
    for (int i = 0; i < MAX_KEYS; i++) key_lines[i] = '1;
    $readmemh(load_file, load_lines);
    $readmemh(key_file, key_lines);
    load_total = 0;
    while (load_total < MAX_LOAD && load_lines[load_total][175:173] != 3'b111) load_total++;
    key_total = 0;
    while (key_total < MAX_KEYS && key_lines[key_total][23:20] == 4'd0) key_total++;
    if (load_total == 0) report::fatal($sformatf("no table words read from %s", load_file));
    if (key_total == 0) report::fatal($sformatf("no keys read from %s", key_file));
    plan.delete();
    for (int i = 0; i < load_total; i++) begin
      plan.push_back(lpm_tables::word_change(int'(load_lines[i][175:173]), int'(load_lines[i][172:162]),
                                 load_lines[i][161:0]));
    end
    for (int i = 0; i < key_total; i++) begin
      list_key[i]    = key_lines[i][55:24];
      list_bank[i]   = key_lines[i][19:17];
      list_result[i] = key_lines[i][16:0];
    end
    $display("case %s: %0d table words, %0d keys", name, load_total, key_total);
  endtask

  // The shadow lookup must give the reference model's answer for every key
  // of the case, with the bank of every hit.
  function automatic void anchor_shadow(input string name);
    lookup_t result;
    int      mismatches;
    mismatches = 0;
    for (int i = 0; i < key_total; i++) begin
      result = lpm_tables::lookup_key(list_key[i], '0);
      if ({result.hit, result.nexthop} !== list_result[i] || (result.hit && result.bank !== list_bank[i])) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("  key %h: shadow gives hit %0d next hop %h bank %0d, case %s gives hit %0d next hop %h bank %0d",
                   list_key[i], result.hit, result.nexthop, result.bank, name, list_result[i][16],
                   list_result[i][15:0], list_bank[i]);
        end
      end
    end
    if (mismatches != 0) report::fail($sformatf("shadow lookup differs from case %s on %0d keys", name, mismatches));
    else $display("shadow lookup agrees with case %s on %0d keys", name, key_total);
  endfunction

  // Used by the runs that build their own tables: the shadow is loaded from
  // the directed case without the design and checked against it.
  task automatic anchor_without_design();
    read_case("directed");
    lpm_tables::apply_change(lpm_tables::clear_change());
    foreach (plan[i]) lpm_tables::apply_change(plan[i]);
    anchor_shadow("directed");
    lpm_tables::apply_change(lpm_tables::clear_change());
  endtask

  // ---------------------------------------------------------------------------
  // compact random tables for the runs that change them


  // Nodes 252 to 255 and 0 to 11 are written at every level, and child
  // ranges stay inside them, so that walks wrap past node 255.






  // Index bits above the table's own are filled with noise, which the
  // design must ignore.

  function automatic void plan_random_tables();
    plan.delete();
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 8; w++) plan.push_back(lpm_tables::word_change(5, lpm_tables::leaf_blocks[b] * 8 + w, {34'd0, lpm_tables::random_leaf_word()}));
    end
    for (int level = 4; level >= 1; level--) begin
      for (int n = 0; n < 16; n++) begin
        plan.push_back(lpm_tables::word_change(level, {3'(bench_random::random_range(0, 7)), lpm_tables::ring_node(n)}, lpm_tables::random_node_word(level)));
      end
    end
    for (int w = 0; w < 8; w++) begin
      plan.push_back(lpm_tables::word_change(0, {2'(bench_random::random_range(0, 3)), 9'(lpm_tables::dpt_words_used[w])}, {34'(bench_random::random64()), lpm_tables::random_dpt_word()}));
    end
    table_plan = plan;
  endfunction

  // ---------------------------------------------------------------------------
  // key pool: keys steered through the written nodes







  // ---------------------------------------------------------------------------
  // lanes: key drivers and result checkers

  int          key_source        [LANES];
  int          key_valid_percent [LANES];
  bit          key_have          [LANES];
  logic [31:0] key_next          [LANES];
  int          key_next_list     [LANES];
  int          key_sequence      [LANES];
  logic [31:0] lane_pool         [LANES][$];
  int          lane_list         [LANES][$];
  logic [31:0] lane_keys         [LANES][$];
  int          shared_next = 0;
  int          shared_end  = 0;
  int          key_swap_percent = 10;
  bit          lane_blocked      [LANES];
  bit          measure_latency = 1'b0;
  bit          record_results  = 1'b0;
  bit          checks_suspended = 1'b0;

  // READY_RANDOM takes a percentage, READY_BURSTS the shortest and longest
  // high and low runs, READY_PERIODIC the period and the high cycles
  int          ready_mode  [LANES];
  int          ready_param [LANES][4];
  int          ready_run   [LANES];
  bit          ready_level [LANES];

  expect_t     expected [LANES][$];
  bit          result_held  [LANES];
  logic [24:0] result_fields [LANES];
  logic [16:0] recorded [LANES][$];
  longint      recorded_accept [LANES][$];
  longint      recorded_edge   [LANES][$];

  // counts since the last core reset or counter clear
  longint      count_start_edge = 0;
  longint      count_lookups [LANES];
  longint      count_hits    [LANES];
  longint      count_misses  [LANES];

  longint      accepted_total = 0;
  longint      lane_results   [LANES];
  longint      window_results [4];
  longint      either_old = 0;
  longint      either_new = 0;
  int          latency_max = 0;
  longint      latency_count = 0;
  int          flushed_episode = 0;

  function automatic void fetch_key(input int lane);
    int index;
    key_next_list[lane] = -1;
    case (key_source[lane])
      SOURCE_POOL: begin
        if (lane_pool[lane].size() != 0) begin
          key_next[lane] = lane_pool[lane][bench_random::random_range(0, lane_pool[lane].size() - 1)];
          key_have[lane] = 1'b1;
        end
      end
      SOURCE_LIST: begin
        if (lane_list[lane].size() != 0) begin
          index               = lane_list[lane].pop_front();
          key_next[lane]      = list_key[index];
          key_next_list[lane] = index;
          key_have[lane]      = 1'b1;
        end
      end
      SOURCE_SHARED: begin
        if (shared_next < shared_end) begin
          index               = shared_next;
          shared_next++;
          key_next[lane]      = list_key[index];
          key_next_list[lane] = index;
          key_have[lane]      = 1'b1;
        end
      end
      SOURCE_KEYS: begin
        if (lane_keys[lane].size() != 0) begin
          key_next[lane] = lane_keys[lane].pop_front();
          key_have[lane] = 1'b1;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void accept_key(input int lane);
    expect_t entry;
    lookup_t result;
    entry             = '0;
    entry.key         = key_next[lane];
    entry.tag         = 8'(key_sequence[lane]);
    entry.measure     = measure_latency;
    entry.record      = record_results;
    entry.accept_edge = edge_count + 1;
    entry.update_id   = -1;
    if (key_next_list[lane] >= 0) begin
      entry.old_result = list_result[key_next_list[lane]];
      entry.new_result = entry.old_result;
    end else begin
      result           = lpm_tables::lookup_key(entry.key, '0);
      entry.old_result = {result.hit, result.nexthop};
      entry.new_result = entry.old_result;
      if (open_update >= 0) begin
        result           = lpm_tables::lookup_key(entry.key, open_change);
        entry.new_result = {result.hit, result.nexthop};
        entry.update_id  = open_update;
      end
    end
    expected[lane].push_back(entry);
    key_sequence[lane]++;
    count_lookups[lane]++;
    accepted_total++;
    key_have[lane] = 1'b0;
  endfunction

  function automatic void key_step(input int lane);
    bit present;
    if (key_source[lane] == SOURCE_NONE || checks_suspended) key_have[lane] = 1'b0;
    else if (!key_have[lane]) fetch_key(lane);
    present = key_have[lane] && bench_random::chance(key_valid_percent[lane]);
    key_valid[lane] = present;
    key_addr[lane]  = present ? key_next[lane] : bench_random::random32();
    key_tag[lane]   = present ? 8'(key_sequence[lane]) : 8'(bench_random::random32());
    if (present && key_ready[lane] === 1'b1) begin
      accept_key(lane);
    end else if (key_have[lane] && key_source[lane] == SOURCE_POOL && bench_random::chance(key_swap_percent)) begin
      key_have[lane] = 1'b0;
    end
  endfunction

  function automatic bit next_ready(input int lane);
    case (ready_mode[lane])
      READY_LOW:    return 1'b0;
      READY_RANDOM: return bench_random::chance(ready_param[lane][0]);
      READY_BURSTS: begin
        if (ready_run[lane] <= 0) begin
          ready_level[lane] = !ready_level[lane];
          ready_run[lane]   = ready_level[lane] ? bench_random::random_range(ready_param[lane][0], ready_param[lane][1])
                                                : bench_random::random_range(ready_param[lane][2], ready_param[lane][3]);
        end
        ready_run[lane]--;
        return ready_level[lane];
      end
      READY_PERIODIC: return ((edge_count + longint'(lane)) % longint'(ready_param[lane][0])) < longint'(ready_param[lane][1]);
      default: return 1'b1;
    endcase
  endfunction

  function automatic void check_result(input int lane);
    expect_t     entry;
    logic [16:0] seen;
    int          window;
    bit          good;
    int          latency;

    seen = {res_hit[lane], res_nexthop[lane]};
    if (expected[lane].size() == 0) begin
      report::fail($sformatf("lane %0d: result with tag %h but no key outstanding", lane, res_tag[lane]));
      return;
    end
    entry = expected[lane].pop_front();
    lane_results[lane]++;
    if (res_hit[lane] === 1'b1) count_hits[lane]++;
    else count_misses[lane]++;

    if (res_tag[lane] !== entry.tag) begin
      report::fail($sformatf("lane %0d: result tag %h, expected %h for key %h accepted at edge %0d",
                     lane, res_tag[lane], entry.tag, entry.key, entry.accept_edge));
    end
    if (res_hit[lane] !== 1'b1 && res_nexthop[lane] !== 16'd0) begin
      report::fail($sformatf("lane %0d: miss with next hop %h", lane, res_nexthop[lane]));
    end

    window = window_of(entry);
    window_results[window]++;
    case (window)
      WINDOW_OLD: good = (seen === entry.old_result);
      WINDOW_NEW: good = (seen === entry.new_result);
      WINDOW_EITHER: begin
        good = (seen === entry.old_result) || (seen === entry.new_result);
        if (entry.old_result != entry.new_result) begin
          if (seen === entry.old_result) either_old++;
          if (seen === entry.new_result) either_new++;
        end
      end
      default: good = 1'b1;
    endcase
    if (!good) begin
      report::fail($sformatf("lane %0d: key %h (tag %h, accepted edge %0d, update %0d, window %0d) gave hit %0d next hop %h; before the update hit %0d next hop %h, after hit %0d next hop %h",
                     lane, entry.key, entry.tag, entry.accept_edge, entry.update_id, window, seen[16], seen[15:0],
                     entry.old_result[16], entry.old_result[15:0], entry.new_result[16], entry.new_result[15:0]));
    end

    if (entry.measure) begin
      latency = int'(edge_count + 1 - entry.accept_edge);
      if (latency > latency_max) latency_max = latency;
      latency_count++;
    end
    if (entry.record) begin
      recorded[lane].push_back(seen);
      recorded_accept[lane].push_back(entry.accept_edge);
      recorded_edge[lane].push_back(edge_count + 1);
    end
  endfunction

  function automatic void result_step(input int lane);
    bit ready;
    if (result_held[lane] && !core_reset_acted && !checks_suspended) begin
      if (res_valid[lane] !== 1'b1) begin
        report::fail($sformatf("lane %0d: res_valid fell before the result was taken", lane));
      end else if ({res_hit[lane], res_nexthop[lane], res_tag[lane]} !== result_fields[lane]) begin
        report::fail($sformatf("lane %0d: result changed while res_ready was low", lane));
      end
    end
    ready = checks_suspended ? 1'b1 : next_ready(lane);
    res_ready[lane]     = ready;
    result_held[lane]   = (res_valid[lane] === 1'b1) && !ready;
    result_fields[lane] = {res_hit[lane], res_nexthop[lane], res_tag[lane]};
    if (res_valid[lane] === 1'b1 && ready && !checks_suspended) check_result(lane);
  endfunction

  // ---------------------------------------------------------------------------
  // port monitor

  bit          write_outstanding = 1'b0;
  bit          read_outstanding  = 1'b0;
  logic [31:0] staged_regs [7];

  function automatic void flush_core();
    count_start_edge = edge_count;
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane].delete();
      lane_blocked[lane]  = 1'b1;
      result_held[lane]   = 1'b0;
      count_lookups[lane] = 0;
      count_hits[lane]    = 0;
      count_misses[lane]  = 0;
    end
  endfunction

  function automatic void monitor_step();
    if (checks_suspended) return;
    if (core_reset_acted) begin
      if (flushed_episode != core_reset_episode) begin
        flushed_episode = core_reset_episode;
        flush_core();
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (key_ready[lane] !== 1'b0) report::fail($sformatf("key%0d_ready is not low while the core is in reset", lane));
        if (res_valid[lane] !== 1'b0) report::fail($sformatf("res%0d_valid is not low while the core is in reset", lane));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_blocked[lane] && key_ready[lane] !== 1'b0) begin
        report::fail($sformatf("key%0d_ready is high while lookups are disabled", lane));
      end
    end
    if (axi_reset_acted) begin
      for (int i = 0; i < 7; i++) staged_regs[i] = '0;
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b00000) begin
        report::fail($sformatf("AXI ready or valid output high during the AXI reset (aw %b w %b b %b ar %b r %b)",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end
    end else begin
      if (s_axi_bvalid !== 1'b0 && !write_outstanding) report::fail("write response without a write");
      if (s_axi_rvalid !== 1'b0 && !read_outstanding) report::fail("read data without a read");
    end
  endfunction

  // Every input is driven, and every output sampled, at the falling edge of
  // clk, half a cycle away from the rising edge that the design's gated
  // clocks follow. What is sampled there holds across the next rising edge.
  always @(negedge clk) begin
    if (bench_running) begin
      monitor_step();
      for (int lane = 0; lane < LANES; lane++) begin
        key_step(lane);
        result_step(lane);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  bit axi_random_timing = 1'b0;
  int axi_hold_response = 0;

  // Inputs change half a clk cycle before the axi_clk edge that samples them.
  task automatic axi_step();
    @(negedge clk);
    while (axi_clk !== 1'b0) @(negedge clk);
  endtask

  function automatic void axi_write_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endfunction

  function automatic void axi_read_idle();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endfunction

  // The edges of a COMMAND write are entered in the open update as they
  // happen, since results of keys taken at those edges may be judged
  // before the write task returns.
  function automatic void note_command(input logic [11:0] address, input longint at_edge,
                                       input bit response, input logic [1:0] resp);
    int id;
    id = open_update;
    if (address[11:2] != REG_COMMAND[11:2] || id < 0) return;
    if (!response) begin
      if (update_write_edge[id] == NEVER) update_write_edge[id] = at_edge;
    end else if (resp === RESP_OKAY) begin
      update_commit_response[id] = at_edge;
      if (!update_cut[id] && update_response_edge[id] == NEVER) update_response_edge[id] = at_edge;
    end
  endfunction

  task automatic axi_write_transfer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    output write_result_t result);
    int         episode;
    int         order;
    int         gap;
    int         hold;
    int         steps;
    int         since;
    bit         aw_done;
    bit         w_done;
    bit         aw_take;
    bit         w_take;
    bit         seen;
    logic [1:0] held_resp;
    longint     aw_edge;
    longint     w_edge;

    episode = axi_reset_episode;
    order   = 0;
    gap     = 0;
    hold    = axi_hold_response;
    if (axi_random_timing) begin
      order = bench_random::random_range(0, 2);
      gap   = bench_random::random_range(0, 2);
      if (hold == 0 && bench_random::chance(30)) hold = bench_random::random_range(1, 4);
    end
    result            = '0;
    result.both_edge  = NEVER;
    result.resp_edge  = NEVER;
    aw_done = 1'b0;
    w_done  = 1'b0;
    seen    = 1'b0;
    steps   = 0;
    since   = 0;
    aw_edge = 0;
    w_edge  = 0;
    held_resp = '0;

    axi_step();
    result.start_edge = edge_count + 1;

    // address and data
    forever begin
      if (axi_reset_episode != episode) begin
        axi_write_idle();
        result.dropped = 1'b1;
        return;
      end
      s_axi_awvalid = !aw_done && (order != 2 || (w_done && since >= gap));
      s_axi_wvalid  = !w_done && (order != 1 || (aw_done && since >= gap));
      s_axi_awaddr  = s_axi_awvalid ? address : 12'(bench_random::random32());
      s_axi_wdata   = s_axi_wvalid ? data : bench_random::random32();
      s_axi_wstrb   = s_axi_wvalid ? strobe : 4'(bench_random::random32());
      aw_take = s_axi_awvalid && s_axi_awready === 1'b1;
      w_take  = s_axi_wvalid && s_axi_wready === 1'b1;
      if (aw_take) begin
        aw_done = 1'b1;
        aw_edge = edge_count + 1;
      end
      if (w_take) begin
        w_done = 1'b1;
        w_edge = edge_count + 1;
      end
      since = (aw_take || w_take) ? 0 : since + 1;
      if (aw_done && w_done) break;
      steps++;
      if (steps > 3000) begin
        report::fail($sformatf("AXI write to %h was never accepted", address));
        axi_write_idle();
        result.dropped = 1'b1;
        return;
      end
      axi_step();
    end
    result.both_edge  = (aw_edge > w_edge) ? aw_edge : w_edge;
    write_outstanding = 1'b1;
    note_command(address, result.both_edge, 1'b0, '0);
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;

    // response
    forever begin
      if (axi_reset_episode != episode) begin
        axi_write_idle();
        write_outstanding = 1'b0;
        result.dropped    = 1'b1;
        return;
      end
      s_axi_bready = (hold <= 0);
      if (s_axi_bvalid === 1'b1) begin
        if (seen && s_axi_bresp !== held_resp) report::fail("bresp changed while bready was low");
        if (s_axi_bready) begin
          result.resp      = s_axi_bresp;
          result.resp_edge = edge_count + 1;
          note_command(address, result.resp_edge, 1'b1, result.resp);
          break;
        end
        seen      = 1'b1;
        held_resp = s_axi_bresp;
        hold--;
      end else if (seen) begin
        report::fail("bvalid fell before the response was taken");
      end
      steps++;
      if (steps > 3000) begin
        report::fail($sformatf("no write response for address %h", address));
        axi_write_idle();
        write_outstanding = 1'b0;
        result.dropped    = 1'b1;
        return;
      end
      axi_step();
    end
    @(negedge clk);
    s_axi_bready      = 1'b0;
    write_outstanding = 1'b0;
  endtask

  task automatic axi_read_transfer(input logic [11:0] address, output read_result_t result);
    int          episode;
    int          hold;
    int          steps;
    bit          seen;
    logic [33:0] held;

    episode = axi_reset_episode;
    hold    = axi_hold_response;
    if (axi_random_timing && hold == 0 && bench_random::chance(30)) hold = bench_random::random_range(1, 4);
    result              = '0;
    result.address_edge = NEVER;
    result.data_edge    = NEVER;
    seen  = 1'b0;
    steps = 0;
    held  = '0;

    axi_step();
    forever begin
      if (axi_reset_episode != episode) begin
        axi_read_idle();
        result.dropped = 1'b1;
        return;
      end
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = address;
      if (s_axi_arready === 1'b1) begin
        result.address_edge = edge_count + 1;
        break;
      end
      steps++;
      if (steps > 3000) begin
        report::fail($sformatf("AXI read of %h was never accepted", address));
        axi_read_idle();
        result.dropped = 1'b1;
        return;
      end
      axi_step();
    end
    read_outstanding = 1'b1;
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'(bench_random::random32());

    forever begin
      if (axi_reset_episode != episode) begin
        axi_read_idle();
        read_outstanding = 1'b0;
        result.dropped   = 1'b1;
        return;
      end
      s_axi_rready = (hold <= 0);
      if (s_axi_rvalid === 1'b1) begin
        if (seen && {s_axi_rresp, s_axi_rdata} !== held) report::fail("read data changed while rready was low");
        if (s_axi_rready) begin
          result.data      = s_axi_rdata;
          result.resp      = s_axi_rresp;
          result.data_edge = edge_count + 1;
          break;
        end
        seen = 1'b1;
        held = {s_axi_rresp, s_axi_rdata};
        hold--;
      end else if (seen) begin
        report::fail("rvalid fell before the data was taken");
      end
      steps++;
      if (steps > 3000) begin
        report::fail($sformatf("no read data for address %h", address));
        axi_read_idle();
        read_outstanding = 1'b0;
        result.dropped   = 1'b1;
        return;
      end
      axi_step();
    end
    @(negedge clk);
    s_axi_rready     = 1'b0;
    read_outstanding = 1'b0;
  endtask

  // One process per channel runs the transfers, and callers queue them
  // there. This keeps a single copy of each transfer in the compiled bench.
  logic [11:0]   write_address;
  logic [31:0]   write_data;
  logic [3:0]    write_strobe;
  write_result_t write_outcome;
  int            write_requests = 0;
  int            writes_done    = 0;
  logic [11:0]   read_address;
  read_result_t  read_outcome;
  int            read_requests = 0;
  int            reads_done    = 0;

  initial begin : write_channel
    forever begin
      wait (write_requests != writes_done);
      axi_write_transfer(write_address, write_data, write_strobe, write_outcome);
      writes_done = write_requests;
    end
  end

  initial begin : read_channel
    forever begin
      wait (read_requests != reads_done);
      axi_read_transfer(read_address, read_outcome);
      reads_done = read_requests;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output write_result_t result);
    wait (write_requests == writes_done);
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_requests++;
    wait (write_requests == writes_done);
    result = write_outcome;
  endtask

  task automatic axi_read(input logic [11:0] address, output read_result_t result);
    wait (read_requests == reads_done);
    read_address = address;
    read_requests++;
    wait (read_requests == reads_done);
    result = read_outcome;
  endtask

  task automatic do_write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected_resp = RESP_OKAY);
    write_result_t result;
    axi_write(address, data, strobe, result);
    if (result.dropped) report::fail($sformatf("write of %h to %h was dropped", data, address));
    else if (result.resp !== expected_resp) begin
      report::fail($sformatf("write of %h to %h (strobe %b): response %0d, expected %0d",
                     data, address, strobe, result.resp, expected_resp));
    end
  endtask

  task automatic do_read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected_resp = RESP_OKAY);
    read_result_t result;
    axi_read(address, result);
    data = result.data;
    if (result.dropped) report::fail($sformatf("read of %h was dropped", address));
    else if (result.resp !== expected_resp) begin
      report::fail($sformatf("read of %h: response %0d, expected %0d", address, result.resp, expected_resp));
    end
  endtask

  task automatic do_check_register(input logic [11:0] address, input logic [31:0] expected_value,
                                input logic [1:0] expected_resp = RESP_OKAY);
    logic [31:0] data;
    do_read_register(address, data, expected_resp);
    if (data !== expected_value) report::fail($sformatf("read of %h gave %h, expected %h", address, data, expected_value));
  endtask

  // ---------------------------------------------------------------------------
  // staging, commits and loading

  function automatic logic [11:0] stage_address(input int register);
    return (register == 0) ? REG_TARGET : REG_DATA0 + 12'(4 * (register - 1));
  endfunction

  function automatic logic [31:0] stage_value(input change_t change, input int register);
    case (register)
      0:       return {13'd0, change.table_id, 5'd0, change.index};
      6:       return {30'd0, change.data[161:160]};
      default: return change.data[32 * (register - 1) +: 32];
    endcase
  endfunction

  function automatic logic [31:0] command_word(input change_t change);
    logic [31:0] word;
    word       = axi_random_timing ? bench_random::random32() : 32'd0;
    word[7:0]  = change.clear ? 8'd2 : 8'd1;
    return word;
  endfunction

  // DATA4 and DATA5 are ignored for the DPT and the leaf table, so they keep
  // whatever an earlier node update left there.
  task automatic do_stage_change(input change_t change);
    write_result_t result;
    logic [31:0]   value;
    int            count;
    count = (change.table_id == 3'd0 || change.table_id == 3'd5) ? 5 : 7;
    for (int register = 0; register < count; register++) begin
      value = stage_value(change, register);
      if (value !== staged_regs[register]) begin
        axi_write(stage_address(register), value, 4'hF, result);
        if (!result.dropped) begin
          if (result.resp !== RESP_OKAY) report::fail($sformatf("staging write to %h refused", stage_address(register)));
          staged_regs[register] = value;
        end
      end
    end
  endtask

  task automatic do_wait_update_done();
    read_result_t result;
    int           id;
    int           polls;
    if (open_update < 0) return;
    id    = open_update;
    polls = 0;
    forever begin
      axi_read(REG_STATUS, result);
      if (!result.dropped) begin
        if (result.resp !== RESP_OKAY) report::fail("STATUS read refused");
        if (result.data[0] === 1'b0 && result.address_edge > update_commit_response[id]) begin
          close_update(id, result.address_edge);
          return;
        end
      end
      polls++;
      if (polls > 5000) report::fatal($sformatf("update %0d never finished", id));
    end
  endtask

  task automatic do_wait_busy_clear();
    read_result_t result;
    int           polls;
    polls = 0;
    forever begin
      axi_read(REG_STATUS, result);
      if (!result.dropped && result.resp === RESP_OKAY && result.data[0] === 1'b0) return;
      polls++;
      if (polls > 5000) report::fatal("BUSY never cleared");
    end
  endtask

  task automatic do_commit_change(input change_t change);
    write_result_t result;
    int            id;
    do_wait_update_done();
    if (!change.clear) do_stage_change(change);
    id = open_update_record(change);
    @(negedge clk);
    axi_write(REG_COMMAND, command_word(change), 4'hF, result);
    if (result.dropped) begin
      report::fail("commit was dropped");
      mark_cut(id, result.start_edge);
      return;
    end
    update_write_edge[id]             = result.both_edge;
    update_commit_response[id] = result.resp_edge;
    if (result.resp !== RESP_OKAY) begin
      report::fail($sformatf("commit of table %0d index %0d refused", change.table_id, change.index));
      mark_cut(id, result.both_edge);
    end else begin
      update_response_edge[id] = result.resp_edge;
    end
  endtask

  // Commits the open update again after a reset cut it short, then waits
  // until it is seen finished.
  task automatic do_resolve_cut_update();
    write_result_t result;
    int            id;
    if (open_update < 0) return;
    id = open_update;
    do_wait_busy_clear();
    if (!update_change[id].clear) do_stage_change(update_change[id]);
    axi_write(REG_COMMAND, command_word(update_change[id]), 4'hF, result);
    if (result.dropped || result.resp !== RESP_OKAY) report::fail("repeated commit refused");
    update_commit_response[id] = result.resp_edge;
    if (!update_cut[id]) mark_cut(id, result.both_edge);
    do_wait_update_done();
  endtask

  task automatic do_update_table(input change_t change);
    do_commit_change(change);
    do_wait_update_done();
  endtask

  // The next word is staged while the previous commit is still busy.
  task automatic do_apply_plan();
    foreach (plan[i]) begin
      fork
        do_stage_change(plan[i]);
        do_wait_update_done();
      join
      do_commit_change(plan[i]);
    end
    do_wait_update_done();
  endtask

  task automatic do_clear_tables();
    do_update_table(lpm_tables::clear_change());
  endtask

  task automatic load_case(input string name);
    read_case(name);
    apply_plan();
    anchor_shadow(name);
  endtask

  // After a clear the tables are loaded from the DPT down, so the lookups in
  // between walk into words that the clear must have zeroed.
  task automatic reload_top_down();
    plan.delete();
    for (int i = table_plan.size() - 1; i >= 0; i--) plan.push_back(table_plan[i]);
    apply_plan();
  endtask

  task automatic load_random_tables(input int pool_size);
    plan_random_tables();
    apply_plan();
    lpm_tables::make_key_pool(pool_size);
  endtask

  // ---------------------------------------------------------------------------
  // traffic control

  function automatic void set_ready(input int lane, input int mode, input int first = 50, input int second = 0,
                                    input int third = 0, input int fourth = 0);
    ready_mode[lane]  = mode;
    ready_param[lane] = '{first, second, third, fourth};
    ready_run[lane]   = 0;
  endfunction

  function automatic void set_source(input int lane, input int source, input int valid_percent);
    key_source[lane]        = source;
    key_valid_percent[lane] = valid_percent;
    key_have[lane]          = 1'b0;
  endfunction

  function automatic void pool_lane(input int lane, input int valid_percent);
    lane_pool[lane] = lpm_tables::selection;
    set_source(lane, SOURCE_POOL, valid_percent);
  endfunction

  task automatic traffic_all(input int valid_percent, input int ready_percent);
    void'(lpm_tables::select_keys(SELECT_ALL, 0, 0));
    for (int lane = 0; lane < LANES; lane++) begin
      pool_lane(lane, valid_percent);
      if (ready_percent >= 100) set_ready(lane, READY_HIGH);
      else set_ready(lane, READY_RANDOM, ready_percent);
    end
  endtask

  function automatic int outstanding_keys();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += expected[lane].size();
    return total;
  endfunction

  task automatic drain();
    int waited;
    for (int lane = 0; lane < LANES; lane++) begin
      set_source(lane, SOURCE_NONE, 0);
      set_ready(lane, READY_HIGH);
    end
    waited = 0;
    while (outstanding_keys() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (expected[lane].size() != 0) begin
            report::fail($sformatf("lane %0d: %0d keys never gave a result, the first %h with tag %h accepted at edge %0d",
                           lane, expected[lane].size(), expected[lane][0].key, expected[lane][0].tag,
                           expected[lane][0].accept_edge));
          end
        end
        flush_core();
        return;
      end
    end
    cycles(40);
  endtask

  task automatic do_enable_lookups();
    for (int lane = 0; lane < LANES; lane++) lane_blocked[lane] = 1'b0;
    do_write_register(REG_CONTROL, 32'h1);
  endtask

  task automatic do_disable_lookups();
    do_write_register(REG_CONTROL, 32'h0);
    cycles(6);
    for (int lane = 0; lane < LANES; lane++) lane_blocked[lane] = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // counters

  logic [31:0] counter_value [LANES][5];

  task automatic do_read_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 5; kind++) begin
        do_read_register(REG_COUNTERS + 12'(32 * lane + 4 * kind), counter_value[lane][kind]);
      end
    end
  endtask

  // Needs quiet lanes: every accepted key has given its result.
  task automatic do_check_counters(input bit want_stalls, input bit want_conflicts, input bit want_quiet);
    do_read_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      if (counter_value[lane][COUNT_LOOKUPS] !== 32'(count_lookups[lane]))
        report::fail($sformatf("LANE%0d_LOOKUPS reads %0d, the bench counted %0d", lane, counter_value[lane][COUNT_LOOKUPS], count_lookups[lane]));
      if (counter_value[lane][COUNT_HITS] !== 32'(count_hits[lane]))
        report::fail($sformatf("LANE%0d_HITS reads %0d, the bench counted %0d", lane, counter_value[lane][COUNT_HITS], count_hits[lane]));
      if (counter_value[lane][COUNT_MISSES] !== 32'(count_misses[lane]))
        report::fail($sformatf("LANE%0d_MISSES reads %0d, the bench counted %0d", lane, counter_value[lane][COUNT_MISSES], count_misses[lane]));
      if (counter_value[lane][COUNT_STALLS] > 32'(edge_count - count_start_edge) ||
          counter_value[lane][COUNT_CONFLICTS] > 32'(edge_count - count_start_edge))
        report::fail($sformatf("lane %0d: %0d stall and %0d conflict cycles counted in %0d cycles", lane,
                       counter_value[lane][COUNT_STALLS], counter_value[lane][COUNT_CONFLICTS], edge_count - count_start_edge));
      if (want_stalls && counter_value[lane][COUNT_STALLS] == 0)
        report::fail($sformatf("LANE%0d_STALLS is zero after back-pressure", lane));
      if (want_conflicts && counter_value[lane][COUNT_CONFLICTS] == 0)
        report::fail($sformatf("LANE%0d_CONFLICTS is zero after bank conflicts", lane));
      if (want_quiet && (counter_value[lane][COUNT_STALLS] != 0 || counter_value[lane][COUNT_CONFLICTS] != 0))
        report::fail($sformatf("lane %0d: %0d stall and %0d conflict cycles without back-pressure or shared banks",
                       lane, counter_value[lane][COUNT_STALLS], counter_value[lane][COUNT_CONFLICTS]));
    end
    $display("counters: lookups %0d %0d %0d %0d, stalls %0d %0d %0d %0d, conflicts %0d %0d %0d %0d",
             counter_value[0][0], counter_value[1][0], counter_value[2][0], counter_value[3][0],
             counter_value[0][3], counter_value[1][3], counter_value[2][3], counter_value[3][3],
             counter_value[0][4], counter_value[1][4], counter_value[2][4], counter_value[3][4]);
  endtask

  task automatic do_clear_counters();
    count_start_edge = edge_count;
    do_write_register(REG_CONTROL, 32'h3);
    for (int lane = 0; lane < LANES; lane++) begin
      count_lookups[lane] = 0;
      count_hits[lane]    = 0;
      count_misses[lane]  = 0;
    end
    do_read_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 5; kind++) begin
        if (counter_value[lane][kind] != 0) report::fail($sformatf("counter %0d of lane %0d reads %0d after COUNTER_CLEAR", kind, lane, counter_value[lane][kind]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // resets

  // ---------------------------------------------------------------------------
  // bench server

  // Register accesses, updates and counter checks run in this one process,
  // and the runs call it through the small tasks below. Verilator copies a
  // task's body into every caller, which for these would multiply the build.
  localparam int OP_WRITE_REGISTER = 0;
  localparam int OP_READ_REGISTER  = 1;
  localparam int OP_CHECK_REGISTER = 2;
  localparam int OP_STAGE          = 3;
  localparam int OP_WAIT_DONE      = 4;
  localparam int OP_WAIT_BUSY      = 5;
  localparam int OP_COMMIT         = 6;
  localparam int OP_RESOLVE_CUT    = 7;
  localparam int OP_UPDATE         = 8;
  localparam int OP_APPLY_PLAN     = 9;
  localparam int OP_CLEAR_TABLES   = 10;
  localparam int OP_ENABLE         = 11;
  localparam int OP_DISABLE        = 12;
  localparam int OP_READ_COUNTERS  = 13;
  localparam int OP_CHECK_COUNTERS = 14;
  localparam int OP_CLEAR_COUNTERS = 15;
  localparam int OP_CHECK_IDLE     = 16;

  int          call_op;
  logic [11:0] call_address;
  logic [31:0] call_data;
  logic [3:0]  call_strobe;
  logic [1:0]  call_resp;
  change_t     call_change;
  int          call_flags;
  logic [31:0] call_result;
  int          call_requests = 0;
  int          calls_done    = 0;

  initial begin : bench_server
    forever begin
      wait (call_requests != calls_done);
      case (call_op)
        OP_WRITE_REGISTER: do_write_register(call_address, call_data, call_strobe, call_resp);
        OP_READ_REGISTER:  do_read_register(call_address, call_result, call_resp);
        OP_CHECK_REGISTER: do_check_register(call_address, call_data, call_resp);
        OP_STAGE:          do_stage_change(call_change);
        OP_WAIT_DONE:      do_wait_update_done();
        OP_WAIT_BUSY:      do_wait_busy_clear();
        OP_COMMIT:         do_commit_change(call_change);
        OP_RESOLVE_CUT:    do_resolve_cut_update();
        OP_UPDATE:         do_update_table(call_change);
        OP_APPLY_PLAN:     do_apply_plan();
        OP_CLEAR_TABLES:   do_clear_tables();
        OP_ENABLE:         do_enable_lookups();
        OP_DISABLE:        do_disable_lookups();
        OP_READ_COUNTERS:  do_read_counters();
        OP_CHECK_COUNTERS: do_check_counters(call_flags[0], call_flags[1], call_flags[2]);
        OP_CLEAR_COUNTERS: do_clear_counters();
        OP_CHECK_IDLE:     do_check_idle_after_core_reset();
        default:           report::fatal($sformatf("bench server: unknown operation %0d", call_op));
      endcase
      calls_done = call_requests;
    end
  end

  task automatic serve(input int op, input logic [11:0] address = '0, input logic [31:0] data = '0,
                       input logic [3:0] strobe = 4'hF, input logic [1:0] resp = RESP_OKAY,
                       input change_t change = '0, input int flags = 0);
    wait (call_requests == calls_done);
    call_op      = op;
    call_address = address;
    call_data    = data;
    call_strobe  = strobe;
    call_resp    = resp;
    call_change  = change;
    call_flags   = flags;
    call_requests++;
    wait (call_requests == calls_done);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected_resp = RESP_OKAY);
    serve(OP_WRITE_REGISTER, address, data, strobe, expected_resp);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected_resp = RESP_OKAY);
    serve(OP_READ_REGISTER, address, '0, 4'hF, expected_resp);
    data = call_result;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected_value,
                                input logic [1:0] expected_resp = RESP_OKAY);
    serve(OP_CHECK_REGISTER, address, expected_value, 4'hF, expected_resp);
  endtask

  task automatic stage_change(input change_t change);
    serve(.op(OP_STAGE), .change(change));
  endtask

  task automatic commit_change(input change_t change);
    serve(.op(OP_COMMIT), .change(change));
  endtask

  task automatic update_table(input change_t change);
    serve(.op(OP_UPDATE), .change(change));
  endtask

  task automatic check_counters(input bit want_stalls, input bit want_conflicts, input bit want_quiet);
    serve(.op(OP_CHECK_COUNTERS), .flags({29'd0, want_quiet, want_conflicts, want_stalls}));
  endtask

  task automatic wait_update_done();             serve(OP_WAIT_DONE);      endtask
  task automatic wait_busy_clear();              serve(OP_WAIT_BUSY);      endtask
  task automatic resolve_cut_update();           serve(OP_RESOLVE_CUT);    endtask
  task automatic apply_plan();                   serve(OP_APPLY_PLAN);     endtask
  task automatic clear_tables();                 serve(OP_CLEAR_TABLES);   endtask
  task automatic enable_lookups();               serve(OP_ENABLE);         endtask
  task automatic disable_lookups();              serve(OP_DISABLE);        endtask
  task automatic read_counters();                serve(OP_READ_COUNTERS);  endtask
  task automatic clear_counters();               serve(OP_CLEAR_COUNTERS); endtask
  task automatic check_idle_after_core_reset();  serve(OP_CHECK_IDLE);     endtask

  task automatic pulse_core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input int length);
    @(negedge clk);
    axi_rst_n = 1'b0;
    cycles(2 * length);
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_core_reset_done();
    @(negedge clk);
    while (!rst_n || core_sync != 2'b11 || core_reset_acted) @(negedge clk);
  endtask

  // Returns one clk cycle before the first axi_clk edge taken out of reset,
  // so that a transfer started now is offered at that edge.
  task automatic wait_axi_reset_done();
    @(negedge clk);
    while (!axi_rst_n || axi_sync != 2'b11 || axi_clk !== 1'b1) @(negedge clk);
  endtask

  // Outputs are judged from the first edge at which both resets act, since
  // the synchronizers start from any state.
  task automatic power_up();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    checks_suspended = 1'b1;
    while (!core_reset_acted || !axi_reset_acted) @(negedge clk);
    checks_suspended = 1'b0;
    cycles(8);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_reset_done();
    wait_axi_reset_done();
    check_register(REG_ID, ID_VALUE);
    check_register(REG_STATUS, 32'h0);
    clear_tables();
  endtask

  // After a core reset the update in progress ends, so BUSY must stay low
  // until the next commit; a request taken twice would raise it again.
  task automatic do_check_idle_after_core_reset();
    logic [31:0] data;
    for (int i = 0; i < 6; i++) begin
      do_read_register(REG_STATUS, data);
      if (data[1:0] !== 2'b00) report::fail($sformatf("STATUS reads %h after a core reset, BUSY and CORE_RESET must be 0", data));
      cycles(bench_random::random_range(0, 8));
    end
  endtask

  // ---------------------------------------------------------------------------
  // runs

  task automatic run_workload();
    longint start_edge;
    longint end_edge;
    longint start_count;
    longint end_count;
    real    rate;

    edge_limit = 200000;
    power_up();
    load_case("workload");
    enable_lookups();
    cycles(4);

    shared_next = 0;
    shared_end  = key_total;
    for (int lane = 0; lane < LANES; lane++) begin
      set_source(lane, SOURCE_SHARED, 100);
      set_ready(lane, READY_HIGH);
    end

    // steady window, after the return buffers have filled
    while (accepted_total == 0) @(negedge clk);
    cycles(256);
    start_edge  = edge_count;
    start_count = accepted_total;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    while (shared_next < shared_end) @(negedge clk);
    end_edge  = edge_count;
    end_count = accepted_total;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    rate = real'(end_count - start_count) / real'(end_edge - start_edge);
    $display("workload: %0d keys in %0d cycles of the steady window", end_count - start_count, end_edge - start_edge);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    if (rate < 3.5) report::fail($sformatf("%0.3f lookups per cycle, the requirement is 3.5", rate));

    drain();
    check_counters(1'b0, 1'b0, 1'b0);
  endtask

  task automatic run_latency();
    int misses;
    int lane;

    edge_limit = 60000;
    power_up();
    load_case("latency");
    enable_lookups();
    clear_counters();

    // Each lane owns two banks, so no two lanes ever meet on one bank. The
    // owners rotate, so that every lane offers to every bank.
    misses = 0;
    measure_latency = 1'b1;
    for (int turn = 0; turn < LANES; turn++) begin
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < key_total; i++) begin
          if (list_result[i][16]) lane = (int'(list_bank[i]) / 2 + turn) % LANES;
          else begin
            lane = misses % LANES;
            misses++;
          end
          lane_list[lane].push_back(i);
        end
      end
      for (int n = 0; n < LANES; n++) begin
        set_source(n, SOURCE_LIST, 100);
        set_ready(n, READY_HIGH);
      end
      while (lane_list[0].size() + lane_list[1].size() + lane_list[2].size() + lane_list[3].size() != 0) @(negedge clk);
      drain();
    end

    // single keys from an idle pipeline
    for (int i = 0; i < key_total; i++) begin
      lane = list_result[i][16] ? int'(list_bank[i]) / 2 : i % LANES;
      lane_list[lane].push_back(i);
    end
    for (int n = 0; n < LANES; n++) set_source(n, SOURCE_LIST, 15);
    while (lane_list[0].size() + lane_list[1].size() + lane_list[2].size() + lane_list[3].size() != 0) @(negedge clk);
    drain();
    measure_latency = 1'b0;

    $display("latency: %0d results measured", latency_count);
    $display("FIGURE conflict_free_latency_cycles %0d", latency_max);
    if (latency_count == 0) report::fail("no latency measured");
    if (latency_max > 23) report::fail($sformatf("conflict-free latency %0d cycles, the limit is 23", latency_max));
    check_counters(1'b0, 1'b0, 1'b1);

    // known arbitration outcomes, every lane with each neighbour
    for (int n = 0; n < LANES; n++) arbitration_pair(n, (n + 1) % LANES);
  endtask

  // ---------------------------------------------------------------------------
  // leaf arbitration of two lanes with a known outcome

  // Every bank grants one of the two lanes by rotating priority, so the lane
  // that the bank did not grant last comes first. Keys carry the bank of
  // their leaf and their accept edge. A key is written into its return
  // buffer 16 edges after acceptance, its grant is registered at the edge
  // that closes its offer cycle, its next hop is back two edges later, and
  // results leave in order into the leaf output register, one per cycle, and
  // are taken at the port two edges after that.
  int     arbitration_last [8];
  int     model_bank      [2][$];
  longint model_accept    [2][$];
  longint model_edge      [2][$];
  int     model_conflicts [2];
  int     model_occupancy;

  function automatic void model_two_lanes(input int first_lane, input int second_lane);
    int     lanes [2];
    int     count [2];
    longint arrival [2][$];
    longint granted [2][$];
    int     offer [2][2];
    int     requester [8];
    int     winner;
    int     pending;
    longint edge_now;
    longint leaving;
    int     held;

    lanes = '{first_lane, second_lane};
    pending = 0;
    edge_now = NEVER;
    for (int side = 0; side < 2; side++) begin
      count[side] = model_bank[side].size();
      arrival[side].delete();
      granted[side].delete();
      model_edge[side].delete();
      model_conflicts[side] = 0;
      foreach (model_accept[side][k]) begin
        arrival[side].push_back(model_accept[side][k] + 16);
        granted[side].push_back(NEVER);
        if (model_accept[side][k] + 17 < edge_now) edge_now = model_accept[side][k] + 17;
      end
      pending += count[side];
    end

    while (pending != 0) begin
      // offers: the two oldest waiting, or the oldest alone on one bank
      for (int side = 0; side < 2; side++) begin
        offer[side] = '{-1, -1};
        for (int k = 0; k < count[side]; k++) begin
          if (granted[side][k] != NEVER || arrival[side][k] >= edge_now) continue;
          if (offer[side][0] < 0) offer[side][0] = k;
          else begin
            if (model_bank[side][k] != model_bank[side][offer[side][0]]) offer[side][1] = k;
            break;
          end
        end
      end

      // grants
      for (int bank = 0; bank < 8; bank++) requester[bank] = 0;
      for (int side = 0; side < 2; side++) begin
        for (int o = 0; o < 2; o++) begin
          if (offer[side][o] >= 0) requester[model_bank[side][offer[side][o]]] |= 1 << side;
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (requester[bank] == 0) continue;
        if (requester[bank] == 3) winner = (arbitration_last[bank] == lanes[0]) ? 1 : 0;
        else winner = (requester[bank] == 2) ? 1 : 0;
        arbitration_last[bank] = lanes[winner];
        requester[bank] = 1 << winner;
      end
      for (int side = 0; side < 2; side++) begin
        held = 0;
        for (int o = 0; o < 2; o++) begin
          if (offer[side][o] < 0) continue;
          if (requester[model_bank[side][offer[side][o]]] == (1 << side)) begin
            granted[side][offer[side][o]] = edge_now;
            pending--;
          end else held = 1;
        end
        model_conflicts[side] += held;
      end
      edge_now++;
    end

    // results in order, and the most entries a buffer holds
    model_occupancy = 0;
    for (int side = 0; side < 2; side++) begin
      leaving = 0;
      for (int k = 0; k < count[side]; k++) begin
        leaving = (granted[side][k] + 3 > leaving + 1) ? granted[side][k] + 3 : leaving + 1;
        model_edge[side].push_back(leaving + 2);
      end
      for (int k = 0; k < count[side]; k++) begin
        held = k + 1;
        for (int j = 0; j < k; j++) if (model_edge[side][j] - 2 <= arrival[side][k]) held--;
        if (held > model_occupancy) model_occupancy = held;
      end
    end
  endfunction

  // Bursts of keys on two lanes, a third of them on one busy bank, so that
  // queues build and each lane offers and issues two requests at once. Lane
  // second_lane first takes one key on every bank alone, which fixes whom
  // each bank serves first. Every result must come at its modelled edge and
  // CONFLICTS must count the modelled cycles.
  task automatic arbitration_pair(input int first_lane, input int second_lane);
    int lanes [2];
    int bank_keys [8][$];
    int busy;
    int bank;
    int misses;
    int conflicts [2];
    int start_last [8];

    lanes = '{first_lane, second_lane};
    for (int i = 0; i < key_total; i++) if (list_result[i][16]) bank_keys[list_bank[i]].push_back(i);
    for (int b = 0; b < 8; b++) begin
      if (bank_keys[b].size() == 0) begin
        report::fail($sformatf("case has no hit on bank %0d", b));
        return;
      end
      lane_list[second_lane].push_back(bank_keys[b][0]);
      arbitration_last[b] = second_lane;
    end
    set_source(second_lane, SOURCE_LIST, 100);
    while (lane_list[second_lane].size() != 0) @(negedge clk);
    drain();
    clear_counters();

    conflicts = '{0, 0};
    for (int burst = 0; burst < 6; burst++) begin
      // A burst that would come near a stall is drawn again, judged with
      // both lanes taking a key every cycle from the same edge.
      start_last = arbitration_last;
      for (int attempt = 0; attempt < 20; attempt++) begin
        busy = bench_random::random_range(0, 7);
        for (int side = 0; side < 2; side++) begin
          model_bank[side].delete();
          model_accept[side].delete();
          for (int k = 0; k < 32; k++) begin
            model_bank[side].push_back(bench_random::chance(30) ? busy : bench_random::random_range(0, 7));
            model_accept[side].push_back(longint'(k));
          end
        end
        arbitration_last = start_last;
        model_two_lanes(first_lane, second_lane);
        arbitration_last = start_last;
        if (model_occupancy <= 9) break;
      end

      for (int side = 0; side < 2; side++) begin
        recorded[lanes[side]].delete();
        recorded_accept[lanes[side]].delete();
        recorded_edge[lanes[side]].delete();
        foreach (model_bank[side][k]) begin
          bank = model_bank[side][k];
          lane_list[lanes[side]].push_back(bank_keys[bank][bench_random::random_range(0, bank_keys[bank].size() - 1)]);
        end
      end
      record_results = 1'b1;
      for (int side = 0; side < 2; side++) set_source(lanes[side], SOURCE_LIST, 100);
      while (lane_list[first_lane].size() + lane_list[second_lane].size() != 0) @(negedge clk);
      drain();
      record_results = 1'b0;

      for (int side = 0; side < 2; side++) begin
        if (recorded_edge[lanes[side]].size() != model_bank[side].size()) begin
          report::fail($sformatf("lane %0d: %0d of %0d results recorded", lanes[side],
                         recorded_edge[lanes[side]].size(), model_bank[side].size()));
          return;
        end
        model_accept[side] = recorded_accept[lanes[side]];
      end
      model_two_lanes(first_lane, second_lane);
      if (model_occupancy > 11) report::fail($sformatf("lane pair %0d and %0d: the burst fills a return buffer to %0d entries, where the leaf stalls",
                                                     first_lane, second_lane, model_occupancy));
      for (int side = 0; side < 2; side++) begin
        misses = 0;
        foreach (model_edge[side][k]) begin
          if (recorded_edge[lanes[side]][k] != model_edge[side][k]) begin
            if (misses == 0) begin
              report::fail($sformatf("lane %0d: key %0d of the burst on bank %0d, accepted at edge %0d, gave its result at edge %0d, the arbitration gives %0d",
                             lanes[side], k, model_bank[side][k], model_accept[side][k],
                             recorded_edge[lanes[side]][k], model_edge[side][k]));
            end
            misses++;
          end
        end
        if (misses > 1) $display("lane %0d: %0d results of the burst off their modelled edge", lanes[side], misses);
        conflicts[side] += model_conflicts[side];
      end
    end

    read_counters();
    for (int side = 0; side < 2; side++) begin
      if (counter_value[lanes[side]][COUNT_CONFLICTS] !== 32'(conflicts[side]))
        report::fail($sformatf("LANE%0d_CONFLICTS reads %0d, the arbitration gives %0d", lanes[side],
                       counter_value[lanes[side]][COUNT_CONFLICTS], conflicts[side]));
    end
    $display("arbitration of lanes %0d and %0d: %0d and %0d conflict cycles", first_lane, second_lane,
             conflicts[0], conflicts[1]);
    check_counters(1'b0, 1'b0, 1'b0);
  endtask

  // Leaf-write barrier with lane 3 last
  // Each lane repeats a fixed pattern: W keys read the busiest leaf word of
  // the case, B keys its bank, C keys a second bank and D keys a bank of the
  // lane's own. Lanes 0 to 2 leave lane 3 only the remainder of both banks,
  // so its return buffer runs nearly full and now and then issues two
  // requests at once with 13 waiting. Few patterns ever reach 13 waiting, and
  // these were found by search, so change them only with a new search. The
  // word is committed at ten points of that traffic, each twice so that the
  // token takes both parities, and lane 3 is the last lane the barrier waits
  // for. Every key that lane 3 took before the commit must read the old next
  // hop.
  localparam int BARRIER_LEAD   = 200;
  localparam int BARRIER_STEP   = 15;
  localparam int BARRIER_POINTS = 10;

  task automatic barrier_waits_on_lane3();
    lookup_t     result;
    int          word_hits [2048];
    int          bank_hits [8];
    int          word;
    int          bank;
    int          other;
    int          own [LANES];
    int          count;
    logic [31:0] word_keys [$];
    logic [31:0] bank_keys [8][$];
    string       pattern [LANES];
    change_t     change;

    pattern = '{"CBBCBBD", "CCCDB", "BCBCC", "WCWWWWW"};

    // the busiest leaf word of the case and the busiest other bank
    for (int i = 0; i < 2048; i++) word_hits[i] = 0;
    for (int b = 0; b < 8; b++) bank_hits[b] = 0;
    for (int i = 0; i < key_total; i++) begin
      result = lpm_tables::lookup_key(list_key[i], '0);
      if (result.hit) begin
        word_hits[result.leaf_word]++;
        bank_hits[result.bank]++;
        bank_keys[result.bank].push_back(list_key[i]);
      end
    end
    word = 0;
    for (int i = 0; i < 2048; i++) if (word_hits[i] > word_hits[word]) word = i;
    bank  = word % 8;
    other = (bank + 1) % 8;
    for (int b = 0; b < 8; b++) if (b != bank && bank_hits[b] > bank_hits[other]) other = b;
    for (int i = 0; i < key_total; i++) begin
      result = lpm_tables::lookup_key(list_key[i], '0);
      if (result.hit && result.leaf_word == 11'(word)) word_keys.push_back(list_key[i]);
    end
    count = 0;
    for (int b = 0; b < 8; b++) begin
      if (b != bank && b != other && count < LANES) begin
        own[count] = b;
        count++;
      end
    end
    if (word_keys.size() == 0 || bank_keys[bank].size() == 0 || bank_keys[other].size() == 0 ||
        bank_keys[own[0]].size() == 0 || bank_keys[own[1]].size() == 0) begin
      report::fail("directed case lacks the keys for the barrier traffic");
      return;
    end

    for (int commit = 0; commit < 2 * BARRIER_POINTS; commit++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_keys[lane].delete();
        for (int k = 0; k < 600; k++) begin
          case (pattern[lane][k % pattern[lane].len()])
            "W":     lane_keys[lane].push_back(word_keys[k % word_keys.size()]);
            "B":     lane_keys[lane].push_back(bank_keys[bank][(k + 5 * lane) % bank_keys[bank].size()]);
            "C":     lane_keys[lane].push_back(bank_keys[other][(k + 7 * lane) % bank_keys[other].size()]);
            default: lane_keys[lane].push_back(bank_keys[own[lane]][k % bank_keys[own[lane]].size()]);
          endcase
        end
        set_ready(lane, READY_HIGH);
      end
      change = lpm_tables::word_change(5, word, {34'd0, changed_leaf_word(lpm_tables::leaf_table[word])});
      stage_change(change);
      for (int lane = 0; lane < LANES; lane++) set_source(lane, SOURCE_KEYS, 100);
      cycles(BARRIER_LEAD + BARRIER_STEP * (commit / 2));
      commit_change(change);
      wait_update_done();
      drain();
    end
    $display("barrier with lane 3 last: %0d commits of leaf word %0d (bank %0d, second bank %0d)",
             2 * BARRIER_POINTS, word, bank, other);
    check_counters(1'b1, 1'b1, 1'b0);
  endtask

  task automatic run_directed();
    edge_limit = 60000;
    power_up();
    load_case("directed");
    enable_lookups();

    // the whole case through every lane at full rate
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < key_total; i++) lane_list[lane].push_back((i + lane * key_total / LANES) % key_total);
      set_source(lane, SOURCE_LIST, 100);
      set_ready(lane, READY_HIGH);
    end
    while (lane_list[0].size() + lane_list[1].size() + lane_list[2].size() + lane_list[3].size() != 0) @(negedge clk);
    drain();
    check_counters(1'b0, 1'b0, 1'b0);

    // and again with gaps and back-pressure
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < key_total; i++) lane_list[lane].push_back(key_total - 1 - i);
      set_source(lane, SOURCE_LIST, 40 + 20 * lane);
      set_ready(lane, READY_BURSTS, 1, 12, 1, 30 + 20 * lane);
    end
    while (lane_list[0].size() + lane_list[1].size() + lane_list[2].size() + lane_list[3].size() != 0) @(negedge clk);
    drain();
    check_counters(1'b0, 1'b0, 1'b0);

    barrier_waits_on_lane3();
  endtask

  task automatic random_ready(input int lane);
    int choice;
    choice = bench_random::random_range(0, 99);
    if (choice < 10) set_ready(lane, READY_HIGH);
    else if (choice < 30) set_ready(lane, READY_RANDOM, bench_random::random_range(10, 95));
    else if (choice < 65) set_ready(lane, READY_BURSTS, 1, bench_random::random_range(2, 60), 1, bench_random::random_range(20, 400));
    else if (choice < 90) begin
      set_ready(lane, READY_PERIODIC, bench_random::random_range(2, 9), 0);
      ready_param[lane][1] = bench_random::random_range(1, ready_param[lane][0] - 1);
    end else set_ready(lane, READY_LOW);
  endtask

  task automatic run_backpressure();
    int bank;
    int phases;

    edge_limit = 120000;
    power_up();
    load_random_tables(1024);
    enable_lookups();
    clear_counters();

    // long stalls on every lane, so each return buffer fills
    traffic_all(100, 100);
    for (int lane = 0; lane < LANES; lane++) set_ready(lane, READY_BURSTS, 1, 30, 100, 300);
    cycles(1500);

    // all lanes on one bank
    bank = bench_random::random_range(0, 7);
    void'(lpm_tables::select_keys(SELECT_BANK, bank, 0));
    for (int lane = 0; lane < LANES; lane++) begin
      pool_lane(lane, 100);
      set_ready(lane, READY_RANDOM, 70);
    end
    cycles(800);

    // random phases, with every lane changing pattern on its own
    phases = 30;
    for (int phase = 0; phase < phases; phase++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        case (bench_random::random_range(0, 9))
          0, 1:    void'(lpm_tables::select_keys(SELECT_BANK, bench_random::random_range(0, 7), 0));
          2:       void'(lpm_tables::select_keys(SELECT_MISS, 0, 0));
          default: void'(lpm_tables::select_keys(SELECT_ALL, 0, 0));
        endcase
        if (lpm_tables::selection.size() == 0) void'(lpm_tables::select_keys(SELECT_ALL, 0, 0));
        pool_lane(lane, bench_random::random_range(30, 100));
        random_ready(lane);
      end
      cycles(bench_random::random_range(300, 900));
    end

    drain();
    check_counters(1'b1, 1'b1, 1'b0);
    clear_counters();
  endtask

  // a leaf word that many pool keys read, and the keys that read it
  function automatic int busy_leaf_word();
    lookup_t result;
    int      hits [2048];
    int      best;
    for (int i = 0; i < 2048; i++) hits[i] = 0;
    foreach (lpm_tables::key_pool[i]) begin
      result = lpm_tables::lookup_key(lpm_tables::key_pool[i], '0);
      if (result.hit) hits[result.leaf_word]++;
    end
    best = 0;
    for (int i = 0; i < 2048; i++) if (hits[i] > hits[best]) best = i;
    return best;
  endfunction

  function automatic logic [127:0] changed_leaf_word(input logic [127:0] word);
    logic [127:0] result;
    result = lpm_tables::random_leaf_word();
    for (int entry = 0; entry < 8; entry++) begin
      if (result[16 * entry +: 16] == word[16 * entry +: 16]) result[16 * entry +: 16] = ~word[16 * entry +: 16];
    end
    return result;
  endfunction

  // A node update whose two halves alone give a third answer for many of
  // the keys through the node, so a torn node write cannot pass.
  function automatic change_t torn_sensitive_change(input int level, input int node, output int sensitive);
    change_t best;
    change_t candidate;
    change_t torn_bitmaps;
    change_t torn_bases;
    lookup_t unchanged;
    lookup_t after;
    lookup_t torn_one;
    lookup_t torn_two;
    logic [161:0] old_word;
    int count;
    int best_count;
    old_word   = lpm_tables::level_table[level - 1][node];
    best_count = -1;
    best       = '0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      candidate = lpm_tables::word_change(level, node, lpm_tables::random_node_word(level));
      torn_bitmaps = candidate;
      torn_bitmaps.data[161:128] = old_word[161:128];
      torn_bases = candidate;
      torn_bases.data[127:0] = old_word[127:0];
      count = 0;
      foreach (lpm_tables::selection[i]) begin
        unchanged   = lpm_tables::lookup_key(lpm_tables::selection[i], '0);
        after    = lpm_tables::lookup_key(lpm_tables::selection[i], candidate);
        torn_one = lpm_tables::lookup_key(lpm_tables::selection[i], torn_bitmaps);
        torn_two = lpm_tables::lookup_key(lpm_tables::selection[i], torn_bases);
        if (({torn_one.hit, torn_one.nexthop} != {unchanged.hit, unchanged.nexthop} &&
             {torn_one.hit, torn_one.nexthop} != {after.hit, after.nexthop}) ||
            ({torn_two.hit, torn_two.nexthop} != {unchanged.hit, unchanged.nexthop} &&
             {torn_two.hit, torn_two.nexthop} != {after.hit, after.nexthop})) count++;
      end
      if (count > best_count) begin
        best_count = count;
        best       = candidate;
      end
    end
    sensitive = best_count;
    return best;
  endfunction

  task automatic hold_lane_until_full(input int lane);
    int waited;
    set_ready(lane, READY_LOW);
    waited = 0;
    while (waited < 20 || key_ready[lane] !== 1'b0) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        report::fail($sformatf("lane %0d never stopped taking keys with res_ready low", lane));
        return;
      end
    end
    cycles(20);
    if (key_ready[lane] !== 1'b0) report::fail($sformatf("lane %0d took keys again while its results were held", lane));
  endtask

  task automatic run_updates();
    int          bank;
    int          word;
    int          words [$];
    int          level;
    int          node;
    int          sensitive;
    int          total_sensitive;
    longint      earlier [LANES];
    logic [31:0] data;
    change_t     change;
    change_t     second;

    edge_limit = 150000;
    power_up();
    load_random_tables(1024);
    enable_lookups();
    axi_random_timing = 1'b1;
    traffic_all(85, 90);
    cycles(200);

    // back-to-back leaf commits on one bank that every lane is reading
    word = busy_leaf_word();
    bank = word % 8;
    void'(lpm_tables::select_keys(SELECT_BANK, bank, 0));
    for (int lane = 0; lane < LANES; lane++) begin
      pool_lane(lane, 100);
      set_ready(lane, READY_HIGH);
    end
    words.delete();
    for (int b = 0; b < 4; b++) words.push_back(lpm_tables::leaf_blocks[b] * 8 + bank);
    for (int i = 0; i < 16; i++) begin
      word = words[bench_random::random_range(0, 3)];
      plan.delete();
      plan.push_back(lpm_tables::word_change(5, word, {34'(bench_random::random64()), changed_leaf_word(lpm_tables::leaf_table[word])}));
      apply_plan();
    end
    // read every written word back
    foreach (words[i]) begin
      if (lpm_tables::select_keys(SELECT_LEAF_WORD, words[i], 0) != 0) begin
        for (int lane = 0; lane < LANES; lane++) pool_lane(lane, 100);
        cycles(60);
      end
    end
    $display("leaf commits under bank conflicts done, %0d results in the either window (%0d old, %0d new)",
             window_results[WINDOW_EITHER], either_old, either_new);

    // one lane held for hundreds of cycles across a leaf write
    word = busy_leaf_word();
    void'(lpm_tables::select_keys(SELECT_LEAF_WORD, word, 0));
    for (int lane = 0; lane < 3; lane++) begin
      pool_lane(lane, 100);
      set_ready(lane, READY_HIGH);
    end
    void'(lpm_tables::select_keys(SELECT_ALL, 0, 0));
    pool_lane(3, 100);
    hold_lane_until_full(3);
    either_old = 0;
    either_new = 0;
    change = lpm_tables::word_change(5, word, {34'd0, changed_leaf_word(lpm_tables::leaf_table[word])});
    commit_change(change);
    for (int lane = 0; lane < LANES; lane++) earlier[lane] = lane_results[lane];
    cycles(300);
    read_register(REG_STATUS, data);
    if (data[0] !== 1'b1) report::fail("BUSY is 0 while a lane that holds the leaf write is stalled");
    for (int lane = 0; lane < 3; lane++) begin
      if (lane_results[lane] - earlier[lane] < 60) begin
        report::fail($sformatf("lane %0d gave %0d results in 300 cycles while lane 3 was held", lane, lane_results[lane] - earlier[lane]));
      end
    end
    if (lane_results[3] != earlier[3]) report::fail("lane 3 gave results while res3_ready was low");
    set_ready(3, READY_HIGH);
    wait_update_done();
    cycles(100);
    $display("held lane: %0d results in the either window returned the old next hop and %0d the new one", either_old, either_new);

    // a commit while BUSY is 1 is refused, and later staging does not leak
    traffic_all(85, 100);
    hold_lane_until_full(2);
    word = busy_leaf_word();
    change = lpm_tables::word_change(5, word, {34'd0, changed_leaf_word(lpm_tables::leaf_table[word])});
    commit_change(change);
    second = lpm_tables::word_change(5, word, {34'd0, changed_leaf_word(change.data[127:0])});
    stage_change(second);
    write_register(REG_COMMAND, 32'h1, 4'hF, RESP_SLVERR);
    write_register(REG_COMMAND, 32'h2, 4'hF, RESP_SLVERR);
    read_register(REG_STATUS, data);
    if (data[0] !== 1'b1) report::fail("BUSY is 0 while a lane that holds the update is stalled");
    void'(lpm_tables::select_keys(SELECT_LEAF_WORD, word, 0));
    for (int lane = 0; lane < LANES; lane++) if (lane != 2) pool_lane(lane, 100);
    cycles(200);
    set_ready(2, READY_HIGH);
    wait_update_done();
    cycles(150);
    update_table(second);
    cycles(150);

    // node rewrites through which the traffic runs
    total_sensitive = 0;
    for (int i = 0; i < 24; i++) begin
      level = bench_random::random_range(1, 4);
      node  = int'(lpm_tables::ring_node(bench_random::random_range(0, 15)));
      if (lpm_tables::select_keys(SELECT_NODE, level, node) < 8) continue;
      for (int lane = 0; lane < LANES; lane++) begin
        pool_lane(lane, 90);
        set_ready(lane, READY_RANDOM, 90);
      end
      change = torn_sensitive_change(level, node, sensitive);
      total_sensitive += sensitive;
      change.index = {3'(bench_random::random32()), 8'(node)};
      update_table(change);
      cycles(80);
    end
    $display("node rewrites: %0d key checks would catch a torn node", total_sensitive);
    if (total_sensitive == 0) report::fail("no node rewrite was sensitive to a torn write");

    // random updates of every table under mixed traffic
    traffic_all(80, 85);
    for (int i = 0; i < 80; i++) begin
      update_table(lpm_tables::random_word_change(bench_random::random_range(0, 5)));
      cycles(bench_random::random_range(0, 40));
    end

    // clear under traffic; TARGET names table 7, which a clear ignores
    write_register(REG_TARGET, 32'h0007_0000);
    staged_regs[0] = 32'h0007_0000;
    update_table(lpm_tables::clear_change());
    cycles(200);
    if (count_hits[0] + count_hits[1] + count_hits[2] + count_hits[3] == 0) report::fail("no hit before the clear");

    // reload live
    reload_top_down();
    traffic_all(90, 90);
    cycles(600);

    drain();
    check_counters(1'b0, 1'b1, 1'b0);
    axi_random_timing = 1'b0;
  endtask

  // one core reset of the given length in the middle of traffic
  task automatic core_reset_in_traffic(input int length);
    pulse_core_reset(length);
    wait_core_reset_done();
    if (open_update >= 0) mark_cut(open_update, update_write_edge[open_update] == NEVER ? edge_count : update_write_edge[open_update]);
    check_idle_after_core_reset();
    check_register(REG_CONTROL, 32'h0);
    enable_lookups();
  endtask

  // An AXI reset alone never cuts a captured update short, so after it the
  // four lanes must give one answer for every key that the update changes.
  task automatic check_lanes_agree();
    lookup_t     before_update;
    lookup_t     after_update;
    logic [31:0] keys [$];
    int          waited;
    foreach (lpm_tables::key_pool[i]) begin
      before_update = lpm_tables::lookup_key(lpm_tables::key_pool[i], '0);
      after_update  = lpm_tables::lookup_key(lpm_tables::key_pool[i], open_change);
      if ({before_update.hit, before_update.nexthop} != {after_update.hit, after_update.nexthop} && keys.size() < 24)
        keys.push_back(lpm_tables::key_pool[i]);
    end
    if (keys.size() == 0) return;
    sweep_agreed++;
    drain();
    record_results = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      recorded[lane].delete();
      lane_keys[lane] = keys;
      set_source(lane, SOURCE_KEYS, 100);
    end
    waited = 0;
    while (lane_keys[0].size() + lane_keys[1].size() + lane_keys[2].size() + lane_keys[3].size() != 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    drain();
    record_results = 1'b0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (recorded[lane].size() != keys.size() || recorded[0].size() != keys.size()) begin
        report::fail($sformatf("lane %0d: %0d of %0d results recorded", lane, recorded[lane].size(), keys.size()));
      end else begin
        foreach (keys[i]) begin
          if (recorded[lane][i] !== recorded[0][i])
            report::fail($sformatf("key %h: lane 0 gives %h and lane %0d %h after an AXI reset during a commit",
                                   keys[i], recorded[0][i], lane, recorded[lane][i]));
        end
      end
    end
    traffic_all(85, 95);
  endtask

  // a reset at every cycle offset of a COMMAND write
  int sweep_okay    = 0;
  int sweep_slverr  = 0;
  int sweep_dropped = 0;
  int sweep_agreed  = 0;

  task automatic commit_with_resets(input int offset, input bit core, input bit axi);
    write_result_t result;
    change_t       change;
    int            id;

    change = lpm_tables::random_word_change(bench_random::random_range(0, 5));
    stage_change(change);
    id = open_update_record(change);
    axi_step();
    fork
      begin
        cycles(6);
        axi_write(REG_COMMAND, command_word(change), 4'hF, result);
      end
      begin
        cycles(offset);
        fork
          if (core) pulse_core_reset(4);
          if (axi) pulse_axi_reset(4);
        join
      end
    join
    if (core) wait_core_reset_done();
    if (axi) begin
      wait_axi_reset_done();
      check_register(REG_ID, ID_VALUE);
    end

    // A write taken after the core reset is an ordinary commit. One taken
    // before or during it is cut short, and the core must then stay idle
    // until the next commit. Around the last reset edge either may happen.
    if (result.dropped) sweep_dropped++;
    else if (result.resp === RESP_OKAY) sweep_okay++;
    else sweep_slverr++;
    if (result.dropped) begin
      if (!axi) report::fail("a core reset dropped an AXI write");
      mark_cut(id, result.start_edge);
    end else begin
      update_write_edge[id]             = result.both_edge;
      update_commit_response[id] = result.resp_edge;
      if (core && result.both_edge <= core_reset_last) begin
        if (result.resp !== RESP_OKAY && result.resp !== RESP_SLVERR)
          report::fail($sformatf("commit with a core reset at offset %0d: response %0d", offset, result.resp));
        mark_cut(id, result.both_edge);
        if (result.both_edge < core_reset_last - 1) check_idle_after_core_reset();
      end else begin
        if (result.resp !== RESP_OKAY)
          report::fail($sformatf("commit after a reset at offset %0d: response %0d", offset, result.resp));
        update_response_edge[id] = result.resp_edge;
      end
    end

    if (core) enable_lookups();
    cycles(60);
    if (update_cut[id] && axi && !core) begin
      wait_busy_clear();
      check_lanes_agree();
    end
    if (update_cut[id]) resolve_cut_update();
    else wait_update_done();
    cycles(30);
  endtask

  // a core reset with lane 0 held by a full return buffer and its token waiting
  task automatic held_lane_core_reset(input int table_id);
    logic [31:0] data;
    change_t     change;
    traffic_all(100, 100);
    hold_lane_until_full(0);
    change = lpm_tables::random_word_change(table_id);
    commit_change(change);
    cycles(20);
    read_register(REG_STATUS, data);
    if (data[0] !== 1'b1) report::fail("BUSY is 0 while lane 0 holds the update's token");
    pulse_core_reset(4);
    wait_core_reset_done();
    mark_cut(open_update, update_write_edge[open_update]);
    cycles(30);
    check_idle_after_core_reset();
    set_ready(0, READY_HIGH);
    enable_lookups();
    cycles(300);
    resolve_cut_update();
    cycles(100);
  endtask

  task automatic long_core_reset_checks();
    logic [31:0] data;
    @(negedge clk);
    rst_n = 1'b0;
    while (!core_reset_acted) @(negedge clk);
    cycles(4);
    read_register(REG_STATUS, data);
    if (data !== 32'h2) report::fail($sformatf("STATUS reads %h during a core reset, expected CORE_RESET only", data));
    check_register(REG_COUNTERS, 32'h0);
    check_register(REG_COUNTERS + 12'h64, 32'h0);
    write_register(REG_CONTROL, 32'h1, 4'hF, RESP_SLVERR);
    write_register(REG_COMMAND, 32'h2, 4'hF, RESP_SLVERR);
    stage_change(lpm_tables::random_word_change(0));
    write_register(REG_COMMAND, 32'h1, 4'hF, RESP_SLVERR);
    cycles(4);
    rst_n = 1'b1;
    wait_core_reset_done();
    check_idle_after_core_reset();
    check_register(REG_CONTROL, 32'h0);
    cycles(50);
    enable_lookups();
  endtask

  // A CONTROL write that sets LOOKUP_ENABLE, at one cycle offset from a core
  // reset. The monitor is held off while the reset and the write overlap,
  // and the outcome is then judged from the response: SLVERR leaves lookups
  // disabled, and OKAY after the reset enables them. An OKAY before the end
  // of the reset may have been cleared by it.
  task automatic control_write_across_reset(input int offset);
    write_result_t result;
    logic [31:0]   data;
    drain();
    checks_suspended = 1'b1;
    fork
      pulse_core_reset(4);
      begin
        cycles(offset);
        axi_write(REG_CONTROL, 32'h1, 4'hF, result);
      end
    join
    wait_core_reset_done();
    flush_core();
    read_register(REG_CONTROL, data);
    if (result.dropped || (result.resp !== RESP_OKAY && result.resp !== RESP_SLVERR))
      report::fail($sformatf("CONTROL write at offset %0d of a core reset: response %0d", offset, result.resp));
    else if ((result.resp === RESP_SLVERR && data !== 32'h0) ||
             (result.resp === RESP_OKAY && result.resp_edge > core_reset_last && data !== 32'h1))
      report::fail($sformatf("CONTROL write at offset %0d of a core reset got response %0d and CONTROL reads %h",
                             offset, result.resp, data));
    if (result.resp === RESP_OKAY) sweep_okay++;
    else sweep_slverr++;
    for (int lane = 0; lane < LANES; lane++) lane_blocked[lane] = (data !== 32'h1);
    checks_suspended = 1'b0;
    if (data !== 32'h1) enable_lookups();
  endtask

  task automatic report_sweep(input string name);
    $display("%s sweep: %0d commits OKAY, %0d SLVERR, %0d dropped, %0d lane agreement checks",
             name, sweep_okay, sweep_slverr, sweep_dropped, sweep_agreed);
    sweep_okay    = 0;
    sweep_slverr  = 0;
    sweep_dropped = 0;
    sweep_agreed  = 0;
  endtask

  task automatic run_reset_core();
    edge_limit = 150000;
    power_up();
    load_random_tables(512);
    enable_lookups();
    traffic_all(85, 90);
    cycles(300);

    // alone in traffic, at the minimum length and longer
    core_reset_in_traffic(4);
    cycles(300);
    core_reset_in_traffic(bench_random::random_range(5, 12));
    cycles(200);
    long_core_reset_checks();
    cycles(200);

    // a CONTROL write at every cycle offset of a core reset
    for (int offset = 0; offset < 16; offset++) control_write_across_reset(offset);
    $display("CONTROL writes across a core reset: %0d OKAY, %0d SLVERR", sweep_okay, sweep_slverr);
    sweep_okay   = 0;
    sweep_slverr = 0;
    traffic_all(85, 90);
    cycles(200);

    // with lane 0 full and a token waiting, for a lane table and the leaf
    held_lane_core_reset(0);
    held_lane_core_reset(5);
    held_lane_core_reset(bench_random::random_range(1, 4));

    // in mid-update, across every cycle of the commit transfer
    traffic_all(85, 95);
    for (int offset = 0; offset < 20; offset++) commit_with_resets(offset, 1'b1, 1'b0);
    report_sweep("core reset");

    // in a clear, which is then repeated and the tables reloaded
    commit_change(lpm_tables::clear_change());
    cycles(120);
    core_reset_in_traffic(4);
    resolve_cut_update();
    reload_top_down();
    cycles(400);

    drain();
    check_counters(1'b0, 1'b0, 1'b0);
  endtask

  task automatic run_reset_axi();
    write_result_t write_result;
    read_result_t  read_result;
    logic [31:0]   data;
    change_t       change;
    longint        earlier;

    edge_limit = 150000;
    power_up();
    load_random_tables(512);
    enable_lookups();
    traffic_all(85, 90);
    cycles(300);

    // alone in traffic; the first access comes at the first edge out of reset
    for (int register = 0; register < 7; register++) write_register(stage_address(register), bench_random::random32());
    earlier = lane_results[0] + lane_results[1] + lane_results[2] + lane_results[3];
    pulse_axi_reset(4);
    wait_axi_reset_done();
    axi_read(REG_TARGET, read_result);
    if (read_result.dropped || read_result.resp !== RESP_OKAY || read_result.data !== 32'h0)
      report::fail($sformatf("first read after an AXI reset: UPDATE_TARGET %h response %0d", read_result.data, read_result.resp));
    if (lane_results[0] + lane_results[1] + lane_results[2] + lane_results[3] == earlier)
      report::fail("no lookup finished during the AXI reset");
    for (int register = 1; register < 7; register++) check_register(stage_address(register), 32'h0);
    check_register(REG_CONTROL, 32'h1);
    check_register(REG_STATUS, 32'h4);
    cycles(100);

    // a write and a read cut by the reset get no response
    fork
      begin
        axi_hold_response = 40;
        axi_write(REG_DATA0, 32'hDEAD_BEEF, 4'hF, write_result);
      end
      begin
        cycles(8);
        pulse_axi_reset(4);
      end
    join
    axi_hold_response = 0;
    if (!write_result.dropped) report::fail("a write response arrived across an AXI reset");
    wait_axi_reset_done();
    axi_write(REG_DATA1, 32'h1234_5678, 4'hF, write_result);
    if (write_result.dropped || write_result.resp !== RESP_OKAY) report::fail("first write after an AXI reset refused");
    check_register(REG_DATA1, 32'h1234_5678);
    check_register(REG_DATA0, 32'h0);
    staged_regs[2] = 32'h1234_5678;
    fork
      begin
        axi_hold_response = 40;
        axi_read(REG_ID, read_result);
      end
      begin
        cycles(8);
        pulse_axi_reset(4);
      end
    join
    axi_hold_response = 0;
    if (!read_result.dropped) report::fail("read data arrived across an AXI reset");
    wait_axi_reset_done();
    check_register(REG_ID, ID_VALUE);
    cycles(50);

    // in mid-update: the captured update completes
    traffic_all(100, 100);
    hold_lane_until_full(1);
    change = lpm_tables::random_word_change(5);
    commit_change(change);
    pulse_axi_reset(4);
    wait_axi_reset_done();
    read_register(REG_STATUS, data);
    if (data[0] !== 1'b1) report::fail("BUSY is 0 after an AXI reset while lane 1 holds the update");
    set_ready(1, READY_HIGH);
    wait_update_done();
    cycles(100);

    // across every cycle of the commit transfer
    traffic_all(85, 95);
    for (int offset = 0; offset < 20; offset++) commit_with_resets(offset, 1'b0, 1'b1);
    report_sweep("AXI reset");

    drain();
    check_counters(1'b0, 1'b0, 1'b0);
  endtask

  task automatic run_reset_both();
    change_t change;
    int      skew;

    edge_limit = 150000;
    power_up();
    load_random_tables(512);
    enable_lookups();
    traffic_all(85, 90);
    cycles(300);

    // together at the minimum lengths, from random points in traffic and updates
    for (int i = 0; i < 10; i++) begin
      for (int lane = 0; lane < LANES; lane++) random_ready(lane);
      if (bench_random::chance(50)) begin
        change = lpm_tables::random_word_change(bench_random::random_range(0, 5));
        commit_change(change);
      end
      cycles(bench_random::random_range(0, 60));
      skew = bench_random::random_range(0, 6);
      fork
        pulse_core_reset(4);
        begin
          cycles(skew);
          pulse_axi_reset(4);
        end
      join
      wait_core_reset_done();
      wait_axi_reset_done();
      check_register(REG_STATUS, 32'h0);
      if (open_update >= 0) mark_cut(open_update, update_write_edge[open_update] == NEVER ? edge_count : update_write_edge[open_update]);
      enable_lookups();
      traffic_all(85, 90);
      cycles(100);
      resolve_cut_update();
      cycles(bench_random::random_range(50, 200));
    end

    // both across every cycle of the commit transfer
    traffic_all(85, 95);
    for (int offset = 0; offset < 20; offset++) commit_with_resets(offset, 1'b1, 1'b1);
    report_sweep("both resets");

    drain();
    check_counters(1'b0, 1'b0, 1'b0);
  endtask

  // simultaneous read and write of one register at one edge
  task automatic read_during_write(input logic [11:0] address, input logic [31:0] value);
    write_result_t write_result;
    read_result_t  read_result;
    logic [31:0]   old_value;
    read_register(address, old_value);
    fork
      axi_write(address, value, 4'hF, write_result);
      axi_read(address, read_result);
    join
    if (write_result.both_edge != read_result.address_edge) begin
      report::fail("a read and a write offered together were not accepted at one edge");
    end else if (read_result.data !== old_value) begin
      report::fail($sformatf("read of %h at the edge of a write gave %h, expected the old value %h", address, read_result.data, old_value));
    end
    check_register(address, value);
  endtask

  // a second write or read offered while the first still waits for its response
  task automatic outstanding_rules();
    bit taken;
    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = REG_DATA0;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'hA5A5_0001;
    s_axi_wstrb   = 4'hF;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) axi_step();
    write_outstanding = 1'b1;
    axi_step();
    s_axi_awaddr = REG_DATA1;
    s_axi_wdata  = 32'hA5A5_0002;
    taken = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) taken = 1'b1;
      axi_step();
    end
    if (taken) report::fail("a second write was accepted before the first response was taken");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== RESP_OKAY) report::fail("first write has no OKAY response waiting");
    s_axi_bready = 1'b1;
    axi_step();
    s_axi_bready = 1'b0;
    @(negedge clk);
    write_outstanding = 1'b0;
    staged_regs[1] = 32'hA5A5_0001;

    axi_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = REG_DATA0;
    while (s_axi_arready !== 1'b1) axi_step();
    read_outstanding = 1'b1;
    axi_step();
    s_axi_araddr = REG_ID;
    taken = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (s_axi_arready === 1'b1) taken = 1'b1;
      axi_step();
    end
    if (taken) report::fail("a second read was accepted before the first data was taken");
    s_axi_arvalid = 1'b0;
    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== 32'hA5A5_0001) report::fail("first read has no data waiting");
    s_axi_rready = 1'b1;
    axi_step();
    s_axi_rready = 1'b0;
    @(negedge clk);
    read_outstanding = 1'b0;
  endtask

  task automatic run_registers();
    write_result_t write_scratch;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] masks [7];
    logic [11:0] unmapped [$];
    logic [3:0]  strobe;
    logic [31:0] expected_value;
    int          word;
    change_t     change;
    longint      cleared_edge;
    longint      held_edge;
    longint      read_start;

    edge_limit = 160000;
    power_up();

    // identification and address bits 1:0
    check_register(REG_ID, ID_VALUE);
    check_register(REG_ID | 12'h3, ID_VALUE);
    check_register(REG_STATUS | 12'h1, 32'h0);

    // CONTROL
    check_register(REG_CONTROL, 32'h0);
    write_register(REG_CONTROL, 32'h1, 4'h0);
    check_register(REG_CONTROL, 32'h0);
    for (int lane = 0; lane < LANES; lane++) lane_blocked[lane] = 1'b0;
    write_register(REG_CONTROL, 32'hFFFF_FFFD);
    check_register(REG_CONTROL, 32'h1);
    check_register(REG_STATUS, 32'h4);
    write_register(REG_CONTROL, 32'h0, 4'hE);
    check_register(REG_CONTROL, 32'h1);
    disable_lookups();
    check_register(REG_CONTROL, 32'h0);
    check_register(REG_STATUS, 32'h0);

    // staging registers: masks, strobes and random values
    masks = '{32'h0007_07FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0003};
    for (int register = 0; register < 7; register++) begin
      write_register(stage_address(register), 32'hFFFF_FFFF);
      check_register(stage_address(register), masks[register]);
      write_register(stage_address(register), 32'h0);
      check_register(stage_address(register), 32'h0);
      expected_value = 32'h0;
      for (int i = 0; i < 6; i++) begin
        value  = bench_random::random32();
        strobe = 4'(bench_random::random32());
        write_register(stage_address(register), value, strobe);
        for (int b = 0; b < 4; b++) if (strobe[b]) expected_value[8 * b +: 8] = value[8 * b +: 8];
        check_register(stage_address(register), expected_value & masks[register]);
      end
      staged_regs[register] = expected_value & masks[register];
    end

    // unmapped addresses, which must not touch the staging registers
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h114, 12'h118,
                 12'h11C, 12'h134, 12'h158, 12'h17C, 12'h180, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      check_register(unmapped[i], 32'h0, RESP_SLVERR);
      write_register(unmapped[i], bench_random::random32(), 4'hF, RESP_SLVERR);
    end
    for (int register = 0; register < 7; register++) check_register(stage_address(register), staged_regs[register]);

    // address bits 1:0 are ignored on writes too
    write_register(REG_DATA0 | 12'h3, 32'h0BAD_F00D);
    check_register(REG_DATA0, 32'h0BAD_F00D);
    staged_regs[1] = 32'h0BAD_F00D;

    // write to a read-only register leaves it alone
    axi_write(REG_ID, 32'h0, 4'hF, write_scratch);
    check_register(REG_ID, ID_VALUE);

    // address before data, data before address, response and data held
    axi_random_timing = 1'b1;
    for (int i = 0; i < 24; i++) begin
      value = bench_random::random32();
      word  = bench_random::random_range(1, 5);
      write_register(stage_address(word), value);
      staged_regs[word] = value;
      check_register(stage_address(word), value);
    end
    axi_random_timing = 1'b0;

    // back to back, and a read at the edge of a write
    for (int i = 0; i < 5; i++) begin
      value = bench_random::random32();
      write_register(stage_address(i + 1), value);
      staged_regs[i + 1] = value;
    end
    for (int i = 0; i < 5; i++) check_register(stage_address(i + 1), staged_regs[i + 1]);
    read_during_write(REG_DATA2, 32'h1357_9BDF);
    staged_regs[3] = 32'h1357_9BDF;
    outstanding_rules();

    // tables, traffic and counters
    load_random_tables(512);
    enable_lookups();
    clear_counters();
    check_register(REG_STATUS, 32'h4);

    // COMMAND refusals, each with a real change staged that traffic would see
    word = int'(lpm_tables::key_pool[0][31:23]);
    void'(lpm_tables::select_keys(SELECT_DPT_WORD, word, 0));
    for (int lane = 0; lane < LANES; lane++) begin
      pool_lane(lane, 90);
      set_ready(lane, READY_RANDOM, 90);
    end
    change = lpm_tables::word_change(0, word, {34'd0, lpm_tables::random_dpt_word()});
    stage_change(change);
    write_register(REG_COMMAND, 32'h0, 4'hF, RESP_SLVERR);
    write_register(REG_COMMAND, 32'h3, 4'hF, RESP_SLVERR);
    write_register(REG_COMMAND, 32'hFF, 4'hF, RESP_SLVERR);
    write_register(REG_COMMAND, 32'h81, 4'hF, RESP_SLVERR);
    write_register(REG_COMMAND, 32'h1, 4'hE, RESP_SLVERR);
    write_register(REG_COMMAND, 32'h2, 4'h0, RESP_SLVERR);
    write_register(REG_COMMAND, 32'h2, 4'hE, RESP_SLVERR);
    check_register(REG_STATUS, 32'h4);
    cycles(100);
    for (int table_id = 6; table_id <= 7; table_id++) begin
      write_register(REG_TARGET, {13'd0, 3'(table_id), 5'd0, 11'(word)});
      write_register(REG_COMMAND, 32'h1, 4'hF, RESP_SLVERR);
      check_register(REG_STATUS, 32'h4);
    end
    staged_regs[0] = {13'd0, 3'd7, 5'd0, 11'(word)};
    cycles(100);
    update_table(change);
    cycles(100);

    // counters against the bench's own counts, with stalls and conflicts
    drain();
    check_counters(1'b0, 1'b0, 1'b0);
    clear_counters();
    void'(lpm_tables::select_keys(SELECT_BANK, bench_random::random_range(0, 7), 0));
    if (lpm_tables::selection.size() == 0) void'(lpm_tables::select_keys(SELECT_HIT, 0, 0));
    for (int lane = 0; lane < LANES; lane++) begin
      pool_lane(lane, 100);
      set_ready(lane, READY_BURSTS, 1, 20, 40, 120);
    end
    cycles(1500);
    drain();
    check_counters(1'b1, 1'b1, 1'b0);
    clear_counters();
    traffic_all(90, 100);
    cycles(300);
    drain();
    check_counters(1'b0, 1'b0, 1'b0);

    // a hold long enough for STALLS to carry into its upper half
    clear_counters();
    cleared_edge = edge_count;
    traffic_all(100, 100);
    cycles(100);
    for (int lane = 0; lane < LANES; lane++) set_ready(lane, READY_LOW);
    cycles(40);
    while (key_ready !== 4'b0000) @(negedge clk);
    held_edge = edge_count;
    cycles(66000);
    for (int lane = 0; lane < LANES; lane++) begin
      read_start = edge_count;
      read_register(REG_COUNTERS + 12'(32 * lane + 4 * COUNT_STALLS), data);
      if (longint'(data) < read_start - held_edge || longint'(data) > edge_count - cleared_edge)
        report::fail($sformatf("LANE%0d_STALLS reads %0d after %0d held cycles, at most %0d cycles since the clear",
                               lane, data, read_start - held_edge, edge_count - cleared_edge));
    end
    drain();
    check_counters(1'b1, 1'b0, 1'b0);

    // a core reset clears the counters
    traffic_all(90, 100);
    cycles(100);
    core_reset_in_traffic(4);
    drain();
    check_counters(1'b0, 1'b0, 1'b0);
  endtask

  // Reset ports in scan mode with shift off. Each domain must be in reset at
  // the first edge after its port falls, which the monitor checks through
  // the reset model; the resets end in functional mode.
  task automatic scan_mode_resets();
    for (int lane = 0; lane < LANES; lane++) begin
      set_source(lane, SOURCE_POOL, 40);
      set_ready(lane, READY_HIGH);
    end
    scan_mode = 1'b1;
    cycles(200);

    // AXI port idle and ready
    axi_step();
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1)
      report::fail("AXI port not ready before the reset in scan mode");
    axi_rst_n = 1'b0;
    axi_step();
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
      report::fail("AXI ready outputs still high one axi_clk edge after axi_rst_n fell in scan mode");
    cycles(20);

    // key ports open, one result held
    set_ready(0, READY_LOW);
    while (res_valid[0] !== 1'b1) @(negedge clk);
    if (key_ready[3:1] !== 3'b111) report::fail("key ports 1 to 3 not ready before the core reset in scan mode");
    rst_n = 1'b0;
    @(negedge clk);
    if (key_ready !== 4'b0000 || res_valid !== 4'b0000)
      report::fail($sformatf("one clk edge after rst_n fell in scan mode key_ready is %b and res_valid %b",
                             key_ready, res_valid));
    cycles(6);

    // back to functional mode with both resets held
    scan_mode = 1'b0;
    cycles(8);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_reset_done();
    wait_axi_reset_done();
    check_register(REG_STATUS, 32'h0);
    check_register(REG_CONTROL, 32'h0);
    enable_lookups();
    traffic_all(90, 95);
    cycles(300);
  endtask

  task automatic run_scan();
    edge_limit = 60000;
    power_up();
    load_random_tables(512);
    enable_lookups();
    traffic_all(90, 90);
    cycles(400);

    // shift with random chain data, in the middle of traffic
    checks_suspended = 1'b1;
    @(negedge clk);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    for (int i = 0; i < 80; i++) begin
      scan_in = 12'(bench_random::random32());
      @(negedge clk);
    end

    // Leave shift as the tester does: both resets go low in scan mode before
    // scan_en falls, so that no register runs from the shifted state, and
    // scan mode ends while they are still held.
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    cycles(2);
    scan_en = 1'b0;
    scan_in = '0;
    cycles(4);
    scan_mode = 1'b0;
    cycles(8);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_reset_done();
    wait_axi_reset_done();
    flush_core();
    for (int lane = 0; lane < LANES; lane++) result_held[lane] = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding  = 1'b0;
    for (int i = 0; i < 7; i++) staged_regs[i] = '0;
    checks_suspended = 1'b0;

    check_register(REG_STATUS, 32'h0);
    enable_lookups();
    traffic_all(90, 95);
    cycles(2000);
    for (int i = 0; i < 10; i++) update_table(lpm_tables::random_word_change(bench_random::random_range(0, 5)));
    cycles(300);
    scan_mode_resets();
    drain();
    check_counters(1'b0, 1'b0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // main

  task automatic finish_run();
    if (outstanding_keys() != 0) drain();
    $display("results: %0d %0d %0d %0d; windows old %0d new %0d either %0d any %0d",
             lane_results[0], lane_results[1], lane_results[2], lane_results[3],
             window_results[0], window_results[1], window_results[2], window_results[3]);
    $display("FIGURE cycles %0d", edge_count);
    if (report::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("cases=%s", case_dir));
    bench_random::state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (bench_random::state == 0) bench_random::state = 64'd1;
    $display("test %s, seed %0d, clk period %0d ps", test_name, seed, period_ps);

    for (int lane = 0; lane < LANES; lane++) begin
      key_addr[lane]          = '0;
      key_tag[lane]           = '0;
      key_source[lane]        = SOURCE_NONE;
      key_valid_percent[lane] = 0;
      key_have[lane]          = 1'b0;
      key_next[lane]          = '0;
      key_next_list[lane]     = -1;
      key_sequence[lane]      = 0;
      lane_blocked[lane]      = 1'b1;
      ready_mode[lane]        = READY_HIGH;
      ready_param[lane]       = '{100, 1, 1, 1};
      ready_run[lane]         = 0;
      ready_level[lane]       = 1'b0;
      result_held[lane]       = 1'b0;
      result_fields[lane]     = '0;
      count_lookups[lane]     = 0;
      count_hits[lane]        = 0;
      count_misses[lane]      = 0;
      lane_results[lane]      = 0;
    end
    for (int i = 0; i < 4; i++) window_results[i] = 0;
    for (int i = 0; i < 7; i++) staged_regs[i] = '0;
    lpm_tables::apply_change(lpm_tables::clear_change());

    if (test_name != "directed" && test_name != "workload" && test_name != "latency") anchor_without_design();

    fork
      run_clocks();
    join_none
    bench_running = 1'b1;

    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "directed":     run_directed();
      "backpressure": run_backpressure();
      "updates":      run_updates();
      "reset_core":   run_reset_core();
      "reset_axi":    run_reset_axi();
      "reset_both":   run_reset_both();
      "registers":    run_registers();
      "scan":         run_scan();
      default:        report::fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
