module group_table
  import sav_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [NUM_LANES:0][5:0]             rd_group,
  output logic [NUM_LANES:0][GROUP_ENTRY-1:0] rd_entry,
  output logic                                epoch,
  output logic [63:0]                         active,
  input  logic                                commit_valid,
  input  logic [5:0]                          commit_group,
  input  logic [4:0]                          commit_length
);

  // entry fields
  logic [63:0]      select;
  logic [63:0][4:0] length0;
  logic [63:0][4:0] length1;

  // commit decode
  logic [63:0] hit;
  logic [63:0] load0;
  logic [63:0] load1;
  logic [4:0]  length_in;

  // reset goes through the load enables, so each length bit costs one
  // mux and no separate reset gate
  always_comb begin
    for (int g = 0; g < 64; g++) begin
      hit[g] = commit_valid && commit_group == 6'(g);
      load0[g] = rst || (hit[g] && select[g]);
      load1[g] = rst || (hit[g] && !select[g]);
    end
    length_in = rst ? 5'd0 : commit_length;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 64; g++) begin
      if (load0[g]) begin
        length0[g] <= length_in;
      end
      if (load1[g]) begin
        length1[g] <= length_in;
      end
    end
  end

  // active select and epoch
  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
      epoch <= 1'b0;
    end else begin
      select <= select ^ hit;
      epoch <= epoch ^ commit_valid;
    end
  end

  assign active = select;

  // read ports
  for (genvar port = 0; port <= NUM_LANES; port++) begin : g_read
    logic [5:0]             group;
    logic [GROUP_ENTRY-1:0] entry;

    assign group = rd_group[port];

    always_comb begin
      entry = '0;
      for (int g = 0; g < 64; g++) begin
        entry = entry | ({GROUP_ENTRY{group == 6'(g)}} & {length1[g], length0[g], select[g]});
      end
    end

    always_ff @(posedge clk) begin
      rd_entry[port] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && commit_valid) begin
      assert (commit_length <= 5'd16);
    end
  end

endmodule
