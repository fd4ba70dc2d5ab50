module sram_flow
  import sav_pkg::*;
(
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [10:0]          addr,
  input  logic [FLOW_WORD-1:0] wdata,
  output logic [FLOW_WORD-1:0] rdata
);

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
