package sav_tb_pkg;

  // register map
  localparam logic [15:0] ADDR_STATUS = 16'h0000;
  localparam logic [15:0] ADDR_COMMAND = 16'h0001;
  localparam logic [15:0] ADDR_STAGE0 = 16'h0002;
  localparam logic [15:0] ADDR_READBACK0 = 16'h0006;
  localparam logic [15:0] ADDR_COUNTER0 = 16'h0010;
  localparam logic [15:0] ADDR_LOG_INFO = 16'h0020;
  localparam logic [15:0] ADDR_LOG_KEY_LO = 16'h0021;
  localparam logic [15:0] ADDR_LOG_KEY_HI = 16'h0022;
  localparam logic [15:0] ADDR_LOG_DATA = 16'h0023;

  // counters in address order
  localparam int CNT_PASS = 0;
  localparam int CNT_DROP = 1;
  localparam int CNT_CORRECTED = 2;
  localparam int CNT_UNCORRECTABLE = 3;
  localparam int CNT_ADDED = 4;
  localparam int CNT_DELETED = 5;
  localparam int CNT_REFUSED = 6;
  localparam int CNT_BAD_OP = 7;
  localparam int CNT_DELETE_MISS = 8;
  localparam int NUM_COUNTERS = 9;

  // command opcodes
  localparam logic [3:0] OP_FLOW_WRITE = 4'd1;
  localparam logic [3:0] OP_FLOW_WRITE_RAW = 4'd2;
  localparam logic [3:0] OP_FLOW_READ = 4'd3;
  localparam logic [3:0] OP_HOST_WRITE = 4'd4;
  localparam logic [3:0] OP_HOST_WRITE_RAW = 4'd5;
  localparam logic [3:0] OP_HOST_READ = 4'd6;
  localparam logic [3:0] OP_RANGE_WRITE = 4'd7;
  localparam logic [3:0] OP_RANGE_READ = 4'd8;
  localparam logic [3:0] OP_COMMIT = 4'd9;
  localparam logic [3:0] OP_GROUP_READ = 4'd10;

  // verdict codes
  localparam logic [2:0] PASS_HOST = 3'd0;
  localparam logic [2:0] PASS_RANGE = 3'd1;
  localparam logic [2:0] PASS_UNVERIFIED = 3'd2;
  localparam logic [2:0] DROP_FLOW = 3'd3;
  localparam logic [2:0] DROP_FAMILY = 3'd4;
  localparam logic [2:0] DROP_NO_MATCH = 3'd5;
  localparam logic [2:0] DROP_ECC = 3'd6;

  // lease operations and log reasons
  localparam logic [1:0] LEASE_ADD = 2'b01;
  localparam logic [1:0] LEASE_DELETE = 2'b10;
  localparam logic [1:0] REASON_FULL = 2'd1;
  localparam logic [1:0] REASON_ECC = 2'd2;
  localparam logic [1:0] REASON_BAD_OP = 2'd3;

  // sizes
  localparam int FLOWS = 8192;
  localparam int BUCKETS = 2048;
  localparam int GROUPS = 64;
  localparam int LIST_WORDS = 16;
  localparam int CLEAR_CYCLES = 2048;

  // hash
  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic bit_in);
    /* verilator no_inline_task */
    logic feedback;
    feedback = crc[15] ^ bit_in;
    crc = {crc[14:0], 1'b0};
    if (feedback) crc = crc ^ 16'h1021;
    return crc;
  endfunction

  function automatic logic [15:0] crc_prefix(input logic [63:0] key, input int bits);
    /* verilator no_inline_task */
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 63; i > 63 - bits; i--) crc = crc_step(crc, key[i]);
    return crc;
  endfunction

  function automatic logic [10:0] key_bucket(input logic [63:0] key);
    /* verilator no_inline_task */
    logic [15:0] crc;
    crc = crc_prefix(key, 64);
    return crc[10:0];
  endfunction

  // extended hamming codes
  function automatic logic [6:0] hamming_bits(input logic [119:0] data, input int data_bits);
    /* verilator no_inline_task */
    logic [6:0] hamming;
    int index;
    hamming = '0;
    index = 0;
    for (int position = 3; index < data_bits; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[index]) hamming = hamming ^ position[6:0];
        index++;
      end
    end
    return hamming;
  endfunction

  // data bit held at a codeword position that is not a power of two
  function automatic int data_index(input int position);
    /* verilator no_inline_task */
    int log2;
    log2 = 0;
    while ((2 << log2) <= position) log2++;
    return position - 2 - log2;
  endfunction

  function automatic logic [38:0] flow_encode(input logic [31:0] data);
    /* verilator no_inline_task */
    logic [6:0] hamming;
    hamming = hamming_bits({88'b0, data}, 32);
    return {^{data, hamming[5:0]}, hamming[5:0], data};
  endfunction

  // {uncorrectable, corrected, data}
  function automatic logic [33:0] flow_decode(input logic [38:0] word);
    /* verilator no_inline_task */
    logic [31:0] data;
    logic [6:0] syndrome;
    logic parity;
    logic corrected;
    logic uncorrectable;
    data = word[31:0];
    syndrome = {1'b0, word[37:32]} ^ hamming_bits({88'b0, data}, 32);
    parity = ^word;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (syndrome == 0) begin
      corrected = parity;
    end else if (!parity || syndrome > 38) begin
      uncorrectable = 1'b1;
    end else begin
      corrected = 1'b1;
      if ((syndrome & (syndrome - 1)) != 0) data[data_index(int'(syndrome))] = ~data[data_index(int'(syndrome))];
    end
    return {uncorrectable, corrected, data};
  endfunction

  function automatic logic [127:0] host_encode(input logic [119:0] data);
    /* verilator no_inline_task */
    logic [6:0] hamming;
    hamming = hamming_bits(data, 120);
    return {^{data, hamming}, hamming, data};
  endfunction

  // {uncorrectable, corrected, data}
  function automatic logic [121:0] host_decode(input logic [127:0] entry);
    /* verilator no_inline_task */
    logic [119:0] data;
    logic [6:0] syndrome;
    logic parity;
    logic corrected;
    logic uncorrectable;
    data = entry[119:0];
    syndrome = entry[126:120] ^ hamming_bits(data, 120);
    parity = ^entry;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (syndrome == 0) begin
      corrected = parity;
    end else if (!parity) begin
      uncorrectable = 1'b1;
    end else begin
      corrected = 1'b1;
      if ((syndrome & (syndrome - 1)) != 0) data[data_index(int'(syndrome))] = ~data[data_index(int'(syndrome))];
    end
    return {uncorrectable, corrected, data};
  endfunction

  // field packing
  function automatic logic [31:0] flow_data(input logic valid, input logic [11:0] modem, input logic [5:0] group,
                                            input logic verify, input logic allow_v4, input logic allow_v6,
                                            input logic range_search);
    /* verilator no_inline_task */
    return {9'b0, range_search, allow_v6, allow_v4, verify, group, modem, valid};
  endfunction

  function automatic logic [119:0] host_data(input logic [63:0] key, input logic [11:0] modem, input logic [17:0] lease_data);
    /* verilator no_inline_task */
    return {25'b0, lease_data, modem, key, 1'b1};
  endfunction

  function automatic logic [95:0] lease_event(input logic [1:0] op, input logic [63:0] key, input logic [11:0] modem,
                                              input logic [17:0] lease_data);
    /* verilator no_inline_task */
    return {op, lease_data, modem, key};
  endfunction

  function automatic logic [31:0] verdict_word(input logic [19:0] tag, input logic [5:0] group, input logic [2:0] code,
                                               input logic corrected, input logic uncorrectable);
    /* verilator no_inline_task */
    return {uncorrectable, corrected, code, code <= PASS_UNVERIFIED, group, tag};
  endfunction

  function automatic string code_name(input logic [2:0] code);
    /* verilator no_inline_task */
    case (code)
      PASS_HOST: return "PASS_HOST";
      PASS_RANGE: return "PASS_RANGE";
      PASS_UNVERIFIED: return "PASS_UNVERIFIED";
      DROP_FLOW: return "DROP_FLOW";
      DROP_FAMILY: return "DROP_FAMILY";
      DROP_NO_MATCH: return "DROP_NO_MATCH";
      DROP_ECC: return "DROP_ECC";
      default: return "code 7";
    endcase
  endfunction

endpackage
