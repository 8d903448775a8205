module qdb_core_lane import qdb_pkg::*; (
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         pick,
  input  logic [QUAD_BITS-1:0]         stage_quad,
  input  logic [COST_BITS-1:0]         stage_cost,
  input  logic [LIMIT_BITS-1:0]        credit_limit,
  input  logic                         d_credit,
  input  logic                         returned,
  output logic                         room,
  output logic [CORE_BACKLOG_BITS-1:0] backlog,
  output logic [COST_BITS-1:0]         credited_cost,
  output logic                         d_valid,
  output logic [QUAD_BITS-1:0]         d_data,
  output logic                         idle
);

  localparam int ENTRY_BITS = COST_BITS + QUAD_BITS;
  localparam int OUTSTANDING_BITS = $clog2(MAX_OUTSTANDING + 1);

  logic                         queue_empty;
  logic                         queue_full;
  logic [ENTRY_BITS-1:0]        queue_head;
  logic                         dispatch;
  logic                         dispatch_clk;
  logic                         credit;
  logic                         credit_taken;
  logic                         cost_empty;
  logic                         cost_full;
  logic [COST_BITS-1:0]         cost_head;
  logic [OUTSTANDING_BITS-1:0]  held;
  logic [OUTSTANDING_BITS-1:0]  outstanding;
  logic [CORE_BACKLOG_BITS-1:0] reduced;
  logic [CORE_BACKLOG_BITS-1:0] raised;

  // credit queue of {cost, quad}
  qdb_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(QDEPTH)
  ) u_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .push       (pick),
    .push_data  ({stage_cost, stage_quad}),
    .pop        (dispatch),
    .head       (queue_head),
    .empty      (queue_empty),
    .full       (queue_full),
    .count      ()
  );

  assign room = !queue_full;

  // dispatch register
  assign dispatch = !queue_empty && held < credit_limit && outstanding != OUTSTANDING_BITS'(MAX_OUTSTANDING);

  qdb_clock_gate u_dispatch_gate (
    .clk        (core_clk),
    .enable     (dispatch || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    if (!rst_n) begin
      d_data <= '0;
    end else begin
      d_data <= queue_head[QUAD_BITS-1:0];
    end
  end

  // costs of the quads held by the core, one credit pops one
  qdb_tile_head_fifo #(
    .WIDTH(COST_BITS),
    .DEPTH(MAX_OUTSTANDING)
  ) u_held_cost (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .push       (dispatch),
    .push_data  (queue_head[ENTRY_BITS-1:QUAD_BITS]),
    .pop        (credit_taken),
    .head       (cost_head),
    .empty      (cost_empty),
    .full       (cost_full),
    .count      (held)
  );

  // a pulse is taken only if the core held a quad in the pulse's own cycle: held counts the quads dispatched
  // up to this cycle, less the pulse taken in this cycle
  assign credit_taken = credit;
  assign credited_cost = credit_taken ? cost_head : '0;

  // credited cost is known from registers, so both sums are ready before the pick
  assign reduced = backlog - CORE_BACKLOG_BITS'(credited_cost);
  assign raised = reduced + CORE_BACKLOG_BITS'(stage_cost);

  // counters
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      credit <= 1'b0;
      outstanding <= '0;
      backlog <= '0;
    end else begin
      d_valid <= dispatch;
      credit <= d_credit && held > OUTSTANDING_BITS'(credit_taken);
      outstanding <= outstanding + OUTSTANDING_BITS'(dispatch) - OUTSTANDING_BITS'(returned);
      backlog <= pick ? raised : reduced;
    end
  end

  assign idle = queue_empty && !d_valid && cost_empty && outstanding == '0;

  // the invariants hold from the first reset on: before it, rst_n may come from a register of the top
  // that has no value yet (gate-level runs from a random start); assertions only, no logic reads it
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // invariants
  no_pick_when_full: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) !(pick && queue_full));
  no_held_overflow: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) !(dispatch && cost_full));
  outstanding_in_range: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) outstanding <= OUTSTANDING_BITS'(MAX_OUTSTANDING));
  no_return_unless_outstanding: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) !(returned && outstanding == '0));
  no_credit_when_empty: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) !(credit && cost_empty));
  no_backlog_underflow: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) backlog >= CORE_BACKLOG_BITS'(credited_cost));

endmodule
