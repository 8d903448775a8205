module qdb_tile_cfg import qdb_pkg::*; (
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [2:0]                          tile_id,
  input  logic                                cfg_we,
  input  logic [5:0]                          cfg_addr,
  input  logic [7:0]                          cfg_wdata,
  output logic [COST_ENTRIES*COST_BITS-1:0]   cost_table,
  output logic [TILE_CORES*LIMIT_BITS-1:0]    credit_limit
);

  logic                 write;
  logic [5:0]           address;
  logic [COST_BITS-1:0] value;
  logic [5:0]           limit_base;

  // bus register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      address <= '0;
      value <= '0;
    end else begin
      write <= cfg_we;
      address <= cfg_addr;
      value <= cfg_wdata[COST_BITS-1:0];
    end
  end

  // cost entries, reset to the covered-pixel count
  for (genvar e = 0; e < COST_ENTRIES; e++) begin : g_cost
    logic                 entry_clk;
    logic [COST_BITS-1:0] entry;

    qdb_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (!rst_n || (write && address == 6'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= COST_BITS'(e % 4 + 1);
      end else begin
        entry <= value;
      end
    end

    assign cost_table[e*COST_BITS +: COST_BITS] = entry;
  end

  // credit limits of this tile's cores
  assign limit_base = 6'(CFG_CREDIT_BASE) + {1'b0, tile_id, 2'b00};

  for (genvar k = 0; k < TILE_CORES; k++) begin : g_limit
    logic                  limit_clk;
    logic [LIMIT_BITS-1:0] limit;

    qdb_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (!rst_n || (write && address == limit_base + 6'(k))),
      .test_enable(scan_en),
      .gated_clk  (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      if (!rst_n) begin
        limit <= LIMIT_BITS'(4);
      end else begin
        limit <= value[LIMIT_BITS-1:0];
      end
    end

    assign credit_limit[k*LIMIT_BITS +: LIMIT_BITS] = limit;
  end

endmodule
