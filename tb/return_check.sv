module return_check
  import sav_pkg::*;
(
  input logic               clk,
  input logic               rst,
  input logic [NUM_REQ-1:0] req_valid,
  input logic [NUM_REQ-1:0] ret_grant
);

  localparam int HISTORY = 16;

  int unsigned         edges;
  logic [NUM_REQ-1:0]  history [HISTORY];
  longint unsigned     requests;
  longint unsigned     returns;
  longint unsigned     misplaced;
  longint unsigned     not_at_four;

  initial begin
    if (!$value$plusargs("return_edges=%d", edges)) begin
      edges = 0;
    end
    requests = 0;
    returns = 0;
    misplaced = 0;
    not_at_four = 0;
    for (int i = 0; i < HISTORY; i++) begin
      history[i] = '0;
    end
  end

  // sampled between edges, so both registers hold the values of the last edge
  always @(negedge clk) begin
    if (rst) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] = '0;
      end
    end else begin
      for (int i = HISTORY - 1; i > 0; i--) begin
        history[i] = history[i-1];
      end
      history[0] = req_valid;
      for (int r = 0; r < NUM_REQ; r++) begin
        if (req_valid[r]) begin
          requests++;
        end
        if (ret_grant[r] && edges >= 1 && edges < HISTORY) begin
          returns++;
          if (!history[edges][r]) begin
            misplaced++;
            if (misplaced <= 10) begin
              $display("RETURN FAIL at %0.2f ns: requester %0d returned with no request %0d edges before", $realtime, r, edges);
            end
          end
          if (!history[4][r]) begin
            not_at_four++;
          end
        end
      end
    end
  end

  final begin
    if (edges < 1 || edges >= HISTORY) begin
      $display("RETURN FAIL: +return_edges=N (1 to %0d) is not given", HISTORY - 1);
    end else if (returns == 0 || misplaced != 0) begin
      $display("RETURN FAIL: %0d of %0d returns not %0d edges after a request", misplaced, returns, edges);
    end else begin
      $display("RETURN PASS: %0d returns of %0d requests, each %0d edges after its request, %0d with no request 4 edges before",
               returns, requests, edges, not_at_four);
    end
  end

endmodule

bind sav return_check u_return_check (
  .clk       (core_clk),
  .rst       (core_rst),
  .req_valid (req_valid),
  .ret_grant (ret_grant)
);
