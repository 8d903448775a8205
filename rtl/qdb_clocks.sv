module qdb_clocks (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic tile_clock_enable,
  output logic clk,
  output logic axi_clk,
  output logic tile_clk
);

  logic axi_toggle;
  logic axi_enable;

  qdb_clock_mux u_clock_mux (
    .core_clk (core_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (clk)
  );

  // axi_clk divider
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= !axi_toggle;
    end
  end

  // rst_n opens the gate at once, so the axi registers see the first edge of a reset
  assign axi_enable = !axi_toggle || !rst_n;

  qdb_clock_gate u_axi_clock_gate (
    .clk        (clk),
    .enable     (axi_enable),
    .test_enable(scan_en),
    .gated_clk  (axi_clk)
  );

  qdb_clock_gate u_tile_clock_gate (
    .clk        (clk),
    .enable     (tile_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (tile_clk)
  );

endmodule
