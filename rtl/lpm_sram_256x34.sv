// 256 x 34 single-port SRAM; enables are held off in scan shift
module lpm_sram_256x34 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   ((read | write) & ~scan_en),
    .we_in   (write & ~scan_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
