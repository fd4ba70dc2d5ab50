module sav_lane
  import sav_pkg::*;
#(
  parameter int LANE = 0,
  parameter int RETURN_STATIONS = 0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [DESC_WIDTH-1:0]    in_data,

  output logic [5:0]               gt_rd_group,
  input  logic [GROUP_ENTRY-1:0]   gt_rd_entry,
  input  logic                     gt_epoch,
  output logic [1:0]               epoch_busy,

  output logic                     req_valid,
  output logic [1:0]               req_table,
  output logic [2:0]               req_bank,
  output logic [ROW_BITS-1:0]      req_row,
  input  logic                     ret_grant,
  input  logic [HOST_WORD-1:0]     ret_data,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [VERDICT_WIDTH-1:0] out_data
);

  localparam int CONTEXT_BITS = $clog2(NUM_CONTEXTS);
  localparam int SLOT_BITS = $clog2(NUM_REQ);
  localparam int COUNT_BITS = $clog2(NUM_CONTEXTS + 1);
  localparam int RETURN_DELAY = 4 + RETURN_STATIONS;
  localparam int QUEUE_DEPTH = 4;

  // A refused request is loaded while the slot count reads this value, so
  // that it reaches the bank arbiters in the lane's own slot and wins.
  localparam logic [SLOT_BITS-1:0] REISSUE_SLOT = SLOT_BITS'((LANE + NUM_REQ - 2) % NUM_REQ);

  typedef enum logic [2:0] {
    CTX_FREE,
    CTX_ISSUE,
    CTX_WAIT,
    CTX_REISSUE,
    CTX_DONE
  } context_state_t;

  // context table views
  logic [NUM_CONTEXTS-1:0] ctx_free;
  logic [NUM_CONTEXTS-1:0] ctx_issue;
  logic [NUM_CONTEXTS-1:0] ctx_reissue;
  logic [NUM_CONTEXTS-1:0] ctx_done;
  logic [63:0]             ctx_key [NUM_CONTEXTS];
  logic [19:0]             ctx_tag [NUM_CONTEXTS];
  logic [1:0]              ctx_table [NUM_CONTEXTS];
  logic [2:0]              ctx_bank [NUM_CONTEXTS];
  logic [ROW_BITS-1:0]     ctx_row [NUM_CONTEXTS];
  logic [10:0]             ctx_bucket [NUM_CONTEXTS];
  logic [11:0]             ctx_modem [NUM_CONTEXTS];
  logic [5:0]              ctx_group [NUM_CONTEXTS];
  logic                    ctx_range_on [NUM_CONTEXTS];
  logic                    ctx_corrected [NUM_CONTEXTS];
  logic                    ctx_uncorrectable [NUM_CONTEXTS];
  logic [2:0]              ctx_code [NUM_CONTEXTS];
  logic [3:0]              ctx_lo [NUM_CONTEXTS];
  logic [3:0]              ctx_hi [NUM_CONTEXTS];
  logic [3:0]              ctx_mid [NUM_CONTEXTS];
  logic                    ctx_list_select [NUM_CONTEXTS];
  logic                    ctx_epoch [NUM_CONTEXTS];

  // allocation
  logic                    accept;
  logic [NUM_CONTEXTS-1:0] lowest_free;
  logic [NUM_CONTEXTS-1:0] allocate;
  logic [CONTEXT_BITS-1:0] allocate_index;

  assign in_ready = ctx_free != '0;
  assign accept = in_valid && in_ready;
  assign lowest_free = ctx_free & (~ctx_free + NUM_CONTEXTS'(1));
  assign allocate = accept ? lowest_free : '0;

  always_comb begin
    allocate_index = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (lowest_free[c]) begin
        allocate_index = allocate_index | CONTEXT_BITS'(c);
      end
    end
  end

  // Bucket hash. The crc is a deep xor network, so it gets a cycle of its
  // own and the bucket reaches the context two cycles after allocation.
  logic                    hash_valid;
  logic [CONTEXT_BITS-1:0] hash_context;
  logic [63:0]             hash_key;
  logic [10:0]             hash_bucket;
  logic                    hash_clk;
  logic                    bucket_valid;
  logic [CONTEXT_BITS-1:0] bucket_context;
  logic [10:0]             bucket_value;

  clock_gate u_hash_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_key <= in_data[DESC_KEY_LSB +: 64];
    hash_context <= allocate_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid <= 1'b0;
      bucket_valid <= 1'b0;
    end else begin
      hash_valid <= accept;
      bucket_valid <= hash_valid;
    end
  end

  key_hash u_key_hash (
    .key    (hash_key),
    .bucket (hash_bucket)
  );

  always_ff @(posedge clk) begin
    bucket_context <= hash_context;
    bucket_value <= hash_bucket;
  end

  // slot count, in step with every bank
  logic [SLOT_BITS-1:0] slot;
  logic                 reissue_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else if (slot == SLOT_BITS'(NUM_REQ - 1)) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  assign reissue_slot = slot == REISSUE_SLOT;

  // scheduler
  logic [NUM_CONTEXTS-1:0] issue_grant;
  logic [NUM_CONTEXTS-1:0] reissue_grant;
  logic                    issue_take;
  logic                    reissue_take;
  logic                    pick_valid;
  logic [NUM_CONTEXTS-1:0] pick;
  logic [CONTEXT_BITS-1:0] pick_index;
  logic [1:0]              pick_table;
  logic [2:0]              pick_bank;
  logic [ROW_BITS-1:0]     pick_row;

  assign reissue_take = reissue_slot && ctx_reissue != '0;
  assign issue_take = !reissue_take && ctx_issue != '0;
  assign pick_valid = reissue_take || issue_take;
  assign pick = reissue_take ? reissue_grant : (issue_take ? issue_grant : '0);

  round_robin_arbiter #(
    .WIDTH (NUM_CONTEXTS)
  ) u_issue_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (ctx_issue),
    .advance (issue_take),
    .grant   (issue_grant)
  );

  round_robin_arbiter #(
    .WIDTH (NUM_CONTEXTS)
  ) u_reissue_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (ctx_reissue),
    .advance (reissue_take),
    .grant   (reissue_grant)
  );

  always_comb begin
    pick_index = '0;
    pick_table = '0;
    pick_bank = '0;
    pick_row = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (pick[c]) begin
        pick_index = pick_index | CONTEXT_BITS'(c);
        pick_table = pick_table | ctx_table[c];
        pick_bank = pick_bank | ctx_bank[c];
        pick_row = pick_row | ctx_row[c];
      end
    end
  end

  // request register, edge 0
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_table <= '0;
      req_bank <= '0;
      req_row <= '0;
    end else begin
      req_valid <= pick_valid;
      req_table <= pick_table;
      req_bank <= pick_bank;
      req_row <= pick_row;
    end
  end

  // issue record, one entry per slot until the return
  logic [RETURN_DELAY-1:0] record_valid;
  logic [RETURN_DELAY-1:0] record_reissue;
  logic [CONTEXT_BITS-1:0] record_context [RETURN_DELAY];
  logic [1:0]              record_table [RETURN_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
      record_reissue <= '0;
      for (int i = 0; i < RETURN_DELAY; i++) begin
        record_context[i] <= '0;
        record_table[i] <= '0;
      end
    end else begin
      record_valid <= {record_valid[RETURN_DELAY-2:0], pick_valid};
      record_reissue <= {record_reissue[RETURN_DELAY-2:0], reissue_take};
      record_context[0] <= pick_index;
      record_table[0] <= pick_table;
      for (int i = 1; i < RETURN_DELAY; i++) begin
        record_context[i] <= record_context[i-1];
        record_table[i] <= record_table[i-1];
      end
    end
  end

  // context fields for the return, selected a cycle ahead
  logic                    pre_valid;
  logic                    pre_reissue;
  logic [CONTEXT_BITS-1:0] pre_context;
  logic [1:0]              pre_table;
  logic [63:0]             pre_key;
  logic [11:0]             pre_modem;
  logic [10:0]             pre_bucket;
  logic [5:0]              pre_group;
  logic                    pre_range_on;
  logic [3:0]              pre_lo;
  logic [3:0]              pre_hi;
  logic [3:0]              pre_mid;
  logic                    pre_list_select;
  logic                    pre_epoch;
  logic [CONTEXT_BITS-1:0] select_context;

  assign select_context = record_context[RETURN_DELAY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_valid <= 1'b0;
      pre_reissue <= 1'b0;
      pre_context <= '0;
      pre_table <= '0;
    end else begin
      pre_valid <= record_valid[RETURN_DELAY-1];
      pre_reissue <= record_reissue[RETURN_DELAY-1];
      pre_context <= select_context;
      pre_table <= record_table[RETURN_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    pre_key <= ctx_key[select_context];
    pre_modem <= ctx_modem[select_context];
    pre_bucket <= ctx_bucket[select_context];
    pre_group <= ctx_group[select_context];
    pre_range_on <= ctx_range_on[select_context];
    pre_lo <= ctx_lo[select_context];
    pre_hi <= ctx_hi[select_context];
    pre_mid <= ctx_mid[select_context];
    pre_list_select <= ctx_list_select[select_context];
    pre_epoch <= ctx_epoch[select_context];
  end

  // group table read, driven in the return cycle of a host read
  always_ff @(posedge clk) begin
    if (rst) begin
      gt_rd_group <= '0;
    end else if (record_valid[RETURN_DELAY-1] && record_table[RETURN_DELAY-1] == TABLE_HOST) begin
      gt_rd_group <= ctx_group[select_context];
    end
  end

  // stage 1: refusal, decode, range compare
  logic        refuse;
  logic        returned;
  logic        key_ipv4;
  logic [31:0] flow_word;
  logic        flow_corrected;
  logic        flow_uncorrectable;
  logic        unused_flow_spare;
  logic        key_below;
  logic        key_above;
  logic [3:0]  below_mid;
  logic [3:0]  above_mid;
  logic        epoch_add;

  logic [1:0][HOST_ENTRY_DATA-1:0] entry_word;
  logic [1:0]                      entry_corrected;
  logic [1:0]                      entry_uncorrectable;

  assign refuse = pre_valid && !ret_grant;
  assign returned = pre_valid && ret_grant;
  assign key_ipv4 = pre_key[63:32] == '0;

  secded_decode #(
    .DATA    (32),
    .HAMMING (6)
  ) u_flow_decode (
    .data           (ret_data[31:0]),
    .check          (ret_data[38:32]),
    .corrected_data (flow_word),
    .corrected      (flow_corrected),
    .uncorrectable  (flow_uncorrectable)
  );

  assign unused_flow_spare = ^flow_word[31:23];

  for (genvar e = 0; e < 2; e++) begin : g_entry_decode
    secded_decode #(
      .DATA    (HOST_ENTRY_DATA),
      .HAMMING (7)
    ) u_entry_decode (
      .data           (ret_data[e*HOST_ENTRY +: HOST_ENTRY_DATA]),
      .check          (ret_data[e*HOST_ENTRY+HOST_ENTRY_DATA +: 8]),
      .corrected_data (entry_word[e]),
      .corrected      (entry_corrected[e]),
      .uncorrectable  (entry_uncorrectable[e])
    );
  end

  assign key_below = pre_key < ret_data[63:0];
  assign key_above = pre_key > ret_data[127:64];
  assign below_mid = 4'((5'(pre_lo) + 5'(pre_mid) - 5'd1) >> 1);
  assign above_mid = 4'((5'(pre_mid) + 5'd1 + 5'(pre_hi)) >> 1);

  assign epoch_add = returned && pre_table == TABLE_HOST && pre_range_on;

  // stage 1 register
  logic                    s1_valid;
  logic [CONTEXT_BITS-1:0] s1_context;
  logic [1:0]              s1_table;
  logic [63:0]             s1_key;
  logic [11:0]             s1_modem;
  logic [10:0]             s1_bucket;
  logic [5:0]              s1_group;
  logic                    s1_range_on;
  logic                    s1_ipv4;
  logic                    s1_epoch;
  logic [22:0]             s1_flow_word;
  logic                    s1_flow_corrected;
  logic                    s1_flow_uncorrectable;
  logic                    s1_key_below;
  logic                    s1_key_above;
  logic                    s1_below_end;
  logic                    s1_above_end;
  logic [3:0]              s1_lo;
  logic [3:0]              s1_hi;
  logic [3:0]              s1_below_hi;
  logic [3:0]              s1_below_mid;
  // Bit 0 of pre_mid + 1 equals bit 0 of pre_mid - 1, which s1_below_hi holds.
  logic [3:1]              s1_above_lo;
  logic [3:0]              s1_above_mid;
  logic                    s1_list_select;

  logic [1:0]              s1_entry_valid;
  logic [1:0][63:0]        s1_entry_key;
  logic [1:0][11:0]        s1_entry_modem;
  logic [1:0]              s1_entry_corrected;
  logic [1:0]              s1_entry_uncorrectable;
  logic                    entry_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= returned;
    end
  end

  always_ff @(posedge clk) begin
    s1_context <= pre_context;
    s1_table <= pre_table;
    s1_key <= pre_key;
    s1_modem <= pre_modem;
    s1_bucket <= pre_bucket;
    s1_group <= pre_group;
    s1_range_on <= pre_range_on;
    s1_ipv4 <= key_ipv4;
    s1_epoch <= (pre_table == TABLE_HOST) ? gt_epoch : pre_epoch;
    s1_flow_word <= flow_word[22:0];
    s1_flow_corrected <= flow_corrected;
    s1_flow_uncorrectable <= flow_uncorrectable;
    s1_key_below <= key_below;
    s1_key_above <= key_above;
    s1_below_end <= pre_mid == pre_lo;
    s1_above_end <= pre_mid == pre_hi;
    s1_lo <= pre_lo;
    s1_hi <= pre_hi;
    s1_below_hi <= pre_mid - 4'd1;
    s1_below_mid <= below_mid;
    s1_above_lo <= pre_mid[3:1] + 3'(pre_mid[0]);
    s1_above_mid <= above_mid;
    s1_list_select <= pre_list_select;
  end

  // decoded host entries load only after a host read
  clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (pre_valid && pre_table == TABLE_HOST),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    s1_entry_valid[0] <= entry_word[0][HOST_VALID_BIT];
    s1_entry_valid[1] <= entry_word[1][HOST_VALID_BIT];
    s1_entry_key[0] <= entry_word[0][HOST_KEY_LSB +: 64];
    s1_entry_key[1] <= entry_word[1][HOST_KEY_LSB +: 64];
    s1_entry_modem[0] <= entry_word[0][HOST_MODEM_LSB +: 12];
    s1_entry_modem[1] <= entry_word[1][HOST_MODEM_LSB +: 12];
    s1_entry_corrected <= entry_corrected;
    s1_entry_uncorrectable <= entry_uncorrectable;
  end

  // stage 2: compare and decision
  logic                    family_allowed;
  logic [1:0]              host_match;
  logic                    list_select;
  logic [4:0]              list_length;
  logic [3:0]              first_hi;
  logic                    range_found;
  logic                    range_exhausted;

  logic                    wb_done;
  logic [2:0]              wb_code;
  logic [1:0]              wb_table;
  logic [2:0]              wb_bank;
  logic [ROW_BITS-1:0]     wb_row;
  logic                    wb_corrected;
  logic                    wb_uncorrectable;
  logic                    wb_flow;
  logic [5:0]              wb_group;
  logic                    wb_search;
  logic [3:0]              wb_lo;
  logic [3:0]              wb_hi;
  logic [3:0]              wb_mid;
  logic                    wb_list_select;
  logic                    wb_epoch_remove;
  logic [NUM_CONTEXTS-1:0] writeback;

  assign family_allowed = s1_ipv4 ? s1_flow_word[FLOW_ALLOW_V4_BIT] : s1_flow_word[FLOW_ALLOW_V6_BIT];

  for (genvar e = 0; e < 2; e++) begin : g_match
    assign host_match[e] = s1_entry_valid[e] && !s1_entry_uncorrectable[e]
        && s1_entry_key[e] == s1_key && s1_entry_modem[e] == s1_modem;
  end

  // first probe from the group entry read in the return cycle
  assign list_select = gt_rd_entry[0];
  assign list_length = list_select ? gt_rd_entry[10:6] : gt_rd_entry[5:1];
  assign first_hi = 4'(list_length - 5'd1);

  assign range_found = !s1_key_below && !s1_key_above;
  assign range_exhausted = s1_key_below ? s1_below_end : s1_above_end;

  always_comb begin
    if (s1_table == TABLE_HOST) begin
      wb_lo = '0;
      wb_hi = first_hi;
      wb_mid = {1'b0, first_hi[3:1]};
      wb_list_select = list_select;
    end else if (s1_key_below) begin
      wb_lo = s1_lo;
      wb_hi = s1_below_hi;
      wb_mid = s1_below_mid;
      wb_list_select = s1_list_select;
    end else begin
      wb_lo = {s1_above_lo, s1_below_hi[0]};
      wb_hi = s1_hi;
      wb_mid = s1_above_mid;
      wb_list_select = s1_list_select;
    end
  end

  // word w of list L sits in bank (w + L) mod 8, row {L, w[3]}
  always_comb begin
    if (s1_table == TABLE_FLOW) begin
      wb_table = TABLE_HOST;
      wb_bank = s1_bucket[2:0];
      wb_row = ROW_BITS'(s1_bucket[10:3]);
    end else begin
      wb_table = TABLE_RANGE;
      wb_bank = wb_mid[2:0] + {s1_group[1:0], wb_list_select};
      wb_row = ROW_BITS'({s1_group, wb_list_select, wb_mid[3]});
    end
  end

  assign wb_group = s1_flow_uncorrectable ? '0 : s1_flow_word[FLOW_GROUP_LSB +: 6];

  always_comb begin
    wb_done = 1'b1;
    wb_code = CODE_DROP_NO_MATCH;
    wb_corrected = 1'b0;
    wb_uncorrectable = 1'b0;
    wb_flow = 1'b0;
    wb_search = 1'b0;
    wb_epoch_remove = 1'b0;
    case (s1_table)
      TABLE_FLOW: begin
        wb_flow = 1'b1;
        wb_corrected = s1_flow_corrected;
        wb_uncorrectable = s1_flow_uncorrectable;
        if (s1_flow_uncorrectable) begin
          wb_code = CODE_DROP_ECC;
        end else if (!s1_flow_word[FLOW_VALID_BIT]) begin
          wb_code = CODE_DROP_FLOW;
        end else if (!s1_flow_word[FLOW_VERIFY_BIT]) begin
          wb_code = CODE_PASS_UNVERIFIED;
        end else if (!family_allowed) begin
          wb_code = CODE_DROP_FAMILY;
        end else begin
          wb_done = 1'b0;
        end
      end
      TABLE_HOST: begin
        wb_corrected = s1_entry_corrected != '0;
        wb_uncorrectable = s1_entry_uncorrectable != '0;
        if (host_match != '0) begin
          wb_code = CODE_PASS_HOST;
        end else if (s1_entry_uncorrectable != '0) begin
          wb_code = CODE_DROP_ECC;
        end else if (!s1_range_on || list_length == '0) begin
          wb_code = CODE_DROP_NO_MATCH;
        end else begin
          wb_done = 1'b0;
          wb_search = 1'b1;
        end
        wb_epoch_remove = s1_range_on && wb_done;
      end
      default: begin
        if (range_found) begin
          wb_code = CODE_PASS_RANGE;
        end else if (!range_exhausted) begin
          wb_done = 1'b0;
          wb_search = 1'b1;
        end
        wb_epoch_remove = wb_done;
      end
    endcase
  end

  always_comb begin
    writeback = '0;
    if (s1_valid) begin
      writeback[s1_context] = 1'b1;
    end
  end

  // epoch counts of running searches
  logic [COUNT_BITS-1:0] epoch_count [2];
  logic [COUNT_BITS-1:0] epoch_count_next [2];
  logic                  epoch_remove;

  assign epoch_remove = s1_valid && wb_epoch_remove;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      epoch_count_next[e] = epoch_count[e];
      if (epoch_add && gt_epoch == e[0]) begin
        epoch_count_next[e] = epoch_count_next[e] + 1'b1;
      end
      if (epoch_remove && s1_epoch == e[0]) begin
        epoch_count_next[e] = epoch_count_next[e] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_count[0] <= '0;
      epoch_count[1] <= '0;
      epoch_busy <= '0;
    end else begin
      epoch_count[0] <= epoch_count_next[0];
      epoch_count[1] <= epoch_count_next[1];
      epoch_busy[0] <= epoch_count_next[0] != '0;
      epoch_busy[1] <= epoch_count_next[1] != '0;
    end
  end

  // verdict writer
  logic                     queue_full;
  logic                     retire_take;
  logic [NUM_CONTEXTS-1:0]  retire_grant;
  logic [NUM_CONTEXTS-1:0]  retire;
  logic [VERDICT_WIDTH-1:0] retire_verdict;

  assign retire_take = !queue_full && ctx_done != '0;
  assign retire = retire_take ? retire_grant : '0;

  round_robin_arbiter #(
    .WIDTH (NUM_CONTEXTS)
  ) u_retire_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (ctx_done),
    .advance (retire_take),
    .grant   (retire_grant)
  );

  always_comb begin
    retire_verdict = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (retire_grant[c]) begin
        retire_verdict[VERDICT_UNCORRECTABLE_BIT] = retire_verdict[VERDICT_UNCORRECTABLE_BIT] | ctx_uncorrectable[c];
        retire_verdict[VERDICT_CORRECTED_BIT] = retire_verdict[VERDICT_CORRECTED_BIT] | ctx_corrected[c];
        retire_verdict[VERDICT_CODE_LSB +: 3] = retire_verdict[VERDICT_CODE_LSB +: 3] | ctx_code[c];
        retire_verdict[VERDICT_PASS_BIT] = retire_verdict[VERDICT_PASS_BIT] | (ctx_code[c] <= CODE_PASS_UNVERIFIED);
        retire_verdict[VERDICT_GROUP_LSB +: 6] = retire_verdict[VERDICT_GROUP_LSB +: 6] | ctx_group[c];
        retire_verdict[19:0] = retire_verdict[19:0] | ctx_tag[c];
      end
    end
  end

  verdict_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (VERDICT_WIDTH)
  ) u_verdict_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (retire_take),
    .push_data (retire_verdict),
    .full      (queue_full),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // contexts
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    context_state_t      state;
    logic                payload_clk;
    logic [63:0]         key;
    logic [19:0]         tag;
    logic [1:0]          next_table;
    logic [2:0]          next_bank;
    logic [ROW_BITS-1:0] next_row;
    logic [10:0]         bucket;
    logic [11:0]         modem;
    logic [5:0]          group;
    logic                range_on;
    logic                corrected;
    logic                uncorrectable;
    logic [2:0]          code;
    logic [3:0]          lo;
    logic [3:0]          hi;
    logic [3:0]          mid;
    logic                select;
    logic                epoch;

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= CTX_FREE;
      end else if (allocate[c]) begin
        state <= CTX_ISSUE;
      end else if (pick[c]) begin
        state <= CTX_WAIT;
      end else if (refuse && pre_context == CONTEXT_BITS'(c)) begin
        state <= CTX_REISSUE;
      end else if (writeback[c] && wb_done) begin
        state <= CTX_DONE;
      end else if (writeback[c]) begin
        state <= CTX_ISSUE;
      end else if (retire[c]) begin
        state <= CTX_FREE;
      end
    end

    // key and tag load once per descriptor
    clock_gate u_payload_gate (
      .clk     (clk),
      .enable  (allocate[c]),
      .scan_en (scan_en),
      .gclk    (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      key <= in_data[DESC_KEY_LSB +: 64];
      tag <= in_data[DESC_TAG_LSB +: 20];
    end

    always_ff @(posedge clk) begin
      if (allocate[c]) begin
        next_table <= TABLE_FLOW;
        next_bank <= {1'b0, in_data[DESC_FLOW_LSB +: 2]};
        next_row <= in_data[DESC_FLOW_LSB + 2 +: 11];
        corrected <= 1'b0;
        uncorrectable <= 1'b0;
      end else if (writeback[c]) begin
        next_table <= wb_table;
        next_bank <= wb_bank;
        next_row <= wb_row;
        corrected <= corrected | wb_corrected;
        uncorrectable <= uncorrectable | wb_uncorrectable;
      end
      if (bucket_valid && bucket_context == CONTEXT_BITS'(c)) begin
        bucket <= bucket_value;
      end
      if (writeback[c] && wb_flow) begin
        modem <= s1_flow_word[FLOW_MODEM_LSB +: 12];
        group <= wb_group;
        range_on <= s1_flow_word[FLOW_RANGE_BIT];
      end
      if (writeback[c] && wb_search) begin
        lo <= wb_lo;
        hi <= wb_hi;
        mid <= wb_mid;
        select <= wb_list_select;
        epoch <= s1_epoch;
      end
      if (writeback[c] && wb_done) begin
        code <= wb_code;
      end
    end

    assign ctx_free[c] = state == CTX_FREE;
    assign ctx_issue[c] = state == CTX_ISSUE;
    assign ctx_reissue[c] = state == CTX_REISSUE;
    assign ctx_done[c] = state == CTX_DONE;
    assign ctx_key[c] = key;
    assign ctx_tag[c] = tag;
    assign ctx_table[c] = next_table;
    assign ctx_bank[c] = next_bank;
    assign ctx_row[c] = next_row;
    assign ctx_bucket[c] = bucket;
    assign ctx_modem[c] = modem;
    assign ctx_group[c] = group;
    assign ctx_range_on[c] = range_on;
    assign ctx_corrected[c] = corrected;
    assign ctx_uncorrectable[c] = uncorrectable;
    assign ctx_code[c] = code;
    assign ctx_lo[c] = lo;
    assign ctx_hi[c] = hi;
    assign ctx_mid[c] = mid;
    assign ctx_list_select[c] = select;
    assign ctx_epoch[c] = epoch;

    // checks
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!allocate[c] || state == CTX_FREE);
        assert (!writeback[c] || state == CTX_WAIT);
        assert (!(refuse && pre_context == CONTEXT_BITS'(c)) || state == CTX_WAIT);
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pre_valid && pre_reissue && !ret_grant));
      assert (!ret_grant || pre_valid);
      assert (!(epoch_add && gt_epoch == 1'b0 && epoch_count[0] == COUNT_BITS'(NUM_CONTEXTS)));
      assert (!(epoch_add && gt_epoch == 1'b1 && epoch_count[1] == COUNT_BITS'(NUM_CONTEXTS)));
      assert (!(epoch_remove && s1_epoch == 1'b0 && epoch_count[0] == '0));
      assert (!(epoch_remove && s1_epoch == 1'b1 && epoch_count[1] == '0));
    end
  end

endmodule
