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
    int count;
    pos = 0;
    count = -1;
    while (count < d) begin
      pos++;
      if ((pos & (pos - 1)) != 0) begin
        count++;
      end
    end
    return pos;
  endfunction

  logic [HAMMING-1:0] expected;
  logic [HAMMING-1:0] syndrome;
  logic               parity;
  logic               beyond;

  always_comb begin
    expected = '0;
    for (int d = 0; d < DATA; d++) begin
      for (int i = 0; i < HAMMING; i++) begin
        if (((position(d) >> i) & 1) == 1) begin
          expected[i] = expected[i] ^ data[d];
        end
      end
    end
  end

  assign syndrome = expected ^ check[HAMMING-1:0];
  assign parity = ^{data, check};
  assign beyond = int'(syndrome) > LAST;

  always_comb begin
    corrected_data = data;
    for (int d = 0; d < DATA; d++) begin
      if (parity && int'(syndrome) == position(d)) begin
        corrected_data[d] = ~data[d];
      end
    end
  end

  assign corrected = parity && !beyond;
  assign uncorrectable = (syndrome != '0 && !parity) || (parity && beyond);

endmodule
