module qdb_cost (
  input  logic [qdb_pkg::QUAD_BITS-1:0] quad,
  input  logic [qdb_pkg::COST_ENTRIES*qdb_pkg::COST_BITS-1:0] table_flat,
  output logic [qdb_pkg::COST_BITS-1:0] cost
);

  import qdb_pkg::*;

  logic [4:0] index;

  assign index = cost_index(quad);
  assign cost = table_flat[index*COST_BITS +: COST_BITS];

endmodule
