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

  logic [HAMMING-1:0] hamming;

  always_comb begin
    hamming = '0;
    for (int d = 0; d < DATA; d++) begin
      for (int i = 0; i < HAMMING; i++) begin
        if (((position(d) >> i) & 1) == 1) begin
          hamming[i] = hamming[i] ^ data[d];
        end
      end
    end
  end

  assign check = {^{data, hamming}, hamming};

endmodule
