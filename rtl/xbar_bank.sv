module xbar_bank
  import sav_pkg::*;
#(
  parameter logic [1:0] TABLE = TABLE_FLOW,
  parameter int         BANK = 0,
  parameter int         WIDTH = FLOW_WORD,
  parameter int         ADDR_BITS = 11,
  parameter int         RETURN_STATIONS = 0
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [NUM_REQ-1:0]               req_valid,
  input  logic [NUM_REQ-1:0][1:0]          req_table,
  input  logic [NUM_REQ-1:0][2:0]          req_bank,
  input  logic [NUM_REQ-1:0][ROW_BITS-1:0] req_row,
  input  logic                             req_write,
  input  logic [WIDTH-1:0]                 wdata,
  input  logic                             clear_active,
  input  logic [ROW_BITS-1:0]              clear_row,
  output logic [WIDTH-1:0]                 bank_data,
  output logic [NUM_REQ-1:0]               bank_owner
);

  localparam int SLOT_BITS = $clog2(NUM_REQ);
  localparam logic [2:0] BANK_ID = 3'(BANK);
  localparam logic [ROW_BITS-1:0] ROW_MASK = ROW_BITS'((1 << ADDR_BITS) - 1);

  // request stations
  logic [NUM_REQ-1:0]                station_valid;
  logic [NUM_REQ-1:0][ADDR_BITS-1:0] station_row;
  logic                              station_write;
  logic                              clear_valid;
  logic [ADDR_BITS-1:0]              clear_addr;
  logic [NUM_REQ-1:0]                match;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      match[r] = req_valid[r] && req_table[r] == TABLE && req_bank[r] == BANK_ID;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      station_valid <= '0;
      station_write <= 1'b0;
    end else begin
      station_valid <= match;
      station_write <= match[REQ_LEARN] && req_write;
    end
  end

  // A row loads only with its own request. Loaded every cycle, the rows of all banks were equal, and synthesis
  // merged them into one register far from most banks.
  for (genvar r = 0; r < NUM_REQ; r++) begin : g_station
    always_ff @(posedge clk) begin
      if (match[r]) begin
        station_row[r] <= req_row[r][ADDR_BITS-1:0];
      end
    end
  end

  // the clear arrives registered from the learn unit
  assign clear_valid = clear_active;
  assign clear_addr = clear_row[ADDR_BITS-1:0];

  // slot count and round-robin pointer
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else if (slot == SLOT_BITS'(NUM_REQ - 1)) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // arbiter
  logic [NUM_REQ-1:0]   owner_grant;
  logic [NUM_REQ-1:0]   rotate_grant;
  logic [NUM_REQ-1:0]   grant;
  logic [SLOT_BITS-1:0] rotate_winner;

  always_comb begin
    owner_grant = '0;
    for (int s = 0; s < NUM_REQ; s++) begin
      if (slot == SLOT_BITS'(s)) begin
        owner_grant[s] = station_valid[s];
      end
    end
  end

  always_comb begin
    rotate_grant = '0;
    rotate_winner = pointer;
    for (int p = 0; p < NUM_REQ; p++) begin
      if (pointer == SLOT_BITS'(p)) begin
        for (int step = NUM_REQ; step >= 1; step--) begin
          if (station_valid[(p + step) % NUM_REQ]) begin
            rotate_grant = '0;
            rotate_grant[(p + step) % NUM_REQ] = 1'b1;
            rotate_winner = SLOT_BITS'((p + step) % NUM_REQ);
          end
        end
      end
    end
  end

  always_comb begin
    if (clear_valid) begin
      grant = '0;
    end else if (owner_grant != '0) begin
      grant = owner_grant;
    end else begin
      grant = rotate_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= SLOT_BITS'(NUM_REQ - 1);
    end else if (!clear_valid && owner_grant == '0 && rotate_grant != '0) begin
      pointer <= rotate_winner;
    end
  end

  // macro pins, one and-or level after the grant
  logic                 macro_ce;
  logic                 macro_we;
  logic [ADDR_BITS-1:0] macro_addr;
  logic [WIDTH-1:0]     macro_wdata;
  logic [WIDTH-1:0]     macro_rdata;

  assign macro_ce = clear_valid || grant != '0;
  assign macro_we = clear_valid || (grant[REQ_LEARN] && station_write);

  // write data comes straight from the broadcast bus, which the learn unit
  // holds from before the request until it sees the grant
  assign macro_wdata = {WIDTH{!clear_valid}} & wdata;

  always_comb begin
    macro_addr = {ADDR_BITS{clear_valid}} & clear_addr;
    for (int r = 0; r < NUM_REQ; r++) begin
      macro_addr = macro_addr | ({ADDR_BITS{grant[r]}} & station_row[r]);
    end
  end

  if (TABLE == TABLE_FLOW) begin : g_sram
    sram_flow u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
    );
  end else if (TABLE == TABLE_HOST) begin : g_sram
    sram_host u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
    );
  end else begin : g_sram
    sram_range u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
    );
  end

  // served and owner
  logic [NUM_REQ-1:0] served;

  // Without stations both registers stay in one process and the data register in its own, as the mapped netlist
  // changes when they are split.
  if (RETURN_STATIONS == 0) begin : g_owner
    always_ff @(posedge clk) begin
      if (rst) begin
        served <= '0;
        bank_owner <= '0;
      end else begin
        served <= grant;
        bank_owner <= served;
      end
    end
  end else begin : g_owner
    // Spare stations follow the bank return register, so the arbiter and the request slots keep their timing.
    // Every requester waits the same number of extra edges for its return.
    logic [RETURN_STATIONS:0][NUM_REQ-1:0] stage_owner;

    always_ff @(posedge clk) begin
      if (rst) begin
        served <= '0;
        stage_owner <= '0;
      end else begin
        served <= grant;
        stage_owner <= {stage_owner[RETURN_STATIONS-1:0], served};
      end
    end

    assign bank_owner = stage_owner[RETURN_STATIONS];
  end

  // bank return data
  logic data_clk;

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (served != '0),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  if (RETURN_STATIONS == 0) begin : g_data
    always_ff @(posedge data_clk) begin
      bank_data <= macro_rdata;
    end
  end else begin : g_data
    logic [RETURN_STATIONS:0][WIDTH-1:0] stage_data;

    always_ff @(posedge data_clk) begin
      stage_data[0] <= macro_rdata;
    end

    for (genvar s = 1; s <= RETURN_STATIONS; s++) begin : g_spare
      logic spare_clk;

      clock_gate u_spare_gate (
        .clk     (clk),
        .enable  (g_owner.stage_owner[s-1] != '0),
        .scan_en (scan_en),
        .gclk    (spare_clk)
      );

      always_ff @(posedge spare_clk) begin
        stage_data[s] <= stage_data[s-1];
      end
    end

    assign bank_data = stage_data[RETURN_STATIONS];
  end

  // one grant at most, writes only from the learn station, rows in range
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert (!macro_we || clear_valid || grant[REQ_LEARN]);
      for (int r = 0; r < NUM_REQ; r++) begin
        assert (!match[r] || (req_row[r] & ~ROW_MASK) == '0);
      end
    end
  end

  // the 256-row banks clear each row eight times over
  logic unused_clear_row;

  assign unused_clear_row = ^clear_row;

endmodule
