package qdb_pkg;

  // sizing
  localparam int QDEPTH = 15;
  localparam int NUM_TILES = 8;
  localparam int TILE_CORES = 4;
  localparam int NUM_CORES = NUM_TILES * TILE_CORES;
  localparam int MAX_OUTSTANDING = 16;

  // field widths
  localparam int QUAD_BITS = 64;
  localparam int REGION_BITS = 16;
  localparam int SLOT_BITS = 7;
  localparam int COST_BITS = 6;
  localparam int LIMIT_BITS = 5;
  localparam int BACKLOG_BITS = 16;
  localparam int CORE_BACKLOG_BITS = 12;

  // rate 7 is costed as rate 6, so the table has seven rows of four entries
  localparam int COST_ENTRIES = 28;
  localparam int CFG_CREDIT_BASE = 32;

  function automatic logic [REGION_BITS-1:0] region_of(input logic [QUAD_BITS-1:0] quad);
    return {quad[23:16], quad[11:4]};
  endfunction

  // slot = {ry[0], (rx + 47 * ry[6:1]) mod 64}: rows of one parity share 64 slots, shifted by 47 a row pair;
  // in a raster walk over a rectangle of regions, any width and alignment, two regions of one slot are at
  // least 44 regions apart (Specification, Region scoreboard)
  function automatic logic [SLOT_BITS-1:0] slot_of(input logic [REGION_BITS-1:0] region);
    logic [7:0] ry;
    logic [7:0] rx;
    logic [5:0] shift;
    ry = region[15:8];
    rx = region[7:0];
    shift = 6'((ry[6:1] << 5) + (ry[6:1] << 4) - ry[6:1]);
    return {ry[0], 6'(rx[5:0] + shift)};
  endfunction

  function automatic logic [4:0] cost_index(input logic [QUAD_BITS-1:0] quad);
    logic [2:0] rate;
    logic [3:0] covered;
    logic [1:0] pixels_less_one;
    rate = (quad[26:24] == 3'd7) ? 3'd6 : quad[26:24];
    covered[0] = |quad[31:28];
    covered[1] = |quad[35:32];
    covered[2] = |quad[39:36];
    covered[3] = |quad[43:40];
    case (covered)
      4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000: pixels_less_one = 2'd0;
      4'b0111, 4'b1011, 4'b1101, 4'b1110: pixels_less_one = 2'd2;
      4'b1111: pixels_less_one = 2'd3;
      default: pixels_less_one = 2'd1;
    endcase
    return {rate, pixels_less_one};
  endfunction

endpackage
