module qdb_merge import qdb_pkg::*; (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [NUM_TILES-1:0]               tc_valid,
  output logic [NUM_TILES-1:0]               tc_ready,
  input  logic [NUM_TILES*REGION_BITS-1:0]   tc_region,
  input  logic [NUM_TILES*3-1:0]             tc_count,
  output logic                               read_valid,
  output logic [SLOT_BITS-1:0]               read_slot,
  input  logic [31:0]                        read_word,
  output logic [SLOT_BITS-1:0]               merge_slot,
  input  logic                               merge_free,
  input  logic                               merge_fresh,
  output logic                               write_valid,
  output logic [31:0]                        write_word,
  output logic                               error_valid,
  output logic [5:0]                         error_count,
  output logic                               empty
);

  localparam int RECORD_BITS = REGION_BITS + 3;

  logic [NUM_TILES-1:0]   head_valid;
  logic [RECORD_BITS-1:0] head_record [NUM_TILES];
  logic [NUM_TILES-1:0]   spare_valid;
  logic [NUM_TILES-1:0]   take;
  logic [NUM_TILES-1:0]   pointer;
  logic [NUM_TILES-1:0]   lead;
  logic [REGION_BITS-1:0] lead_region;
  logic [NUM_TILES-1:0]   same [NUM_TILES];
  logic [2:0]             taken_count [NUM_TILES];
  logic [5:0]             stage_count;
  logic                   any;
  logic                   stage_valid;
  logic [REGION_BITS-1:0] stage_region;
  logic                   stage_bypass;
  logic [REGION_BITS-1:0] last_region;
  logic [15:0]            last_count;
  logic [REGION_BITS-1:0] old_region;
  logic [15:0]            old_count;
  logic [15:0]            new_count;

  // two-entry record skid per tile
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_skid
    logic                   accept;
    logic [1:0]             count_next;
    logic [RECORD_BITS-1:0] spare_record;
    logic [RECORD_BITS-1:0] incoming;

    assign incoming = {tc_count[t*3 +: 3], tc_region[t*REGION_BITS +: REGION_BITS]};
    assign accept = tc_valid[t] && tc_ready[t];
    assign count_next = 2'(head_valid[t]) + 2'(spare_valid[t]) + 2'(accept) - 2'(take[t]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tc_ready[t] <= 1'b0;
        head_valid[t] <= 1'b0;
        spare_valid[t] <= 1'b0;
      end else begin
        tc_ready[t] <= (count_next <= 2'd1);
        head_valid[t] <= (count_next != 2'd0);
        spare_valid[t] <= (count_next == 2'd2);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_record[t] <= '0;
      end else if (take[t]) begin
        head_record[t] <= spare_valid[t] ? spare_record : incoming;
      end else if (accept && !head_valid[t]) begin
        head_record[t] <= incoming;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spare_record <= '0;
      end else if (accept && (count_next == 2'd2)) begin
        spare_record <= incoming;
      end
    end
  end

  // round-robin lead: a valid head between the pointer and tile t comes first
  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      logic passed;
      logic blocked;
      passed = 1'b0;
      blocked = 1'b0;
      for (int d = 1; d < NUM_TILES; d++) begin
        passed = passed || pointer[(t + d) % NUM_TILES];
        blocked = blocked || (passed && head_valid[(t + d) % NUM_TILES]);
      end
      lead[t] = head_valid[t] && !blocked;
    end
  end

  always_comb begin
    lead_region = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      if (lead[t]) begin
        lead_region = head_record[t][REGION_BITS-1:0];
      end
    end
  end

  // heads of one region, compared in parallel with the lead choice
  always_comb begin
    for (int i = 0; i < NUM_TILES; i++) begin
      same[i][i] = 1'b1;
      for (int j = i + 1; j < NUM_TILES; j++) begin
        same[i][j] = (head_record[i][REGION_BITS-1:0] == head_record[j][REGION_BITS-1:0]);
        same[j][i] = same[i][j];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      take[t] = head_valid[t] && (|(lead & same[t]));
    end
  end

  assign any = |head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= NUM_TILES'(1);
    end else if (any) begin
      pointer <= {lead[NUM_TILES-2:0], lead[NUM_TILES-1]};
    end
  end

  // sram r read at the take
  assign read_valid = any;
  assign read_slot = slot_of(lead_region);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_region <= '0;
      merge_slot <= '0;
      stage_bypass <= 1'b0;
    end else begin
      stage_valid <= any;
      if (any) begin
        stage_region <= lead_region;
        merge_slot <= read_slot;
        stage_bypass <= write_valid && (merge_slot == read_slot);
      end
    end
  end

  // counts of the taken heads, added in the next cycle beside the sram read
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken_count[t] <= '0;
      end else if (any) begin
        taken_count[t] <= take[t] ? head_record[t][RECORD_BITS-1:REGION_BITS] : 3'd0;
      end
    end
  end

  assign stage_count = ((6'(taken_count[0]) + 6'(taken_count[1])) + (6'(taken_count[2]) + 6'(taken_count[3])))
                     + ((6'(taken_count[4]) + 6'(taken_count[5])) + (6'(taken_count[6]) + 6'(taken_count[7])));

  // count update, with the previous record's word when it wrote the same slot
  assign old_region = stage_bypass ? last_region : read_word[15:0];
  assign old_count = stage_bypass ? last_count : read_word[31:16];

  assign new_count = (merge_fresh ? 16'd0 : old_count) + 16'(stage_count);
  assign write_valid = stage_valid && !merge_free && (merge_fresh || (old_region == stage_region));
  assign write_word = {new_count, stage_region};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_region <= '0;
      last_count <= '0;
    end else if (write_valid) begin
      last_region <= stage_region;
      last_count <= new_count;
    end
  end

  assign error_valid = stage_valid && !write_valid;
  assign error_count = stage_count;

  assign empty = !(|head_valid) && !stage_valid;

endmodule
