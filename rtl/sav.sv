module sav
  import sav_pkg::*;
#(
  parameter int RETURN_STATIONS = 0
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     mgmt_clk,
  input  logic                     mgmt_rst_n,

  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [DESC_WIDTH-1:0]    desc_data,

  output logic                     verdict_valid,
  input  logic                     verdict_ready,
  output logic [VERDICT_WIDTH-1:0] verdict_data,

  input  logic                     lease_valid,
  output logic                     lease_ready,
  input  logic [LEASE_WIDTH-1:0]   lease_data,

  input  logic                     ctl_req,
  output logic                     ctl_ack,
  input  logic                     ctl_write,
  input  logic [15:0]              ctl_addr,
  input  logic [31:0]              ctl_wdata,
  output logic [31:0]              ctl_rdata,

  input  logic                     scan_en,
  input  logic [16:0]              scan_in,
  output logic [16:0]              scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n_sync;
  logic mgmt_rst_n_sync;
  logic core_rst;
  logic mgmt_rst;

  sync_cell u_core_rst_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  sync_cell u_mgmt_rst_sync (
    .clk (mgmt_clk),
    .rst (1'b0),
    .d   (mgmt_rst_n),
    .q   (mgmt_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign mgmt_rst = ~mgmt_rst_n_sync;

  // crossbar request buses, one per requester
  logic [NUM_REQ-1:0]                 req_valid;
  logic [NUM_REQ-1:0][1:0]            req_table;
  logic [NUM_REQ-1:0][2:0]            req_bank;
  logic [NUM_REQ-1:0][ROW_BITS-1:0]   req_row;
  logic                               learn_req_write;

  // write data broadcast from the learn unit
  logic [FLOW_WORD-1:0]               wdata_flow;
  logic [HOST_WORD-1:0]               wdata_host;
  logic [RANGE_WORD-1:0]              wdata_range;

  // table clear
  logic                               clear_active;
  logic [ROW_BITS-1:0]                clear_row;
  logic                               core_ready;

  // bank return registers
  logic [FLOW_BANKS-1:0][FLOW_WORD-1:0]   flow_data;
  logic [HOST_BANKS-1:0][HOST_WORD-1:0]   host_data;
  logic [RANGE_BANKS-1:0][RANGE_WORD-1:0] range_data;
  logic [FLOW_BANKS-1:0][NUM_REQ-1:0]     flow_owner;
  logic [HOST_BANKS-1:0][NUM_REQ-1:0]     host_owner;
  logic [RANGE_BANKS-1:0][NUM_REQ-1:0]    range_owner;

  // requester return registers
  logic [NUM_REQ-1:0]                 ret_grant;
  logic [NUM_REQ-1:0][HOST_WORD-1:0]  ret_data;

  // group table
  logic [NUM_LANES:0][5:0]            gt_rd_group;
  logic [NUM_LANES:0][GROUP_ENTRY-1:0] gt_rd_entry;
  logic                               gt_epoch;
  logic [63:0]                        gt_active;
  logic                               commit_valid;
  logic [5:0]                         commit_group;
  logic [4:0]                         commit_length;
  logic [NUM_LANES-1:0][1:0]          lane_epoch_busy;

  // descriptor dispatch and verdict merge
  logic [NUM_LANES-1:0]                    dispatch_valid;
  logic [NUM_LANES-1:0]                    dispatch_ready;
  logic [DESC_WIDTH-1:0]                   dispatch_data;
  logic [NUM_LANES-1:0]                    lane_verdict_valid;
  logic [NUM_LANES-1:0]                    lane_verdict_ready;
  logic [NUM_LANES-1:0][VERDICT_WIDTH-1:0] lane_verdict_data;

  // control path
  logic                               reg_valid;
  logic                               reg_write;
  logic [15:0]                        reg_addr;
  logic [31:0]                        reg_wdata;
  logic                               reg_done;
  logic [31:0]                        reg_rdata;
  logic                               reg_cancel;
  logic                               reg_idle;
  logic                               cmd_valid;
  logic                               cmd_ready;
  logic [3:0]                         cmd_op;
  logic [27:0]                        cmd_operand;
  logic [127:0]                       cmd_data;
  logic                               cmd_done;

  // status, counters and log
  logic                               learn_busy;
  logic                               drain_pending;
  logic                               stat_pass;
  logic                               stat_drop;
  logic                               stat_corrected;
  logic                               stat_uncorrectable;
  logic                               stat_added;
  logic                               stat_deleted;
  logic                               stat_refused;
  logic                               stat_bad_op;
  logic                               stat_delete_miss;
  logic                               log_valid;
  logic [1:0]                         log_reason;
  logic [1:0]                         log_op;
  logic [63:0]                        log_key;
  logic [11:0]                        log_modem;
  logic [17:0]                        log_data;

  // ingress
  desc_ingress u_desc_ingress (
    .clk            (core_clk),
    .rst            (core_rst),
    .enable         (core_ready),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .lane_valid     (dispatch_valid),
    .lane_ready     (dispatch_ready),
    .lane_data      (dispatch_data)
  );

  // lookup lanes
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    sav_lane #(
      .LANE            (lane),
      .RETURN_STATIONS (RETURN_STATIONS)
    ) u_lane (
      .clk            (core_clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .in_valid       (dispatch_valid[lane]),
      .in_ready       (dispatch_ready[lane]),
      .in_data        (dispatch_data),
      .gt_rd_group    (gt_rd_group[lane]),
      .gt_rd_entry    (gt_rd_entry[lane]),
      .gt_epoch       (gt_epoch),
      .epoch_busy     (lane_epoch_busy[lane]),
      .req_valid      (req_valid[lane]),
      .req_table      (req_table[lane]),
      .req_bank       (req_bank[lane]),
      .req_row        (req_row[lane]),
      .ret_grant      (ret_grant[lane]),
      .ret_data       (ret_data[lane]),
      .out_valid      (lane_verdict_valid[lane]),
      .out_ready      (lane_verdict_ready[lane]),
      .out_data       (lane_verdict_data[lane])
    );
  end

  // egress
  verdict_egress u_verdict_egress (
    .clk                (core_clk),
    .rst                (core_rst),
    .lane_valid         (lane_verdict_valid),
    .lane_ready         (lane_verdict_ready),
    .lane_data          (lane_verdict_data),
    .verdict_valid      (verdict_valid),
    .verdict_ready      (verdict_ready),
    .verdict_data       (verdict_data),
    .stat_pass          (stat_pass),
    .stat_drop          (stat_drop),
    .stat_corrected     (stat_corrected),
    .stat_uncorrectable (stat_uncorrectable)
  );

  // group table
  group_table u_group_table (
    .clk            (core_clk),
    .rst            (core_rst),
    .rd_group       (gt_rd_group),
    .rd_entry       (gt_rd_entry),
    .epoch          (gt_epoch),
    .active         (gt_active),
    .commit_valid   (commit_valid),
    .commit_group   (commit_group),
    .commit_length  (commit_length)
  );

  // learn unit, the single writer
  learn_unit #(
    .RETURN_STATIONS (RETURN_STATIONS)
  ) u_learn_unit (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .lease_valid      (lease_valid),
    .lease_ready      (lease_ready),
    .lease_data       (lease_data),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_op           (cmd_op),
    .cmd_operand      (cmd_operand),
    .cmd_data         (cmd_data),
    .cmd_done         (cmd_done),
    .gt_active        (gt_active),
    .gt_epoch         (gt_epoch),
    .lane_epoch_busy  (lane_epoch_busy),
    .commit_valid     (commit_valid),
    .commit_group     (commit_group),
    .commit_length    (commit_length),
    .req_valid        (req_valid[REQ_LEARN]),
    .req_table        (req_table[REQ_LEARN]),
    .req_bank         (req_bank[REQ_LEARN]),
    .req_row          (req_row[REQ_LEARN]),
    .req_write        (learn_req_write),
    .wdata_flow       (wdata_flow),
    .wdata_host       (wdata_host),
    .wdata_range      (wdata_range),
    .ret_grant        (ret_grant[REQ_LEARN]),
    .ret_data         (ret_data[REQ_LEARN]),
    .clear_active     (clear_active),
    .clear_row        (clear_row),
    .ready            (core_ready),
    .busy             (learn_busy),
    .drain_pending    (drain_pending),
    .stat_added       (stat_added),
    .stat_deleted     (stat_deleted),
    .stat_refused     (stat_refused),
    .stat_bad_op      (stat_bad_op),
    .stat_delete_miss (stat_delete_miss),
    .log_valid        (log_valid),
    .log_reason       (log_reason),
    .log_op           (log_op),
    .log_key          (log_key),
    .log_modem        (log_modem),
    .log_data         (log_data)
  );

  // control port and registers
  ctl_port u_ctl_port (
    .mgmt_clk       (mgmt_clk),
    .mgmt_rst       (mgmt_rst),
    .mgmt_rst_n_raw (mgmt_rst_n),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .core_ready     (core_ready),
    .ctl_req        (ctl_req),
    .ctl_ack        (ctl_ack),
    .ctl_write      (ctl_write),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_rdata      (ctl_rdata),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_cancel     (reg_cancel),
    .reg_idle       (reg_idle)
  );

  ctl_regs #(
    .RETURN_STATIONS (RETURN_STATIONS)
  ) u_ctl_regs (
    .clk                (core_clk),
    .rst                (core_rst),
    .core_ready         (core_ready),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .reg_cancel         (reg_cancel),
    .reg_idle           (reg_idle),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_op             (cmd_op),
    .cmd_operand        (cmd_operand),
    .cmd_data           (cmd_data),
    .cmd_done           (cmd_done),
    .req_valid          (req_valid[REQ_CTL]),
    .req_table          (req_table[REQ_CTL]),
    .req_bank           (req_bank[REQ_CTL]),
    .req_row            (req_row[REQ_CTL]),
    .ret_grant          (ret_grant[REQ_CTL]),
    .ret_data           (ret_data[REQ_CTL]),
    .gt_rd_group        (gt_rd_group[NUM_LANES]),
    .gt_rd_entry        (gt_rd_entry[NUM_LANES]),
    .learn_busy         (learn_busy),
    .drain_pending      (drain_pending),
    .stat_pass          (stat_pass),
    .stat_drop          (stat_drop),
    .stat_corrected     (stat_corrected),
    .stat_uncorrectable (stat_uncorrectable),
    .stat_added         (stat_added),
    .stat_deleted       (stat_deleted),
    .stat_refused       (stat_refused),
    .stat_bad_op        (stat_bad_op),
    .stat_delete_miss   (stat_delete_miss),
    .log_valid          (log_valid),
    .log_reason         (log_reason),
    .log_op             (log_op),
    .log_key            (log_key),
    .log_modem          (log_modem),
    .log_data           (log_data)
  );

  // flow-map banks fm0 to fm3
  for (genvar bank = 0; bank < FLOW_BANKS; bank++) begin : g_flow
    xbar_bank #(
      .TABLE           (TABLE_FLOW),
      .BANK            (bank),
      .WIDTH           (FLOW_WORD),
      .ADDR_BITS       (11),
      .RETURN_STATIONS (RETURN_STATIONS)
    ) u_bank (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .req_valid    (req_valid),
      .req_table    (req_table),
      .req_bank     (req_bank),
      .req_row      (req_row),
      .req_write    (learn_req_write),
      .wdata        (wdata_flow),
      .clear_active (clear_active),
      .clear_row    (clear_row),
      .bank_data    (flow_data[bank]),
      .bank_owner   (flow_owner[bank])
    );
  end

  // host banks hb0 to hb7
  for (genvar bank = 0; bank < HOST_BANKS; bank++) begin : g_host
    xbar_bank #(
      .TABLE           (TABLE_HOST),
      .BANK            (bank),
      .WIDTH           (HOST_WORD),
      .ADDR_BITS       (8),
      .RETURN_STATIONS (RETURN_STATIONS)
    ) u_bank (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .req_valid    (req_valid),
      .req_table    (req_table),
      .req_bank     (req_bank),
      .req_row      (req_row),
      .req_write    (learn_req_write),
      .wdata        (wdata_host),
      .clear_active (clear_active),
      .clear_row    (clear_row),
      .bank_data    (host_data[bank]),
      .bank_owner   (host_owner[bank])
    );
  end

  // range banks rb0 to rb7
  for (genvar bank = 0; bank < RANGE_BANKS; bank++) begin : g_range
    xbar_bank #(
      .TABLE           (TABLE_RANGE),
      .BANK            (bank),
      .WIDTH           (RANGE_WORD),
      .ADDR_BITS       (8),
      .RETURN_STATIONS (RETURN_STATIONS)
    ) u_bank (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .req_valid    (req_valid),
      .req_table    (req_table),
      .req_bank     (req_bank),
      .req_row      (req_row),
      .req_write    (learn_req_write),
      .wdata        (wdata_range),
      .clear_active (clear_active),
      .clear_row    (clear_row),
      .bank_data    (range_data[bank]),
      .bank_owner   (range_owner[bank])
    );
  end

  // return muxes, one per requester
  for (genvar req = 0; req < NUM_REQ; req++) begin : g_return
    xbar_return #(
      .REQ        (req),
      .USE_FLOW   (req != REQ_LEARN),
      .USE_RANGE  (req != REQ_LEARN)
    ) u_return (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .flow_data    (flow_data),
      .flow_owner   (flow_owner),
      .host_data    (host_data),
      .host_owner   (host_owner),
      .range_data   (range_data),
      .range_owner  (range_owner),
      .ret_grant    (ret_grant[req]),
      .ret_data     (ret_data[req])
    );
  end

endmodule
