package sav_pkg;

  // sizing
  localparam int NUM_LANES = 2;
  localparam int NUM_REQ = NUM_LANES + 2;
  localparam int REQ_LEARN = NUM_LANES;
  localparam int REQ_CTL = NUM_LANES + 1;
  localparam int NUM_CONTEXTS = 12;

  // tables
  localparam logic [1:0] TABLE_FLOW = 2'd0;
  localparam logic [1:0] TABLE_HOST = 2'd1;
  localparam logic [1:0] TABLE_RANGE = 2'd2;

  localparam int FLOW_BANKS = 4;
  localparam int HOST_BANKS = 8;
  localparam int RANGE_BANKS = 8;

  localparam int FLOW_WORD = 39;
  localparam int HOST_WORD = 256;
  localparam int RANGE_WORD = 128;
  localparam int ROW_BITS = 11;

  // descriptor fields
  localparam int DESC_WIDTH = 97;
  localparam int DESC_KEY_LSB = 0;
  localparam int DESC_TAG_LSB = 64;
  localparam int DESC_FLOW_LSB = 84;

  // lease event fields
  localparam int LEASE_WIDTH = 96;
  localparam int LEASE_KEY_LSB = 0;
  localparam int LEASE_MODEM_LSB = 64;
  localparam int LEASE_DATA_LSB = 76;
  localparam int LEASE_OP_LSB = 94;
  localparam logic [1:0] LEASE_OP_ADD = 2'b01;
  localparam logic [1:0] LEASE_OP_DELETE = 2'b10;

  // verdict fields
  localparam int VERDICT_WIDTH = 32;
  localparam int VERDICT_GROUP_LSB = 20;
  localparam int VERDICT_PASS_BIT = 26;
  localparam int VERDICT_CODE_LSB = 27;
  localparam int VERDICT_CORRECTED_BIT = 30;
  localparam int VERDICT_UNCORRECTABLE_BIT = 31;

  localparam logic [2:0] CODE_PASS_HOST = 3'd0;
  localparam logic [2:0] CODE_PASS_RANGE = 3'd1;
  localparam logic [2:0] CODE_PASS_UNVERIFIED = 3'd2;
  localparam logic [2:0] CODE_DROP_FLOW = 3'd3;
  localparam logic [2:0] CODE_DROP_FAMILY = 3'd4;
  localparam logic [2:0] CODE_DROP_NO_MATCH = 3'd5;
  localparam logic [2:0] CODE_DROP_ECC = 3'd6;

  // flow-map entry, 32 data bits
  localparam int FLOW_VALID_BIT = 0;
  localparam int FLOW_MODEM_LSB = 1;
  localparam int FLOW_GROUP_LSB = 13;
  localparam int FLOW_VERIFY_BIT = 19;
  localparam int FLOW_ALLOW_V4_BIT = 20;
  localparam int FLOW_ALLOW_V6_BIT = 21;
  localparam int FLOW_RANGE_BIT = 22;

  // host entry, 120 data bits and 8 check bits
  localparam int HOST_VALID_BIT = 0;
  localparam int HOST_KEY_LSB = 1;
  localparam int HOST_MODEM_LSB = 65;
  localparam int HOST_DATA_LSB = 77;
  localparam int HOST_ENTRY = 128;
  localparam int HOST_ENTRY_DATA = 120;

  // group table entry: {length of list 1, length of list 0, active select}
  localparam int GROUP_ENTRY = 11;

  // control commands
  localparam logic [3:0] CMD_FLOW_WRITE = 4'd1;
  localparam logic [3:0] CMD_FLOW_WRITE_RAW = 4'd2;
  localparam logic [3:0] CMD_FLOW_READ = 4'd3;
  localparam logic [3:0] CMD_HOST_WRITE = 4'd4;
  localparam logic [3:0] CMD_HOST_WRITE_RAW = 4'd5;
  localparam logic [3:0] CMD_HOST_READ = 4'd6;
  localparam logic [3:0] CMD_RANGE_WRITE = 4'd7;
  localparam logic [3:0] CMD_RANGE_READ = 4'd8;
  localparam logic [3:0] CMD_COMMIT = 4'd9;
  localparam logic [3:0] CMD_GROUP_READ = 4'd10;

  // refusal log reasons
  localparam logic [1:0] REFUSE_FULL = 2'd1;
  localparam logic [1:0] REFUSE_ECC = 2'd2;
  localparam logic [1:0] REFUSE_BAD_OP = 2'd3;

endpackage
