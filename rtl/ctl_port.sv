module ctl_port (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic        mgmt_rst_n_raw,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_ready,

  input  logic        ctl_req,
  output logic        ctl_ack,
  input  logic        ctl_write,
  input  logic [15:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic [31:0] ctl_rdata,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  output logic        reg_cancel,
  input  logic        reg_idle
);

  typedef enum logic [1:0] {
    M_IDLE,
    M_REQUEST,
    M_ACK,
    M_RELEASE
  } mgmt_state_t;

  typedef enum logic [1:0] {
    C_IDLE,
    C_ACCESS,
    C_ACK,
    C_CANCEL
  } core_state_t;

  // levels crossing between the halves
  logic        mgmt_req_q;
  logic        core_ack_q;
  logic        core_ready_q;
  logic [31:0] core_rdata_q;
  logic        ack_seen;
  logic        ready_seen;
  logic        req_seen;
  logic        mgmt_alive;

  // management half
  mgmt_state_t mgmt_state_q;
  logic        mgmt_write_q;
  logic [15:0] mgmt_addr_q;
  logic [31:0] mgmt_wdata_q;
  logic        ctl_ack_q;
  logic [31:0] ctl_rdata_q;
  logic        take;

  sync_cell u_sync_ack (
    .clk (mgmt_clk),
    .rst (mgmt_rst),
    .d   (core_ack_q),
    .q   (ack_seen)
  );

  sync_cell u_sync_ready (
    .clk (mgmt_clk),
    .rst (mgmt_rst),
    .d   (core_ready_q),
    .q   (ready_seen)
  );

  assign take = mgmt_state_q == M_IDLE && ctl_req && !ctl_ack_q && ready_seen;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      mgmt_state_q <= M_IDLE;
      mgmt_req_q <= 1'b0;
      ctl_ack_q <= 1'b0;
    end else begin
      case (mgmt_state_q)
        M_IDLE: begin
          if (take) begin
            mgmt_state_q <= M_REQUEST;
            mgmt_req_q <= 1'b1;
          end
        end
        M_REQUEST: begin
          if (ack_seen) begin
            mgmt_state_q <= M_ACK;
            ctl_ack_q <= 1'b1;
          end
        end
        M_ACK: begin
          if (!ctl_req) begin
            mgmt_state_q <= M_RELEASE;
            mgmt_req_q <= 1'b0;
          end
        end
        M_RELEASE: begin
          if (!ack_seen) begin
            mgmt_state_q <= M_IDLE;
            ctl_ack_q <= 1'b0;
          end
        end
        default: mgmt_state_q <= M_IDLE;
      endcase
    end
  end

  // request fields, held while mgmt_req_q is high
  always_ff @(posedge mgmt_clk) begin
    if (take) begin
      mgmt_write_q <= ctl_write;
      mgmt_addr_q <= ctl_addr;
      mgmt_wdata_q <= ctl_wdata;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      ctl_rdata_q <= '0;
    end else if (mgmt_state_q == M_REQUEST && ack_seen) begin
      ctl_rdata_q <= core_rdata_q;
    end
  end

  assign ctl_ack = ctl_ack_q;
  assign ctl_rdata = ctl_rdata_q;

  // core half
  core_state_t core_state_q;
  core_state_t core_state_next;
  logic        reg_valid_q;

  sync_cell u_sync_req (
    .clk (core_clk),
    .rst (core_rst),
    .d   (mgmt_req_q),
    .q   (req_seen)
  );

  sync_cell u_sync_mgmt_rst (
    .clk (core_clk),
    .rst (core_rst),
    .d   (mgmt_rst_n_raw),
    .q   (mgmt_alive)
  );

  assign reg_cancel = !mgmt_alive;

  always_comb begin
    core_state_next = core_state_q;
    case (core_state_q)
      C_IDLE: begin
        if (req_seen && core_ready && !reg_cancel) begin
          core_state_next = C_ACCESS;
        end
      end
      C_ACCESS: begin
        if (reg_cancel) begin
          core_state_next = C_CANCEL;
        end else if (reg_done) begin
          core_state_next = C_ACK;
        end
      end
      C_ACK: begin
        if (reg_cancel) begin
          core_state_next = C_CANCEL;
        end else if (!req_seen) begin
          core_state_next = C_IDLE;
        end
      end
      C_CANCEL: begin
        if (reg_idle) begin
          core_state_next = C_IDLE;
        end
      end
      default: core_state_next = C_IDLE;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state_q <= C_IDLE;
      reg_valid_q <= 1'b0;
      core_ack_q <= 1'b0;
      core_ready_q <= 1'b0;
    end else begin
      core_state_q <= core_state_next;
      reg_valid_q <= core_state_next == C_ACCESS;
      core_ack_q <= core_state_next == C_ACK;
      core_ready_q <= core_state_next == C_IDLE && core_ready && !reg_cancel;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state_q == C_ACCESS && reg_done && !reg_cancel) begin
      core_rdata_q <= reg_rdata;
    end
  end

  assign reg_valid = reg_valid_q;
  assign reg_write = mgmt_write_q;
  assign reg_addr = mgmt_addr_q;
  assign reg_wdata = mgmt_wdata_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      assert (!(reg_done && core_state_q != C_ACCESS));
    end
  end

endmodule
