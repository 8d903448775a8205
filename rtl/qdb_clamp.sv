module qdb_clamp #(
  parameter int WIDTH = 1,
  parameter bit VALUE = 1'b0
) (
  input  logic             clamp,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (VALUE) begin : g_or
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      OR2x2_ASAP7_75t_L u_cell (
        .A(data_in[i]),
        .B(clamp),
        .Y(data_out[i])
      );
    end
  end else begin : g_and
    logic pass;

    assign pass = !clamp;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      AND2x2_ASAP7_75t_L u_cell (
        .A(data_in[i]),
        .B(pass),
        .Y(data_out[i])
      );
    end
  end

endmodule
