module qdb_input import qdb_pkg::*; (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rast_valid,
  output logic                              rast_ready,
  input  logic [QUAD_BITS-1:0]              rast_data,
  input  logic                              accepting,
  input  logic [COST_ENTRIES*COST_BITS-1:0] cost_table,
  input  logic                              advance,
  output logic                              read_request,
  output logic [SLOT_BITS-1:0]              read_slot,
  output logic                              stage_load,
  output logic                              stage_valid,
  output logic [QUAD_BITS-1:0]              stage_quad,
  output logic [SLOT_BITS-1:0]              stage_slot,
  output logic [COST_BITS-1:0]              stage_cost,
  output logic                              rate_error,
  output logic                              empty
);

  logic                 head_valid;
  logic [QUAD_BITS-1:0] head_quad;
  logic                 spare_valid;
  logic [QUAD_BITS-1:0] spare_quad;
  logic                 accept;
  logic                 take;
  logic [1:0]           count_next;
  logic [COST_BITS-1:0] head_cost;
  logic                 region_change;

  // skid buffer, head entry is the input register
  assign accept = rast_valid && rast_ready;
  assign take = head_valid && (!stage_valid || advance);
  assign count_next = 2'(head_valid) + 2'(spare_valid) + 2'(accept) - 2'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rast_ready <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      rast_ready <= accepting && (count_next <= 2'd1);
      head_valid <= (count_next != 2'd0);
      spare_valid <= (count_next == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_quad <= '0;
    end else if (take) begin
      head_quad <= spare_valid ? spare_quad : rast_data;
    end else if (!head_valid) begin
      head_quad <= rast_data;
    end
  end

  // a free entry takes every offer; only a transfer marks it valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_quad <= '0;
    end else if (rast_ready && !spare_valid) begin
      spare_quad <= rast_data;
    end
  end

  // a quad that may not join the visit of the quad ahead asks for an admit read of sram i
  assign region_change = region_of(stage_quad) != region_of(head_quad);
  assign read_request = take && (!stage_valid || region_change || stage_quad[27]);
  assign read_slot = slot_of(region_of(head_quad));
  assign stage_load = take;

  // stage 1: region, slot, cost
  qdb_cost u_cost (
    .quad      (head_quad),
    .table_flat(cost_table),
    .cost      (head_cost)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      rate_error <= 1'b0;
    end else begin
      stage_valid <= take || (stage_valid && !advance);
      rate_error <= take && (head_quad[26:24] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_quad <= '0;
      stage_slot <= '0;
      stage_cost <= '0;
    end else if (take) begin
      stage_quad <= head_quad;
      stage_slot <= read_slot;
      stage_cost <= head_cost;
    end
  end

  assign empty = !head_valid && !spare_valid && !stage_valid;

  skid_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && head_valid && spare_valid && !take));

endmodule
