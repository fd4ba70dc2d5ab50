module xbar_return
  import sav_pkg::*;
#(
  parameter int REQ = 0,
  parameter bit USE_FLOW = 1'b1,
  parameter bit USE_RANGE = 1'b1
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic [FLOW_BANKS-1:0][FLOW_WORD-1:0]   flow_data,
  input  logic [FLOW_BANKS-1:0][NUM_REQ-1:0]     flow_owner,
  input  logic [HOST_BANKS-1:0][HOST_WORD-1:0]   host_data,
  input  logic [HOST_BANKS-1:0][NUM_REQ-1:0]     host_owner,
  input  logic [RANGE_BANKS-1:0][RANGE_WORD-1:0] range_data,
  input  logic [RANGE_BANKS-1:0][NUM_REQ-1:0]    range_owner,
  output logic                                   ret_grant,
  output logic [HOST_WORD-1:0]                   ret_data
);

  // owner bits of this requester
  logic [FLOW_BANKS-1:0]  flow_mine;
  logic [HOST_BANKS-1:0]  host_mine;
  logic [RANGE_BANKS-1:0] range_mine;
  logic                   any_mine;

  for (genvar b = 0; b < FLOW_BANKS; b++) begin : g_flow_mine
    assign flow_mine[b] = flow_owner[b][REQ];
  end

  for (genvar b = 0; b < HOST_BANKS; b++) begin : g_host_mine
    assign host_mine[b] = host_owner[b][REQ];
  end

  for (genvar b = 0; b < RANGE_BANKS; b++) begin : g_range_mine
    assign range_mine[b] = range_owner[b][REQ];
  end

  assign any_mine = flow_mine != '0 || host_mine != '0 || range_mine != '0;

  // and-or mux over the banks
  logic [FLOW_WORD-1:0]  flow_word;
  logic [HOST_WORD-1:0]  host_word;
  logic [RANGE_WORD-1:0] range_word;
  logic [HOST_WORD-1:0]  selected;

  always_comb begin
    flow_word = '0;
    for (int b = 0; b < FLOW_BANKS; b++) begin
      flow_word = flow_word | ({FLOW_WORD{flow_mine[b] && USE_FLOW}} & flow_data[b]);
    end
    host_word = '0;
    for (int b = 0; b < HOST_BANKS; b++) begin
      host_word = host_word | ({HOST_WORD{host_mine[b]}} & host_data[b]);
    end
    range_word = '0;
    for (int b = 0; b < RANGE_BANKS; b++) begin
      range_word = range_word | ({RANGE_WORD{range_mine[b] && USE_RANGE}} & range_data[b]);
    end
  end

  assign selected = host_word | HOST_WORD'(flow_word) | HOST_WORD'(range_word);

  // return register
  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_grant <= 1'b0;
    end else begin
      ret_grant <= any_mine;
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (any_mine),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ret_data <= selected;
  end

  // two banks never answer one requester in the same slot
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (({flow_mine, host_mine, range_mine} & ({flow_mine, host_mine, range_mine} - 1'b1)) == '0);
    end
  end

endmodule
