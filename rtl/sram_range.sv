module sram_range
  import sav_pkg::*;
(
  input  logic                  clk,
  input  logic                  ce,
  input  logic                  we,
  input  logic [7:0]            addr,
  input  logic [RANGE_WORD-1:0] wdata,
  output logic [RANGE_WORD-1:0] rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
