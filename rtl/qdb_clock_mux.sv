module qdb_clock_mux (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // scan_mode is static in each mode, so a plain and-or mux serves
  INVx2_ASAP7_75t_L u_select_invert (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(core_clk),
    .A2(scan_mode_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y (clk_out)
  );

endmodule
