module qdb_picker import qdb_pkg::*; (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              iso_active,
  input  logic                              load,
  input  logic [QUAD_BITS-1:0]              load_quad,
  input  logic [COST_BITS-1:0]              load_cost,
  output logic                              pick_able,
  output logic [NUM_TILES-1:0]              tq_valid,
  output logic [QUAD_BITS-1:0]              tq_data,
  input  logic [NUM_TILES-1:0]              tq_credit,
  input  logic [NUM_TILES*BACKLOG_BITS-1:0] t_backlog,
  output logic [NUM_TILES*BACKLOG_BITS-1:0] backlog,
  output logic                              empty
);

  // at most four costs of 63 wait for a credit
  localparam int SENT_BITS = 8;

  logic                    stage_valid;
  logic [QUAD_BITS-1:0]    stage_quad;
  logic [COST_BITS-1:0]    stage_cost;
  logic                    credits_rst_n;
  logic [NUM_TILES-1:0]    eligible;
  logic [NUM_TILES-1:0]    win;
  logic [NUM_TILES-1:0]    pointer;
  logic [NUM_TILES-1:0]    sent_empty;
  logic                    fire;
  logic [BACKLOG_BITS-1:0] predicted [NUM_TILES];
  logic [NUM_TILES-1:0]    precedes [NUM_TILES];
  logic [NUM_TILES-1:0]    beats [NUM_TILES];

  // pick stage
  assign fire = stage_valid && (|eligible);
  assign pick_able = !stage_valid || (|eligible);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_quad <= '0;
      stage_cost <= '0;
    end else begin
      stage_valid <= load || (stage_valid && !fire);
      if (load) begin
        stage_quad <= load_quad;
        stage_cost <= load_cost;
      end
    end
  end

  // tile i before tile j in the rotation when the pointer lies in (j, i], going round
  always_comb begin
    for (int i = 0; i < NUM_TILES; i++) begin
      for (int j = 0; j < NUM_TILES; j++) begin
        logic passed;
        passed = 1'b0;
        for (int d = 1; d < NUM_TILES; d++) begin
          if (d <= (i - j + NUM_TILES) % NUM_TILES) begin
            passed = passed || pointer[(j + d) % NUM_TILES];
          end
        end
        precedes[i][j] = passed;
      end
    end
  end

  // comparator matrix: the lower predicted backlog wins, a tie goes to the tile first in the rotation
  always_comb begin
    for (int i = 0; i < NUM_TILES; i++) begin
      beats[i][i] = 1'b1;
      for (int j = i + 1; j < NUM_TILES; j++) begin
        beats[i][j] = {predicted[i], !precedes[i][j]} < {predicted[j], 1'b1};
        beats[j][i] = !beats[i][j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_TILES; i++) begin
      win[i] = fire && eligible[i] && (&(beats[i] | ~eligible));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= NUM_TILES'(1);
    end else if (fire) begin
      pointer <= {win[NUM_TILES-2:0], win[NUM_TILES-1]};
    end
  end

  // spine launch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tq_valid <= '0;
      tq_data <= '0;
    end else begin
      tq_valid <= win;
      if (fire) begin
        tq_data <= stage_quad;
      end
    end
  end

  // per tile: costs sent and not credited, predicted backlog
  assign credits_rst_n = rst_n && !iso_active;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    logic                    sent_full;
    logic [COST_BITS-1:0]    oldest;
    logic                    credit;
    logic [SENT_BITS-1:0]    sent;
    logic [SENT_BITS-1:0]    sent_less;
    logic [SENT_BITS-1:0]    sent_keep;
    logic [SENT_BITS-1:0]    sent_win;
    logic [BACKLOG_BITS-1:0] reported;
    logic [BACKLOG_BITS-1:0] predicted_keep;
    logic [BACKLOG_BITS-1:0] predicted_win;

    assign credit = tq_credit[t] && !sent_empty[t];

    qdb_fifo #(
      .WIDTH(COST_BITS),
      .DEPTH(4)
    ) u_sent (
      .clk        (clk),
      .rst_n      (credits_rst_n),
      .test_enable(scan_en),
      .push       (win[t]),
      .push_data  (stage_cost),
      .pop        (credit),
      .head       (oldest),
      .empty      (sent_empty[t]),
      .full       (sent_full),
      .count      ()
    );

    assign eligible[t] = !sent_full;

    // both outcomes of the pick are ready before it, and an and-or select ends the loop; a plain mux lets
    // synthesis share the adders and move them behind the pick
    assign reported = t_backlog[t*BACKLOG_BITS +: BACKLOG_BITS];
    assign sent_less = sent - SENT_BITS'(oldest);
    assign sent_keep = credit ? sent_less : sent;
    assign sent_win = sent_keep + SENT_BITS'(stage_cost);
    assign predicted_keep = reported + BACKLOG_BITS'(sent_keep);
    assign predicted_win = predicted_keep + BACKLOG_BITS'(stage_cost);

    always_ff @(posedge clk) begin
      if (!credits_rst_n) begin
        sent <= '0;
        predicted[t] <= '0;
      end else begin
        sent <= ({SENT_BITS{win[t]}} & sent_win) | ({SENT_BITS{!win[t]}} & sent_keep);
        predicted[t] <= ({BACKLOG_BITS{win[t]}} & predicted_win) | ({BACKLOG_BITS{!win[t]}} & predicted_keep);
      end
    end

    assign backlog[t*BACKLOG_BITS +: BACKLOG_BITS] = predicted[t];
  end

  assign empty = !stage_valid && !(|tq_valid) && (&sent_empty);

endmodule
