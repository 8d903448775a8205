module qdb_scan_gate #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_L u_cell (
      .A(data_in[i]),
      .B(enable),
      .Y(data_out[i])
    );
  end

endmodule
