// One leaf bank: address register, macro and return tag
module lpm_leaf_bank
  import lpm_pkg::*;
#(
  parameter int SLOT_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 grant_valid,
  input  logic [2*LANES-1:0]   grant_target,
  input  logic [SLOT_BITS-1:0] grant_slot,
  input  logic [10:0]          grant_address,

  input  logic                 write_valid,
  input  logic [7:0]           write_word,
  input  logic [127:0]         write_data,

  output logic                 return_valid,
  output logic [2*LANES-1:0]   return_target,
  output logic [SLOT_BITS-1:0] return_slot,
  output logic [15:0]          return_nexthop
);

  // address register
  logic                 read_q;
  logic                 write_q;
  logic [7:0]           word_q;
  logic [2:0]           entry_q;
  logic [2*LANES-1:0]   target_q;
  logic [SLOT_BITS-1:0] slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q  <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q  <= grant_valid;
      write_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      word_q <= write_word;
    end else begin
      word_q <= grant_address[10:3];
    end
    entry_q  <= grant_address[2:0];
    target_q <= grant_target;
    slot_q   <= grant_slot;
  end

  // macro
  logic [127:0] read_data;

  lpm_sram_256x128 u_macro (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (read_q & ~rst),
    .write   (write_q & ~rst),
    .addr    (word_q),
    .wdata   (write_data),
    .rdata   (read_data)
  );

  // return tag, alongside the macro read
  logic [7:0] entry_select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    return_target <= target_q;
    return_slot   <= slot_q;
    for (int e = 0; e < 8; e++) begin
      entry_select_q[e] <= (entry_q == 3'(e));
    end
  end

  // next hop select straight from the macro output
  always_comb begin
    return_nexthop = '0;
    for (int e = 0; e < 8; e++) begin
      return_nexthop = return_nexthop | (read_data[16*e +: 16] & {16{entry_select_q[e]}});
    end
  end

endmodule
