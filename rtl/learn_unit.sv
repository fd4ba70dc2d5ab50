module learn_unit
  import sav_pkg::*;
#(
  parameter int RETURN_STATIONS = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          lease_valid,
  output logic                          lease_ready,
  input  logic [LEASE_WIDTH-1:0]        lease_data,

  input  logic                          cmd_valid,
  output logic                          cmd_ready,
  input  logic [3:0]                    cmd_op,
  input  logic [27:0]                   cmd_operand,
  input  logic [127:0]                  cmd_data,
  output logic                          cmd_done,

  input  logic [63:0]                   gt_active,
  input  logic                          gt_epoch,
  input  logic [NUM_LANES-1:0][1:0]     lane_epoch_busy,
  output logic                          commit_valid,
  output logic [5:0]                    commit_group,
  output logic [4:0]                    commit_length,

  output logic                          req_valid,
  output logic [1:0]                    req_table,
  output logic [2:0]                    req_bank,
  output logic [ROW_BITS-1:0]           req_row,
  output logic                          req_write,
  output logic [FLOW_WORD-1:0]          wdata_flow,
  output logic [HOST_WORD-1:0]          wdata_host,
  output logic [RANGE_WORD-1:0]         wdata_range,
  input  logic                          ret_grant,
  input  logic [HOST_WORD-1:0]          ret_data,

  output logic                          clear_active,
  output logic [ROW_BITS-1:0]           clear_row,
  output logic                          ready,
  output logic                          busy,
  output logic                          drain_pending,

  output logic                          stat_added,
  output logic                          stat_deleted,
  output logic                          stat_refused,
  output logic                          stat_bad_op,
  output logic                          stat_delete_miss,
  output logic                          log_valid,
  output logic [1:0]                    log_reason,
  output logic [1:0]                    log_op,
  output logic [63:0]                   log_key,
  output logic [11:0]                   log_modem,
  output logic [17:0]                   log_data
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_PREP,
    S_ISSUE,
    S_WAIT,
    S_DECODE,
    S_DECIDE,
    S_MERGE,
    S_COMMIT
  } state_t;

  typedef enum logic [2:0] {
    KIND_ADD,
    KIND_DELETE,
    KIND_FLOW,
    KIND_HOST,
    KIND_RANGE,
    KIND_COMMIT,
    KIND_OTHER
  } kind_t;

  // lane_epoch_busy is registered again here, so the drain ignores it for
  // five cycles after a commit rather than four
  localparam logic [2:0] DRAIN_HOLD = 3'd5;

  state_t state_q;
  state_t state_next;
  kind_t  kind_q;
  kind_t  cmd_kind;
  logic   raw_q;
  logic   reading_q;

  // table clear
  logic                clear_q;
  logic [ROW_BITS-1:0] clear_count_q;
  logic                ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_q <= 1'b0;
      clear_count_q <= '0;
      ready_q <= 1'b0;
    end else if (clear_q) begin
      clear_count_q <= clear_count_q + 1'b1;
      if (&clear_count_q) begin
        clear_q <= 1'b0;
        ready_q <= 1'b1;
      end
    end else if (!ready_q) begin
      clear_q <= 1'b1;
    end
  end

  // clear to the banks
  // The clear is registered once more on its way to the banks, so each zero write trails clear_q by one cycle.
  logic                clear_bank_q;
  logic [ROW_BITS-1:0] clear_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_bank_q <= 1'b0;
    end else begin
      clear_bank_q <= clear_q;
    end
  end

  always_ff @(posedge clk) begin
    clear_row_q <= clear_count_q;
  end

  assign clear_active = clear_bank_q;
  assign clear_row = clear_row_q;
  assign ready = ready_q;

  // intake
  logic       lease_ready_q;
  logic       cmd_ready_q;
  logic       lease_first_q;
  logic [1:0] lease_code;
  logic       lease_take;
  logic       lease_bad;
  logic       cmd_take;
  logic       cmd_allowed;
  logic       offer_cmd;
  logic       drain_next;

  assign lease_code = lease_data[LEASE_OP_LSB +: 2];
  assign lease_take = lease_valid && lease_ready_q;
  assign lease_bad = lease_code != LEASE_OP_ADD && lease_code != LEASE_OP_DELETE;
  assign cmd_take = cmd_valid && cmd_ready_q;

  always_comb begin
    case (cmd_op)
      CMD_FLOW_WRITE,
      CMD_FLOW_WRITE_RAW: cmd_kind = KIND_FLOW;
      CMD_HOST_WRITE,
      CMD_HOST_WRITE_RAW: cmd_kind = KIND_HOST;
      CMD_RANGE_WRITE: cmd_kind = KIND_RANGE;
      CMD_COMMIT: cmd_kind = KIND_COMMIT;
      default: cmd_kind = KIND_OTHER;
    endcase
  end

  // range writes and commits wait out a drain, other work goes ahead
  assign cmd_allowed = !(drain_next && (cmd_op == CMD_RANGE_WRITE || cmd_op == CMD_COMMIT));

  // leases and commands take turns when both wait
  assign offer_cmd = cmd_valid && cmd_allowed && !lease_first_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lease_ready_q <= 1'b0;
      cmd_ready_q <= 1'b0;
      lease_first_q <= 1'b0;
    end else begin
      lease_ready_q <= ready_q && state_next == S_IDLE && !offer_cmd;
      cmd_ready_q <= ready_q && state_next == S_IDLE && offer_cmd;
      if (cmd_take) begin
        lease_first_q <= 1'b1;
      end else if (lease_ready_q) begin
        lease_first_q <= 1'b0;
      end
    end
  end

  assign lease_ready = lease_ready_q;
  assign cmd_ready = cmd_ready_q;

  // operation registers
  logic         op_clk;
  logic [127:0] op_word_q;
  logic [12:0]  op_index_q;
  logic [4:0]   op_length_q;
  logic [1:0]   op_code_q;
  logic         unused_operand;

  // operand bits that no write command uses
  assign unused_operand = ^{cmd_operand[27:21], cmd_operand[15:13]};

  clock_gate u_op_gate (
    .clk     (clk),
    .enable  (lease_take || cmd_take),
    .scan_en (scan_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk) begin
    if (lease_take) begin
      op_word_q <= {33'b0,
                    lease_data[LEASE_DATA_LSB +: 18],
                    lease_data[LEASE_MODEM_LSB +: 12],
                    lease_data[LEASE_KEY_LSB +: 64],
                    1'b1};
    end else begin
      op_word_q <= cmd_data;
    end
    op_index_q <= cmd_operand[12:0];
    op_length_q <= cmd_operand[20:16];
    op_code_q <= lease_code;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kind_q <= KIND_OTHER;
      raw_q <= 1'b0;
    end else if (lease_take && !lease_bad) begin
      if (lease_code == LEASE_OP_ADD) begin
        kind_q <= KIND_ADD;
      end else begin
        kind_q <= KIND_DELETE;
      end
      raw_q <= 1'b0;
    end else if (cmd_take) begin
      kind_q <= cmd_kind;
      raw_q <= cmd_op == CMD_FLOW_WRITE_RAW || cmd_op == CMD_HOST_WRITE_RAW;
    end
  end

  // target of the access
  logic [10:0]         lease_bucket;
  logic [10:0]         bucket;
  logic [5:0]          range_group;
  logic [3:0]          range_word;
  logic [6:0]          range_list;
  logic [1:0]          target_table_q;
  logic [2:0]          target_bank_q;
  logic [ROW_BITS-1:0] target_row_q;

  key_hash u_key_hash (
    .key    (op_word_q[HOST_KEY_LSB +: 64]),
    .bucket (lease_bucket)
  );

  assign bucket = (kind_q == KIND_HOST) ? op_index_q[10:0] : lease_bucket;

  // writes go to the shadow list
  assign range_group = op_index_q[5:0];
  assign range_word = op_index_q[9:6];
  assign range_list = {range_group, !gt_active[range_group]};

  always_ff @(posedge clk) begin
    if (state_q == S_PREP) begin
      case (kind_q)
        KIND_FLOW: begin
          target_table_q <= TABLE_FLOW;
          target_bank_q <= {1'b0, op_index_q[1:0]};
          target_row_q <= op_index_q[12:2];
        end
        KIND_RANGE: begin
          target_table_q <= TABLE_RANGE;
          target_bank_q <= range_word[2:0] + range_list[2:0];
          target_row_q <= {3'b0, range_list, range_word[3]};
        end
        default: begin
          target_table_q <= TABLE_HOST;
          target_bank_q <= bucket[2:0];
          target_row_q <= {3'b0, bucket[10:3]};
        end
      endcase
    end
  end

  // check bits of the new words
  logic [6:0]  flow_check;
  logic [7:0]  host_check;
  logic [7:0]  host_check_q;
  logic        flow_clk;
  logic        range_clk;
  logic [FLOW_WORD-1:0]  flow_word_q;
  logic [RANGE_WORD-1:0] range_word_q;

  secded_encode #(
    .DATA    (32),
    .HAMMING (6)
  ) u_flow_encode (
    .data  (op_word_q[31:0]),
    .check (flow_check)
  );

  secded_encode #(
    .DATA    (HOST_ENTRY_DATA),
    .HAMMING (7)
  ) u_host_encode (
    .data  (op_word_q[HOST_ENTRY_DATA-1:0]),
    .check (host_check)
  );

  always_ff @(posedge clk) begin
    if (state_q == S_PREP) begin
      host_check_q <= raw_q ? op_word_q[HOST_ENTRY-1:HOST_ENTRY_DATA] : host_check;
    end
  end

  clock_gate u_flow_gate (
    .clk     (clk),
    .enable  (state_q == S_PREP && kind_q == KIND_FLOW),
    .scan_en (scan_en),
    .gclk    (flow_clk)
  );

  always_ff @(posedge flow_clk) begin
    flow_word_q <= {raw_q ? op_word_q[38:32] : flow_check, op_word_q[31:0]};
  end

  clock_gate u_range_gate (
    .clk     (clk),
    .enable  (state_q == S_PREP && kind_q == KIND_RANGE),
    .scan_en (scan_en),
    .gclk    (range_clk)
  );

  always_ff @(posedge range_clk) begin
    range_word_q <= op_word_q;
  end

  assign wdata_flow = flow_word_q;
  assign wdata_range = range_word_q;

  // crossbar request
  logic access_done;
  logic req_write_q;

  serial_requester #(
    .REQ             (REQ_LEARN),
    .RETURN_STATIONS (RETURN_STATIONS)
  ) u_requester (
    .clk         (clk),
    .rst         (rst),
    .start       (state_q == S_ISSUE),
    .start_table (target_table_q),
    .start_bank  (target_bank_q),
    .start_row   (target_row_q),
    .done        (access_done),
    .req_valid   (req_valid),
    .req_table   (req_table),
    .req_bank    (req_bank),
    .req_row     (req_row),
    .ret_grant   (ret_grant)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      req_write_q <= 1'b0;
    end else if (state_q == S_ISSUE) begin
      req_write_q <= !reading_q;
    end
  end

  assign req_write = req_write_q;

  // host word, read raw and written back with one entry replaced
  logic                  capture;
  logic                  merge;
  logic                  entry_select_q;
  logic [HOST_ENTRY-1:0] new_entry;
  logic                  host_low_clk;
  logic                  host_high_clk;
  logic [HOST_ENTRY-1:0] host_low_q;
  logic [HOST_ENTRY-1:0] host_high_q;

  assign capture = state_q == S_WAIT && access_done && reading_q;
  assign merge = state_q == S_MERGE;
  assign new_entry = (kind_q == KIND_DELETE) ? '0 : {host_check_q, op_word_q[HOST_ENTRY_DATA-1:0]};

  clock_gate u_host_low_gate (
    .clk     (clk),
    .enable  (capture || (merge && !entry_select_q)),
    .scan_en (scan_en),
    .gclk    (host_low_clk)
  );

  clock_gate u_host_high_gate (
    .clk     (clk),
    .enable  (capture || (merge && entry_select_q)),
    .scan_en (scan_en),
    .gclk    (host_high_clk)
  );

  always_ff @(posedge host_low_clk) begin
    host_low_q <= capture ? ret_data[HOST_ENTRY-1:0] : new_entry;
  end

  always_ff @(posedge host_high_clk) begin
    host_high_q <= capture ? ret_data[HOST_WORD-1:HOST_ENTRY] : new_entry;
  end

  assign wdata_host = {host_high_q, host_low_q};

  // decode both entries
  logic [HOST_ENTRY_DATA-1:0] low_fixed;
  logic [HOST_ENTRY_DATA-1:0] high_fixed;
  logic                       low_bad;
  logic                       high_bad;
  logic                       unused_low_corrected;
  logic                       unused_high_corrected;
  logic                       decode_clk;
  logic [1:0]                 entry_bad_q;
  logic [1:0]                 entry_valid_q;
  logic [1:0][63:0]           entry_key_q;
  logic [1:0][11:0]           entry_modem_q;

  secded_decode #(
    .DATA    (HOST_ENTRY_DATA),
    .HAMMING (7)
  ) u_low_decode (
    .data           (host_low_q[HOST_ENTRY_DATA-1:0]),
    .check          (host_low_q[HOST_ENTRY-1:HOST_ENTRY_DATA]),
    .corrected_data (low_fixed),
    .corrected      (unused_low_corrected),
    .uncorrectable  (low_bad)
  );

  secded_decode #(
    .DATA    (HOST_ENTRY_DATA),
    .HAMMING (7)
  ) u_high_decode (
    .data           (host_high_q[HOST_ENTRY_DATA-1:0]),
    .check          (host_high_q[HOST_ENTRY-1:HOST_ENTRY_DATA]),
    .corrected_data (high_fixed),
    .corrected      (unused_high_corrected),
    .uncorrectable  (high_bad)
  );

  clock_gate u_decode_gate (
    .clk     (clk),
    .enable  (state_q == S_DECODE),
    .scan_en (scan_en),
    .gclk    (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    entry_bad_q <= {high_bad, low_bad};
    entry_valid_q <= {high_fixed[HOST_VALID_BIT], low_fixed[HOST_VALID_BIT]};
    entry_key_q[0] <= low_fixed[HOST_KEY_LSB +: 64];
    entry_key_q[1] <= high_fixed[HOST_KEY_LSB +: 64];
    entry_modem_q[0] <= low_fixed[HOST_MODEM_LSB +: 12];
    entry_modem_q[1] <= high_fixed[HOST_MODEM_LSB +: 12];
  end

  // lease decision
  logic [1:0] key_hit;
  logic [1:0] owner_hit;
  logic       decide_write;
  logic       decide_entry;
  logic       decide_refuse;
  logic [1:0] decide_reason;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      key_hit[entry] = !entry_bad_q[entry] && entry_valid_q[entry] &&
                       entry_key_q[entry] == op_word_q[HOST_KEY_LSB +: 64];
      owner_hit[entry] = key_hit[entry] && entry_modem_q[entry] == op_word_q[HOST_MODEM_LSB +: 12];
    end
  end

  always_comb begin
    decide_write = 1'b0;
    decide_entry = 1'b0;
    decide_refuse = 1'b0;
    decide_reason = REFUSE_FULL;
    if (kind_q == KIND_ADD) begin
      if (key_hit[0]) begin
        decide_write = 1'b1;
      end else if (key_hit[1]) begin
        decide_write = 1'b1;
        decide_entry = 1'b1;
      end else if (|entry_bad_q) begin
        decide_refuse = 1'b1;
        decide_reason = REFUSE_ECC;
      end else if (!entry_valid_q[0]) begin
        decide_write = 1'b1;
      end else if (!entry_valid_q[1]) begin
        decide_write = 1'b1;
        decide_entry = 1'b1;
      end else begin
        decide_refuse = 1'b1;
      end
    end else begin
      if (owner_hit[0]) begin
        decide_write = 1'b1;
      end else if (owner_hit[1]) begin
        decide_write = 1'b1;
        decide_entry = 1'b1;
      end else if (|entry_bad_q) begin
        decide_refuse = 1'b1;
        decide_reason = REFUSE_ECC;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_PREP) begin
      entry_select_q <= op_index_q[11];
    end else if (state_q == S_DECIDE) begin
      entry_select_q <= decide_entry;
    end
  end

  // sequence
  logic finish_write;

  assign finish_write = state_q == S_WAIT && access_done && !reading_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      S_IDLE: begin
        if ((lease_take && !lease_bad) || cmd_take) begin
          state_next = S_PREP;
        end
      end
      S_PREP: begin
        if (kind_q == KIND_COMMIT) begin
          state_next = S_COMMIT;
        end else if (kind_q == KIND_OTHER) begin
          state_next = S_IDLE;
        end else begin
          state_next = S_ISSUE;
        end
      end
      S_ISSUE: state_next = S_WAIT;
      S_WAIT: begin
        if (access_done) begin
          if (!reading_q) begin
            state_next = S_IDLE;
          end else if (kind_q == KIND_HOST) begin
            state_next = S_MERGE;
          end else begin
            state_next = S_DECODE;
          end
        end
      end
      S_DECODE: state_next = S_DECIDE;
      S_DECIDE: begin
        if (decide_write) begin
          state_next = S_MERGE;
        end else begin
          state_next = S_IDLE;
        end
      end
      S_MERGE: state_next = S_ISSUE;
      S_COMMIT: state_next = S_IDLE;
      default: state_next = S_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_IDLE;
      reading_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (state_q == S_PREP) begin
        reading_q <= kind_q == KIND_ADD || kind_q == KIND_DELETE || kind_q == KIND_HOST;
      end else if (merge) begin
        reading_q <= 1'b0;
      end
    end
  end

  assign busy = state_q != S_IDLE;

  // commit and drain
  logic                          commit_valid_q;
  logic [5:0]                    commit_group_q;
  logic [4:0]                    commit_length_q;
  logic                          drain_q;
  logic [2:0]                    drain_count_q;
  logic                          old_epoch_q;
  logic [NUM_LANES-1:0][1:0]     epoch_busy_q;
  logic                          old_busy;
  logic                          drain_release;

  assign old_busy = |(epoch_busy_q & {NUM_LANES{old_epoch_q, !old_epoch_q}});

  assign drain_release = drain_q && drain_count_q == '0 && !old_busy;
  assign drain_next = state_q == S_COMMIT || (drain_q && !drain_release);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid_q <= 1'b0;
      commit_group_q <= '0;
      commit_length_q <= '0;
      drain_q <= 1'b0;
      drain_count_q <= '0;
      old_epoch_q <= 1'b0;
      epoch_busy_q <= '0;
    end else begin
      commit_valid_q <= state_next == S_COMMIT;
      if (state_q == S_PREP) begin
        commit_group_q <= op_index_q[5:0];
        commit_length_q <= (op_length_q > 5'd16) ? 5'd16 : op_length_q;
      end
      epoch_busy_q <= lane_epoch_busy;
      drain_q <= drain_next;
      if (state_q == S_COMMIT) begin
        drain_count_q <= DRAIN_HOLD;
        old_epoch_q <= gt_epoch;
      end else if (drain_count_q != '0) begin
        drain_count_q <= drain_count_q - 1'b1;
      end
    end
  end

  assign commit_valid = commit_valid_q;
  assign commit_group = commit_group_q;
  assign commit_length = commit_length_q;
  assign drain_pending = drain_q;

  // outcome pulses
  logic       cmd_done_q;
  logic       stat_added_q;
  logic       stat_deleted_q;
  logic       stat_refused_q;
  logic       stat_bad_op_q;
  logic       stat_delete_miss_q;
  logic       log_valid_q;
  logic [1:0] log_reason_q;
  logic       for_command;

  assign for_command = kind_q != KIND_ADD && kind_q != KIND_DELETE;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_done_q <= 1'b0;
      stat_added_q <= 1'b0;
      stat_deleted_q <= 1'b0;
      stat_refused_q <= 1'b0;
      stat_bad_op_q <= 1'b0;
      stat_delete_miss_q <= 1'b0;
      log_valid_q <= 1'b0;
      log_reason_q <= '0;
    end else begin
      cmd_done_q <= (finish_write && for_command) ||
                    state_q == S_COMMIT ||
                    (state_q == S_PREP && kind_q == KIND_OTHER);
      stat_added_q <= finish_write && kind_q == KIND_ADD;
      stat_deleted_q <= finish_write && kind_q == KIND_DELETE;
      stat_refused_q <= state_q == S_DECIDE && decide_refuse;
      stat_delete_miss_q <= state_q == S_DECIDE && kind_q == KIND_DELETE && !decide_write && !decide_refuse;
      stat_bad_op_q <= lease_take && lease_bad;
      log_valid_q <= (state_q == S_DECIDE && decide_refuse) || (lease_take && lease_bad);
      if (lease_take && lease_bad) begin
        log_reason_q <= REFUSE_BAD_OP;
      end else if (state_q == S_DECIDE && decide_refuse) begin
        log_reason_q <= decide_reason;
      end
    end
  end

  assign cmd_done = cmd_done_q;
  assign stat_added = stat_added_q;
  assign stat_deleted = stat_deleted_q;
  assign stat_refused = stat_refused_q;
  assign stat_bad_op = stat_bad_op_q;
  assign stat_delete_miss = stat_delete_miss_q;
  assign log_valid = log_valid_q;
  assign log_reason = log_reason_q;
  assign log_op = op_code_q;
  assign log_key = op_word_q[HOST_KEY_LSB +: 64];
  assign log_modem = op_word_q[HOST_MODEM_LSB +: 12];
  assign log_data = op_word_q[HOST_DATA_LSB +: 18];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lease_ready_q && cmd_ready_q));
      assert (!(cmd_ready_q && !ready_q));
      assert (!(state_q == S_COMMIT && drain_q));
      assert (!(state_q == S_ISSUE && kind_q == KIND_RANGE && drain_q));
    end
  end

endmodule
