module key_hash (
  input  logic [63:0] key,
  output logic [10:0] bucket
);

  // crc-16 with polynomial 0x1021 and initial value 0xffff, key bit 63 first
  logic [15:0] crc;
  logic        feedback;

  always_comb begin
    crc = 16'hffff;
    feedback = 1'b0;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[15] ^ key[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
  end

  assign bucket = crc[10:0];

endmodule
