module key_hash (
  input  logic [63:0] key,
  output logic [10:0] bucket
);

  // crc-16 with polynomial 0x1021 and initial value 0xffff, key bit 63 first
  function automatic logic [15:0] crc_of(input logic [63:0] value, input logic [15:0] start);
    logic [15:0] crc;
    logic        feedback;
    crc = start;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[15] ^ value[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // the crc is linear, so each bucket bit is a fixed parity of key bits and a constant
  localparam logic [15:0] OFFSET = crc_of(64'd0, 16'hffff);

  logic [10:0][63:0] mask;

  for (genvar b = 0; b < 64; b++) begin : g_key_bit
    localparam logic [15:0] COLUMN = crc_of(64'd1 << b, 16'h0000);
    for (genvar j = 0; j < 11; j++) begin : g_bucket_bit
      assign mask[j][b] = COLUMN[j];
    end
  end

  for (genvar j = 0; j < 11; j++) begin : g_bucket
    assign bucket[j] = ^(key & mask[j]) ^ OFFSET[j];
  end

endmodule
