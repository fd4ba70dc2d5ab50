module sav_tb;
  import sav_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic         core_clk;
  logic         core_rst_n;
  logic         mgmt_clk;
  logic         mgmt_rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [96:0]  desc_data;
  logic         verdict_valid;
  logic         verdict_ready;
  logic [31:0]  verdict_data;
  logic         lease_valid;
  logic         lease_ready;
  logic [95:0]  lease_data;
  logic         ctl_req;
  logic         ctl_ack;
  logic         ctl_write;
  logic [15:0]  ctl_addr;
  logic [31:0]  ctl_wdata;
  logic [31:0]  ctl_rdata;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  // The netlist has no parameters, so the override is made only in builds that set the macro.
`ifdef SAV_RETURN_STATIONS
  sav #(
    .RETURN_STATIONS (`SAV_RETURN_STATIONS)
  ) dut (
`else
  sav dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (mgmt_rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data),
    .lease_valid   (lease_valid),
    .lease_ready   (lease_ready),
    .lease_data    (lease_data),
    .ctl_req       (ctl_req),
    .ctl_ack       (ctl_ack),
    .ctl_write     (ctl_write),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .ctl_rdata     (ctl_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  localparam int KIND_FLOW = 0;
  localparam int KIND_HOST = 1;
  localparam int KIND_RANGE = 2;
  localparam int KIND_GROUP = 3;

  // upper bound on the clear, which the interface gives as about 2,060 cycles
  localparam int CLEAR_LIMIT = 2100;
  localparam int MAX_ERRORS = 20;
  localparam int CTL_TIMEOUT = 3000;
  localparam real MGMT_PERIOD = 10.0;
  localparam real EARLY_ACK_NS = 40.0;

  string test_name;
  bit    trace;
  int unsigned seed;
  real period_ns;
  real watchdog_ns;

  // reporting

  int error_count;
  int note_count;

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) $display("BENCH FAIL at %0.2f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    note_count++;
    $display("note at %0.2f ns: %s", $realtime, message);
  endfunction

  always @(negedge core_clk) begin
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", error_count, test_name);
      $finish;
    end
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog expired after %0.0f ns: %0d verdicts pending, %0d descriptors and %0d lease events queued, desc_valid %0d desc_ready %0d lease_valid %0d lease_ready %0d lease open %0d, ctl_req %0d ctl_ack %0d",
                     watchdog_ns, pending.size(), desc_queue.size(), lease_queue.size(), desc_valid, desc_ready, lease_valid,
                     lease_ready, lease_open, ctl_req, ctl_ack));
      $display("BENCH FAIL: watchdog in test %s", test_name);
      $finish;
    end
  end

  // table model

  logic [38:0]  flow_mem [FLOWS];
  logic [255:0] host_mem [BUCKETS];
  logic [127:0] range_mem [2048];
  logic [10:0]  group_mem [GROUPS];
  logic [31:0]  stage_model [4];
  logic         command_error;
  logic         log_valid;
  logic         log_overrun;
  logic [1:0]   log_reason;
  logic [1:0]   log_op;
  logic [11:0]  log_modem;
  logic [63:0]  log_key;
  logic [17:0]  log_data;
  logic [127:0] readback_candidates [$];
  bit           readback_unknown;
  bit           drain_possible;
  int           drain_idle_cycles;

  typedef struct {
    int unsigned  seq;
    int           kind;
    int           index;
    logic [255:0] old_value;
  } write_record_t;

  write_record_t history [$];
  int unsigned   write_seq;
  int unsigned   open_seqs [$];

  function automatic logic [255:0] current_word(input int kind, input int index);
    case (kind)
      KIND_FLOW: return {217'b0, flow_mem[index]};
      KIND_HOST: return host_mem[index];
      KIND_RANGE: return {128'b0, range_mem[index]};
      default: return {245'b0, group_mem[index]};
    endcase
  endfunction

  function automatic void set_word(input int kind, input int index, input logic [255:0] value);
    case (kind)
      KIND_FLOW: flow_mem[index] = value[38:0];
      KIND_HOST: host_mem[index] = value;
      KIND_RANGE: range_mem[index] = value[127:0];
      default: group_mem[index] = value[10:0];
    endcase
  endfunction

  function automatic int unsigned model_write(input int kind, input int index, input logic [255:0] value);
    write_record_t record;
    write_seq++;
    record.seq = write_seq;
    record.kind = kind;
    record.index = index;
    record.old_value = current_word(kind, index);
    history.push_back(record);
    set_word(kind, index, value);
    return write_seq;
  endfunction

  function automatic logic [255:0] word_at(input int kind, input int index, input int unsigned version);
    logic [255:0] value;
    value = current_word(kind, index);
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].seq <= version) break;
      if (history[i].kind == kind && history[i].index == index) value = history[i].old_value;
    end
    return value;
  endfunction

  // earliest version that a read starting now may still see
  function automatic int unsigned visible_version();
    int unsigned version;
    version = write_seq;
    foreach (open_seqs[i]) begin
      if (open_seqs[i] - 1 < version) version = open_seqs[i] - 1;
    end
    return version;
  endfunction

  function automatic void close_write(input int unsigned seq);
    for (int i = 0; i < open_seqs.size(); i++) begin
      if (open_seqs[i] == seq) begin
        open_seqs.delete(i);
        break;
      end
    end
  endfunction

  function automatic void model_clear();
    for (int i = 0; i < FLOWS; i++) flow_mem[i] = '0;
    for (int i = 0; i < BUCKETS; i++) host_mem[i] = '0;
    for (int i = 0; i < 2048; i++) range_mem[i] = '0;
    for (int i = 0; i < GROUPS; i++) group_mem[i] = '0;
    for (int i = 0; i < 4; i++) stage_model[i] = '0;
    command_error = 1'b0;
    log_valid = 1'b0;
    log_overrun = 1'b0;
    log_reason = '0;
    log_op = '0;
    log_modem = '0;
    log_key = '0;
    log_data = '0;
    readback_candidates.delete();
    readback_candidates.push_back('0);
    readback_unknown = 1'b0;
    history.delete();
    open_seqs.delete();
  endfunction

  // lookup model

  function automatic bit range_hit(input logic [63:0] key, input logic [5:0] group, input int unsigned version);
    logic [255:0] entry;
    logic [255:0] word;
    logic         select;
    int           length;
    int           list;
    int           low;
    int           high;
    int           middle;
    entry = word_at(KIND_GROUP, int'(group), version);
    select = entry[0];
    length = select ? int'(entry[10:6]) : int'(entry[5:1]);
    list = int'({group, select});
    low = 0;
    high = length - 1;
    while (low <= high) begin
      middle = (low + high) / 2;
      word = word_at(KIND_RANGE, list * LIST_WORDS + middle, version);
      if (key < word[63:0]) begin
        high = middle - 1;
      end else if (key > word[127:64]) begin
        low = middle + 1;
      end else begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] model_lookup(input logic [96:0] desc, input logic [10:0] bucket,
                                               input int unsigned flow_version, input int unsigned host_version,
                                               input int unsigned group_version);
    logic [63:0]  key;
    logic [19:0]  tag;
    logic [255:0] word;
    logic [33:0]  flow_result;
    logic [31:0]  entry;
    logic [121:0] host_result;
    logic         corrected;
    logic         uncorrectable;
    logic         match;
    logic         family_allowed;
    logic [2:0]   code;
    key = desc[63:0];
    tag = desc[83:64];
    word = word_at(KIND_FLOW, int'(desc[96:84]), flow_version);
    flow_result = flow_decode(word[38:0]);
    if (flow_result[33]) return verdict_word(tag, 6'd0, DROP_ECC, 1'b0, 1'b1);
    entry = flow_result[31:0];
    corrected = flow_result[32];
    uncorrectable = 1'b0;
    family_allowed = (key[63:32] == 0) ? entry[20] : entry[21];
    if (!entry[0]) begin
      code = DROP_FLOW;
    end else if (!entry[19]) begin
      code = PASS_UNVERIFIED;
    end else if (!family_allowed) begin
      code = DROP_FAMILY;
    end else begin
      word = word_at(KIND_HOST, int'(bucket), host_version);
      match = 1'b0;
      for (int half = 0; half < 2; half++) begin
        host_result = host_decode(word[half*128 +: 128]);
        corrected = corrected | host_result[120];
        uncorrectable = uncorrectable | host_result[121];
        if (!host_result[121] && host_result[0] && host_result[64:1] == key && host_result[76:65] == entry[12:1]) begin
          match = 1'b1;
        end
      end
      if (match) begin
        code = PASS_HOST;
      end else if (uncorrectable) begin
        code = DROP_ECC;
      end else if (!entry[22]) begin
        code = DROP_NO_MATCH;
      end else if (range_hit(key, entry[18:13], group_version)) begin
        code = PASS_RANGE;
      end else begin
        code = DROP_NO_MATCH;
      end
    end
    return verdict_word(tag, entry[18:13], code, corrected, uncorrectable);
  endfunction

  function automatic string verdict_text(input logic [31:0] verdict);
    return $sformatf("%s group %0d corrected %0d uncorrectable %0d (%08h)", code_name(verdict[29:27]),
                     verdict[25:20], verdict[30], verdict[31], verdict);
  endfunction

  // counters

  int unsigned events_started [NUM_COUNTERS];
  int unsigned events_done [NUM_COUNTERS];
  int unsigned clear_started [NUM_COUNTERS];
  int unsigned clear_done [NUM_COUNTERS];

  function automatic void count_event(input int counter);
    events_started[counter]++;
    events_done[counter]++;
  endfunction

  function automatic void counters_clear();
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      events_started[i] = 0;
      events_done[i] = 0;
      clear_started[i] = 0;
      clear_done[i] = 0;
    end
  endfunction

  // lease model

  function automatic void log_event(input logic [1:0] reason, input logic [95:0] event_word);
    if (!log_valid) begin
      log_valid = 1'b1;
      log_reason = reason;
      log_op = event_word[95:94];
      log_modem = event_word[75:64];
      log_key = event_word[63:0];
      log_data = event_word[93:76];
    end else begin
      log_overrun = 1'b1;
    end
  endfunction

  function automatic void model_lease(input logic [95:0] event_word, output int counter, output int unsigned seq);
    logic [1:0]   op;
    logic [63:0]  key;
    logic [11:0]  modem;
    int           bucket;
    logic [255:0] word;
    logic [121:0] result [2];
    int           target;
    op = event_word[95:94];
    key = event_word[63:0];
    modem = event_word[75:64];
    seq = 0;
    if (op != LEASE_ADD && op != LEASE_DELETE) begin
      counter = CNT_BAD_OP;
      log_event(REASON_BAD_OP, event_word);
      return;
    end
    bucket = int'(key_bucket(key));
    word = host_mem[bucket];
    result[0] = host_decode(word[127:0]);
    result[1] = host_decode(word[255:128]);
    target = -1;
    if (op == LEASE_ADD) begin
      for (int half = 1; half >= 0; half--) begin
        if (!result[half][121] && result[half][0] && result[half][64:1] == key) target = half;
      end
      if (target < 0 && (result[0][121] || result[1][121])) begin
        counter = CNT_REFUSED;
        log_event(REASON_ECC, event_word);
        return;
      end
      if (target < 0) begin
        for (int half = 1; half >= 0; half--) begin
          if (!result[half][0]) target = half;
        end
      end
      if (target < 0) begin
        counter = CNT_REFUSED;
        log_event(REASON_FULL, event_word);
        return;
      end
      word[target*128 +: 128] = host_encode(host_data(key, modem, event_word[93:76]));
      seq = model_write(KIND_HOST, bucket, word);
      counter = CNT_ADDED;
    end else begin
      for (int half = 1; half >= 0; half--) begin
        if (!result[half][121] && result[half][0] && result[half][64:1] == key && result[half][76:65] == modem) begin
          target = half;
        end
      end
      if (target >= 0) begin
        word[target*128 +: 128] = '0;
        seq = model_write(KIND_HOST, bucket, word);
        counter = CNT_DELETED;
      end else if (result[0][121] || result[1][121]) begin
        counter = CNT_REFUSED;
        log_event(REASON_ECC, event_word);
      end else begin
        counter = CNT_DELETE_MISS;
      end
    end
  endfunction

  // command model

  bit          read_active;
  int          read_kind;
  int          read_index;
  int          read_half;
  int unsigned read_low;

  function automatic logic [127:0] read_shape(input logic [255:0] word);
    case (read_kind)
      KIND_FLOW: return {89'b0, word[38:0]};
      KIND_HOST: return word[read_half*128 +: 128];
      KIND_RANGE: return word[127:0];
      default: return {117'b0, word[10:0]};
    endcase
  endfunction

  function automatic void start_read(input int kind, input int index, input int half);
    read_active = 1'b1;
    read_kind = kind;
    read_index = index;
    read_half = half;
    read_low = visible_version();
  endfunction

  // every table version from the start of the command to its completion is a candidate
  function automatic void finish_read();
    logic [127:0] value;
    bit           seen;
    readback_candidates.delete();
    readback_unknown = 1'b0;
    readback_candidates.push_back(read_shape(word_at(read_kind, read_index, read_low)));
    foreach (history[i]) begin
      if (history[i].seq > read_low && history[i].kind == read_kind && history[i].index == read_index) begin
        value = read_shape(word_at(read_kind, read_index, history[i].seq));
        seen = 1'b0;
        foreach (readback_candidates[j]) begin
          if (readback_candidates[j] == value) seen = 1'b1;
        end
        if (!seen) readback_candidates.push_back(value);
      end
    end
    read_active = 1'b0;
  endfunction

  function automatic int unsigned model_command(input logic [31:0] value);
    logic [27:0]  operand;
    logic [127:0] stage;
    logic [255:0] word;
    logic [10:0]  entry;
    int           group;
    int           list;
    int           length;
    operand = value[27:0];
    stage = {stage_model[3], stage_model[2], stage_model[1], stage_model[0]};
    group = int'(operand[5:0]);
    case (value[31:28])
      OP_FLOW_WRITE: begin
        return model_write(KIND_FLOW, int'(operand[12:0]), {217'b0, flow_encode(stage[31:0])});
      end
      OP_FLOW_WRITE_RAW: begin
        return model_write(KIND_FLOW, int'(operand[12:0]), {217'b0, stage[38:32], stage[31:0]});
      end
      OP_FLOW_READ: begin
        start_read(KIND_FLOW, int'(operand[12:0]), 0);
      end
      OP_HOST_WRITE, OP_HOST_WRITE_RAW: begin
        word = host_mem[operand[10:0]];
        if (value[31:28] == OP_HOST_WRITE) begin
          word[operand[11]*128 +: 128] = host_encode(stage[119:0]);
        end else begin
          word[operand[11]*128 +: 128] = stage;
        end
        return model_write(KIND_HOST, int'(operand[10:0]), word);
      end
      OP_HOST_READ: begin
        start_read(KIND_HOST, int'(operand[10:0]), int'(operand[11]));
      end
      OP_RANGE_WRITE: begin
        list = int'({operand[5:0], ~group_mem[group][0]});
        return model_write(KIND_RANGE, list * LIST_WORDS + int'(operand[9:6]), {128'b0, stage});
      end
      OP_RANGE_READ: begin
        list = int'({operand[5:0], operand[10]});
        start_read(KIND_RANGE, list * LIST_WORDS + int'(operand[9:6]), 0);
      end
      OP_COMMIT: begin
        length = int'(operand[20:16]);
        if (length > LIST_WORDS) length = LIST_WORDS;
        entry = group_mem[group];
        if (entry[0]) begin
          entry[5:1] = 5'(length);
        end else begin
          entry[10:6] = 5'(length);
        end
        entry[0] = ~entry[0];
        drain_possible = 1'b1;
        return model_write(KIND_GROUP, group, {245'b0, entry});
      end
      OP_GROUP_READ: begin
        start_read(KIND_GROUP, group, 0);
      end
      default: begin
        command_error = 1'b1;
      end
    endcase
    return 0;
  endfunction

  // scoreboard

  typedef struct {
    logic [96:0] desc;
    logic [10:0] bucket;
    int unsigned low_version;
    bit          has_expected;
    logic [31:0] expected;
    bit          directed;
    logic [4:0]  directed_result;
  } pending_t;

  typedef struct {
    logic [96:0] desc;
    bit          has_expected;
    logic [31:0] expected;
    bit          directed;
    logic [4:0]  directed_result;
  } desc_item_t;

  pending_t    pending [int unsigned];
  desc_item_t  desc_queue [$];
  logic [95:0] lease_queue [$];
  int unsigned next_tag;
  int unsigned descriptors_sent;
  int unsigned verdicts_seen;
  int unsigned verdicts_ambiguous;
  int unsigned verdicts_late;
  int unsigned descriptors_discarded;
  int unsigned leases_sent;
  int unsigned transfers_done;
  int unsigned core_cycle;

  // flags read by forked stimulus threads, which hold copies of a task's own variables
  bit          traffic_on;
  bit          traffic_burst;

  function automatic void prune_history();
    int unsigned keep;
    int          count;
    keep = visible_version();
    foreach (pending[tag]) begin
      if (pending[tag].low_version < keep) keep = pending[tag].low_version;
    end
    if (read_active && read_low < keep) keep = read_low;
    count = 0;
    while (count < history.size() && history[count].seq <= keep) count++;
    if (count > 0) history = history[count:$];
  endfunction

  function automatic void scoreboard_add(input desc_item_t item);
    pending_t    entry;
    int unsigned tag;
    tag = int'(item.desc[83:64]);
    if (pending.exists(tag)) fail($sformatf("bench reused tag %05h while in flight", tag));
    entry.desc = item.desc;
    entry.bucket = key_bucket(item.desc[63:0]);
    entry.low_version = visible_version();
    entry.has_expected = item.has_expected;
    entry.expected = item.expected;
    entry.directed = item.directed;
    entry.directed_result = item.directed_result;
    pending[tag] = entry;
    descriptors_sent++;
  endfunction

  function automatic void check_verdict(input logic [31:0] verdict);
    pending_t    entry;
    int unsigned tag;
    int unsigned cuts [$];
    bit          matched;
    bit          expected_matched;
    bit          several;
    logic [31:0] candidate;
    logic [31:0] first;
    tag = int'(verdict[19:0]);
    verdicts_seen++;
    if (verdict[26] != (verdict[29:27] <= PASS_UNVERIFIED)) fail($sformatf("verdict pass bit disagrees with code: %s", verdict_text(verdict)));
    if (verdict[26]) count_event(CNT_PASS);
    else count_event(CNT_DROP);
    if (verdict[30]) count_event(CNT_CORRECTED);
    if (verdict[31]) count_event(CNT_UNCORRECTABLE);
    if (trace) $display("%0.1f verdict %s tag %05h", $realtime, verdict_text(verdict), tag);
    if (!pending.exists(tag)) begin
      fail($sformatf("verdict with unknown or duplicate tag %05h: %s", tag, verdict_text(verdict)));
      return;
    end
    entry = pending[tag];
    pending.delete(tag);
    cuts.push_back(entry.low_version);
    foreach (history[i]) begin
      if (history[i].seq > entry.low_version) begin
        if ((history[i].kind == KIND_FLOW && history[i].index == int'(entry.desc[96:84])) ||
            (history[i].kind == KIND_HOST && history[i].index == int'(entry.bucket)) ||
            history[i].kind == KIND_GROUP) begin
          cuts.push_back(history[i].seq);
        end
      end
    end
    matched = 1'b0;
    expected_matched = 1'b0;
    several = 1'b0;
    for (int a = 0; a < cuts.size(); a++) begin
      for (int b = a; b < cuts.size(); b++) begin
        for (int c = b; c < cuts.size(); c++) begin
          candidate = model_lookup(entry.desc, entry.bucket, cuts[a], cuts[b], cuts[c]);
          if (a == 0 && b == 0 && c == 0) first = candidate;
          else if (candidate != first) several = 1'b1;
          if (candidate == verdict) matched = 1'b1;
          if (entry.has_expected && candidate == entry.expected) expected_matched = 1'b1;
        end
      end
    end
    if (entry.directed) begin
      candidate = model_lookup(entry.desc, entry.bucket, cuts[0], cuts[0], cuts[0]);
      if (candidate[31:27] != entry.directed_result) begin
        fail($sformatf("bench model gives %s for flow %0d key %016h, directed case expects %s corrected %0d uncorrectable %0d",
                       verdict_text(candidate), entry.desc[96:84], entry.desc[63:0], code_name(entry.directed_result[2:0]),
                       entry.directed_result[3], entry.directed_result[4]));
      end
    end
    if (entry.has_expected) begin
      if (verdict != entry.expected) begin
        fail($sformatf("tag %05h flow %0d key %016h: verdict %s, case file expects %s", tag, entry.desc[96:84],
                       entry.desc[63:0], verdict_text(verdict), verdict_text(entry.expected)));
      end else if (!expected_matched) begin
        fail($sformatf("tag %05h flow %0d key %016h: case file expects %s, bench model gives %s", tag,
                       entry.desc[96:84], entry.desc[63:0], verdict_text(entry.expected),
                       verdict_text(model_lookup(entry.desc, entry.bucket, cuts[0], cuts[0], cuts[0]))));
      end
    end else if (!matched) begin
      fail($sformatf("tag %05h flow %0d key %016h: verdict %s, expected %s%s", tag, entry.desc[96:84], entry.desc[63:0],
                     verdict_text(verdict), verdict_text(model_lookup(entry.desc, entry.bucket, cuts[0], cuts[0], cuts[0])),
                     cuts.size() > 1 ? " or a later table version" : ""));
    end
    if (several) verdicts_ambiguous++;
    if (several && verdict != first) verdicts_late++;
    if (history.size() > 256) prune_history();
  endfunction

  // traffic policies

  int verdict_mode;
  int verdict_ready_percent;
  int stall_left;
  int desc_idle_percent;
  int desc_gap;
  int lease_idle_percent;
  int lease_gap;

  function automatic bit next_verdict_ready();
    if (verdict_mode == 0) return 1'b1;
    if (verdict_mode == 1) return $urandom_range(99) < verdict_ready_percent;
    if (verdict_mode == 3) return 1'b0;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if ($urandom_range(999) < 3) begin
      stall_left = $urandom_range(900, 100);
      return 1'b0;
    end
    return $urandom_range(99) < verdict_ready_percent;
  endfunction

  function automatic int next_gap(input int percent);
    if (percent == 0 || $urandom_range(99) >= percent) return 0;
    return $urandom_range(6, 1);
  endfunction

  // core side

  int          core_fall_edges;
  int          core_rise_edges;
  bit          core_judging;
  bit          core_flushed;
  bit          core_clear_done;
  bit          clear_late_reported;
  real         core_fall_time;
  real         clear_done_time;
  int unsigned clear_done_cycle;
  int          clear_length;
  int          core_reset_count;
  bit          desc_taken;
  desc_item_t  desc_item;
  int unsigned desc_first_take_cycle;
  bit          verdict_hold;
  logic [31:0] verdict_held_data;
  bit          lease_taken;
  bit          lease_open;
  int          lease_counter;
  int unsigned lease_seq;
  int unsigned lease_event_count;
  int unsigned lease_first_take_cycle;
  int unsigned lease_ready_first_cycle;
  bit          held_command;

  // set by the control side
  bit          ctl_command_open;
  logic [31:0] ctl_command_value;
  int unsigned ctl_command_seq;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_fall_edges = core_fall_edges + 1;
      core_rise_edges = 0;
    end else begin
      core_rise_edges = core_rise_edges + 1;
      core_fall_edges = 0;
    end
  end

  function automatic void core_flush();
    descriptors_discarded += pending.size();
    pending.delete();
    model_clear();
    counters_clear();
    verdict_hold = 1'b0;
    lease_open = 1'b0;
    drain_possible = 1'b0;
    read_active = 1'b0;
    if (ctl_command_open) held_command = 1'b1;
    desc_first_take_cycle = 0;
    lease_first_take_cycle = 0;
    lease_ready_first_cycle = 0;
    core_reset_count++;
  endfunction

  function automatic void verdict_step();
    bit ready_next;
    if (verdict_hold) begin
      if (!verdict_valid) begin
        if (core_rst_n) fail("verdict_valid fell without a transfer");
        verdict_hold = 1'b0;
      end else if (verdict_data != verdict_held_data && core_rst_n) begin
        fail($sformatf("verdict_data changed from %08h to %08h while stalled", verdict_held_data, verdict_data));
      end
    end
    ready_next = next_verdict_ready();
    if (verdict_valid) begin
      if (ready_next) begin
        verdict_hold = 1'b0;
        check_verdict(verdict_data);
      end else begin
        verdict_hold = 1'b1;
        verdict_held_data = verdict_data;
      end
    end else begin
      verdict_hold = 1'b0;
    end
    verdict_ready = ready_next;
  endfunction

  function automatic void desc_step();
    if (desc_taken) begin
      desc_valid = 1'b0;
      desc_taken = 1'b0;
    end
    if (!desc_valid) begin
      if (desc_gap > 0) begin
        desc_gap--;
      end else if (desc_queue.size() != 0) begin
        desc_item = desc_queue.pop_front();
        desc_valid = 1'b1;
        desc_data = desc_item.desc;
        desc_gap = next_gap(desc_idle_percent);
      end
    end
    if (!desc_valid) desc_data = 97'({$urandom, $urandom, $urandom, $urandom});
    if (desc_valid && desc_ready) begin
      desc_taken = 1'b1;
      if (desc_first_take_cycle == 0) desc_first_take_cycle = core_cycle;
      scoreboard_add(desc_item);
    end
  endfunction

  function automatic void lease_step();
    logic [95:0] event_word;
    if (lease_ready && core_rst_n && lease_ready_first_cycle == 0) lease_ready_first_cycle = core_cycle;
    if (lease_taken) begin
      lease_valid = 1'b0;
      lease_taken = 1'b0;
      // an add or delete needs a read-modify-write, a spare operation code needs no table access
      if (lease_ready && core_rst_n && lease_counter != CNT_BAD_OP) fail("lease_ready high in the cycle after a lease add or delete was taken");
    end
    if (lease_open && lease_ready) begin
      events_done[lease_counter]++;
      if (lease_seq != 0) close_write(lease_seq);
      lease_open = 1'b0;
    end
    if (!lease_valid) begin
      if (lease_gap > 0) begin
        lease_gap--;
      end else if (lease_queue.size() != 0) begin
        event_word = lease_queue.pop_front();
        lease_valid = 1'b1;
        lease_data = event_word;
        lease_gap = next_gap(lease_idle_percent);
      end
    end
    if (!lease_valid) lease_data = {$urandom, $urandom, $urandom};
    if (lease_valid && lease_ready) begin
      lease_taken = 1'b1;
      if (lease_first_take_cycle == 0) lease_first_take_cycle = core_cycle;
      if (lease_open) begin
        fail("lease event taken while the previous one is open");
        events_done[lease_counter]++;
        if (lease_seq != 0) close_write(lease_seq);
      end
      model_lease(lease_data, lease_counter, lease_seq);
      if (trace) $display("%0.1f lease %024h counter %0d seq %0d", $realtime, lease_data, lease_counter, lease_seq);
      events_started[lease_counter]++;
      if (lease_seq != 0) open_seqs.push_back(lease_seq);
      lease_open = 1'b1;
      lease_event_count++;
      leases_sent++;
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_clear_done = 1'b0;
      clear_late_reported = 1'b0;
      if (core_fall_edges >= 3) begin
        core_judging = 1'b1;
        if (!core_flushed) begin
          core_flush();
          core_flushed = 1'b1;
        end
        if (desc_ready) fail("desc_ready high during core reset");
        if (lease_ready) fail("lease_ready high during core reset");
        if (verdict_valid) fail("verdict_valid high during core reset");
      end
    end else if (core_judging && !core_clear_done) begin
      core_flushed = 1'b0;
      if ((desc_ready || lease_ready) && core_rise_edges < CLEAR_CYCLES) begin
        fail($sformatf("ready high %0d cycles after core reset release, before the clear can end", core_rise_edges));
      end
      if (verdict_valid) fail("verdict_valid high during the table clear");
      if (desc_ready) begin
        core_clear_done = 1'b1;
        clear_done_time = $realtime;
        clear_done_cycle = core_cycle;
        clear_length = core_rise_edges;
        if (core_rise_edges > CLEAR_LIMIT) fail($sformatf("table clear took %0d cycles", core_rise_edges));
        if (held_command) begin
          held_command = 1'b0;
          ctl_command_seq = model_command(ctl_command_value);
          if (ctl_command_seq != 0) open_seqs.push_back(ctl_command_seq);
        end
      end else if (core_rise_edges > CLEAR_LIMIT && !clear_late_reported) begin
        fail("desc_ready did not rise after the table clear");
        clear_late_reported = 1'b1;
      end
    end
    if (core_judging) begin
      verdict_step();
      desc_step();
      lease_step();
      if (drain_possible && !ctl_command_open) begin
        if (pending.size() == 0) drain_idle_cycles++;
        else drain_idle_cycles = 0;
        if (drain_idle_cycles > 16) drain_possible = 1'b0;
      end else begin
        drain_idle_cycles = 0;
      end
    end
  end

  // management side

  int  mgmt_fall_edges;
  bit  mgmt_judging;
  bit  ctl_req_at_edge;
  bit  ctl_ack_last;
  int  ctl_phase;
  bit  ctl_abandoned;
  bit  suppress_read_check;

  always @(posedge mgmt_clk) begin
    ctl_req_at_edge = ctl_req;
    if (!mgmt_rst_n) mgmt_fall_edges = mgmt_fall_edges + 1;
    else mgmt_fall_edges = 0;
  end

  always @(negedge mgmt_clk) begin
    if (!mgmt_rst_n && mgmt_fall_edges >= 3) mgmt_judging = 1'b1;
    if (mgmt_judging) begin
      if (!mgmt_rst_n && mgmt_fall_edges >= 3 && ctl_ack) fail("ctl_ack high during management reset");
      if (mgmt_rst_n && ctl_ack && !ctl_ack_last) begin
        if (!ctl_req_at_edge) fail("ctl_ack rose without ctl_req");
        if ((!core_rst_n || !core_clear_done) && $realtime - core_fall_time > EARLY_ACK_NS) begin
          fail("ctl_ack rose during core reset or the table clear");
        end
      end
      if (mgmt_rst_n && !ctl_ack && ctl_ack_last && ctl_req_at_edge) fail("ctl_ack fell while ctl_req was high");
    end
    ctl_ack_last = ctl_ack;
  end

  // transfer context, one transfer at a time
  int          ctl_start_resets;
  int unsigned ctl_start_done [NUM_COUNTERS];
  int unsigned ctl_start_lease_events;
  bit          ctl_start_lease_open;
  int unsigned ctl_abandoned_seq;
  int          ctl_last_cycles;
  real         ctl_last_ack_time;

  // reads the request from the port signals
  function automatic void transfer_start();
    ctl_start_resets = core_reset_count;
    for (int i = 0; i < NUM_COUNTERS; i++) ctl_start_done[i] = events_done[i];
    ctl_start_lease_events = lease_event_count;
    ctl_start_lease_open = lease_open;
    ctl_command_seq = 0;
    ctl_command_open = 1'b0;
    if (ctl_write && ctl_addr == ADDR_COMMAND) begin
      ctl_command_open = 1'b1;
      ctl_command_value = ctl_wdata;
      ctl_command_seq = model_command(ctl_command_value);
      if (ctl_command_seq != 0) open_seqs.push_back(ctl_command_seq);
    end
  endfunction

  function automatic bit lease_quiet();
    return !ctl_start_lease_open && !lease_open && lease_event_count == ctl_start_lease_events;
  endfunction

  function automatic void check_counter(input int counter, input logic [31:0] value, input bit reset_seen);
    int unsigned done_at_start;
    int unsigned low;
    int unsigned high;
    done_at_start = reset_seen ? 0 : ctl_start_done[counter];
    low = (done_at_start > clear_started[counter]) ? done_at_start - clear_started[counter] : 0;
    high = events_started[counter] - clear_done[counter];
    if (value < low || value > high) begin
      if (low == high) fail($sformatf("counter %02h reads %0d, expected %0d", ADDR_COUNTER0 + 16'(counter), value, low));
      else fail($sformatf("counter %02h reads %0d, expected %0d to %0d", ADDR_COUNTER0 + 16'(counter), value, low, high));
    end
  endfunction

  function automatic void check_register_read(input logic [15:0] addr, input logic [31:0] value, input bit reset_seen);
    logic [31:0] expected;
    logic [31:0] mask;
    int          word;
    bit          quiet;
    quiet = lease_quiet();
    mask = 32'hFFFF_FFFF;
    expected = '0;
    if (addr == ADDR_STATUS) begin
      expected = {26'b0, command_error, log_overrun, log_valid, 1'b0, 1'b0, 1'b1};
      if (!quiet) begin
        mask[1] = 1'b0;
        mask[3] = 1'b0;
        mask[4] = 1'b0;
      end
      if (drain_possible) mask[2] = 1'b0;
    end else if (addr == ADDR_COMMAND) begin
      expected = '0;
    end else if (addr >= ADDR_STAGE0 && addr < ADDR_STAGE0 + 4) begin
      expected = stage_model[2'(addr - ADDR_STAGE0)];
    end else if (addr >= ADDR_READBACK0 && addr < ADDR_READBACK0 + 4) begin
      word = int'(addr) - int'(ADDR_READBACK0);
      if (readback_unknown) return;
      for (int i = readback_candidates.size() - 1; i >= 0; i--) begin
        if (readback_candidates[i][word*32 +: 32] != value) begin
          if (readback_candidates.size() == 1) begin
            fail($sformatf("READBACK%0d reads %08h, expected %08h", word, value, readback_candidates[i][word*32 +: 32]));
          end
          readback_candidates.delete(i);
        end
      end
      return;
    end else if (addr >= ADDR_COUNTER0 && int'(addr) < int'(ADDR_COUNTER0) + NUM_COUNTERS) begin
      check_counter(int'(addr) - int'(ADDR_COUNTER0), value, reset_seen);
      return;
    end else if (addr >= ADDR_LOG_INFO && addr <= ADDR_LOG_DATA) begin
      if (!quiet) return;
      case (addr)
        ADDR_LOG_INFO: expected = {14'b0, log_modem, log_op, log_reason, log_overrun, log_valid};
        ADDR_LOG_KEY_LO: expected = log_key[31:0];
        ADDR_LOG_KEY_HI: expected = log_key[63:32];
        default: expected = {14'b0, log_data};
      endcase
    end
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", addr, value, expected, mask));
    end
  endfunction

  function automatic void register_write_effect(input logic [15:0] addr, input logic [31:0] value, input bit reset_seen);
    int counter;
    if (addr == ADDR_STATUS) begin
      command_error = 1'b0;
    end else if (addr >= ADDR_STAGE0 && addr < ADDR_STAGE0 + 4) begin
      stage_model[2'(addr - ADDR_STAGE0)] = value;
    end else if (addr >= ADDR_COUNTER0 && int'(addr) < int'(ADDR_COUNTER0) + NUM_COUNTERS) begin
      counter = int'(addr) - int'(ADDR_COUNTER0);
      clear_started[counter] = events_started[counter];
      clear_done[counter] = reset_seen ? 0 : ctl_start_done[counter];
    end else if (addr == ADDR_LOG_INFO) begin
      log_valid = 1'b0;
      log_overrun = 1'b0;
    end
  endfunction

  task automatic ctl_serve(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input bit immediate,
                           output logic [31:0] rdata, output bit done);
    int  waited;
    bit  reset_seen;
    bit  early;
    if (!immediate) begin
      @(negedge mgmt_clk);
      while (ctl_ack || !mgmt_rst_n) @(negedge mgmt_clk);
    end
    ctl_abandoned = 1'b0;
    ctl_write = write;
    ctl_addr = addr;
    ctl_wdata = wdata;
    ctl_req = 1'b1;
    ctl_phase = 1;
    transfer_start();
    done = 1'b0;
    rdata = '0;
    waited = 0;
    while (!done && !ctl_abandoned) begin
      @(negedge mgmt_clk);
      if (ctl_abandoned) break;
      if (ctl_ack) begin
        done = 1'b1;
        rdata = ctl_rdata;
      end else begin
        waited++;
        if (waited > CTL_TIMEOUT) begin
          fail($sformatf("no ctl_ack for %s of %04h", write ? "write" : "read", addr));
          break;
        end
      end
    end
    ctl_last_cycles = waited + 1;
    if (trace) $display("%0.1f ctl %s %04h %08h -> %0s %08h after %0d cycles", $realtime, write ? "write" : "read", addr, wdata,
                        done ? "ack" : "abandoned", rdata, ctl_last_cycles);
    if (done) begin
      ctl_req = 1'b0;
      ctl_phase = 2;
      ctl_last_ack_time = $realtime;
      transfers_done++;
      reset_seen = (core_reset_count != ctl_start_resets);
      early = reset_seen && (!core_clear_done || !core_rst_n);
      if (ctl_command_open) begin
        if (ctl_command_seq != 0) close_write(ctl_command_seq);
        if (early) begin
          held_command = 1'b0;
          readback_unknown = 1'b1;
          note("command acknowledged before the core reset took effect");
        end else if (read_active) begin
          finish_read();
        end
        ctl_command_open = 1'b0;
      end else if (write) begin
        if (!early) register_write_effect(addr, wdata, reset_seen);
      end else if (early) begin
        note("read acknowledged before the core reset took effect, not checked");
      end else if (!suppress_read_check) begin
        check_register_read(addr, rdata, reset_seen);
      end
      waited = 0;
      while (ctl_ack && !ctl_abandoned) begin
        @(negedge mgmt_clk);
        waited++;
        if (waited > CTL_TIMEOUT) begin
          fail("ctl_ack did not fall after ctl_req fell");
          break;
        end
      end
    end else begin
      ctl_req = 1'b0;
      if (ctl_command_open) begin
        // it may still complete inside the engine, so its write stays open until the test reads it back
        ctl_abandoned_seq = ctl_command_seq;
        held_command = 1'b0;
        ctl_command_open = 1'b0;
      end
    end
    ctl_write = 1'($urandom_range(1));
    ctl_addr = 16'($urandom);
    ctl_wdata = $urandom;
    ctl_phase = 0;
  endtask

  // every transfer goes through one server process, which keeps verilator's elaboration time linear
  bit          ctl_request_pending;
  bit          ctl_request_write;
  logic [15:0] ctl_request_addr;
  logic [31:0] ctl_request_wdata;
  bit          ctl_request_immediate;
  logic [31:0] ctl_result_data;
  bit          ctl_result_done;

  initial begin
    logic [31:0] rdata;
    bit          done;
    @(negedge mgmt_clk);
    forever begin
      wait (ctl_request_pending);
      ctl_serve(ctl_request_write, ctl_request_addr, ctl_request_wdata, ctl_request_immediate, rdata, done);
      ctl_result_data = rdata;
      ctl_result_done = done;
      ctl_request_pending = 1'b0;
    end
  end

  task automatic ctl_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input bit immediate,
                              output logic [31:0] rdata, output bit done);
    while (ctl_request_pending) @(negedge mgmt_clk);
    ctl_request_write = write;
    ctl_request_addr = addr;
    ctl_request_wdata = wdata;
    ctl_request_immediate = immediate;
    ctl_request_pending = 1'b1;
    if (trace) $display("%0.1f ctl request %04h posted", $realtime, addr);
    wait (!ctl_request_pending);
    rdata = ctl_result_data;
    done = ctl_result_done;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit          done;
    ctl_transfer(1'b1, addr, value, 1'b0, rdata, done);
    if (!done) fail($sformatf("write of %04h not completed", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    bit done;
    ctl_transfer(1'b0, addr, 32'h0, 1'b0, value, done);
    if (!done) fail($sformatf("read of %04h not completed", addr));
  endtask

  task automatic reg_check(input logic [15:0] addr);
    logic [31:0] value;
    reg_read(addr, value);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(addr, value);
    if (value != expected) fail($sformatf("register %04h reads %08h, directed check expects %08h", addr, value, expected));
  endtask

  task automatic stage_write(input int index, input logic [31:0] value);
    if (stage_model[index] != value) reg_write(ADDR_STAGE0 + 16'(index), value);
  endtask

  task automatic stage_load(input logic [127:0] value);
    for (int i = 0; i < 4; i++) stage_write(i, value[i*32 +: 32]);
  endtask

  task automatic command(input logic [3:0] op, input logic [27:0] operand);
    reg_write(ADDR_COMMAND, {op, operand});
  endtask

  task automatic flow_write(input int flow, input logic [31:0] data);
    stage_write(0, data);
    command(OP_FLOW_WRITE, 28'(flow));
  endtask

  task automatic flow_write_raw(input int flow, input logic [38:0] word);
    stage_write(0, word[31:0]);
    stage_write(1, {25'b0, word[38:32]});
    command(OP_FLOW_WRITE_RAW, 28'(flow));
  endtask

  task automatic host_write(input int bucket, input int half, input logic [119:0] data);
    stage_load({8'b0, data});
    command(OP_HOST_WRITE, 28'({half[0], 11'(bucket)}));
  endtask

  task automatic host_write_raw(input int bucket, input int half, input logic [127:0] entry);
    stage_load(entry);
    command(OP_HOST_WRITE_RAW, 28'({half[0], 11'(bucket)}));
  endtask

  task automatic range_write(input int group, input int word, input logic [127:0] value);
    stage_load(value);
    command(OP_RANGE_WRITE, 28'({4'(word), 6'(group)}));
  endtask

  task automatic commit(input int group, input int length);
    command(OP_COMMIT, 28'({5'(length), 10'b0, 6'(group)}));
  endtask

  task automatic readback_check(input int words);
    for (int i = 0; i < words; i++) reg_check(ADDR_READBACK0 + 16'(i));
  endtask

  task automatic flow_read(input int flow, input int words);
    command(OP_FLOW_READ, 28'(flow));
    readback_check(words);
  endtask

  task automatic host_read(input int bucket, input int half);
    command(OP_HOST_READ, 28'({half[0], 11'(bucket)}));
    readback_check(4);
  endtask

  task automatic range_read(input int group, input int word, input int select);
    command(OP_RANGE_READ, 28'({select[0], 4'(word), 6'(group)}));
    readback_check(4);
  endtask

  task automatic group_read(input int group);
    command(OP_GROUP_READ, 28'(group));
    readback_check(1);
  endtask

  task automatic counters_check();
    for (int i = 0; i < NUM_COUNTERS; i++) reg_check(ADDR_COUNTER0 + 16'(i));
  endtask

  task automatic log_check();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_LOG_INFO);
    reg_check(ADDR_LOG_KEY_LO);
    reg_check(ADDR_LOG_KEY_HI);
    reg_check(ADDR_LOG_DATA);
  endtask

  // resets

  task automatic core_reset_now(input int cycles);
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    #(cycles * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic mgmt_reset_now(input int cycles);
    mgmt_reset_assert();
    #(cycles * MGMT_PERIOD);
    mgmt_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    #(period_ns / 4.0);
    core_reset_now(cycles);
  endtask

  function automatic void mgmt_reset_assert();
    mgmt_rst_n = 1'b0;
    if (ctl_phase != 0) begin
      ctl_req = 1'b0;
      ctl_abandoned = 1'b1;
    end
  endfunction

  task automatic mgmt_reset_pulse(input int cycles);
    @(negedge mgmt_clk);
    #(MGMT_PERIOD / 4.0);
    mgmt_reset_now(cycles);
  endtask

  task automatic both_reset_pulse();
    @(negedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    mgmt_reset_assert();
    fork
      begin
        repeat (8) @(negedge core_clk);
        #(period_ns / 4.0);
        core_rst_n = 1'b1;
      end
      begin
        #(4 * MGMT_PERIOD);
        mgmt_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    while (!(core_clear_done && core_rst_n)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 4 * CLEAR_LIMIT) begin
        fail("table clear did not end");
        break;
      end
    end
  endtask

  // stimulus helpers

  function automatic void send_desc(input int flow, input logic [63:0] key);
    desc_item_t item;
    item.desc = {13'(flow), 20'(next_tag), key};
    item.has_expected = 1'b0;
    item.expected = '0;
    item.directed = 1'b0;
    item.directed_result = '0;
    next_tag++;
    desc_queue.push_back(item);
  endfunction

  // a directed case: the bench model must agree with the hand expectation as well as the design
  function automatic void expect_desc(input int flow, input logic [63:0] key, input logic [2:0] code,
                                      input logic corrected, input logic uncorrectable);
    desc_item_t item;
    item.desc = {13'(flow), 20'(next_tag), key};
    item.has_expected = 1'b0;
    item.expected = '0;
    item.directed = 1'b1;
    item.directed_result = {uncorrectable, corrected, code};
    next_tag++;
    desc_queue.push_back(item);
  endfunction

  function automatic void send_lease(input logic [1:0] op, input logic [63:0] key, input logic [11:0] modem,
                                     input logic [17:0] data);
    lease_queue.push_back(lease_event(op, key, modem, data));
  endfunction

  task automatic wait_verdicts();
    int waited;
    waited = 0;
    while (desc_queue.size() != 0 || desc_valid || pending.size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%0d verdicts missing", pending.size()));
        foreach (pending[tag]) begin
          fail($sformatf("no verdict for tag %05h flow %0d key %016h", tag, pending[tag].desc[96:84], pending[tag].desc[63:0]));
        end
        pending.delete();
        break;
      end
    end
  endtask

  task automatic wait_leases();
    int waited;
    waited = 0;
    while (lease_queue.size() != 0 || lease_valid || lease_open) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("lease events not taken");
        break;
      end
    end
  endtask

  task automatic wait_quiet();
    wait_leases();
    wait_verdicts();
    repeat (4) @(negedge core_clk);
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  bit used_bucket [BUCKETS];

  function automatic logic [63:0] random_key(input bit v6);
    /* verilator no_inline_task */
    logic [63:0] key;
    key = {$urandom, $urandom};
    if (!v6) key[63:32] = '0;
    else if (key[63:32] == 0) key[63] = 1'b1;
    return key;
  endfunction

  // a key of the given family in a bucket not used before
  function automatic logic [63:0] fresh_key(input bit v6);
    logic [63:0] key;
    do begin
      key = random_key(v6);
    end while (used_bucket[key_bucket(key)]);
    used_bucket[key_bucket(key)] = 1'b1;
    return key;
  endfunction

  // a key in the given bucket; the last 16 key bits fix the crc for any prefix
  function automatic logic [63:0] key_for_bucket(input logic [47:0] prefix, input int bucket);
    /* verilator no_inline_task */
    logic [15:0] state;
    logic [15:0] crc;
    logic [15:0] low;
    state = crc_prefix({prefix, 16'b0}, 48);
    low = 16'($urandom);
    for (int i = 0; i < 65536; i++) begin
      crc = state;
      for (int b = 15; b >= 0; b--) crc = crc_step(crc, low[b]);
      if (crc[10:0] == 11'(bucket)) return {prefix, low};
      low++;
    end
    return '0;
  endfunction

  function automatic logic [47:0] random_prefix(input bit v6);
    /* verilator no_inline_task */
    logic [47:0] prefix;
    prefix = {16'($urandom), $urandom};
    if (!v6) prefix[47:16] = '0;
    else if (prefix[47:16] == 0) prefix[47] = 1'b1;
    return prefix;
  endfunction

  function automatic logic [127:0] range_word(input logic [63:0] low, input logic [63:0] high);
    /* verilator no_inline_task */
    return {high, low};
  endfunction

  // bring-up

  task automatic bring_up(input int core_cycles, input int mgmt_cycles);
    fork
      begin
        repeat (core_cycles) @(negedge core_clk);
        #(period_ns / 4.0);
        core_rst_n = 1'b1;
      end
      begin
        repeat (mgmt_cycles) @(negedge mgmt_clk);
        #(MGMT_PERIOD / 4.0);
        mgmt_rst_n = 1'b1;
      end
    join
    wait_clear();
    reg_check(ADDR_STATUS);
  endtask

  task automatic summary(input string detail);
    $display("SUMMARY test %s: %0d descriptors, %0d verdicts (%0d open to two table versions, %0d of them with the later one), %0d discarded at reset, %0d lease events, %0d register transfers, %0d core cycles, clear of %0d cycles, %0d notes%s%s",
             test_name, descriptors_sent, verdicts_seen, verdicts_ambiguous, verdicts_late, descriptors_discarded, leases_sent, transfers_done, core_cycle, clear_length, note_count,
             detail == "" ? "" : ", ", detail);
  endtask

  // workload

  localparam int WORKLOAD_FLOWS = 8;
  localparam int WORKLOAD_WINDOW = 4000;

  function automatic logic [63:0] workload_base(input int group);
    return {32'h2001_0DB8 + 32'(group), 32'h0010_0000};
  endfunction

  task automatic test_workload();
    int          flows [WORKLOAD_FLOWS];
    logic [63:0] host_keys [$];
    logic [63:0] background_keys [16];
    bit          background_present [16];
    logic [63:0] base;
    logic [63:0] low;
    int unsigned window_start_count;
    int unsigned window_count;
    real         window_start_time;
    int          figure;
    watchdog_ns = 60000.0;
    bring_up(20, 5);

    // hosts, eight for each flow, one to a bucket
    for (int f = 0; f < WORKLOAD_FLOWS; f++) begin
      flows[f] = 'h0100 + f * 'h0105;
      for (int k = 0; k < 8; k++) begin
        host_keys.push_back(fresh_key(k[0]));
        send_lease(LEASE_ADD, host_keys[$], 12'h010 + 12'(f), 18'($urandom));
      end
    end
    for (int i = 0; i < 16; i++) begin
      background_keys[i] = fresh_key(i[0]);
      background_present[i] = 1'b0;
    end

    // two full range lists
    for (int group = 1; group <= 2; group++) begin
      base = workload_base(group);
      for (int w = 0; w < LIST_WORDS; w++) begin
        low = base + 64'(w) * 64'h10000;
        range_write(group, w, range_word(low, low + 64'h7FFF));
      end
      commit(group, LIST_WORDS);
    end
    for (int f = 0; f < WORKLOAD_FLOWS; f++) begin
      flow_write(flows[f], flow_data(1'b1, 12'h010 + 12'(f), 6'(1 + f % 2), 1'b1, 1'b1, 1'b1, 1'b1));
    end
    wait_leases();

    // a quarter of the keys miss the host table and take five probes (word 15 or above it)
    traffic_on = 1'b1;
    fork
      begin
        int flow;
        int slot;
        while (traffic_on) begin
          @(negedge core_clk);
          while (desc_queue.size() < 4) begin
            flow = $urandom_range(WORKLOAD_FLOWS - 1);
            if ($urandom_range(3) == 0) begin
              send_desc(flows[flow], workload_base(1 + flow % 2) + 64'hF0000 + 64'($urandom_range(16'hFFFF)));
            end else begin
              send_desc(flows[flow], host_keys[flow * 8 + $urandom_range(7)]);
            end
          end
          if (lease_queue.size() == 0 && !lease_valid && core_cycle % 32 == 0) begin
            slot = $urandom_range(15);
            send_lease(background_present[slot] ? LEASE_DELETE : LEASE_ADD, background_keys[slot], 12'hABC, 18'($urandom));
            background_present[slot] = !background_present[slot];
          end
        end
      end
    join_none

    // steady window
    wait (verdicts_seen > 0);
    idle_cycles(300);
    window_start_count = verdicts_seen;
    window_start_time = $realtime;
    idle_cycles(WORKLOAD_WINDOW);
    window_count = verdicts_seen - window_start_count;
    $display("FIGURE window_start_ns %0d", int'(window_start_time));
    $display("FIGURE window_end_ns %0d", int'($realtime));
    traffic_on = 1'b0;
    wait_quiet();
    counters_check();
    reg_check(ADDR_STATUS);
    figure = int'(window_count * 1000 / WORKLOAD_WINDOW);
    $display("FIGURE verdicts_per_kcycle %0d", figure);
    if (figure < 500) fail($sformatf("%0d verdicts per 1,000 cycles, the interface promises at least 500", figure));
    summary($sformatf("%0d verdicts in a window of %0d cycles", window_count, WORKLOAD_WINDOW));
  endtask

  // random

  int          random_flows [$];
  logic [63:0] random_pool [$];
  logic [11:0] random_modems [6];
  logic [63:0] random_low [$];
  logic [63:0] random_high [$];
  bit          random_generating;
  bit          random_traffic_done;

  task automatic random_setup(input int flow_count, input int host_count);
    int          groups [3];
    int          lengths [3];
    int          all_groups [4];
    logic [63:0] base;
    logic [63:0] low;
    logic [63:0] high;
    logic [31:0] data;
    int          flow;
    bit          v6;
    groups = '{3, 4, 6};
    lengths = '{5, 1, 8};
    all_groups = '{3, 4, 5, 6};
    for (int i = 0; i < 6; i++) random_modems[i] = 12'h101 + 12'(i);

    // range lists, group 5 left empty
    for (int g = 0; g < 3; g++) begin
      if (groups[g] == 4) base = {32'h0, 32'h0A00_0000};
      else base = {$urandom | 32'h1, 32'h0100_0000};
      for (int w = 0; w < lengths[g]; w++) begin
        low = base + 64'(w) * 64'h1000 + 64'($urandom_range(16'h7FF));
        high = low + 64'($urandom_range(16'h7FF));
        range_write(groups[g], w, range_word(low, high));
        random_low.push_back(low);
        random_high.push_back(high);
      end
      commit(groups[g], lengths[g]);
    end

    // flows with random flags, spare bits included
    for (int i = 0; i < flow_count; i++) begin
      do begin
        flow = $urandom_range(FLOWS - 1);
      end while (flow inside {random_flows});
      data = flow_data($urandom_range(99) < 85, random_modems[$urandom_range(5)], 6'(all_groups[$urandom_range(3)]),
                       $urandom_range(99) < 80, $urandom_range(99) < 70, $urandom_range(99) < 70, $urandom_range(99) < 50);
      data[31:23] = 9'($urandom);
      flow_write(flow, data);
      random_flows.push_back(flow);
    end

    // hosts, some of them inside the ranges
    for (int i = 0; i < host_count; i++) begin
      v6 = $urandom_range(99) < 60;
      random_pool.push_back(random_key(v6));
      send_lease(LEASE_ADD, random_pool[$], random_modems[$urandom_range(5)], 18'($urandom));
    end
    for (int i = 0; i < 8; i++) begin
      int r;
      r = $urandom_range(random_low.size() - 1);
      random_pool.push_back(random_low[r] + 64'($urandom_range(int'(random_high[r] - random_low[r]))));
      send_lease(LEASE_ADD, random_pool[$], random_modems[$urandom_range(5)], 18'($urandom));
    end
    wait_leases();
  endtask

  function automatic logic [63:0] random_range_key();
    int r;
    r = $urandom_range(random_low.size() - 1);
    return random_low[r] - 64'h80 + 64'($urandom_range(int'(random_high[r] - random_low[r]) + 'h100));
  endfunction

  function automatic logic [63:0] random_desc_key();
    int r;
    r = $urandom_range(99);
    if (r < 45) return random_pool[$urandom_range(random_pool.size() - 1)];
    if (r < 75) return random_range_key();
    return random_key(1'($urandom_range(1)));
  endfunction

  function automatic int random_desc_flow();
    if ($urandom_range(99) < 85) return random_flows[$urandom_range(random_flows.size() - 1)];
    return $urandom_range(FLOWS - 1);
  endfunction

  function automatic logic [95:0] random_lease_event();
    int          r;
    logic [63:0] key;
    logic [11:0] modem;
    r = $urandom_range(99);
    key = random_pool[$urandom_range(random_pool.size() - 1)];
    modem = random_modems[$urandom_range(5)];
    if (r < 45) return lease_event(LEASE_ADD, key, modem, 18'($urandom));
    if (r < 55) return lease_event(LEASE_ADD, random_key(1'($urandom_range(1))), modem, 18'($urandom));
    if (r < 88) return lease_event(LEASE_DELETE, key, modem, 18'($urandom));
    if (r < 94) return lease_event($urandom_range(1) != 0 ? 2'b11 : 2'b00, key, modem, 18'($urandom));
    return lease_event(LEASE_ADD, key_for_bucket(random_prefix(1'($urandom_range(1))), int'(key_bucket(key))), modem, 18'($urandom));
  endfunction

  task automatic random_churn();
    while (random_generating) begin
      @(negedge core_clk);
      if (lease_queue.size() < 2) lease_queue.push_back(random_lease_event());
    end
  endtask

  task automatic random_traffic(input int count);
    for (int n = 0; n < count; n++) begin
      while (desc_queue.size() >= 8) @(negedge core_clk);
      send_desc(random_desc_flow(), random_desc_key());
    end
  endtask

  task automatic test_random();
    watchdog_ns = 80000.0;
    bring_up(20, 5);
    random_setup(24, 40);
    verdict_mode = 1;
    verdict_ready_percent = 85;
    desc_idle_percent = 30;
    lease_idle_percent = 20;
    random_generating = 1'b1;
    fork
      random_churn();
    join_none
    random_traffic(1500);
    wait_verdicts();
    random_generating = 1'b0;
    wait_quiet();
    counters_check();
    log_check();
    summary("");
  endtask

  // commit

  localparam int COMMIT_GROUP = 7;
  localparam int COMMIT_STORM = 24;

  // odd and even phases cover alternate slots of 256 keys, and every other pair of phases the other half of each slot
  function automatic logic [127:0] commit_word(input int phase, input int word);
    logic [63:0] low;
    int          offset;
    offset = (2 * word + phase % 2) * 256 + (phase / 2 % 2) * 128;
    low = 64'hC0A8_0000 + 64'(offset);
    return range_word(low, low + 64'h7F);
  endfunction

  // the write that follows each commit lands on a word that searches of the old list read late
  function automatic int commit_late_word(input int phase);
    case (phase % 3)
      0: return 15;
      1: return 0;
      default: return 13;
    endcase
  endfunction

  // a commit waits for searches of the old epoch, which take tens of cycles, so STATUS[2] must clear within a few reads
  task automatic commit_drain_wait(inout bit drain_seen);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      suppress_read_check = 1'b1;
      reg_read(ADDR_STATUS, status);
      suppress_read_check = 1'b0;
      if (status[2]) drain_seen = 1'b1;
      polls++;
    end while (status[2] && polls < 20);
    if (status[2]) fail("STATUS[2] stayed set after a commit");
  endtask

  task automatic test_commit();
    int          phase_lengths [4];
    int          flows [2];
    bit          drain_seen;
    watchdog_ns = 200000.0;
    phase_lengths = '{16, 16, 11, 25};
    flows = '{'h300, 'h301};
    bring_up(20, 5);
    foreach (flows[i]) flow_write(flows[i], flow_data(1'b1, 12'h055, 6'(COMMIT_GROUP), 1'b1, 1'b1, 1'b1, 1'b1));

    traffic_on = 1'b1;
    traffic_burst = 1'b0;
    fork
      begin
        while (traffic_on) begin
          @(negedge core_clk);
          if ((traffic_burst && desc_queue.size() < 4) || (!traffic_burst && desc_queue.size() == 0 && core_cycle % 8 == 0)) begin
            send_desc(flows[$urandom_range(1)], 64'hC0A8_0000 + 64'($urandom_range(35 * 256 + 255)));
          end
        end
      end
    join_none

    drain_seen = 1'b0;
    range_write(COMMIT_GROUP, commit_late_word(0), commit_word(0, commit_late_word(0)));
    for (int phase = 0; phase < 4; phase++) begin
      for (int w = 0; w < LIST_WORDS; w++) begin
        if (w != commit_late_word(phase)) range_write(COMMIT_GROUP, w, commit_word(phase, w));
      end

      // the next word is staged first so that its write follows the commit at once and must wait for the drain
      stage_load(commit_word(phase + 1, commit_late_word(phase + 1)));
      traffic_burst = 1'b1;
      idle_cycles(100);
      commit(COMMIT_GROUP, phase_lengths[phase]);
      command(OP_RANGE_WRITE, 28'({4'(commit_late_word(phase + 1)), 6'(COMMIT_GROUP)}));
      commit_drain_wait(drain_seen);
      idle_cycles(100);
      traffic_burst = 1'b0;
      group_read(COMMIT_GROUP);
    end

    // back-to-back commits of the two full lists under search load, so that searches of both epochs overlap
    traffic_burst = 1'b1;
    idle_cycles(100);
    for (int n = 0; n < COMMIT_STORM; n++) begin
      commit(COMMIT_GROUP, LIST_WORDS - n % 6);
      commit_drain_wait(drain_seen);
    end
    traffic_burst = 1'b0;
    traffic_on = 1'b0;
    wait_quiet();
    idle_cycles(50);
    reg_check(ADDR_STATUS);
    group_read(COMMIT_GROUP);
    for (int w = 0; w < LIST_WORDS; w += 5) begin
      range_read(COMMIT_GROUP, w, 0);
      range_read(COMMIT_GROUP, w, 1);
    end

    // three commits on every group, after which list 0 is the shadow and keeps the middle length
    for (int group = 0; group < GROUPS; group++) begin
      commit(group, (3 * group) % 17);
      commit(group, 1 + group % 15);
      commit(group, LIST_WORDS + group % 16);
      group_read(group);
    end
    counters_check();
    summary(drain_seen ? "STATUS[2] seen set after a commit" : "STATUS[2] never seen set");
  endtask

  // ecc

  task automatic test_ecc();
    int           flow_a;
    int           flow_b;
    int           flow_u;
    int           flow_r;
    int           flow_s;
    logic [11:0]  modem_a;
    logic [11:0]  modem_b;
    logic [63:0]  key_a;
    logic [63:0]  keys [8];
    logic [38:0]  clean_flow;
    logic [127:0] clean_entry;
    logic [127:0] damaged;
    logic [127:0] other;
    int           bucket_a;
    int           bucket_x;
    int           bucket_y;
    int           positions [$];
    watchdog_ns = 60000.0;
    bring_up(20, 5);
    flow_a = 'h0404;
    flow_b = 'h0405;
    flow_u = 'h0406;
    flow_r = 'h0407;
    flow_s = 'h0500;
    modem_a = 12'h0A1;
    modem_b = 12'h0B2;
    flow_write(flow_a, flow_data(1'b1, modem_a, 6'd9, 1'b1, 1'b1, 1'b1, 1'b0));
    flow_write(flow_b, flow_data(1'b1, modem_b, 6'd9, 1'b1, 1'b1, 1'b1, 1'b0));
    flow_write(flow_u, flow_data(1'b1, modem_a, 6'd9, 1'b0, 1'b1, 1'b1, 1'b0));
    flow_write(flow_r, flow_data(1'b1, modem_a, 6'd9, 1'b1, 1'b1, 1'b1, 1'b1));
    key_a = fresh_key(1'b1);
    bucket_a = int'(key_bucket(key_a));
    send_lease(LEASE_ADD, key_a, modem_a, 18'h1);
    wait_leases();

    // single errors in the flow word
    clean_flow = flow_encode(flow_data(1'b1, modem_a, 6'd12, 1'b1, 1'b1, 1'b1, 1'b0));
    positions = '{0, 31, 32, 37, 38};
    positions.push_back($urandom_range(30, 1));
    positions.push_back($urandom_range(36, 33));
    foreach (positions[i]) begin
      flow_write_raw(flow_s, clean_flow ^ (39'b1 << positions[i]));
      flow_read(flow_s, 2);
      expect_desc(flow_s, key_a, PASS_HOST, 1'b1, 1'b0);
      wait_verdicts();
    end

    // double errors in the flow word, and a triple error whose syndrome lies beyond the code
    flow_write_raw(flow_s, clean_flow ^ 39'h3);
    expect_desc(flow_s, key_a, DROP_ECC, 1'b0, 1'b1);
    flow_write_raw(flow_s, clean_flow ^ (39'b1 << $urandom_range(31)) ^ (39'b1 << $urandom_range(37, 32)));
    expect_desc(flow_s, key_a, DROP_ECC, 1'b0, 1'b1);
    flow_write_raw(flow_s, clean_flow ^ (39'b1 << 38) ^ (39'b1 << 33));
    expect_desc(flow_s, key_a, DROP_ECC, 1'b0, 1'b1);
    flow_write_raw(flow_s, clean_flow ^ (39'b1 << 37) ^ (39'b1 << 36) ^ (39'b1 << 3));
    flow_read(flow_s, 4);
    expect_desc(flow_s, key_a, DROP_ECC, 1'b0, 1'b1);
    wait_verdicts();
    flow_write(flow_s, clean_flow[31:0]);
    expect_desc(flow_s, key_a, PASS_HOST, 1'b0, 1'b0);

    // single errors in the matching host entry and in the empty one
    clean_entry = host_mem[bucket_a][127:0];
    positions = '{0, 64, 119, 120, 127};
    positions.push_back($urandom_range(118, 1));
    positions.push_back($urandom_range(126, 121));
    foreach (positions[i]) begin
      host_write_raw(bucket_a, 0, clean_entry ^ (128'b1 << positions[i]));
      host_read(bucket_a, 0);
      expect_desc(flow_a, key_a, PASS_HOST, 1'b1, 1'b0);
      wait_verdicts();
    end
    host_write_raw(bucket_a, 0, clean_entry);
    host_write_raw(bucket_a, 1, 128'b1 << $urandom_range(127));
    expect_desc(flow_a, key_a, PASS_HOST, 1'b1, 1'b0);
    expect_desc(flow_b, key_a, DROP_NO_MATCH, 1'b1, 1'b0);
    wait_verdicts();
    host_write_raw(bucket_a, 1, '0);

    // double error in a host entry, with and without a clean match beside it
    do begin
      bucket_x = $urandom_range(BUCKETS - 1);
    end while (used_bucket[bucket_x]);
    used_bucket[bucket_x] = 1'b1;
    for (int i = 0; i < 4; i++) keys[i] = key_for_bucket(random_prefix(i != 1), bucket_x);
    host_write(bucket_x, 0, host_data(keys[0], modem_a, 18'h5));
    damaged = host_mem[bucket_x][127:0] ^ (128'b1 << $urandom_range(60, 1)) ^ (128'b1 << $urandom_range(119, 61));
    host_write_raw(bucket_x, 0, damaged);
    expect_desc(flow_a, keys[0], DROP_ECC, 1'b0, 1'b1);
    expect_desc(flow_u, keys[0], PASS_UNVERIFIED, 1'b0, 1'b0);
    expect_desc(flow_r, keys[0], DROP_ECC, 1'b0, 1'b1);
    wait_verdicts();

    // an add into the damaged bucket is refused and logged
    send_lease(LEASE_ADD, keys[1], modem_a, 18'h7);
    wait_leases();
    log_check();

    // control writes are not refused, and the damaged entry is written back as read
    host_write(bucket_x, 1, host_data(keys[1], modem_a, 18'h8));
    host_read(bucket_x, 0);
    if (host_mem[bucket_x][127:0] != damaged) fail("bench model lost the damaged entry");
    expect_desc(flow_a, keys[1], PASS_HOST, 1'b0, 1'b1);
    expect_desc(flow_a, keys[0], DROP_ECC, 1'b0, 1'b1);
    wait_verdicts();

    // an add that names the healthy entry's key replaces it with the new modem
    send_lease(LEASE_ADD, keys[1], modem_b, 18'h9);
    wait_leases();
    host_read(bucket_x, 0);
    host_read(bucket_x, 1);
    expect_desc(flow_b, keys[1], PASS_HOST, 1'b0, 1'b1);
    expect_desc(flow_a, keys[1], DROP_ECC, 1'b0, 1'b1);
    wait_verdicts();

    // a delete that matches the healthy entry is performed
    send_lease(LEASE_DELETE, keys[1], modem_b, 18'h0);
    wait_leases();
    host_read(bucket_x, 0);
    host_read(bucket_x, 1);
    if (host_mem[bucket_x] != {128'b0, damaged}) fail("bench model did not keep the damaged entry on delete");

    // with no healthy match both operations are refused
    send_lease(LEASE_ADD, keys[1], modem_a, 18'h1);
    send_lease(LEASE_DELETE, keys[1], modem_a, 18'h2);
    send_lease(LEASE_DELETE, keys[0], modem_a, 18'h3);
    wait_leases();
    host_read(bucket_x, 0);
    log_check();
    counters_check();

    // repair by a control write
    host_write(bucket_x, 0, host_data(keys[0], modem_a, 18'h5));
    expect_desc(flow_a, keys[0], PASS_HOST, 1'b0, 1'b0);
    wait_verdicts();

    // a new modem replaces a stored key, and a delete with the wrong modem misses
    keys[4] = fresh_key(1'b0);
    send_lease(LEASE_ADD, keys[4], modem_a, 18'h11);
    wait_leases();
    expect_desc(flow_a, keys[4], PASS_HOST, 1'b0, 1'b0);
    wait_verdicts();
    send_lease(LEASE_ADD, keys[4], modem_b, 18'h12);
    wait_leases();
    expect_desc(flow_a, keys[4], DROP_NO_MATCH, 1'b0, 1'b0);
    expect_desc(flow_b, keys[4], PASS_HOST, 1'b0, 1'b0);
    wait_verdicts();
    send_lease(LEASE_DELETE, keys[4], modem_a, 18'h0);
    wait_leases();
    expect_desc(flow_b, keys[4], PASS_HOST, 1'b0, 1'b0);
    wait_verdicts();

    // the written entry is encoded afresh, the other keeps its single error
    do begin
      bucket_y = $urandom_range(BUCKETS - 1);
    end while (used_bucket[bucket_y]);
    used_bucket[bucket_y] = 1'b1;
    keys[5] = key_for_bucket(random_prefix(1'b1), bucket_y);
    keys[6] = key_for_bucket(random_prefix(1'b0), bucket_y);
    send_lease(LEASE_ADD, keys[5], modem_a, 18'h21);
    send_lease(LEASE_ADD, keys[6], modem_a, 18'h22);
    wait_leases();
    host_write_raw(bucket_y, 0, host_mem[bucket_y][127:0] ^ (128'b1 << $urandom_range(127)));
    other = host_mem[bucket_y][255:128] ^ (128'b1 << $urandom_range(127));
    host_write_raw(bucket_y, 1, other);
    expect_desc(flow_a, keys[5], PASS_HOST, 1'b1, 1'b0);
    wait_verdicts();
    send_lease(LEASE_ADD, keys[5], modem_a, 18'h23);
    wait_leases();
    if (host_mem[bucket_y] != {other, host_encode(host_data(keys[5], modem_a, 18'h23))}) fail("bench model rewrote the wrong entry");
    host_read(bucket_y, 0);
    host_read(bucket_y, 1);
    expect_desc(flow_a, keys[6], PASS_HOST, 1'b1, 1'b0);
    wait_verdicts();

    // counters, log and its clear
    counters_check();
    log_check();
    reg_write(ADDR_LOG_INFO, 32'h0);
    log_check();
    summary("");
  endtask

  // contention

  task automatic test_contention();
    int          flows [5];
    logic [63:0] keys [$];
    logic [11:0] modems [$];
    logic [63:0] churn_keys [8];
    bit          churn_present [8];
    int          bucket;
    watchdog_ns = 60000.0;
    bring_up(20, 5);

    // flow bank 0 and host bank 5 for everyone
    flows = '{'h0800, 'h0804, 'h0808, 'h080C, 'h0810};
    for (int f = 0; f < 5; f++) flow_write(flows[f], flow_data(1'b1, f == 4 ? 12'h0C4 : 12'h0C3, 6'd2, 1'b1, 1'b1, 1'b1, 1'b0));
    for (int i = 0; i < 32; i++) begin
      do begin
        bucket = $urandom_range(255) * 8 + 5;
      end while (used_bucket[bucket]);
      used_bucket[bucket] = 1'b1;
      if (i < 24) begin
        keys.push_back(key_for_bucket(random_prefix(i[0]), bucket));
        modems.push_back(i < 16 ? 12'h0C3 : 12'h0C4);
        send_lease(LEASE_ADD, keys[$], modems[$], 18'($urandom));
      end else begin
        churn_keys[i - 24] = key_for_bucket(random_prefix(i[0]), bucket);
        churn_present[i - 24] = 1'b0;
      end
    end
    wait_leases();

    traffic_on = 1'b1;
    fork
      begin
        int index;
        while (traffic_on) begin
          @(negedge core_clk);
          while (desc_queue.size() < 4) begin
            index = $urandom_range(keys.size() - 1);
            send_desc(index < 16 ? flows[$urandom_range(3)] : flows[4], keys[index]);
          end
        end
      end
      begin
        int index;
        int r;
        while (traffic_on) begin
          @(negedge core_clk);
          if (lease_queue.size() == 0) begin
            r = $urandom_range(99);
            if (r < 45) begin
              index = $urandom_range(keys.size() - 1);
              send_lease(LEASE_ADD, keys[index], modems[index], 18'($urandom));
            end else if (r < 90) begin
              index = $urandom_range(7);
              send_lease(churn_present[index] ? LEASE_DELETE : LEASE_ADD, churn_keys[index], 12'hDDD, 18'($urandom));
              churn_present[index] = !churn_present[index];
            end else begin
              index = $urandom_range(keys.size() - 1);
              send_lease(LEASE_DELETE, keys[index], modems[index], 18'h0);
              send_lease(LEASE_ADD, keys[index], modems[index], 18'($urandom));
            end
          end
        end
      end
    join_none

    // control reads on the same banks
    for (int n = 0; n < 12; n++) begin
      if (n % 3 == 2) begin
        flow_read(flows[$urandom_range(4)], 2);
      end else if (n % 2 == 0) begin
        host_read(int'(key_bucket(keys[$urandom_range(keys.size() - 1)])), $urandom_range(1));
      end else begin
        host_read(int'(key_bucket(churn_keys[$urandom_range(7)])), $urandom_range(1));
      end
    end
    traffic_on = 1'b0;
    wait_quiet();
    counters_check();
    summary("");
  endtask

  // fill

  task automatic test_fill();
    int          flow;
    logic [11:0] modem;
    logic [63:0] range_low;
    logic [63:0] keys [5];
    logic [63:0] table_keys [$];
    int          bucket;
    int          buckets [$];
    watchdog_ns = 80000.0;
    bring_up(20, 5);
    flow = 'h0A00;
    modem = 12'h0F0;
    range_low = 64'h2400_0000_0000_0000;
    flow_write(flow, flow_data(1'b1, modem, 6'd10, 1'b1, 1'b1, 1'b1, 1'b1));
    range_write(10, 0, range_word(range_low, range_low + 64'hFFFFF));
    commit(10, 1);

    // four keys in one bucket, the last one inside the range
    bucket = $urandom_range(BUCKETS - 1);
    used_bucket[bucket] = 1'b1;
    keys[0] = key_for_bucket(random_prefix(1'b1), bucket);
    keys[1] = key_for_bucket(random_prefix(1'b0), bucket);
    keys[2] = key_for_bucket(random_prefix(1'b1), bucket);
    keys[3] = key_for_bucket(range_low[63:16] + 48'($urandom_range(15)), bucket);
    for (int i = 0; i < 4; i++) send_lease(LEASE_ADD, keys[i], modem, 18'(i + 1));
    wait_leases();
    if (!log_valid || log_key != keys[2] || log_reason != REASON_FULL || !log_overrun) fail("bench model log differs from the directed case");
    log_check();
    counters_check();
    expect_desc(flow, keys[0], PASS_HOST, 1'b0, 1'b0);
    expect_desc(flow, keys[1], PASS_HOST, 1'b0, 1'b0);
    expect_desc(flow, keys[2], DROP_NO_MATCH, 1'b0, 1'b0);
    expect_desc(flow, keys[3], PASS_RANGE, 1'b0, 1'b0);
    wait_verdicts();

    // a freed entry 0 takes the next add
    send_lease(LEASE_DELETE, keys[0], modem, 18'h0);
    send_lease(LEASE_ADD, keys[2], modem, 18'h33);
    send_lease(LEASE_ADD, keys[1], modem, 18'h34);
    wait_leases();
    host_read(bucket, 0);
    host_read(bucket, 1);
    expect_desc(flow, keys[2], PASS_HOST, 1'b0, 1'b0);
    expect_desc(flow, keys[0], DROP_NO_MATCH, 1'b0, 1'b0);
    wait_verdicts();

    // clear, then bad operation codes
    reg_write(ADDR_LOG_INFO, 32'hFFFF_FFFF);
    log_check();
    send_lease(2'b00, keys[0], modem, 18'h55);
    send_lease(2'b11, keys[1], modem, 18'h66);
    wait_leases();
    log_check();
    counters_check();
    reg_write(ADDR_LOG_INFO, 32'h0);

    // three keys in each of 96 buckets and 100 keys at random
    for (int i = 0; i < 96; i++) begin
      do begin
        bucket = $urandom_range(BUCKETS - 1);
      end while (used_bucket[bucket]);
      used_bucket[bucket] = 1'b1;
      buckets.push_back(bucket);
      for (int k = 0; k < 3; k++) table_keys.push_back(key_for_bucket(random_prefix(k != 1), bucket));
    end
    for (int i = 0; i < 100; i++) table_keys.push_back(random_key(i[0]));
    foreach (table_keys[i]) send_lease(LEASE_ADD, table_keys[i], modem, 18'(i));
    wait_leases();
    log_check();
    counters_check();
    foreach (table_keys[i]) begin
      while (desc_queue.size() > 8) @(negedge core_clk);
      send_desc(flow, table_keys[i]);
    end
    wait_verdicts();

    // refusal counter clear
    reg_write(ADDR_COUNTER0 + 16'(CNT_REFUSED), 32'h1234);
    reg_check(ADDR_COUNTER0 + 16'(CNT_REFUSED));
    send_lease(LEASE_ADD, key_for_bucket(random_prefix(1'b1), buckets[0]), modem, 18'h77);
    wait_leases();
    counters_check();
    log_check();
    summary($sformatf("%0d refused adds", events_started[CNT_REFUSED]));
  endtask

  // backpressure

  task automatic test_backpressure();
    int unsigned taken_before;
    watchdog_ns = 90000.0;
    bring_up(20, 5);
    random_setup(12, 24);
    verdict_mode = 2;
    verdict_ready_percent = 50;
    desc_idle_percent = 40;
    lease_idle_percent = 50;
    random_generating = 1'b1;
    random_traffic_done = 1'b0;
    fork
      random_churn();
      begin
        random_traffic(1600);
        random_traffic_done = 1'b1;
      end
    join_none

    // one stall long enough to fill the engine
    idle_cycles(2000);
    verdict_mode = 3;
    taken_before = descriptors_sent;
    idle_cycles(1500);
    note($sformatf("%0d descriptors taken during a stall of 1,500 cycles", descriptors_sent - taken_before));
    verdict_mode = 2;
    wait (random_traffic_done);
    wait_verdicts();
    random_generating = 1'b0;
    wait_quiet();
    counters_check();
    summary("");
  endtask

  // ctlorder

  task automatic test_ctlorder();
    logic [15:0]  unmapped [$];
    logic [3:0]   unknown_ops [$];
    logic [127:0] value;
    logic [63:0]  keys [3];
    logic [38:0]  word;
    int           flow;
    int           bucket;
    int           flow_pass;
    int           flow_drop;
    watchdog_ns = 70000.0;
    bring_up(20, 5);

    // every register after reset
    for (int a = 0; a < 10; a++) reg_check(16'(a));
    counters_check();
    log_check();

    // unmapped addresses, every address bit decoded
    unmapped = '{16'h000A, 16'h000F, 16'h0019, 16'h001F, 16'h0024, 16'h0030, 16'h00FF, 16'h0100, 16'h0402,
                 16'h1000, 16'h1001, 16'h1002, 16'h1010, 16'h4020, 16'h8001, 16'hFFFF};
    foreach (unmapped[i]) reg_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'h0);
    for (int a = 0; a < 10; a++) reg_check(16'(a));
    counters_check();

    // staging words, and writes to read-only registers
    for (int i = 0; i < 4; i++) reg_write(ADDR_STAGE0 + 16'(i), 32'h0101_0101 * (i + 1) ^ $urandom);
    for (int i = 0; i < 4; i++) reg_check(ADDR_STAGE0 + 16'(i));
    for (int i = 0; i < 4; i++) reg_write(ADDR_READBACK0 + 16'(i), $urandom);
    readback_check(4);
    for (int a = 0; a < 4; a++) reg_write(ADDR_LOG_KEY_LO + 16'(a % 3), $urandom);
    log_check();
    reg_check(ADDR_COMMAND);

    // unknown opcodes set STATUS[5], and a write of any value clears it
    unknown_ops = '{4'd0, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    foreach (unknown_ops[i]) begin
      command(unknown_ops[i], 28'($urandom));
      reg_check(ADDR_STATUS);
      reg_check(ADDR_READBACK0);
      reg_check(ADDR_COMMAND);
      if (i % 2 == 1) begin
        reg_write(ADDR_STATUS, i == 1 ? 32'h0 : 32'hFFFF_FFFF);
        reg_check(ADDR_STATUS);
      end
    end
    reg_write(ADDR_STATUS, 32'h20);
    reg_expect(ADDR_STATUS, 32'h1);

    // flow map reads return stored bits and zero the rest of READBACK
    bucket = $urandom_range(BUCKETS - 1);
    host_write_raw(bucket, 0, {$urandom, $urandom, $urandom, $urandom});
    host_read(bucket, 0);
    flow = $urandom_range(FLOWS - 1);
    stage_write(0, $urandom);
    command(OP_FLOW_WRITE, {15'h7FFF, 13'(flow)});
    flow_read(flow, 4);
    word = {7'($urandom), $urandom};
    flow_write_raw((flow + 1) % FLOWS, word);
    flow_read((flow + 1) % FLOWS, 4);
    flow_read(flow, 2);

    // host entry writes keep the other entry
    bucket = (bucket + 1) % BUCKETS;
    stage_load({8'hA5, 120'(host_data(random_key(1'b1), 12'h123, 18'h4567))});
    command(OP_HOST_WRITE, {16'hFFFF, 12'(bucket)} & ~28'h800);
    host_write(bucket, 1, host_data(random_key(1'b0), 12'h321, 18'h7654));
    host_read(bucket, 0);
    host_read(bucket, 1);
    host_write_raw(bucket, 0, {$urandom, $urandom, $urandom, $urandom});
    host_read(bucket, 0);
    host_read(bucket, 1);

    // range lists and the group table
    value = {$urandom, $urandom, $urandom, $urandom};
    range_write(20, 5, value);
    range_read(20, 5, 1);
    range_read(20, 5, 0);
    group_read(20);
    commit(20, 6);
    group_read(20);
    stage_load({$urandom, $urandom, $urandom, $urandom});
    command(OP_RANGE_WRITE, {18'h3FFFF, 4'd3, 6'd20});
    command(OP_RANGE_READ, {17'h1FFFF, 1'b0, 4'd3, 6'd20});
    readback_check(4);
    range_read(20, 3, 1);
    command(OP_COMMIT, {7'h7F, 5'd31, 10'h3FF, 6'd20});
    group_read(20);
    commit(20, 0);
    command(OP_GROUP_READ, {22'h3FFFFF, 6'd20});
    readback_check(4);
    command(OP_GROUP_READ, 28'd33);
    readback_check(4);

    // every counter from its own source
    flow_pass = 'h0F00;
    flow_drop = 'h0F01;
    flow_write(flow_pass, flow_data(1'b1, 12'h010, 6'd1, 1'b0, 1'b1, 1'b1, 1'b0));
    flow_write(flow_drop, flow_data(1'b1, 12'h010, 6'd1, 1'b1, 1'b1, 1'b1, 1'b0));
    flow_write_raw('h0F02, flow_encode(flow_data(1'b1, 12'h010, 6'd1, 1'b0, 1'b1, 1'b1, 1'b0)) ^ 39'h10);
    flow_write_raw('h0F03, flow_encode(flow_data(1'b1, 12'h010, 6'd1, 1'b0, 1'b1, 1'b1, 1'b0)) ^ 39'h30);
    bucket = $urandom_range(BUCKETS - 1);
    for (int i = 0; i < 3; i++) keys[i] = key_for_bucket(random_prefix(i[0]), bucket);
    for (int i = 0; i < 3; i++) send_lease(LEASE_ADD, keys[i], 12'h010, 18'(i));
    send_lease(LEASE_DELETE, keys[0], 12'h011, 18'h0);
    send_lease(LEASE_DELETE, keys[0], 12'h010, 18'h0);
    send_lease(2'b11, keys[1], 12'h010, 18'h0);
    for (int i = 0; i < 10; i++) begin
      send_desc(flow_pass, random_key(i[0]));
      send_desc(flow_drop, random_key(i[0]));
    end
    expect_desc('h0F02, random_key(1'b1), PASS_UNVERIFIED, 1'b1, 1'b0);
    expect_desc('h0F03, random_key(1'b1), DROP_ECC, 1'b0, 1'b1);
    wait_quiet();
    counters_check();
    log_check();
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      reg_write(ADDR_COUNTER0 + 16'(i), $urandom);
      counters_check();
    end

    // counter clears while verdicts are counted in every cycle
    traffic_on = 1'b1;
    fork
      begin
        while (traffic_on) begin
          @(negedge core_clk);
          while (desc_queue.size() < 4) send_desc(flow_pass, random_key(1'b1));
        end
      end
    join_none
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_COUNTER0 + 16'(CNT_PASS), $urandom);
      reg_check(ADDR_COUNTER0 + 16'(CNT_PASS));
      reg_check(ADDR_STATUS);
    end
    traffic_on = 1'b0;
    wait_quiet();
    counters_check();

    // log clear and read-only log registers
    reg_write(ADDR_LOG_INFO, $urandom);
    log_check();
    reg_write(ADDR_LOG_KEY_HI, $urandom);
    reg_write(ADDR_LOG_DATA, $urandom);
    log_check();
    summary("");
  endtask

  // resets

  int          reset_flows [2];
  logic [63:0] reset_keys [$];
  logic [63:0] reset_range_low;
  logic [11:0] reset_modem;
  bit          reset_generating;

  task automatic reset_setup();
    reset_flows = '{'h0123, 'h0222};
    reset_modem = 12'h0E1;
    reset_range_low = 64'h2600_0000_0000_0000;
    reset_keys.delete();
    for (int i = 0; i < BUCKETS; i++) used_bucket[i] = 1'b0;
    foreach (reset_flows[i]) flow_write(reset_flows[i], flow_data(1'b1, reset_modem, 6'd11, 1'b1, 1'b1, 1'b1, 1'b1));
    for (int w = 0; w < 4; w++) begin
      range_write(11, w, range_word(reset_range_low + 64'(w) * 64'h100, reset_range_low + 64'(w) * 64'h100 + 64'h7F));
    end
    commit(11, 4);
    for (int i = 0; i < 12; i++) begin
      reset_keys.push_back(fresh_key(i[0]));
      send_lease(LEASE_ADD, reset_keys[$], reset_modem, 18'(i));
    end
    wait_leases();
  endtask

  task automatic reset_traffic();
    int index;
    while (reset_generating) begin
      @(negedge core_clk);
      while (desc_queue.size() < 4) begin
        if ($urandom_range(9) < 7) send_desc(reset_flows[$urandom_range(1)], reset_keys[$urandom_range(reset_keys.size() - 1)]);
        else send_desc(reset_flows[$urandom_range(1)], reset_range_low + 64'($urandom_range(16'h3FF)));
      end
      if (lease_queue.size() == 0 && core_cycle % 16 == 0) begin
        index = $urandom_range(reset_keys.size() - 1);
        send_lease(LEASE_ADD, reset_keys[index], reset_modem, 18'($urandom));
      end
    end
  endtask

  task automatic test_reset_core();
    logic [63:0] late_key;
    logic [31:0] value;
    bit          done;
    watchdog_ns = 80000.0;
    bring_up(20, 5);
    reset_setup();

    // reset in mid-traffic, with a descriptor and a lease event waiting through it
    reset_generating = 1'b1;
    fork
      reset_traffic();
    join_none
    idle_cycles(400);
    reset_generating = 1'b0;
    core_reset_pulse(8);
    send_desc(reset_flows[0], reset_keys[0]);
    late_key = fresh_key(1'b1);
    send_lease(LEASE_ADD, late_key, reset_modem, 18'h99);
    wait_clear();
    idle_cycles(2);
    if (desc_first_take_cycle != clear_done_cycle) fail("descriptor not taken in the first cycle of desc_ready");
    if (lease_first_take_cycle == 0 || lease_first_take_cycle != lease_ready_first_cycle) fail("lease event not taken in the first cycle of lease_ready");
    wait_quiet();

    // registers and tables are back at zero
    for (int a = 0; a < 10; a++) reg_check(16'(a));
    counters_check();
    log_check();
    flow_read(reset_flows[0], 2);
    group_read(11);
    range_read(11, 0, 1);
    host_read(int'(key_bucket(reset_keys[1])), 0);
    host_read(int'(key_bucket(late_key)), 0);
    expect_desc(reset_flows[1], reset_keys[1], DROP_FLOW, 1'b0, 1'b0);
    wait_verdicts();

    // a write held through the reset is performed after the clear
    stage_write(1, 32'h1357_9BDF);
    fork
      begin
        ctl_transfer(1'b1, ADDR_STAGE0 + 16'd2, 32'hCAFE_F00D, 1'b0, value, done);
        if (!done) fail("held write not completed");
        if (ctl_last_ack_time < clear_done_time) fail("held write acknowledged before the clear ended");
      end
      begin
        wait (ctl_req);
        #(period_ns / 2.0);
        core_reset_now(8);
      end
    join
    reg_expect(ADDR_STAGE0 + 16'd2, 32'hCAFE_F00D);
    reg_expect(ADDR_STAGE0 + 16'd1, 32'h0);

    // a held read returns the contents after the clear
    stage_write(1, 32'h2468_ACE0);
    fork
      begin
        ctl_transfer(1'b0, ADDR_STAGE0 + 16'd1, 32'h0, 1'b0, value, done);
        if (!done || value != 32'h0) fail($sformatf("held read returned %08h", value));
      end
      begin
        wait (ctl_req);
        #(period_ns / 2.0);
        core_reset_now(8);
      end
    join

    // a held command is performed after the clear
    fork
      commit(11, 5);
      begin
        wait (ctl_req);
        #(period_ns / 2.0);
        core_reset_now(8);
      end
    join
    command(OP_GROUP_READ, 28'd11);
    reg_expect(ADDR_READBACK0, 32'h141);

    // reset while a verdict is stalled
    reset_setup();
    reset_generating = 1'b1;
    fork
      reset_traffic();
    join_none
    idle_cycles(300);
    verdict_mode = 3;
    idle_cycles(200);
    reset_generating = 1'b0;
    core_reset_pulse(8);
    verdict_mode = 0;
    wait_clear();
    wait_quiet();
    counters_check();
    reg_check(ADDR_STATUS);
    summary($sformatf("%0d core resets", core_reset_count - 1));
  endtask

  bit sweep_done;
  int sweep_performed;
  int sweep_dropped;

  // a management reset meets a transfer in the given cycle, and a read follows in the first cycle after it
  task automatic mgmt_sweep(input int kind, input int offset);
    logic [31:0] first_value;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [38:0] old_word;
    bit          done;
    bit          first_done;
    int          flow;
    flow = 'h0345;
    stage_write(3, 32'h3300_0000 + 32'(offset));
    stage_write(1, 32'h1100_0000 + 32'(offset) + 32'(kind << 8));
    old_value = 32'hA000_0000 + 32'(offset);
    new_value = 32'hB000_0000 + 32'(offset);
    if (kind == 2) begin
      old_word = flow_mem[flow];
      new_value = flow_data(1'b1, 12'(offset), 6'd3, 1'b1, 1'b1, 1'b0, 1'b0);
      stage_write(0, new_value);
    end else begin
      stage_write(0, old_value);
    end
    reg_check(ADDR_STAGE0 + 16'd3);
    sweep_done = 1'b0;
    fork
      begin
        if (kind == 0) ctl_transfer(1'b1, ADDR_STAGE0, new_value, 1'b0, rdata, done);
        if (kind == 1) ctl_transfer(1'b0, ADDR_STAGE0 + 16'd3, 32'h0, 1'b0, rdata, done);
        if (kind == 2) ctl_transfer(1'b1, ADDR_COMMAND, {OP_FLOW_WRITE, 15'b0, 13'(flow)}, 1'b0, rdata, done);
        sweep_done = done;
      end
      begin
        wait (ctl_req);
        repeat (offset) @(negedge mgmt_clk);
        #(MGMT_PERIOD / 4.0);
        mgmt_reset_now(4);
        if (kind == 2) begin
          ctl_transfer(1'b1, ADDR_COMMAND, {OP_FLOW_READ, 15'b0, 13'(flow)}, 1'b1, first_value, first_done);
        end else begin
          ctl_transfer(1'b0, ADDR_STAGE0 + 16'd1, 32'h0, 1'b1, first_value, first_done);
          if (first_done && first_value != stage_model[1]) fail($sformatf("first read after a management reset at offset %0d returned %08h", offset, first_value));
        end
        if (!first_done) fail("first transfer after a management reset not completed");
      end
    join

    // what the abandoned transfer left behind
    if (kind == 0) begin
      suppress_read_check = 1'b1;
      reg_read(ADDR_STAGE0, value);
      suppress_read_check = 1'b0;
      if (value != new_value && (sweep_done || value != old_value)) fail($sformatf("STAGE0 reads %08h after a reset at offset %0d", value, offset));
      stage_model[0] = value;
      if (value == new_value) sweep_performed++;
      else sweep_dropped++;
    end else if (kind == 2) begin
      suppress_read_check = 1'b1;
      reg_read(ADDR_READBACK0, value);
      suppress_read_check = 1'b0;
      if (value != new_value && (sweep_done || value != old_word[31:0])) fail($sformatf("flow entry reads %08h after a reset at offset %0d", value, offset));
      if (value == new_value) sweep_performed++;
      else sweep_dropped++;
      if (ctl_abandoned_seq != 0) begin
        close_write(ctl_abandoned_seq);
        ctl_abandoned_seq = 0;
        if (value == old_word[31:0]) void'(model_write(KIND_FLOW, flow, {217'b0, old_word}));
      end
      flow_read(flow, 2);
    end
  endtask

  task automatic test_reset_mgmt();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          done;
    int          write_cycles;
    int          read_cycles;
    int          command_cycles;
    watchdog_ns = 120000.0;
    sweep_performed = 0;
    sweep_dropped = 0;
    bring_up(20, 5);
    reset_setup();

    // transfer lengths
    reg_write(ADDR_STAGE0, 32'h1);
    write_cycles = ctl_last_cycles;
    reg_check(ADDR_STAGE0);
    read_cycles = ctl_last_cycles;
    command(OP_FLOW_READ, 28'h345);
    command_cycles = ctl_last_cycles;
    note($sformatf("transfers take %0d, %0d and %0d mgmt_clk cycles to ctl_ack (write, read, command)", write_cycles, read_cycles, command_cycles));

    // a reset in every cycle of a write, a read and a command
    for (int offset = 0; offset <= write_cycles + 3; offset++) mgmt_sweep(0, offset);
    for (int offset = 0; offset <= read_cycles + 3; offset++) mgmt_sweep(1, offset);
    for (int offset = 0; offset <= command_cycles + 3; offset++) mgmt_sweep(2, offset);

    // a request held high through a reset is taken again as a new transfer
    for (int n = 0; n < 2; n++) begin
      stage_write(1, 32'h4400_0000 + 32'(n));
      fork
        begin
          ctl_transfer(n == 0, ADDR_STAGE0 + 16'd1, 32'h4400_0000 + 32'(n), 1'b0, value, done);
          if (!done) fail("request held through a management reset not completed");
        end
        begin
          wait (ctl_req);
          repeat (n + 1) @(negedge mgmt_clk);
          #(MGMT_PERIOD / 4.0);
          mgmt_rst_n = 1'b0;
          #(4 * MGMT_PERIOD);
          mgmt_rst_n = 1'b1;
        end
      join
      reg_check(ADDR_STAGE0 + 16'd1);
    end

    // a reset during the table clear drops a transfer that was never taken
    stage_write(1, 32'h5A5A_0001);
    core_reset_pulse(8);
    idle_cycles(300);
    fork
      begin
        ctl_transfer(1'b1, ADDR_STAGE0, 32'hDEAD_0001, 1'b0, rdata, done);
        if (done) fail("write completed during the table clear");
      end
      begin
        wait (ctl_req);
        repeat (2) @(negedge mgmt_clk);
        #(MGMT_PERIOD / 4.0);
        mgmt_reset_now(4);
        ctl_transfer(1'b0, ADDR_STAGE0 + 16'd1, 32'h0, 1'b1, value, done);
        if (!done) fail("first read after a management reset during the clear not completed");
        if (ctl_last_ack_time < clear_done_time) fail("read acknowledged before the clear ended");
      end
    join
    reg_expect(ADDR_STAGE0, 32'h0);

    // resets in mid-traffic leave lookups, counters and registers alone
    reset_setup();
    stage_write(2, 32'h7777_0002);
    reset_generating = 1'b1;
    fork
      reset_traffic();
    join_none
    for (int n = 0; n < 4; n++) begin
      idle_cycles($urandom_range(200, 50));
      fork
        ctl_transfer(1'b0, ADDR_COUNTER0 + 16'(CNT_PASS), 32'h0, 1'b0, rdata, done);
        begin
          wait (ctl_req);
          repeat ($urandom_range(8)) @(negedge mgmt_clk);
          #(MGMT_PERIOD / 4.0);
          mgmt_reset_now(4);
          ctl_transfer(1'b0, ADDR_COUNTER0 + 16'(CNT_DROP), 32'h0, 1'b1, value, done);
          if (!done) fail("first read after a management reset in traffic not completed");
        end
      join
    end
    reset_generating = 1'b0;
    wait_quiet();
    counters_check();
    for (int a = 0; a < 10; a++) reg_check(16'(a));
    summary($sformatf("abandoned writes performed %0d times and dropped %0d times", sweep_performed, sweep_dropped));
  endtask

  task automatic test_reset_both();
    logic [31:0] rdata;
    bit          done;
    watchdog_ns = 60000.0;
    bring_up(8, 4);
    for (int a = 0; a < 10; a++) reg_check(16'(a));
    counters_check();
    log_check();

    for (int n = 0; n < 3; n++) begin
      reset_setup();
      reset_generating = 1'b1;
      fork
        reset_traffic();
      join_none
      idle_cycles($urandom_range(600, 200));
      if (n != 1) begin
        fork
          ctl_transfer(1'b1, ADDR_STAGE0 + 16'd2, 32'h600D_0000 + 32'(n), 1'b0, rdata, done);
          begin
            wait (ctl_req);
            repeat ($urandom_range(4)) @(negedge mgmt_clk);
            both_reset_pulse();
          end
        join
      end else begin
        both_reset_pulse();
      end
      reset_generating = 1'b0;
      wait_clear();
      wait_quiet();
      for (int a = 0; a < 10; a++) reg_check(16'(a));
      counters_check();
      log_check();
      flow_read(reset_flows[0], 2);
      host_read(int'(key_bucket(reset_keys[0])), 0);
      group_read(11);
    end
    summary($sformatf("%0d resets of both domains", core_reset_count - 1));
  endtask

  // vectors

  localparam int MAX_RECORDS = 16384;

  task automatic test_vectors();
    logic [255:0] records [MAX_RECORDS];
    logic [255:0] record;
    logic [31:0]  value;
    desc_item_t   item;
    string        path;
    int           counters [5];
    int           descriptors;
    int           count;
    bit           ended;
    watchdog_ns = 150000.0;
    counters = '{CNT_ADDED, CNT_DELETED, CNT_REFUSED, CNT_DELETE_MISS, CNT_BAD_OP};
    path = "tests/cases/vectors.mem";
    void'($value$plusargs("vectors=%s", path));
    for (int i = 0; i < MAX_RECORDS; i++) records[i] = {8'hEE, 248'b0};
    $readmemh(path, records);
    bring_up(20, 5);
    if (records[0][255:248] == 8'hEE) fail($sformatf("no records read from %s", path));
    descriptors = 0;
    count = 0;
    ended = 1'b0;
    for (int i = 0; i < MAX_RECORDS && !ended; i++) begin
      record = records[i];
      count++;
      case (record[255:248])
        8'h01: flow_write(int'(record[140:128]), record[31:0]);
        8'h02: lease_queue.push_back(record[95:0]);
        8'h03: range_write(int'(record[137:132]), int'(record[131:128]), record[127:0]);
        8'h04: commit(int'(record[133:128]), int'(record[4:0]));
        8'h05: begin
          item.desc = record[96:0];
          item.has_expected = 1'b1;
          item.expected = record[159:128];
          item.directed = 1'b0;
          item.directed_result = '0;
          desc_queue.push_back(item);
          descriptors++;
        end
        8'h06: wait_quiet();
        8'h07: begin
          wait_quiet();
          for (int c = 0; c < 5; c++) begin
            reg_read(ADDR_COUNTER0 + 16'(counters[c]), value);
            if (value != record[c*32 +: 32]) begin
              fail($sformatf("record %0d: counter %02h reads %0d, case file expects %0d", i, ADDR_COUNTER0 + 16'(counters[c]), value, record[c*32 +: 32]));
            end
          end
        end
        8'hFF: ended = 1'b1;
        default: begin
          fail($sformatf("record %0d has unknown kind %02h", i, record[255:248]));
          ended = 1'b1;
        end
      endcase
    end
    if (!ended) fail("case file has no END record");
    if (descriptors == 0) fail("case file has no descriptors");
    wait_quiet();
    counters_check();
    summary($sformatf("%0d records, %0d descriptors from %s", count, descriptors, path));
  endtask

  // main

  initial begin
    string period_text;
    core_clk = 1'b0;
    mgmt_clk = 1'b0;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    verdict_ready = 1'b0;
    lease_valid = 1'b0;
    lease_data = '0;
    ctl_req = 1'b0;
    ctl_write = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    error_count = 0;
    note_count = 0;
    write_seq = 0;
    next_tag = 1;
    descriptors_sent = 0;
    verdicts_seen = 0;
    verdicts_ambiguous = 0;
    verdicts_late = 0;
    descriptors_discarded = 0;
    leases_sent = 0;
    transfers_done = 0;
    core_cycle = 0;
    drain_possible = 1'b0;
    drain_idle_cycles = 0;
    traffic_on = 1'b0;
    traffic_burst = 1'b0;
    random_generating = 1'b0;
    random_traffic_done = 1'b0;
    reset_generating = 1'b0;
    verdict_mode = 0;
    verdict_ready_percent = 100;
    stall_left = 0;
    desc_idle_percent = 0;
    desc_gap = 0;
    lease_idle_percent = 0;
    lease_gap = 0;
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_judging = 1'b0;
    core_flushed = 1'b0;
    core_clear_done = 1'b0;
    clear_late_reported = 1'b0;
    core_fall_time = 0.0;
    clear_done_time = 0.0;
    clear_done_cycle = 0;
    clear_length = 0;
    core_reset_count = 0;
    desc_taken = 1'b0;
    desc_first_take_cycle = 0;
    verdict_hold = 1'b0;
    verdict_held_data = '0;
    lease_taken = 1'b0;
    lease_open = 1'b0;
    lease_counter = 0;
    lease_seq = 0;
    lease_event_count = 0;
    lease_first_take_cycle = 0;
    lease_ready_first_cycle = 0;
    ctl_last_ack_time = 0.0;
    held_command = 1'b0;
    ctl_command_open = 1'b0;
    ctl_command_value = '0;
    ctl_command_seq = 0;
    mgmt_fall_edges = 0;
    mgmt_judging = 1'b0;
    ctl_req_at_edge = 1'b0;
    ctl_ack_last = 1'b0;
    ctl_phase = 0;
    ctl_request_pending = 1'b0;
    ctl_request_write = 1'b0;
    ctl_request_addr = '0;
    ctl_request_wdata = '0;
    ctl_request_immediate = 1'b0;
    ctl_result_data = '0;
    ctl_result_done = 1'b0;
    ctl_abandoned = 1'b0;
    ctl_abandoned_seq = 0;
    ctl_last_cycles = 0;
    suppress_read_check = 1'b0;
    read_active = 1'b0;
    read_kind = 0;
    read_index = 0;
    read_half = 0;
    read_low = 0;
    for (int i = 0; i < BUCKETS; i++) used_bucket[i] = 1'b0;
    model_clear();
    counters_clear();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
    void'($urandom(seed));
    watchdog_ns = 200000.0;

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(MGMT_PERIOD / 4.0 + 0.25);
        forever #(MGMT_PERIOD / 2.0) mgmt_clk = ~mgmt_clk;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "commit": test_commit();
      "ecc": test_ecc();
      "contention": test_contention();
      "fill": test_fill();
      "backpressure": test_backpressure();
      "ctlorder": test_ctlorder();
      "reset_core": test_reset_core();
      "reset_mgmt": test_reset_mgmt();
      "reset_both": test_reset_both();
      "vectors": test_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
