module secded_decode #(
  parameter int DATA = 32,
  parameter int HAMMING = 6
) (
  input  logic [DATA-1:0]    data,
  input  logic [HAMMING:0]   check,
  output logic [DATA-1:0]    corrected_data,
  output logic               corrected,
  output logic               uncorrectable
);

  localparam int LAST = DATA + HAMMING;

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
  logic [HAMMING-1:0]           expected;
  logic [HAMMING-1:0]           syndrome;
  logic                         parity;
  logic                         beyond;

  for (genvar d = 0; d < DATA; d++) begin : g_bit
    localparam int POSITION = position(d);
    for (genvar i = 0; i < HAMMING; i++) begin : g_mask
      assign mask[i][d] = ((POSITION >> i) & 1) == 1;
    end
  end

  for (genvar i = 0; i < HAMMING; i++) begin : g_check
    assign expected[i] = ^(data & mask[i]);
  end

  assign syndrome = expected ^ check[HAMMING-1:0];
  assign parity = ^{data, check};
  assign beyond = 32'(syndrome) > LAST;

  for (genvar d = 0; d < DATA; d++) begin : g_correct
    localparam int POSITION = position(d);
    assign corrected_data[d] = data[d] ^ (parity && 32'(syndrome) == POSITION);
  end

  assign corrected = parity && !beyond;
  assign uncorrectable = (syndrome != '0 && !parity) || (parity && beyond);

endmodule
