// 256 x 128 single-port SRAM; enables are held off in scan shift
module lpm_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   ((read | write) & ~scan_en),
    .we_in   (write & ~scan_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
