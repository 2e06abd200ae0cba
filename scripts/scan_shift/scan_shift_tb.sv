// Scan shift bench; the design and its chains come from scan_setup.svh
`timescale 1ns/1ps

package scan_shift_pkg;
  int watched_macros = 0;
  int enable_events = 0;
endpackage

// Any SRAM chip or write enable that is not a solid 0 during shift counts,
// because an unknown enable can write the table as well as a 1 can.
module scan_enable_monitor (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  initial scan_shift_pkg::watched_macros++;

  always @(ce_in or we_in or posedge clk) begin
    if ($realtime > 1.0 && (ce_in !== 1'b0 || we_in !== 1'b0)) begin
      scan_shift_pkg::enable_events++;
      if (scan_shift_pkg::enable_events <= 10) begin
        $display("scan: enable ce_in %b we_in %b at %m", ce_in, we_in);
      end
    end
  end

endmodule

bind fakeram_256x128 scan_enable_monitor u_scan_enable_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x34 scan_enable_monitor u_scan_enable_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));

module scan_shift_tb;

  logic clk = 1'b0;

  `include "scan_setup.svh"

  // 100 MHz shift clock
  always #5 clk = ~clk;

  bit stream [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  int seed;

  // Each chain takes an alternating pattern as long as itself plus 32 bits,
  // then as many random bits, so that a chain one flop longer or shorter
  // than its netlist fails on the random part.
  function automatic bit next_bit(int chain, int position);
    if (position < LENGTH[chain] + 32) begin
      return position[0] ^ chain[0];
    end
    return 1'($random(seed));
  endfunction

  initial begin
    seed = SEED;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (3 * LENGTH[chain] + 64 > cycles) begin
        cycles = 3 * LENGTH[chain] + 64;
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = next_bit(chain, 0);
      stream[chain].push_back(scan_in[chain]);
    end
    noise = {NOISE_BITS{1'b0}};

    // After n edges the last flop of a chain of length L holds bit n - L.
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edges - LENGTH[chain];
        if (position >= 0 && position < 2 * LENGTH[chain] + 64) begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[chain][position] ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan: mismatch chain %0d bit %0d after %0d edges: scan_out %b, expected %b",
                       chain, position, edges, scan_out[chain], stream[chain][position] ^ INVERT[chain]);
            end
          end
        end
        scan_in[chain] = next_bit(chain, edges);
        stream[chain].push_back(scan_in[chain]);
      end
      for (int bit_index = 0; bit_index < NOISE_BITS; bit_index++) begin
        noise[bit_index] = 1'($random(seed));
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d inversion %0d compared %0d mismatches %0d",
               chain, LENGTH[chain], INVERT[chain], compared[chain], mismatches[chain]);
    end
    $display("scan: macros %0d enable faults %0d", scan_shift_pkg::watched_macros, scan_shift_pkg::enable_events);
    $display("scan: done");
    $finish;
  end

endmodule
