`timescale 1ns / 1ps

module reset_xcheck;

  logic        core_clk = 1'b0;
  logic        mgmt_clk = 1'b0;
  logic        core_rst_n;
  logic        mgmt_rst_n;
  logic        desc_ready;
  logic        verdict_valid;
  logic [31:0] verdict_data;
  logic        lease_ready;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;
  logic [16:0] scan_out;
  int          errors = 0;
  realtime     last_unknown = 0;

  // inputs stay unknown except the clocks, resets, handshakes and scan enable
  sav dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (mgmt_rst_n),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_data     ('x),
    .verdict_valid (verdict_valid),
    .verdict_ready (1'b1),
    .verdict_data  (verdict_data),
    .lease_valid   (1'b0),
    .lease_ready   (lease_ready),
    .lease_data    ('x),
    .ctl_req       (1'b0),
    .ctl_ack       (ctl_ack),
    .ctl_write     (1'bx),
    .ctl_addr      ('x),
    .ctl_wdata     ('x),
    .ctl_rdata     (ctl_rdata),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  always #0.5 core_clk = ~core_clk;
  always #5 mgmt_clk = ~mgmt_clk;

  // the management half is checked once its own reset has reached it
  logic mgmt_settled = 1'b0;

  initial begin
    repeat (4) @(posedge mgmt_clk);
    mgmt_settled = 1'b1;
  end

  task automatic check(input string when);
    if ((^{desc_ready, verdict_valid, lease_ready, scan_out, ctl_ack | !mgmt_settled}) === 1'bx) begin
      errors++;
      last_unknown = $realtime;
      if (errors <= 5) begin
        $display("XCHECK unknown control output %s: desc_ready %b verdict_valid %b lease_ready %b ctl_ack %b scan_out %b",
                 when, desc_ready, verdict_valid, lease_ready, ctl_ack, scan_out);
      end
    end
  endtask

  // minimum reset lengths from the specification
  initial begin
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    @(posedge mgmt_clk);
    repeat (3) @(posedge mgmt_clk);
    #1 mgmt_rst_n = 1'b1;
  end

  // from the fourth core edge, when the synchronized reset has reached every register
  initial begin
    repeat (4) @(posedge core_clk);
    repeat (2300) begin
      @(negedge core_clk);
      check("in core reset, clear or idle");
    end
    if (desc_ready !== 1'b1 || lease_ready !== 1'b1) begin
      errors++;
      $display("XCHECK ports not ready after the clear: desc_ready %b lease_ready %b", desc_ready, lease_ready);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples, the last at %0.1f ns", errors, last_unknown);
    end
    $finish;
  end

endmodule
