module verdict_egress
  import sav_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,

  input  logic [NUM_LANES-1:0]                    lane_valid,
  output logic [NUM_LANES-1:0]                    lane_ready,
  input  logic [NUM_LANES-1:0][VERDICT_WIDTH-1:0] lane_data,

  output logic                                    verdict_valid,
  input  logic                                    verdict_ready,
  output logic [VERDICT_WIDTH-1:0]                verdict_data,

  output logic                                    stat_pass,
  output logic                                    stat_drop,
  output logic                                    stat_corrected,
  output logic                                    stat_uncorrectable
);

  // merge
  logic [NUM_LANES-1:0]     merge_pick;
  logic                     merge;
  logic [VERDICT_WIDTH-1:0] merge_data;
  logic                     pipe_valid;
  logic [VERDICT_WIDTH-1:0] pipe_data;
  logic                     pipe_accept;
  logic                     pipe_send;

  round_robin_arbiter #(
    .WIDTH (NUM_LANES)
  ) u_merge_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (lane_valid),
    .advance (merge),
    .grant   (merge_pick)
  );

  assign pipe_accept = !pipe_valid || pipe_send;
  assign merge = pipe_accept && lane_valid != '0;
  assign lane_ready = pipe_accept ? merge_pick : '0;

  always_comb begin
    merge_data = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (merge_pick[lane]) begin
        merge_data = merge_data | lane_data[lane];
      end
    end
  end

  // pipeline register at the spine
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= 1'b0;
    end else if (pipe_accept) begin
      pipe_valid <= merge;
    end
  end

  always_ff @(posedge clk) begin
    if (merge) begin
      pipe_data <= merge_data;
    end
  end

  // Output skid at the east edge. The pins connect only to these registers
  // and their load logic, and the pipeline register sees a registered ready.
  logic                     spare_valid;
  logic [VERDICT_WIDTH-1:0] spare_data;
  logic                     output_free;
  logic                     transfer;

  assign pipe_send = pipe_valid && !spare_valid;
  assign output_free = !verdict_valid || verdict_ready;
  assign transfer = verdict_valid && verdict_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid <= 1'b0;
      verdict_data <= '0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      verdict_valid <= spare_valid || pipe_send;
      if (spare_valid) begin
        verdict_data <= spare_data;
      end else if (pipe_send) begin
        verdict_data <= pipe_data;
      end
      spare_valid <= 1'b0;
    end else if (pipe_send) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && pipe_send) begin
      spare_data <= pipe_data;
    end
  end

  // statistics, one pulse per verdict transferred
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_pass <= 1'b0;
      stat_drop <= 1'b0;
      stat_corrected <= 1'b0;
      stat_uncorrectable <= 1'b0;
    end else begin
      stat_pass <= transfer && verdict_data[VERDICT_PASS_BIT];
      stat_drop <= transfer && !verdict_data[VERDICT_PASS_BIT];
      stat_corrected <= transfer && verdict_data[VERDICT_CORRECTED_BIT];
      stat_uncorrectable <= transfer && verdict_data[VERDICT_UNCORRECTABLE_BIT];
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(spare_valid && pipe_send));
      assert (!(spare_valid && !verdict_valid));
    end
  end

endmodule
