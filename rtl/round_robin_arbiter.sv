module round_robin_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  if (WIDTH == 1) begin : g_single
    assign grant = request;
  end else begin : g_rotate
    // requests above the last winner first, then from the bottom
    // No request lies below bit 0, so the mask has no flop for it.
    logic [WIDTH-1:1]   above;
    logic [2*WIDTH-1:0] doubled;
    logic [2*WIDTH-1:0] lower;
    logic [2*WIDTH-1:0] first;
    logic [WIDTH-1:0]   grant_lower;

    assign doubled = {request, request & {above, 1'b0}};

    // prefix or in log depth
    always_comb begin
      lower = {doubled[2*WIDTH-2:0], 1'b0};
      for (int step = 1; step < 2 * WIDTH; step = step * 2) begin
        lower = lower | (lower << step);
      end
    end

    assign first = doubled & ~lower;
    assign grant = first[WIDTH-1:0] | first[2*WIDTH-1:WIDTH];

    always_comb begin
      grant_lower = {grant[WIDTH-2:0], 1'b0};
      for (int step = 1; step < WIDTH; step = step * 2) begin
        grant_lower = grant_lower | (grant_lower << step);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        above <= '0;
      end else if (advance && grant != '0) begin
        above <= grant_lower[WIDTH-1:1];
      end
    end
  end

endmodule
