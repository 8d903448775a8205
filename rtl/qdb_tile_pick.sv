module qdb_tile_pick import qdb_pkg::*; (
  input  logic                                      core_clk,
  input  logic                                      rst_n,
  input  logic                                      stage_valid,
  input  logic [TILE_CORES-1:0]                     room,
  input  logic [TILE_CORES*CORE_BACKLOG_BITS-1:0]   backlog,
  output logic [TILE_CORES-1:0]                     win,
  output logic                                      advance
);

  logic [1:0]                       pointer;
  logic [1:0]                       winner;
  logic [TILE_CORES*TILE_CORES-1:0] beats;

  // pairwise comparator matrix, beats[4i+j]: core i is preferred to core j
  for (genvar i = 0; i < TILE_CORES; i++) begin : g_row
    assign beats[TILE_CORES*i+i] = 1'b1;

    for (genvar j = i + 1; j < TILE_CORES; j++) begin : g_column
      logic [CORE_BACKLOG_BITS-1:0] level_i;
      logic [CORE_BACKLOG_BITS-1:0] level_j;
      logic                         lower;
      logic                         equal;
      logic                         first;

      assign level_i = backlog[i*CORE_BACKLOG_BITS +: CORE_BACKLOG_BITS];
      assign level_j = backlog[j*CORE_BACKLOG_BITS +: CORE_BACKLOG_BITS];
      assign lower = level_i < level_j;
      assign equal = level_i == level_j;

      // i comes before j in the order that starts at the pointer
      assign first = (2'(i) - pointer) < (2'(j) - pointer);

      assign beats[TILE_CORES*i+j] = !room[j] || lower || (equal && first);
      assign beats[TILE_CORES*j+i] = !room[i] || !(lower || (equal && first));
    end
  end

  // one-hot select
  for (genvar i = 0; i < TILE_CORES; i++) begin : g_win
    assign win[i] = stage_valid && room[i] && (&beats[TILE_CORES*i +: TILE_CORES]);
  end

  assign advance = stage_valid && (|room);

  // rotating pointer moves past the winner
  always_comb begin
    winner = 2'd0;
    for (int k = 0; k < TILE_CORES; k++) begin
      if (win[k]) begin
        winner = 2'(k);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (advance) begin
      pointer <= winner + 2'd1;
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

  one_winner: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) (win & (win - 1'b1)) == '0 && advance == (|win));

endmodule
