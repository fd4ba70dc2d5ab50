module secded_encode #(
  parameter int DATA = 32,
  parameter int HAMMING = 6
) (
  input  logic [DATA-1:0]    data,
  output logic [HAMMING:0]   check
);

  // data bit d sits at the d-th codeword position that is not a power of two
  function automatic int position(input int d);
    int pos;
    pos = 2;
    for (int index = 0; index <= d; index++) begin
      pos++;
      if ((pos & (pos - 1)) == 0) begin
        pos++;
      end
    end
    return pos;
  endfunction

  logic [HAMMING-1:0][DATA-1:0] mask;
  logic [HAMMING-1:0]           hamming;

  for (genvar d = 0; d < DATA; d++) begin : g_bit
    localparam int POSITION = position(d);
    for (genvar i = 0; i < HAMMING; i++) begin : g_mask
      assign mask[i][d] = ((POSITION >> i) & 1) == 1;
    end
  end

  for (genvar i = 0; i < HAMMING; i++) begin : g_check
    assign hamming[i] = ^(data & mask[i]);
  end

  assign check = {^{data, hamming}, hamming};

endmodule
