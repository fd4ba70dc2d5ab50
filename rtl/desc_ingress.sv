module desc_ingress
  import sav_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  enable,

  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [DESC_WIDTH-1:0] desc_data,

  output logic [NUM_LANES-1:0]  lane_valid,
  input  logic [NUM_LANES-1:0]  lane_ready,
  output logic [DESC_WIDTH-1:0] lane_data
);

  // port capture, with no logic between the pins and these registers
  logic                  capture_valid;
  logic                  capture_ready;
  logic [DESC_WIDTH-1:0] capture_data;
  logic                  arrived;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      capture_valid <= desc_valid;
      capture_ready <= desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= desc_data;
  end

  assign arrived = capture_valid && capture_ready;

  // two-entry buffer, bypassed when empty
  logic [DESC_WIDTH-1:0] buffer [2];
  logic                  read_pointer;
  logic                  write_pointer;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  head_valid;
  logic                  dispatch;
  logic                  push;
  logic                  pop;
  logic [NUM_LANES-1:0]  lane_pick;

  assign head_valid = count != '0 || arrived;
  assign lane_data = (count != '0) ? buffer[read_pointer] : capture_data;

  round_robin_arbiter #(
    .WIDTH (NUM_LANES)
  ) u_lane_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (lane_ready),
    .advance (dispatch),
    .grant   (lane_pick)
  );

  assign lane_valid = head_valid ? lane_pick : '0;
  assign dispatch = head_valid && lane_ready != '0;
  assign pop = dispatch && count != '0;
  assign push = arrived && (count != '0 || !dispatch);
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= capture_data;
    end
  end

  // Ready is raised only while the buffer can still hold the descriptor in
  // the capture register and one more, because a transfer reaches the buffer
  // a cycle after the source has seen ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= '0;
      desc_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      desc_ready <= enable && (count_next + 2'(desc_ready)) <= 2'd1;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count == 2'd2 && !pop));
    end
  end

endmodule
