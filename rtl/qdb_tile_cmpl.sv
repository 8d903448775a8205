module qdb_tile_cmpl import qdb_pkg::*; (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [TILE_CORES-1:0]             c_valid,
  input  logic [TILE_CORES*REGION_BITS-1:0] c_data,
  input  logic                              tc_ready,
  output logic                              tc_valid,
  output logic [REGION_BITS-1:0]            tc_region,
  output logic [2:0]                        tc_count,
  output logic [TILE_CORES-1:0]             returned,
  output logic                              idle
);

  logic [TILE_CORES-1:0]             arrived;
  logic [TILE_CORES*REGION_BITS-1:0] arrived_region;
  logic [TILE_CORES*REGION_BITS-1:0] head;
  logic [TILE_CORES-1:0]             waiting;
  logic [TILE_CORES-1:0]             full;
  logic [TILE_CORES*TILE_CORES-1:0]  same;
  logic [1:0]                        pointer;
  logic [TILE_CORES-1:0]             chosen;
  logic [1:0]                        chosen_core;
  logic                              found;
  logic [REGION_BITS-1:0]            chosen_region;
  logic [TILE_CORES-1:0]             joined;
  logic                              build;
  logic [TILE_CORES-1:0]             taken;
  logic [TILE_CORES-1:0]             record_cores;

  // completion port registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arrived <= '0;
      arrived_region <= '0;
    end else begin
      arrived <= c_valid;
      arrived_region <= c_data;
    end
  end

  // completion fifos
  for (genvar k = 0; k < TILE_CORES; k++) begin : g_fifo
    logic fifo_empty;

    qdb_tile_head_fifo #(
      .WIDTH(REGION_BITS),
      .DEPTH(MAX_OUTSTANDING)
    ) u_fifo (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .test_enable(scan_en),
      .push       (arrived[k]),
      .push_data  (arrived_region[k*REGION_BITS +: REGION_BITS]),
      .pop        (taken[k]),
      .head       (head[k*REGION_BITS +: REGION_BITS]),
      .empty      (fifo_empty),
      .full       (full[k]),
      .count      ()
    );

    assign waiting[k] = !fifo_empty;
  end

  // heads of the same region, same[4i+j]
  for (genvar i = 0; i < TILE_CORES; i++) begin : g_row
    assign same[TILE_CORES*i+i] = 1'b1;

    for (genvar j = i + 1; j < TILE_CORES; j++) begin : g_column
      logic equal;

      assign equal = head[i*REGION_BITS +: REGION_BITS] == head[j*REGION_BITS +: REGION_BITS];
      assign same[TILE_CORES*i+j] = equal;
      assign same[TILE_CORES*j+i] = equal;
    end
  end

  // round-robin choice among cores with a completion
  always_comb begin
    chosen = '0;
    chosen_core = 2'd0;
    found = 1'b0;
    for (int step = 0; step < TILE_CORES; step++) begin
      if (!found && waiting[pointer + 2'(step)]) begin
        chosen_core = pointer + 2'(step);
        found = 1'b1;
      end
    end
    if (found) begin
      chosen[chosen_core] = 1'b1;
    end
  end

  always_comb begin
    chosen_region = '0;
    for (int k = 0; k < TILE_CORES; k++) begin
      if (chosen[k]) begin
        chosen_region = head[k*REGION_BITS +: REGION_BITS];
      end
    end
  end

  // merge: every head of the chosen region joins the record
  for (genvar k = 0; k < TILE_CORES; k++) begin : g_join
    logic [TILE_CORES-1:0] match;

    for (genvar j = 0; j < TILE_CORES; j++) begin : g_match
      assign match[j] = same[TILE_CORES*j+k];
    end

    assign joined[k] = waiting[k] && (|(chosen & match));
  end

  assign build = found && (!tc_valid || tc_ready);
  assign taken = build ? joined : '0;
  assign returned = (tc_valid && tc_ready) ? record_cores : '0;

  // record register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tc_valid <= 1'b0;
      tc_region <= '0;
      tc_count <= '0;
      record_cores <= '0;
      pointer <= 2'd0;
    end else begin
      if (build) begin
        tc_valid <= 1'b1;
        tc_region <= chosen_region;
        tc_count <= 3'(joined[0]) + 3'(joined[1]) + 3'(joined[2]) + 3'(joined[3]);
        record_cores <= joined;
        pointer <= chosen_core + 2'd1;
      end else if (tc_ready) begin
        tc_valid <= 1'b0;
      end
    end
  end

  assign idle = !(|arrived) && !found && !tc_valid;

  // the invariants hold from the first reset on: before it, rst_n may come from a register of the top
  // that has no value yet (gate-level runs from a random start); assertions only, no logic reads it
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // outstanding at 16 keeps every fifo from overflowing
  no_push_when_full: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) !(|(arrived & full)));

endmodule
