module sram_host
  import sav_pkg::*;
(
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [7:0]           addr,
  input  logic [HOST_WORD-1:0] wdata,
  output logic [HOST_WORD-1:0] rdata
);

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
