module serial_requester
  import sav_pkg::*;
#(
  parameter int REQ = REQ_LEARN,
  parameter int RETURN_STATIONS = 0
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                start,
  input  logic [1:0]          start_table,
  input  logic [2:0]          start_bank,
  input  logic [ROW_BITS-1:0] start_row,
  output logic                done,

  output logic                req_valid,
  output logic [1:0]          req_table,
  output logic [2:0]          req_bank,
  output logic [ROW_BITS-1:0] req_row,
  input  logic                ret_grant
);

  localparam int SLOT_BITS = (NUM_REQ > 4) ? 3 : 2;
  localparam int RELOAD_SLOT = (REQ + NUM_REQ - 1) % NUM_REQ;
  localparam int RETURN_EDGES = 4 + RETURN_STATIONS;

  logic [SLOT_BITS-1:0]    slot_q;
  logic [SLOT_BITS-1:0]    slot_next;
  logic [RETURN_EDGES-1:0] issued_q;
  logic                    busy_q;
  logic                    retry_q;
  logic                    reissued_q;
  logic                    returned;
  logic                    refused;
  logic                    retry;
  logic                    reload;

  // slot count, kept in step with every bank
  assign slot_next = (slot_q == SLOT_BITS'(NUM_REQ - 1)) ? '0 : slot_q + 1'b1;

  // return slot of the request in flight
  assign returned = issued_q[RETURN_EDGES-1];
  assign done = returned && ret_grant;
  assign refused = returned && !ret_grant;

  // a refused request is reloaded so that it reaches the bank in the own slot
  assign retry = refused || retry_q;
  assign reload = retry && slot_next == SLOT_BITS'(RELOAD_SLOT);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= '0;
      issued_q <= '0;
      busy_q <= 1'b0;
      retry_q <= 1'b0;
      reissued_q <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      slot_q <= slot_next;
      issued_q <= {issued_q[RETURN_EDGES-2:0], req_valid};
      req_valid <= start || reload;
      retry_q <= retry && !reload;
      if (start) begin
        reissued_q <= 1'b0;
      end else if (reload) begin
        reissued_q <= 1'b1;
      end
      if (start) begin
        busy_q <= 1'b1;
      end else if (done) begin
        busy_q <= 1'b0;
      end
    end
  end

  // request fields stay in place for a reissue
  always_ff @(posedge clk) begin
    if (rst) begin
      req_table <= '0;
      req_bank <= '0;
      req_row <= '0;
    end else if (start) begin
      req_table <= start_table;
      req_bank <= start_bank;
      req_row <= start_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && busy_q));
      assert (!(refused && reissued_q));
      assert (!(ret_grant && !returned));
    end
  end

endmodule
