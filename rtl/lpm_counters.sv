// Per-lane event counters of the core domain
module lpm_counters
  import lpm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         clear,

  input  logic [LANES-1:0]             lookup_event,
  input  logic [LANES-1:0]             hit_event,
  input  logic [LANES-1:0]             miss_event,
  input  logic [LANES-1:0]             stall_event,
  input  logic [LANES-1:0]             conflict_event,

  output logic [LANES-1:0][4:0][31:0]  count
);

  logic [LANES-1:0][4:0] event_bits;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign event_bits[lane] = {conflict_event[lane], stall_event[lane], miss_event[lane],
                               hit_event[lane], lookup_event[lane]};

    // The upper half counts on a registered flag that the lower half is all
    // ones, which splits the 32-bit carry chain in two.
    for (genvar kind = 0; kind < 5; kind++) begin : g_kind
      logic low_full;

      always_ff @(posedge clk) begin
        if (rst | clear) begin
          count[lane][kind] <= 32'd0;
          low_full          <= 1'b0;
        end else if (event_bits[lane][kind]) begin
          count[lane][kind][15:0] <= count[lane][kind][15:0] + 16'd1;
          if (low_full) begin
            count[lane][kind][31:16] <= count[lane][kind][31:16] + 16'd1;
          end
          low_full <= count[lane][kind][15:0] == 16'hFFFE;
        end
      end
    end
  end

endmodule
