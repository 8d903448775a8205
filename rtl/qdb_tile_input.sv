module qdb_tile_input import qdb_pkg::*; (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              tq_valid,
  input  logic [QUAD_BITS-1:0]              tq_data,
  input  logic [COST_ENTRIES*COST_BITS-1:0] cost_table,
  input  logic                              advance,
  output logic                              tq_credit,
  output logic                              stage_valid,
  output logic [QUAD_BITS-1:0]              stage_quad,
  output logic [COST_BITS-1:0]              stage_cost,
  output logic [COST_BITS-1:0]              entering_cost,
  output logic                              idle
);

  logic                 fifo_empty;
  logic                 fifo_full;
  logic [QUAD_BITS-1:0] head;
  logic [COST_BITS-1:0] head_cost;
  logic                 take;
  logic                 stage_clk;

  // input fifo, one top credit per entry
  qdb_tile_head_fifo #(
    .WIDTH(QUAD_BITS),
    .DEPTH(4)
  ) u_fifo (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .push       (tq_valid),
    .push_data  (tq_data),
    .pop        (take),
    .head       (head),
    .empty      (fifo_empty),
    .full       (fifo_full),
    .count      ()
  );

  assign take = !fifo_empty && (!stage_valid || advance);

  // cost lookup
  qdb_cost u_cost (
    .quad      (head),
    .table_flat(cost_table),
    .cost      (head_cost)
  );

  assign entering_cost = take ? head_cost : '0;

  // cost stage
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      tq_credit <= 1'b0;
    end else begin
      stage_valid <= take || (stage_valid && !advance);
      tq_credit <= take;
    end
  end

  qdb_clock_gate u_stage_gate (
    .clk        (core_clk),
    .enable     (take || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      stage_quad <= '0;
      stage_cost <= '0;
    end else begin
      stage_quad <= head;
      stage_cost <= head_cost;
    end
  end

  assign idle = fifo_empty && !stage_valid;

  // the invariants hold from the first reset on: before it, rst_n may come from a register of the top
  // that has no value yet (gate-level runs from a random start); assertions only, no logic reads it
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the top sends a quad only with one of the four credits
  no_push_when_full: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) !(tq_valid && fifo_full));

endmodule
