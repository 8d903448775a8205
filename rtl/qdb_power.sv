module qdb_power (
  input  logic clk,
  input  logic rst_n,
  input  logic iso_req,
  input  logic idle,
  input  logic replay_done,
  output logic iso_active,
  output logic iso_next,
  output logic accepting,
  output logic tiles_on,
  output logic powerback,
  output logic replay,
  output logic tile_rst_n,
  output logic tile_clock_enable
);

  typedef enum logic [2:0] {
    ACTIVE,
    DRAIN,
    ISOLATED,
    WAKE,
    REPLAY
  } power_state_t;

  power_state_t state;
  logic [3:0]   wake_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ISOLATED;
      iso_active <= 1'b1;
      tile_rst_n <= 1'b0;
      tile_clock_enable <= 1'b0;
      wake_count <= '0;
    end else begin
      case (state)
        ACTIVE: begin
          if (iso_req) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (idle) begin
            state <= ISOLATED;
            iso_active <= 1'b1;
            tile_rst_n <= 1'b0;
            tile_clock_enable <= 1'b0;
          end
        end

        ISOLATED: begin
          if (!iso_req) begin
            state <= WAKE;
            tile_clock_enable <= 1'b1;
            wake_count <= '0;
          end
        end

        // tile reset held for 16 tile clock edges
        WAKE: begin
          wake_count <= wake_count + 1'b1;
          if (wake_count == 4'd15) begin
            state <= REPLAY;
            tile_rst_n <= 1'b1;
          end
        end

        // replay
        default: begin
          if (replay_done) begin
            state <= ACTIVE;
            iso_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // the next value of iso_active, for the per-tile copies of it beside each tile's clamps (qdb.sv)
  always_comb begin
    iso_next = iso_active;
    if (!rst_n) begin
      iso_next = 1'b1;
    end else if (state == DRAIN && idle) begin
      iso_next = 1'b1;
    end else if (state == REPLAY && replay_done) begin
      iso_next = 1'b0;
    end
  end

  assign accepting = (state == ACTIVE) && !iso_req;
  assign tiles_on = (state == ACTIVE) || (state == DRAIN) || (state == REPLAY);
  assign powerback = (state == WAKE) || (state == REPLAY);
  assign replay = (state == REPLAY);

endmodule
