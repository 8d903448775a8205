module qdb import qdb_pkg::*; (
  input  logic                               core_clk,
  input  logic                               rst_n,
  input  logic                               rast_valid,
  output logic                               rast_ready,
  input  logic [QUAD_BITS-1:0]               rast_data,
  output logic                               ret_valid,
  input  logic                               ret_ready,
  output logic [REGION_BITS-1:0]             ret_data,
  output logic [NUM_CORES-1:0]               disp_valid,
  output logic [NUM_CORES*QUAD_BITS-1:0]     disp_data,
  input  logic [NUM_CORES-1:0]               disp_credit,
  input  logic [NUM_CORES-1:0]               cmpl_valid,
  input  logic [NUM_CORES*REGION_BITS-1:0]   cmpl_data,
  input  logic                               axi_awvalid,
  output logic                               axi_awready,
  input  logic [7:0]                         axi_awaddr,
  input  logic                               axi_wvalid,
  output logic                               axi_wready,
  input  logic [31:0]                        axi_wdata,
  input  logic [3:0]                         axi_wstrb,
  output logic                               axi_bvalid,
  input  logic                               axi_bready,
  output logic [1:0]                         axi_bresp,
  input  logic                               axi_arvalid,
  output logic                               axi_arready,
  input  logic [7:0]                         axi_araddr,
  output logic                               axi_rvalid,
  input  logic                               axi_rready,
  output logic [31:0]                        axi_rdata,
  output logic [1:0]                         axi_rresp,
  output logic                               clk_axi_out,
  input  logic                               scan_clk,
  input  logic                               scan_mode,
  input  logic                               scan_en,
  input  logic [69:0]                        scan_in,
  output logic [69:0]                        scan_out
);

  localparam int TOP_CHAINS = 6;
  localparam int TILE_CHAINS = 8;

  logic                              clk;
  logic                              axi_clk;
  logic                              tile_clk;
  logic                              tile_rst_n;
  logic                              tile_clock_enable;
  logic                              iso_active;
  logic                              iso_req;
  logic                              accepting;
  logic                              tiles_on;
  logic                              powerback;
  logic                              replay;
  logic                              replay_done;
  logic                              idle;
  logic                              idle_now;
  logic                              iso_next;
  logic [NUM_TILES-1:0]              iso_tile;
  logic [NUM_TILES-1:0]              clamp;
  logic [COST_ENTRIES*COST_BITS-1:0] cost_table;
  logic                              cfg_we;
  logic [5:0]                        cfg_addr;
  logic [7:0]                        cfg_wdata;
  logic                              rate_error;
  logic                              region_error_valid;
  logic [5:0]                        region_error_count;
  logic [NUM_TILES*BACKLOG_BITS-1:0] backlog;
  logic                              input_empty;
  logic                              read_request;
  logic [SLOT_BITS-1:0]              read_slot;
  logic                              stage_valid;
  logic [QUAD_BITS-1:0]              stage_quad;
  logic [SLOT_BITS-1:0]              stage_slot;
  logic [COST_BITS-1:0]              stage_cost;
  logic                              stage_load;
  logic                              admit;
  logic                              pick_able;
  logic                              walker_read_request;
  logic [SLOT_BITS-1:0]              walker_read_slot;
  logic                              walker_read_grant;
  logic [32:0]                       issue_word;
  logic                              rejoin_valid;
  logic [SLOT_BITS-1:0]              rejoin_slot;
  logic                              rejoin_hold;
  logic                              fetch_closed;
  logic [SLOT_BITS-1:0]              capture_slot;
  logic [10:0]                       capture_retired;
  logic                              mark_valid;
  logic [SLOT_BITS-1:0]              mark_slot;
  logic                              free_valid;
  logic [SLOT_BITS-1:0]              free_slot;
  logic                              releasing_valid;
  logic [SLOT_BITS-1:0]              releasing_slot;
  logic                              order_pop;
  logic [SLOT_BITS-1:0]              order_head;
  logic                              order_empty;
  logic                              scoreboard_idle;
  logic                              walker_empty;
  logic                              retire_read_valid;
  logic [SLOT_BITS-1:0]              retire_read_slot;
  logic [31:0]                       retire_word;
  logic [SLOT_BITS-1:0]              merge_slot;
  logic                              merge_free;
  logic                              merge_fresh;
  logic                              retire_write_valid;
  logic [31:0]                       retire_write_word;
  logic                              merge_empty;
  logic                              picker_empty;
  logic [NUM_TILES-1:0]              tq_valid;
  logic [QUAD_BITS-1:0]              tq_data;

  // tile outputs as driven on VDD_SE, and after their clamps
  logic [NUM_TILES-1:0]              tile_tq_credit;
  logic [NUM_TILES*BACKLOG_BITS-1:0] tile_backlog;
  logic [NUM_TILES-1:0]              tile_idle;
  logic [NUM_TILES-1:0]              tile_tc_valid;
  logic [NUM_TILES*REGION_BITS-1:0]  tile_tc_region;
  logic [NUM_TILES*3-1:0]            tile_tc_count;
  logic [NUM_CORES-1:0]              tile_d_valid;
  logic [NUM_CORES*QUAD_BITS-1:0]    tile_d_data;
  logic [NUM_TILES*TILE_CHAINS-1:0]  tile_scan_out;
  logic [NUM_TILES*TILE_CHAINS-1:0]  tile_scan_in;
  logic [NUM_TILES*TILE_CHAINS-1:0]  clamped_scan_out;
  logic [NUM_TILES-1:0]              tq_credit;
  logic [NUM_TILES*BACKLOG_BITS-1:0] t_backlog;
  logic [NUM_TILES-1:0]              t_idle;
  logic [NUM_TILES-1:0]              tc_valid;
  logic [NUM_TILES-1:0]              tc_ready;
  logic [NUM_TILES*REGION_BITS-1:0]  tc_region;
  logic [NUM_TILES*3-1:0]            tc_count;

  // clocks
  qdb_clocks u_clocks (
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .tile_clock_enable(tile_clock_enable),
    .clk              (clk),
    .axi_clk          (axi_clk),
    .tile_clk         (tile_clk)
  );

  assign clk_axi_out = axi_clk;

  // power control
  // idle is one registered snapshot of every unit and every clamped tile report: the drain condition is
  // seen one cycle late, and the path from each tile's isolation flop through its clamped t_idle ends here
  // instead of running on through iso_next back to the isolation flops in the same cycle. In DRAIN no quad
  // is accepted after the snapshot; a quad taken in the snapshot's own cycle (rast_ready is registered, so the
  // last one can be taken as DRAIN begins) keeps the snapshot busy.
  assign idle_now = input_empty
                 && !(rast_valid && rast_ready)
                 && scoreboard_idle
                 && walker_empty
                 && picker_empty
                 && merge_empty
                 && (&t_idle);

  always_ff @(posedge clk) begin
    idle <= idle_now;
  end

  qdb_power u_power (
    .clk              (clk),
    .rst_n            (rst_n),
    .iso_req          (iso_req),
    .idle             (idle),
    .replay_done      (replay_done),
    .iso_active       (iso_active),
    .iso_next         (iso_next),
    .accepting        (accepting),
    .tiles_on         (tiles_on),
    .powerback        (powerback),
    .replay           (replay),
    .tile_rst_n       (tile_rst_n),
    .tile_clock_enable(tile_clock_enable)
  );

  // registers
  qdb_regs u_regs (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .tiles_on          (tiles_on),
    .powerback         (powerback),
    .replay            (replay),
    .iso_active        (iso_active),
    .idle              (idle),
    .replay_done       (replay_done),
    .iso_req           (iso_req),
    .rate_error        (rate_error),
    .region_error_valid(region_error_valid),
    .region_error_count(region_error_count),
    .backlog           (backlog),
    .cost_table        (cost_table),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata)
  );

  // input stage and stage 1
  qdb_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .rast_valid  (rast_valid),
    .rast_ready  (rast_ready),
    .rast_data   (rast_data),
    .accepting   (accepting),
    .cost_table  (cost_table),
    .advance     (admit),
    .read_request(read_request),
    .read_slot   (read_slot),
    .stage_load  (stage_load),
    .stage_valid (stage_valid),
    .stage_quad  (stage_quad),
    .stage_slot  (stage_slot),
    .stage_cost  (stage_cost),
    .rate_error  (rate_error),
    .empty       (input_empty)
  );

  // region scoreboard
  qdb_scoreboard u_scoreboard (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .stage_valid        (stage_valid),
    .stage_quad         (stage_quad),
    .stage_slot         (stage_slot),
    .stage_load         (stage_load),
    .read_request       (read_request),
    .read_slot          (read_slot),
    .pick_able          (pick_able),
    .admit              (admit),
    .walker_read_request(walker_read_request),
    .walker_read_slot   (walker_read_slot),
    .walker_read_grant  (walker_read_grant),
    .issue_word         (issue_word),
    .rejoin_valid       (rejoin_valid),
    .rejoin_slot        (rejoin_slot),
    .rejoin_hold        (rejoin_hold),
    .fetch_closed       (fetch_closed),
    .capture_slot       (capture_slot),
    .capture_retired    (capture_retired),
    .mark_valid         (mark_valid),
    .mark_slot          (mark_slot),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .releasing_valid    (releasing_valid),
    .releasing_slot     (releasing_slot),
    .order_pop          (order_pop),
    .order_head         (order_head),
    .order_empty        (order_empty),
    .retire_read_valid  (retire_read_valid),
    .retire_read_slot   (retire_read_slot),
    .retire_word        (retire_word),
    .merge_slot         (merge_slot),
    .merge_free         (merge_free),
    .merge_fresh        (merge_fresh),
    .retire_write_valid (retire_write_valid),
    .retire_write_word  (retire_write_word),
    .idle               (scoreboard_idle)
  );

  // release walker
  qdb_walker u_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_data          (ret_data),
    .order_head        (order_head),
    .order_empty       (order_empty),
    .order_pop         (order_pop),
    .read_request      (walker_read_request),
    .read_slot         (walker_read_slot),
    .read_grant        (walker_read_grant),
    .issue_count       (issue_word[26:16]),
    .issue_region      (issue_word[15:0]),
    .fetch_closed      (fetch_closed),
    .capture_slot      (capture_slot),
    .capture_retired   (capture_retired),
    .retire_write_valid(retire_write_valid),
    .retire_write_slot (merge_slot),
    .retire_write_count(retire_write_word[26:16]),
    .rejoin_valid      (rejoin_valid),
    .rejoin_slot       (rejoin_slot),
    .rejoin_hold       (rejoin_hold),
    .mark_valid        (mark_valid),
    .mark_slot         (mark_slot),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .releasing_valid   (releasing_valid),
    .releasing_slot    (releasing_slot),
    .empty             (walker_empty)
  );

  // completion merge
  qdb_merge u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .tc_valid   (tc_valid),
    .tc_ready   (tc_ready),
    .tc_region  (tc_region),
    .tc_count   (tc_count),
    .read_valid (retire_read_valid),
    .read_slot  (retire_read_slot),
    .read_word  (retire_word),
    .merge_slot (merge_slot),
    .merge_free (merge_free),
    .merge_fresh(merge_fresh),
    .write_valid(retire_write_valid),
    .write_word (retire_write_word),
    .error_valid(region_error_valid),
    .error_count(region_error_count),
    .empty      (merge_empty)
  );

  // engine picker and spine
  qdb_picker u_picker (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .iso_active(iso_active),
    .load      (admit),
    .load_quad (stage_quad),
    .load_cost (stage_cost),
    .pick_able (pick_able),
    .tq_valid  (tq_valid),
    .tq_data   (tq_data),
    .tq_credit (tq_credit),
    .t_backlog (t_backlog),
    .backlog   (backlog),
    .empty     (picker_empty)
  );

  // isolation clamps on every tile output. Each tile's clamps have their own copy of iso_active, a kit flop
  // that synthesis does not merge with the others, placed beside them: one enable net of 306 loads a tile
  // in place of one of 2,448 across the die. The copy loads iso_next at the same edge as iso_active.
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_clamp
    DFFHQNx1_ASAP7_75t_L u_iso_hold (
      .CLK(clk),
      .D  (!iso_next),
      .QN (iso_tile[t])
    );

    assign clamp[t] = iso_tile[t] && !scan_mode;

    qdb_clamp #(
      .WIDTH(1)
    ) u_tq_credit (
      .clamp   (clamp[t]),
      .data_in (tile_tq_credit[t]),
      .data_out(tq_credit[t])
    );

    qdb_clamp #(
      .WIDTH(BACKLOG_BITS)
    ) u_t_backlog (
      .clamp   (clamp[t]),
      .data_in (tile_backlog[t*BACKLOG_BITS +: BACKLOG_BITS]),
      .data_out(t_backlog[t*BACKLOG_BITS +: BACKLOG_BITS])
    );

    qdb_clamp #(
      .WIDTH(1),
      .VALUE(1'b1)
    ) u_t_idle (
      .clamp   (clamp[t]),
      .data_in (tile_idle[t]),
      .data_out(t_idle[t])
    );

    qdb_clamp #(
      .WIDTH(1)
    ) u_tc_valid (
      .clamp   (clamp[t]),
      .data_in (tile_tc_valid[t]),
      .data_out(tc_valid[t])
    );

    qdb_clamp #(
      .WIDTH(REGION_BITS)
    ) u_tc_region (
      .clamp   (clamp[t]),
      .data_in (tile_tc_region[t*REGION_BITS +: REGION_BITS]),
      .data_out(tc_region[t*REGION_BITS +: REGION_BITS])
    );

    qdb_clamp #(
      .WIDTH(3)
    ) u_tc_count (
      .clamp   (clamp[t]),
      .data_in (tile_tc_count[t*3 +: 3]),
      .data_out(tc_count[t*3 +: 3])
    );

    qdb_clamp #(
      .WIDTH(TILE_CORES)
    ) u_d_valid (
      .clamp   (clamp[t]),
      .data_in (tile_d_valid[t*TILE_CORES +: TILE_CORES]),
      .data_out(disp_valid[t*TILE_CORES +: TILE_CORES])
    );

    qdb_clamp #(
      .WIDTH(TILE_CORES*QUAD_BITS)
    ) u_d_data (
      .clamp   (clamp[t]),
      .data_in (tile_d_data[t*TILE_CORES*QUAD_BITS +: TILE_CORES*QUAD_BITS]),
      .data_out(disp_data[t*TILE_CORES*QUAD_BITS +: TILE_CORES*QUAD_BITS])
    );

    qdb_clamp #(
      .WIDTH(TILE_CHAINS)
    ) u_scan_out (
      .clamp   (clamp[t]),
      .data_in (tile_scan_out[t*TILE_CHAINS +: TILE_CHAINS]),
      .data_out(clamped_scan_out[t*TILE_CHAINS +: TILE_CHAINS])
    );
  end

  // tile chains gated by scan_mode at the west pins: the nets along the band to the tiles are constant in
  // func, where they would not meet the ports' budget over up to 730 um (design review, row R3-1)
  qdb_scan_gate #(
    .WIDTH(NUM_TILES*TILE_CHAINS)
  ) u_scan_in_gate (
    .enable  (scan_mode),
    .data_in (scan_in[TOP_CHAINS +: NUM_TILES*TILE_CHAINS]),
    .data_out(tile_scan_in)
  );

  qdb_scan_gate #(
    .WIDTH(NUM_TILES*TILE_CHAINS)
  ) u_scan_out_gate (
    .enable  (scan_mode),
    .data_in (clamped_scan_out),
    .data_out(scan_out[TOP_CHAINS +: NUM_TILES*TILE_CHAINS])
  );

  // top chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

  qdb_tile u_tile0 (
    .core_clk (tile_clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out (tile_scan_out[0*TILE_CHAINS +: TILE_CHAINS]),
    .tile_id  (3'd0),
    .tq_valid (tq_valid[0]),
    .tq_data  (tq_data),
    .tq_credit(tile_tq_credit[0]),
    .t_backlog(tile_backlog[0*BACKLOG_BITS +: BACKLOG_BITS]),
    .t_idle   (tile_idle[0]),
    .tc_valid (tile_tc_valid[0]),
    .tc_ready (tc_ready[0]),
    .tc_region(tile_tc_region[0*REGION_BITS +: REGION_BITS]),
    .tc_count (tile_tc_count[0*3 +: 3]),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .d_valid  (tile_d_valid[0*TILE_CORES +: TILE_CORES]),
    .d_data   (tile_d_data[0*TILE_CORES*QUAD_BITS +: TILE_CORES*QUAD_BITS]),
    .d_credit (disp_credit[0*TILE_CORES +: TILE_CORES]),
    .c_valid  (cmpl_valid[0*TILE_CORES +: TILE_CORES]),
    .c_data   (cmpl_data[0*TILE_CORES*REGION_BITS +: TILE_CORES*REGION_BITS])
  );

  qdb_tile u_tile1 (
    .core_clk (tile_clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out (tile_scan_out[1*TILE_CHAINS +: TILE_CHAINS]),
    .tile_id  (3'd1),
    .tq_valid (tq_valid[1]),
    .tq_data  (tq_data),
    .tq_credit(tile_tq_credit[1]),
    .t_backlog(tile_backlog[1*BACKLOG_BITS +: BACKLOG_BITS]),
    .t_idle   (tile_idle[1]),
    .tc_valid (tile_tc_valid[1]),
    .tc_ready (tc_ready[1]),
    .tc_region(tile_tc_region[1*REGION_BITS +: REGION_BITS]),
    .tc_count (tile_tc_count[1*3 +: 3]),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .d_valid  (tile_d_valid[1*TILE_CORES +: TILE_CORES]),
    .d_data   (tile_d_data[1*TILE_CORES*QUAD_BITS +: TILE_CORES*QUAD_BITS]),
    .d_credit (disp_credit[1*TILE_CORES +: TILE_CORES]),
    .c_valid  (cmpl_valid[1*TILE_CORES +: TILE_CORES]),
    .c_data   (cmpl_data[1*TILE_CORES*REGION_BITS +: TILE_CORES*REGION_BITS])
  );

  qdb_tile u_tile2 (
    .core_clk (tile_clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out (tile_scan_out[2*TILE_CHAINS +: TILE_CHAINS]),
    .tile_id  (3'd2),
    .tq_valid (tq_valid[2]),
    .tq_data  (tq_data),
    .tq_credit(tile_tq_credit[2]),
    .t_backlog(tile_backlog[2*BACKLOG_BITS +: BACKLOG_BITS]),
    .t_idle   (tile_idle[2]),
    .tc_valid (tile_tc_valid[2]),
    .tc_ready (tc_ready[2]),
    .tc_region(tile_tc_region[2*REGION_BITS +: REGION_BITS]),
    .tc_count (tile_tc_count[2*3 +: 3]),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .d_valid  (tile_d_valid[2*TILE_CORES +: TILE_CORES]),
    .d_data   (tile_d_data[2*TILE_CORES*QUAD_BITS +: TILE_CORES*QUAD_BITS]),
    .d_credit (disp_credit[2*TILE_CORES +: TILE_CORES]),
    .c_valid  (cmpl_valid[2*TILE_CORES +: TILE_CORES]),
    .c_data   (cmpl_data[2*TILE_CORES*REGION_BITS +: TILE_CORES*REGION_BITS])
  );

  qdb_tile u_tile3 (
    .core_clk (tile_clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out (tile_scan_out[3*TILE_CHAINS +: TILE_CHAINS]),
    .tile_id  (3'd3),
    .tq_valid (tq_valid[3]),
    .tq_data  (tq_data),
    .tq_credit(tile_tq_credit[3]),
    .t_backlog(tile_backlog[3*BACKLOG_BITS +: BACKLOG_BITS]),
    .t_idle   (tile_idle[3]),
    .tc_valid (tile_tc_valid[3]),
    .tc_ready (tc_ready[3]),
    .tc_region(tile_tc_region[3*REGION_BITS +: REGION_BITS]),
    .tc_count (tile_tc_count[3*3 +: 3]),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .d_valid  (tile_d_valid[3*TILE_CORES +: TILE_CORES]),
    .d_data   (tile_d_data[3*TILE_CORES*QUAD_BITS +: TILE_CORES*QUAD_BITS]),
    .d_credit (disp_credit[3*TILE_CORES +: TILE_CORES]),
    .c_valid  (cmpl_valid[3*TILE_CORES +: TILE_CORES]),
    .c_data   (cmpl_data[3*TILE_CORES*REGION_BITS +: TILE_CORES*REGION_BITS])
  );

  qdb_tile u_tile4 (
    .core_clk (tile_clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out (tile_scan_out[4*TILE_CHAINS +: TILE_CHAINS]),
    .tile_id  (3'd4),
    .tq_valid (tq_valid[4]),
    .tq_data  (tq_data),
    .tq_credit(tile_tq_credit[4]),
    .t_backlog(tile_backlog[4*BACKLOG_BITS +: BACKLOG_BITS]),
    .t_idle   (tile_idle[4]),
    .tc_valid (tile_tc_valid[4]),
    .tc_ready (tc_ready[4]),
    .tc_region(tile_tc_region[4*REGION_BITS +: REGION_BITS]),
    .tc_count (tile_tc_count[4*3 +: 3]),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .d_valid  (tile_d_valid[4*TILE_CORES +: TILE_CORES]),
    .d_data   (tile_d_data[4*TILE_CORES*QUAD_BITS +: TILE_CORES*QUAD_BITS]),
    .d_credit (disp_credit[4*TILE_CORES +: TILE_CORES]),
    .c_valid  (cmpl_valid[4*TILE_CORES +: TILE_CORES]),
    .c_data   (cmpl_data[4*TILE_CORES*REGION_BITS +: TILE_CORES*REGION_BITS])
  );

  qdb_tile u_tile5 (
    .core_clk (tile_clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out (tile_scan_out[5*TILE_CHAINS +: TILE_CHAINS]),
    .tile_id  (3'd5),
    .tq_valid (tq_valid[5]),
    .tq_data  (tq_data),
    .tq_credit(tile_tq_credit[5]),
    .t_backlog(tile_backlog[5*BACKLOG_BITS +: BACKLOG_BITS]),
    .t_idle   (tile_idle[5]),
    .tc_valid (tile_tc_valid[5]),
    .tc_ready (tc_ready[5]),
    .tc_region(tile_tc_region[5*REGION_BITS +: REGION_BITS]),
    .tc_count (tile_tc_count[5*3 +: 3]),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .d_valid  (tile_d_valid[5*TILE_CORES +: TILE_CORES]),
    .d_data   (tile_d_data[5*TILE_CORES*QUAD_BITS +: TILE_CORES*QUAD_BITS]),
    .d_credit (disp_credit[5*TILE_CORES +: TILE_CORES]),
    .c_valid  (cmpl_valid[5*TILE_CORES +: TILE_CORES]),
    .c_data   (cmpl_data[5*TILE_CORES*REGION_BITS +: TILE_CORES*REGION_BITS])
  );

  qdb_tile u_tile6 (
    .core_clk (tile_clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out (tile_scan_out[6*TILE_CHAINS +: TILE_CHAINS]),
    .tile_id  (3'd6),
    .tq_valid (tq_valid[6]),
    .tq_data  (tq_data),
    .tq_credit(tile_tq_credit[6]),
    .t_backlog(tile_backlog[6*BACKLOG_BITS +: BACKLOG_BITS]),
    .t_idle   (tile_idle[6]),
    .tc_valid (tile_tc_valid[6]),
    .tc_ready (tc_ready[6]),
    .tc_region(tile_tc_region[6*REGION_BITS +: REGION_BITS]),
    .tc_count (tile_tc_count[6*3 +: 3]),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .d_valid  (tile_d_valid[6*TILE_CORES +: TILE_CORES]),
    .d_data   (tile_d_data[6*TILE_CORES*QUAD_BITS +: TILE_CORES*QUAD_BITS]),
    .d_credit (disp_credit[6*TILE_CORES +: TILE_CORES]),
    .c_valid  (cmpl_valid[6*TILE_CORES +: TILE_CORES]),
    .c_data   (cmpl_data[6*TILE_CORES*REGION_BITS +: TILE_CORES*REGION_BITS])
  );

  qdb_tile u_tile7 (
    .core_clk (tile_clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out (tile_scan_out[7*TILE_CHAINS +: TILE_CHAINS]),
    .tile_id  (3'd7),
    .tq_valid (tq_valid[7]),
    .tq_data  (tq_data),
    .tq_credit(tile_tq_credit[7]),
    .t_backlog(tile_backlog[7*BACKLOG_BITS +: BACKLOG_BITS]),
    .t_idle   (tile_idle[7]),
    .tc_valid (tile_tc_valid[7]),
    .tc_ready (tc_ready[7]),
    .tc_region(tile_tc_region[7*REGION_BITS +: REGION_BITS]),
    .tc_count (tile_tc_count[7*3 +: 3]),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .d_valid  (tile_d_valid[7*TILE_CORES +: TILE_CORES]),
    .d_data   (tile_d_data[7*TILE_CORES*QUAD_BITS +: TILE_CORES*QUAD_BITS]),
    .d_credit (disp_credit[7*TILE_CORES +: TILE_CORES]),
    .c_valid  (cmpl_valid[7*TILE_CORES +: TILE_CORES]),
    .c_data   (cmpl_data[7*TILE_CORES*REGION_BITS +: TILE_CORES*REGION_BITS])
  );

  // scan_en rises only in test mode, so the flow's constraints treat it as a static input in function
  scan_en_static: assert property (@(posedge core_clk) disable iff (!rst_n) !scan_mode |-> !scan_en);

endmodule
