module ctl_regs
  import sav_pkg::*;
#(
  parameter int RETURN_STATIONS = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   core_ready,

  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_done,
  output logic [31:0]            reg_rdata,
  input  logic                   reg_cancel,
  output logic                   reg_idle,

  output logic                   cmd_valid,
  input  logic                   cmd_ready,
  output logic [3:0]             cmd_op,
  output logic [27:0]            cmd_operand,
  output logic [127:0]           cmd_data,
  input  logic                   cmd_done,

  output logic                   req_valid,
  output logic [1:0]             req_table,
  output logic [2:0]             req_bank,
  output logic [ROW_BITS-1:0]    req_row,
  input  logic                   ret_grant,
  input  logic [HOST_WORD-1:0]   ret_data,

  output logic [5:0]             gt_rd_group,
  input  logic [GROUP_ENTRY-1:0] gt_rd_entry,

  input  logic                   learn_busy,
  input  logic                   drain_pending,
  input  logic                   stat_pass,
  input  logic                   stat_drop,
  input  logic                   stat_corrected,
  input  logic                   stat_uncorrectable,
  input  logic                   stat_added,
  input  logic                   stat_deleted,
  input  logic                   stat_refused,
  input  logic                   stat_bad_op,
  input  logic                   stat_delete_miss,
  input  logic                   log_valid,
  input  logic [1:0]             log_reason,
  input  logic [1:0]             log_op,
  input  logic [63:0]            log_key,
  input  logic [11:0]            log_modem,
  input  logic [17:0]            log_data
);

  typedef enum logic [2:0] {
    R_IDLE,
    R_DECODE,
    R_COMMAND,
    R_LEARN,
    R_READ,
    R_GROUP,
    R_GROUP_CAPTURE
  } state_t;

  localparam logic [15:0] ADDR_STATUS = 16'h0000;
  localparam logic [15:0] ADDR_COMMAND = 16'h0001;
  localparam logic [15:0] ADDR_STAGE = 16'h0002;
  localparam logic [15:0] ADDR_READBACK = 16'h0006;
  localparam logic [15:0] ADDR_COUNTER = 16'h0010;
  localparam logic [15:0] ADDR_LOG_INFO = 16'h0020;
  localparam logic [15:0] ADDR_LOG_KEY_LO = 16'h0021;
  localparam logic [15:0] ADDR_LOG_KEY_HI = 16'h0022;
  localparam logic [15:0] ADDR_LOG_DATA = 16'h0023;
  localparam int COUNTERS = 9;

  state_t state_q;
  logic   reg_done_q;
  logic   cancelled_q;

  // transfer fields, captured once since they cross from mgmt_clk
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        accept;

  assign accept = state_q == R_IDLE && reg_valid && !reg_done_q && !reg_cancel;

  always_ff @(posedge clk) begin
    if (accept) begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // address decode
  logic                sel_status;
  logic                sel_command;
  logic [3:0]          sel_stage;
  logic [3:0]          sel_readback;
  logic [COUNTERS-1:0] sel_counter;
  logic                sel_log_info;
  logic                sel_log_key_lo;
  logic                sel_log_key_hi;
  logic                sel_log_data;

  always_comb begin
    sel_status = addr_q == ADDR_STATUS;
    sel_command = addr_q == ADDR_COMMAND;
    for (int word = 0; word < 4; word++) begin
      sel_stage[word] = addr_q == ADDR_STAGE + 16'(word);
      sel_readback[word] = addr_q == ADDR_READBACK + 16'(word);
    end
    for (int index = 0; index < COUNTERS; index++) begin
      sel_counter[index] = addr_q == ADDR_COUNTER + 16'(index);
    end
    sel_log_info = addr_q == ADDR_LOG_INFO;
    sel_log_key_lo = addr_q == ADDR_LOG_KEY_LO;
    sel_log_key_hi = addr_q == ADDR_LOG_KEY_HI;
    sel_log_data = addr_q == ADDR_LOG_DATA;
  end

  // command decode
  logic [3:0]  opcode;
  logic [27:0] operand;
  logic        command;
  logic        learn_command;
  logic        bank_read;
  logic        group_read;
  logic        bad_command;
  logic        decode;
  logic        write_strobe;

  assign opcode = wdata_q[31:28];
  assign operand = wdata_q[27:0];
  assign decode = state_q == R_DECODE && !reg_cancel;
  assign command = decode && write_q && sel_command;
  assign write_strobe = decode && write_q;

  always_comb begin
    learn_command = 1'b0;
    bank_read = 1'b0;
    group_read = 1'b0;
    case (opcode)
      CMD_FLOW_WRITE,
      CMD_FLOW_WRITE_RAW,
      CMD_HOST_WRITE,
      CMD_HOST_WRITE_RAW,
      CMD_RANGE_WRITE,
      CMD_COMMIT: learn_command = 1'b1;
      CMD_FLOW_READ,
      CMD_HOST_READ,
      CMD_RANGE_READ: bank_read = 1'b1;
      CMD_GROUP_READ: group_read = 1'b1;
      default: ;
    endcase
  end

  assign bad_command = !learn_command && !bank_read && !group_read;

  // read command target
  logic [6:0]          read_list;
  logic [3:0]          read_word;
  logic [1:0]          read_table;
  logic [2:0]          read_bank;
  logic [ROW_BITS-1:0] read_row;

  assign read_list = {operand[5:0], operand[10]};
  assign read_word = operand[9:6];

  always_comb begin
    case (opcode)
      CMD_FLOW_READ: begin
        read_table = TABLE_FLOW;
        read_bank = {1'b0, operand[1:0]};
        read_row = operand[12:2];
      end
      CMD_HOST_READ: begin
        read_table = TABLE_HOST;
        read_bank = operand[2:0];
        read_row = {3'b0, operand[10:3]};
      end
      default: begin
        read_table = TABLE_RANGE;
        read_bank = read_word[2:0] + read_list[2:0];
        read_row = {3'b0, read_list, read_word[3]};
      end
    endcase
  end

  logic read_done;

  serial_requester #(
    .REQ             (REQ_CTL),
    .RETURN_STATIONS (RETURN_STATIONS)
  ) u_requester (
    .clk         (clk),
    .rst         (rst),
    .start       (command && bank_read),
    .start_table (read_table),
    .start_bank  (read_bank),
    .start_row   (read_row),
    .done        (read_done),
    .req_valid   (req_valid),
    .req_table   (req_table),
    .req_bank    (req_bank),
    .req_row     (req_row),
    .ret_grant   (ret_grant)
  );

  // sequence
  logic cmd_valid_q;
  logic finish;
  logic plain;

  assign plain = decode && !(write_q && sel_command && !bad_command);
  assign finish = plain ||
                  (state_q == R_LEARN && cmd_done) ||
                  (state_q == R_READ && read_done) ||
                  state_q == R_GROUP_CAPTURE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= R_IDLE;
      cmd_valid_q <= 1'b0;
      cancelled_q <= 1'b0;
      reg_done_q <= 1'b0;
    end else begin
      reg_done_q <= finish && !cancelled_q && !reg_cancel;
      if (state_q == R_IDLE) begin
        cancelled_q <= 1'b0;
      end else if (reg_cancel) begin
        cancelled_q <= 1'b1;
      end
      case (state_q)
        R_IDLE: begin
          if (accept) begin
            state_q <= R_DECODE;
          end
        end
        R_DECODE: begin
          if (command && learn_command) begin
            state_q <= R_COMMAND;
            cmd_valid_q <= 1'b1;
          end else if (command && bank_read) begin
            state_q <= R_READ;
          end else if (command && group_read) begin
            state_q <= R_GROUP;
          end else begin
            state_q <= R_IDLE;
          end
        end
        R_COMMAND: begin
          if (cmd_ready) begin
            state_q <= R_LEARN;
            cmd_valid_q <= 1'b0;
          end else if (reg_cancel) begin
            state_q <= R_IDLE;
            cmd_valid_q <= 1'b0;
          end
        end
        R_LEARN: begin
          if (cmd_done) begin
            state_q <= R_IDLE;
          end
        end
        R_READ: begin
          if (read_done) begin
            state_q <= R_IDLE;
          end
        end
        R_GROUP: state_q <= R_GROUP_CAPTURE;
        R_GROUP_CAPTURE: state_q <= R_IDLE;
        default: state_q <= R_IDLE;
      endcase
    end
  end

  assign reg_done = reg_done_q;
  assign reg_idle = state_q == R_IDLE;
  assign cmd_valid = cmd_valid_q;
  assign cmd_op = opcode;
  assign cmd_operand = operand;

  // group table read port
  logic [5:0] group_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_q <= '0;
    end else if (command && group_read) begin
      group_q <= operand[5:0];
    end
  end

  assign gt_rd_group = group_q;

  // staging and readback
  logic [3:0][31:0] stage_q;
  logic [3:0][31:0] readback_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_q <= '0;
    end else begin
      for (int word = 0; word < 4; word++) begin
        if (write_strobe && sel_stage[word]) begin
          stage_q[word] <= wdata_q;
        end
      end
    end
  end

  assign cmd_data = stage_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_q <= '0;
    end else if (state_q == R_READ && read_done) begin
      case (opcode)
        CMD_FLOW_READ: readback_q <= {89'b0, ret_data[FLOW_WORD-1:0]};
        CMD_HOST_READ: readback_q <= operand[11] ? ret_data[HOST_WORD-1:HOST_ENTRY] : ret_data[HOST_ENTRY-1:0];
        default: readback_q <= ret_data[RANGE_WORD-1:0];
      endcase
    end else if (state_q == R_GROUP_CAPTURE) begin
      readback_q <= {117'b0, gt_rd_entry};
    end
  end

  // status
  logic cmd_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_error_q <= 1'b0;
    end else if (command && bad_command) begin
      cmd_error_q <= 1'b1;
    end else if (write_strobe && sel_status) begin
      cmd_error_q <= 1'b0;
    end
  end

  // verdict events come from the far output stage and are registered first
  logic                stat_pass_q;
  logic                stat_drop_q;
  logic                stat_corrected_q;
  logic                stat_uncorrectable_q;
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0][31:0] count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_pass_q <= 1'b0;
      stat_drop_q <= 1'b0;
      stat_corrected_q <= 1'b0;
      stat_uncorrectable_q <= 1'b0;
    end else begin
      stat_pass_q <= stat_pass;
      stat_drop_q <= stat_drop;
      stat_corrected_q <= stat_corrected;
      stat_uncorrectable_q <= stat_uncorrectable;
    end
  end

  assign events = {stat_delete_miss,
                   stat_bad_op,
                   stat_refused,
                   stat_deleted,
                   stat_added,
                   stat_uncorrectable_q,
                   stat_corrected_q,
                   stat_drop_q,
                   stat_pass_q};

  // a clear and an event in one cycle leave the counter at zero
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (write_strobe && sel_counter[index]) begin
          count_q[index] <= '0;
        end else if (events[index]) begin
          count_q[index] <= count_q[index] + 1'b1;
        end
      end
    end
  end

  // refusal log
  logic        log_clear;
  logic        log_valid_q;
  logic        log_overrun_q;
  logic [1:0]  log_reason_q;
  logic [1:0]  log_op_q;
  logic [11:0] log_modem_q;
  logic [63:0] log_key_q;
  logic [17:0] log_data_q;

  assign log_clear = write_strobe && sel_log_info;

  // an event in the cycle of a clear is kept as the first after the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid_q <= 1'b0;
      log_overrun_q <= 1'b0;
      log_reason_q <= '0;
      log_op_q <= '0;
      log_modem_q <= '0;
      log_key_q <= '0;
      log_data_q <= '0;
    end else if (log_valid && (!log_valid_q || log_clear)) begin
      log_valid_q <= 1'b1;
      log_overrun_q <= 1'b0;
      log_reason_q <= log_reason;
      log_op_q <= log_op;
      log_modem_q <= log_modem;
      log_key_q <= log_key;
      log_data_q <= log_data;
    end else if (log_valid) begin
      log_overrun_q <= 1'b1;
    end else if (log_clear) begin
      log_valid_q <= 1'b0;
      log_overrun_q <= 1'b0;
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (sel_status) begin
      read_data[5:0] = {cmd_error_q, log_overrun_q, log_valid_q, drain_pending, learn_busy, core_ready};
    end
    for (int word = 0; word < 4; word++) begin
      if (sel_stage[word]) begin
        read_data = read_data | stage_q[word];
      end
      if (sel_readback[word]) begin
        read_data = read_data | readback_q[word];
      end
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (sel_counter[index]) begin
        read_data = read_data | count_q[index];
      end
    end
    if (sel_log_info) begin
      read_data[17:0] = {log_modem_q, log_op_q, log_reason_q, log_overrun_q, log_valid_q};
    end
    if (sel_log_key_lo) begin
      read_data = log_key_q[31:0];
    end
    if (sel_log_key_hi) begin
      read_data = log_key_q[63:32];
    end
    if (sel_log_data) begin
      read_data[17:0] = log_data_q;
    end
  end

  logic [31:0] reg_rdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata_q <= '0;
    end else if (finish) begin
      reg_rdata_q <= (state_q == R_DECODE && !write_q) ? read_data : '0;
    end
  end

  assign reg_rdata = reg_rdata_q;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(cmd_done && state_q != R_LEARN));
      assert (!(read_done && state_q != R_READ));
    end
  end

endmodule
