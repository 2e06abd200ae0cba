// Four-state reset bench: no control output is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam int LANES = 4;
  localparam int KEYS = 16;
  localparam int LIMIT = 4000;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic [LANES-1:0]       key_valid;
  logic [LANES-1:0][31:0] key_addr;
  logic [LANES-1:0][7:0]  key_tag;
  logic [LANES-1:0]       res_ready;
  wire  [LANES-1:0]       key_ready;
  wire  [LANES-1:0]       res_valid;
  wire  [LANES-1:0][15:0] res_nexthop;
  wire  [LANES-1:0]       res_hit;
  wire  [LANES-1:0][7:0]  res_tag;

  logic        s_axi_awvalid;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bready;
  logic        s_axi_arvalid;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rready;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire  [11:0] scan_out;

  sabzevar_lpm dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (12'bx),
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

  // Clocks
  // clk at 2 ns and axi_clk at half its rate, rising together. Both are
  // driven from one process so that their common edges fall in one step.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #1 clk = 1'b1;
      axi_clk = 1'b1;
      #1 clk = 1'b0;
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // Unknown outputs
  // A domain's control outputs are checked in the middle of every clk cycle
  // from the release of its reset port on. Data outputs are checked only
  // while their valid is high.
  bit   core_checked;
  bit   axi_checked;
  int   samples;
  int   unknowns;
  int   cycle;

  task automatic unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("xcheck: unknown %s = %s in cycle %0d", name, value, cycle);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    #0.4;
    if (core_checked) begin
      samples++;
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(key_ready[lane])) unknown($sformatf("key%0d_ready", lane), $sformatf("%b", key_ready[lane]));
        if ($isunknown(res_valid[lane])) unknown($sformatf("res%0d_valid", lane), $sformatf("%b", res_valid[lane]));
        if (res_valid[lane] === 1'b1 && $isunknown({res_nexthop[lane], res_hit[lane], res_tag[lane]})) begin
          unknown($sformatf("res%0d data with res%0d_valid", lane, lane),
                  $sformatf("%b", {res_nexthop[lane], res_hit[lane], res_tag[lane]}));
        end
      end
    end
    if (axi_checked) begin
      samples++;
      if ($isunknown(s_axi_awready)) unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
      if ($isunknown(s_axi_wready)) unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
      if ($isunknown(s_axi_bvalid)) unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if ($isunknown(s_axi_arready)) unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
      if ($isunknown(s_axi_rvalid)) unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) unknown("s_axi_bresp with s_axi_bvalid", $sformatf("%b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp})) unknown("s_axi_rdata with s_axi_rvalid", $sformatf("%b", {s_axi_rdata, s_axi_rresp}));
    end
  end

  // Stimulus failures end the run; the runner reads this line as a failure
  task automatic stop(input string message);
    $display("xcheck: stop %s in cycle %0d", message, cycle);
    $display("xcheck: samples %0d unknowns %0d", samples, unknowns);
    $finish;
  endtask

  // AXI master
  // Driven and sampled at the falling edge of axi_clk. The port's ready and
  // valid outputs come from registers, so what is seen there holds until
  // the next rising edge, at which the transfer takes place.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    bit address_done;
    bit data_done;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_done = s_axi_awvalid && s_axi_awready === 1'b1;
      data_done = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge axi_clk);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
      if (++waited > 100) stop($sformatf("write of 0x%03h not accepted", address));
    end
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      @(negedge axi_clk);
      if (++waited > 100) stop($sformatf("no response to the write of 0x%03h", address));
    end
    response = s_axi_bresp;
    @(negedge axi_clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    while (s_axi_arready !== 1'b1) begin
      @(negedge axi_clk);
      if (++waited > 100) stop($sformatf("read of 0x%03h not accepted", address));
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      @(negedge axi_clk);
      if (++waited > 100) stop($sformatf("no data for the read of 0x%03h", address));
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge axi_clk);
  endtask

  // Lookups
  // Every lane takes KEYS keys with random gaps while its result port is
  // ready at random, and each result must miss with next hop 0, because the
  // tables have just been cleared.
  int sent [LANES];
  int received [LANES];
  int seed;

  task automatic lookups();
    int waited;
    bit done;
    for (int lane = 0; lane < LANES; lane++) begin
      sent[lane] = 0;
      received[lane] = 0;
    end
    waited = 0;
    do begin
      @(negedge clk);
      #0.1;
      done = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sent[lane] < KEYS && $random(seed) % 2 == 0) begin
          key_valid[lane] = 1'b1;
          key_addr[lane] = $random(seed);
          key_tag[lane] = 8'(sent[lane]);
        end else begin
          key_valid[lane] = 1'b0;
          key_addr[lane] = 'x;
          key_tag[lane] = 'x;
        end
        res_ready[lane] = 1'($random(seed));

        // Transfers at the coming rising edge
        if (key_valid[lane] === 1'b1 && key_ready[lane] === 1'b1) begin
          sent[lane]++;
        end
        if (res_valid[lane] === 1'b1 && res_ready[lane] === 1'b1) begin
          received[lane]++;
          if (res_hit[lane] !== 1'b0 || res_nexthop[lane] !== 16'h0000) begin
            stop($sformatf("lane %0d result hit %b next hop %h after a clear", lane, res_hit[lane], res_nexthop[lane]));
          end
        end
        if (received[lane] < KEYS) done = 1'b0;
      end
      if (++waited > LIMIT) stop("results missing");
    end while (!done);
    for (int lane = 0; lane < LANES; lane++) begin
      key_valid[lane] = 1'b0;
      key_addr[lane] = 'x;
      key_tag[lane] = 'x;
      res_ready[lane] = 1'b1;
    end
  endtask

  // Run
  int core_reset_cycles;
  int axi_reset_cycles;
  logic [31:0] data;
  logic [1:0] response;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 4;
    if (!$value$plusargs("axi_reset_cycles=%d", axi_reset_cycles)) axi_reset_cycles = 4;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("xcheck: resets %0d clk and %0d axi_clk cycles", core_reset_cycles, axi_reset_cycles);
    samples = 0;
    unknowns = 0;
    cycle = 0;
    core_checked = 1'b0;
    axi_checked = 1'b0;

    // Everything unknown for a few cycles, state and inputs alike. The
    // design's own assertions wait for the resets, since they judge state
    // that no reset has set yet.
    $assertoff;
    rst_n = 1'bx;
    axi_rst_n = 1'bx;
    key_valid = 'x;
    key_addr = 'x;
    key_tag = 'x;
    res_ready = 'x;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = 'x;
    {s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready} = 'x;
    repeat (4) @(negedge axi_clk);

    // Both resets from one edge, each for its minimum length in its own
    // clock; the handshake inputs are idle and the data inputs stay unknown
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    key_valid = '0;
    res_ready = '1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        repeat (axi_reset_cycles) @(posedge axi_clk);
        @(negedge axi_clk);
        axi_rst_n = 1'b1;
        axi_checked = 1'b1;
      end
    join
    $asserton;
    $display("xcheck: resets released in cycle %0d", cycle);

    // Idle
    repeat (200) @(negedge clk);

    // Traffic: identity, lookup enable, a clear, lookups on all lanes, a counter
    axi_read(12'h000, data, response);
    if (data !== 32'h4C504D31 || response !== 2'b00) stop($sformatf("ID read %h, response %b", data, response));
    axi_write(12'h004, 32'h1, response);
    if (response !== 2'b00) stop($sformatf("CONTROL write response %b", response));
    axi_write(12'h00C, 32'h2, response);
    if (response !== 2'b00) stop($sformatf("clear response %b", response));
    for (int poll = 0; ; poll++) begin
      axi_read(12'h008, data, response);
      if (data[0] === 1'b0) break;
      if (poll > 200) stop("BUSY stays set after a clear");
    end
    lookups();
    axi_read(12'h100, data, response);
    if (data !== 32'(KEYS)) stop($sformatf("LANE0_LOOKUPS reads %0d", data));

    repeat (100) @(negedge clk);
    $display("xcheck: lookups %0d %0d %0d %0d in cycle %0d", received[0], received[1], received[2], received[3], cycle);
    $display("xcheck: samples %0d unknowns %0d", samples, unknowns);
    $display("xcheck: done");
    $finish;
  end

endmodule
