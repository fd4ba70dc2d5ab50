module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // no initial value, so a word read before the table clear is x
  logic [255:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      assert (^{we_in, addr_in} !== 1'bx);
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
