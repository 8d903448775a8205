module qdb_tile import qdb_pkg::*; (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [2:0]   tile_id,
  input  logic         tq_valid,
  input  logic [63:0]  tq_data,
  output logic         tq_credit,
  output logic [15:0]  t_backlog,
  output logic         t_idle,
  output logic         tc_valid,
  input  logic         tc_ready,
  output logic [15:0]  tc_region,
  output logic [2:0]   tc_count,
  input  logic         cfg_we,
  input  logic [5:0]   cfg_addr,
  input  logic [7:0]   cfg_wdata,
  output logic [3:0]   d_valid,
  output logic [255:0] d_data,
  input  logic [3:0]   d_credit,
  input  logic [3:0]   c_valid,
  input  logic [63:0]  c_data
);

  logic [COST_ENTRIES*COST_BITS-1:0]            cost_table;
  logic [TILE_CORES*LIMIT_BITS-1:0]             credit_limit;
  logic                                         stage_valid;
  logic [QUAD_BITS-1:0]                         stage_quad;
  logic [COST_BITS-1:0]                         stage_cost;
  logic [COST_BITS-1:0]                         entering_cost;
  logic                                         input_idle;
  logic                                         advance;
  logic [TILE_CORES-1:0]                        win;
  logic [TILE_CORES-1:0]                        room;
  logic [TILE_CORES*CORE_BACKLOG_BITS-1:0]      backlog;
  logic [TILE_CORES*COST_BITS-1:0]              credited_cost;
  logic [TILE_CORES-1:0]                        lane_idle;
  logic [TILE_CORES-1:0]                        returned;
  logic                                         cmpl_idle;
  logic [BACKLOG_BITS-1:0]                      credited_total;
  logic [BACKLOG_BITS-1:0]                      remaining;
  logic [BACKLOG_BITS-COST_BITS-1:0]            remaining_high_carry;
  logic [COST_BITS:0]                           low_sum;
  logic [BACKLOG_BITS-1:0]                      backlog_next;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  qdb_tile_cfg u_cfg (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tile_id     (tile_id),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cost_table  (cost_table),
    .credit_limit(credit_limit)
  );

  qdb_tile_input u_input (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tq_valid     (tq_valid),
    .tq_data      (tq_data),
    .cost_table   (cost_table),
    .advance      (advance),
    .tq_credit    (tq_credit),
    .stage_valid  (stage_valid),
    .stage_quad   (stage_quad),
    .stage_cost   (stage_cost),
    .entering_cost(entering_cost),
    .idle         (input_idle)
  );

  qdb_tile_pick u_pick (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .stage_valid(stage_valid),
    .room       (room),
    .backlog    (backlog),
    .win        (win),
    .advance    (advance)
  );

  for (genvar k = 0; k < TILE_CORES; k++) begin : g_lane
    qdb_core_lane u_lane (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .pick         (win[k]),
      .stage_quad   (stage_quad),
      .stage_cost   (stage_cost),
      .credit_limit (credit_limit[k*LIMIT_BITS +: LIMIT_BITS]),
      .d_credit     (d_credit[k]),
      .returned     (returned[k]),
      .room         (room[k]),
      .backlog      (backlog[k*CORE_BACKLOG_BITS +: CORE_BACKLOG_BITS]),
      .credited_cost(credited_cost[k*COST_BITS +: COST_BITS]),
      .d_valid      (d_valid[k]),
      .d_data       (d_data[k*QUAD_BITS +: QUAD_BITS]),
      .idle         (lane_idle[k])
    );
  end

  qdb_tile_cmpl u_cmpl (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .c_valid  (c_valid),
    .c_data   (c_data),
    .tc_ready (tc_ready),
    .tc_valid (tc_valid),
    .tc_region(tc_region),
    .tc_count (tc_count),
    .returned (returned),
    .idle     (cmpl_idle)
  );

  // reports
  always_comb begin
    credited_total = '0;
    for (int k = 0; k < TILE_CORES; k++) begin
      credited_total = credited_total + BACKLOG_BITS'(credited_cost[k*COST_BITS +: COST_BITS]);
    end
  end

  // t_backlog follows the sum of the core backlogs and the staged cost by their changes, so the pick
  // loop does not feed a four-way adder; the assertion below holds it to the sum
  assign remaining = t_backlog - credited_total;
  assign remaining_high_carry = remaining[BACKLOG_BITS-1:COST_BITS] + 1'b1;

  // the entering cost comes late from the cost lookup, so only a six-bit add follows it
  assign low_sum = {1'b0, remaining[COST_BITS-1:0]} + {1'b0, entering_cost};
  assign backlog_next = {low_sum[COST_BITS] ? remaining_high_carry : remaining[BACKLOG_BITS-1:COST_BITS], low_sum[COST_BITS-1:0]};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      t_backlog <= '0;
      t_idle <= 1'b0;
    end else begin
      t_backlog <= backlog_next;
      t_idle <= !tq_valid && input_idle && (&lane_idle) && cmpl_idle;
    end
  end

  // the invariants hold from the first reset on: before it, rst_n may come from a register of the top
  // that has no value yet (gate-level runs from a random start); assertions only, no logic reads it
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  backlog_is_sum: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    t_backlog == BACKLOG_BITS'(backlog[0 +: CORE_BACKLOG_BITS])
               + BACKLOG_BITS'(backlog[CORE_BACKLOG_BITS +: CORE_BACKLOG_BITS])
               + BACKLOG_BITS'(backlog[2*CORE_BACKLOG_BITS +: CORE_BACKLOG_BITS])
               + BACKLOG_BITS'(backlog[3*CORE_BACKLOG_BITS +: CORE_BACKLOG_BITS])
               + (stage_valid ? BACKLOG_BITS'(stage_cost) : '0));

endmodule
