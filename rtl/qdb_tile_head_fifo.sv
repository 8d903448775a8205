module qdb_tile_head_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic             head_load;
  logic             head_clk;
  logic             behind_push;
  logic             behind_pop;
  logic             behind_empty;
  logic [WIDTH-1:0] behind_head;

  // the head is a register, written through when the fifo is empty, so logic after the head starts
  // from a flip-flop and not from a read mux
  assign empty = count == '0;
  assign full = count == COUNT_BITS'(DEPTH);
  assign head_load = empty || pop;
  assign behind_push = push && !(head_load && behind_empty);
  assign behind_pop = pop && !behind_empty;

  qdb_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH - 1)
  ) u_behind (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .push       (behind_push),
    .push_data  (push_data),
    .pop        (behind_pop),
    .head       (behind_head),
    .empty      (behind_empty),
    .full       (),
    .count      ()
  );

  qdb_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load && (push || !behind_empty)),
    .test_enable(test_enable),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= behind_empty ? push_data : behind_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // the invariants hold from the first reset on: before it, rst_n may come from a register of the top
  // that has no value yet (gate-level runs from a random start); assertions only, no logic reads it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && full && !pop));
  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && empty));

endmodule
