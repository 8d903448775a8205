module qdb_tb;

  localparam int CORES = 32;
  localparam int TILES = 8;
  localparam int QUADS = 65536;
  localparam int RING = 32;
  localparam int EXEC = 48;
  localparam int NONE = 255;
  localparam real SKEW_NS = 0.010;

  // registers
  localparam logic [7:0] ADDR_COST = 8'h00;
  localparam logic [7:0] ADDR_COST7 = 8'h1C;
  localparam logic [7:0] ADDR_CREDIT = 8'h20;
  localparam logic [7:0] ADDR_CTRL = 8'h40;
  localparam logic [7:0] ADDR_STATUS = 8'h44;
  localparam logic [7:0] ADDR_ERR_REGION = 8'h48;
  localparam logic [7:0] ADDR_ERR_RATE = 8'h4C;
  localparam logic [7:0] ADDR_BACKLOG = 8'h60;

  typedef struct packed {
    logic        check_retired;
    logic [15:0] pause;
    logic [7:0]  expect_core;
    logic [15:0] cmpl_delay;
    logic [15:0] credit_delay;
    logic [63:0] quad;
  } feed_entry;

  // ports
  logic core_clk;
  logic rst_n;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [69:0] scan_in;
  wire  [69:0] scan_out;
  logic rast_valid;
  wire  rast_ready;
  logic [63:0] rast_data;
  wire  ret_valid;
  logic ret_ready;
  wire  [15:0] ret_data;
  wire  [31:0] disp_valid;
  wire  [2047:0] disp_data;
  logic [31:0] disp_credit;
  logic [31:0] cmpl_valid;
  logic [511:0] cmpl_data;
  logic axi_awvalid;
  wire  axi_awready;
  logic [7:0] axi_awaddr;
  logic axi_wvalid;
  wire  axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire  axi_bvalid;
  logic axi_bready;
  wire  [1:0] axi_bresp;
  logic axi_arvalid;
  wire  axi_arready;
  logic [7:0] axi_araddr;
  wire  axi_rvalid;
  logic axi_rready;
  wire  [31:0] axi_rdata;
  wire  [1:0] axi_rresp;
  wire  clk_axi_out;

  qdb dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .rast_valid (rast_valid),
    .rast_ready (rast_ready),
    .rast_data  (rast_data),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_data   (ret_data),
    .disp_valid (disp_valid),
    .disp_data  (disp_data),
    .disp_credit(disp_credit),
    .cmpl_valid (cmpl_valid),
    .cmpl_data  (cmpl_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .clk_axi_out(clk_axi_out),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run control
  bit trace;
  string test_name;
  int seed;
  real period_ns;
  int cycle;
  int max_cycles;
  int last_progress;
  bit finished;

  // random numbers, xorshift
  logic [31:0] random_state;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // quad format
  function automatic logic [63:0] make_quad(input int x, input int y, input int rate, input bit last, input logic [15:0] coverage);
    logic [63:0] quad;
    quad = '0;
    quad[11:0] = x[11:0];
    quad[23:12] = y[11:0];
    quad[26:24] = rate[2:0];
    quad[27] = last;
    quad[43:28] = coverage;
    return quad;
  endfunction

  function automatic logic [15:0] region_of(input logic [63:0] quad);
    return {quad[23:16], quad[11:4]};
  endfunction

  // {ry[0], (rx + 47 ry[6:1]) mod 64}
  function automatic logic [6:0] slot_of(input logic [15:0] region);
    int shifted;
    shifted = int'(region[5:0]) + 47 * int'(region[14:9]);
    return {region[8], 6'(shifted % 64)};
  endfunction

  function automatic logic [15:0] make_region(input int ry, input int rx);
    return {ry[7:0], rx[7:0]};
  endfunction

  // quad at a position inside a region, stepping by the rate's size
  function automatic logic [63:0] region_quad(input logic [15:0] region, input int index, input int rate, input bit last,
                                              input logic [15:0] coverage);
    int width;
    int height;
    int across;
    int down;
    case (rate)
      1: begin width = 1; height = 2; end
      2: begin width = 2; height = 1; end
      3: begin width = 2; height = 2; end
      4: begin width = 2; height = 4; end
      5: begin width = 4; height = 2; end
      6, 7: begin width = 4; height = 4; end
      default: begin width = 1; height = 1; end
    endcase
    across = 16 / width;
    down = 16 / height;
    return make_quad(int'(region[7:0]) * 16 + (index % across) * width,
                     int'(region[15:8]) * 16 + ((index / across) % down) * height, rate, last, coverage);
  endfunction

  // cost rule
  int cost_table [28];

  function automatic int covered_pixels(input logic [63:0] quad);
    int count;
    count = 0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (quad[28 + 4 * pixel +: 4] != 4'h0) begin
        count++;
      end
    end
    return (count == 0) ? 1 : count;
  endfunction

  function automatic int cost_of(input logic [63:0] quad);
    int rate;
    rate = (quad[26:24] == 3'd7) ? 6 : int'(quad[26:24]);
    return cost_table[rate * 4 + covered_pixels(quad) - 1];
  endfunction

  function automatic logic [15:0] random_coverage();
    logic [15:0] coverage;
    coverage = '0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (chance(60)) begin
        coverage[4 * pixel +: 4] = 4'(random_range(1, 15));
      end
    end
    return coverage;
  endfunction

  // failures
  function automatic void fail(input string message);
    if (!finished) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      $display("BENCH FAIL %s", test_name);
      finished = 1;
      $finish;
    end
  endfunction

  // per-quad record, indexed by the sequence number carried in the prim field
  logic [63:0] quad_data [QUADS];
  bit quad_accepted [QUADS];
  bit quad_void [QUADS];
  bit quad_completed [QUADS];
  bit quad_covered [QUADS];
  bit quad_credited [QUADS];
  bit quad_settled [QUADS];
  int quad_core [QUADS];
  int quad_accept_cycle [QUADS];
  int quad_dispatch_cycle [QUADS];
  int quad_credit_delay [QUADS];
  int quad_cmpl_delay [QUADS];
  int quad_expect [QUADS];
  int quad_cost [QUADS];
  bit quad_corrupt [QUADS];
  logic [15:0] quad_corrupt_region [QUADS];
  int offered;
  int accepted;
  int accepted_top;
  int oldest;
  int retires;
  int rate_seven;

  // cores: input buffer ring of uncredited quads, then the completion set
  int ring_seq [CORES][RING];
  int ring_due [CORES][RING];
  int ring_head [CORES];
  int ring_count [CORES];
  int exec_seq [CORES][EXEC];
  int exec_due [CORES][EXEC];
  int exec_count [CORES];
  int exec_pick [CORES];
  int held [CORES];
  int outstanding [CORES];
  int core_backlog [CORES];
  int last_seq [CORES];
  int dispatched [CORES];
  longint dispatched_cost [CORES];
  int credit_limit [CORES];
  int credit_check [CORES];
  int core_allow [CORES];
  int cmpl_allow [CORES];
  bit spurious_credit [CORES];
  bit credit_taken_last [CORES];
  bit empty_credit [CORES];
  bit empty_pulse_last [CORES];
  int dispatch_credit_percent;
  int empty_pulses;
  int empty_pulses_before_dispatch;
  int dispatch_cycle_credits;
  int burst_period;
  int burst_on;
  int completions;
  int credits;

  // picks seen since the last reset, for the settled pick rule
  int last_pick_seq;
  int last_pick_tile;
  int tile_pick_seq [TILES];
  int tile_pick_core [TILES];

  // rasterizer, retire port, measurement
  feed_entry feed [$];
  int feed_wait;
  bit feed_paused;
  int pause_end;
  int rast_percent;
  bit rast_hold;
  bit rast_taken;
  int rop_percent;
  bit rop_hold;
  bit ready_forbidden;
  bit isolated_seen;
  bit started;
  bit in_reset;
  bit first_reset_edge;
  bit ret_pending;
  logic [15:0] ret_pending_data;
  logic [15:0] retire_log [$];
  int retire_count_log [$];
  int measure_from;
  int measure_to;
  int measure_offered;
  int measure_accepted;
  int latency_max;
  bit release_on;
  int release_min;
  int release_max;
  string walk_misses;
  int settled_sent;
  bit contended;

  // axi snapshot, taken just before each core_clk edge
  logic snap_rst_n;
  logic snap_awready;
  logic snap_wready;
  logic snap_bvalid;
  logic [1:0] snap_bresp;
  logic snap_arready;
  logic snap_rvalid;
  logic [31:0] snap_rdata;
  logic [1:0] snap_rresp;
  int axi_edges_after_reset;
  int last_axi_edge;

  // master state
  bit axi_write_open;
  bit axi_read_open;
  bit axi_read_aborted;
  int axi_b_cycle;

  // disp_data of each core as last seen
  logic [63:0] held_data [CORES];

  // completion path, cycle by cycle: completion registers, completion fifos with their head in a register,
  // the tile's record register, the top's two-entry record skid with a registered tc_ready, and the
  // round-robin merge; it gives the edge at which each core's outstanding count falls
  localparam int PATH_FIFO = 17;
  bit path_on;
  bit path_check;
  int path_core;
  int path_queued;
  int path_last_outstanding;
  bit path_last_free;
  bit path_arrived [CORES];
  logic [15:0] path_arrived_region [CORES];
  logic [15:0] path_fifo [CORES][PATH_FIFO];
  int path_fifo_count [CORES];
  bit path_record_valid [TILES];
  logic [15:0] path_record_region [TILES];
  logic [3:0] path_record_cores [TILES];
  int path_core_pointer [TILES];
  logic [15:0] path_skid [TILES][2];
  int path_skid_count [TILES];
  bit path_ready [TILES];
  int path_merge_pointer;
  int path_outstanding [CORES];

  function automatic void path_start(input int core);
    for (int index = 0; index < CORES; index++) begin
      path_arrived[index] = 0;
      path_fifo_count[index] = 0;
      path_outstanding[index] = outstanding[index];
    end
    for (int tile = 0; tile < TILES; tile++) begin
      path_record_valid[tile] = 0;
      path_core_pointer[tile] = 0;
      path_skid_count[tile] = 0;
      path_ready[tile] = 1;
    end
    path_merge_pointer = 0;
    path_core = core;
    path_queued = 0;
    path_last_outstanding = 0;
    path_last_free = 0;
    path_check = 0;
    path_on = 1;
  endfunction

  function automatic void path_step();
    bit build [TILES];
    bit accept [TILES];
    bit take [TILES];
    int chosen [TILES];
    logic [3:0] joined [TILES];
    int lead;

    // a dispatch seen now left at the last edge, as the count of the last cycle allowed
    if (disp_valid[path_core] === 1'b1) begin
      if (path_last_outstanding >= 16) begin
        fail($sformatf("core %0d dispatched with %0d outstanding", path_core, path_last_outstanding));
      end
      path_queued--;
    end else if (path_check && path_last_free) begin
      fail($sformatf("core %0d holds a quad with %0d outstanding; the count of the last cycle lets it dispatch",
                     path_core, path_last_outstanding));
    end
    for (int core = 0; core < CORES; core++) begin
      if (disp_valid[core] === 1'b1) begin
        path_outstanding[core]++;
      end
    end
    path_last_outstanding = path_outstanding[path_core];
    path_last_free = path_outstanding[path_core] < 16 && path_queued > 0 && held[path_core] + 2 <= credit_limit[path_core];

    // tiles: a record is built when the record register is empty or taken in this cycle
    for (int tile = 0; tile < TILES; tile++) begin
      chosen[tile] = -1;
      joined[tile] = '0;
      for (int step = 0; step < 4; step++) begin
        int local_core;
        local_core = (path_core_pointer[tile] + step) % 4;
        if (chosen[tile] < 0 && path_fifo_count[4 * tile + local_core] > 0) begin
          chosen[tile] = local_core;
        end
      end
      if (chosen[tile] >= 0) begin
        for (int local_core = 0; local_core < 4; local_core++) begin
          if (path_fifo_count[4 * tile + local_core] > 0 &&
              path_fifo[4 * tile + local_core][0] == path_fifo[4 * tile + chosen[tile]][0]) begin
            joined[tile][local_core] = 1'b1;
          end
        end
      end
      accept[tile] = path_record_valid[tile] && path_ready[tile];
      build[tile] = chosen[tile] >= 0 && (!path_record_valid[tile] || path_ready[tile]);
    end

    // merge: the first tile with a record at or after the pointer, and every head of its region
    lead = -1;
    for (int step = 0; step < TILES; step++) begin
      int tile;
      tile = (path_merge_pointer + step) % TILES;
      if (lead < 0 && path_skid_count[tile] > 0) begin
        lead = tile;
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      take[tile] = lead >= 0 && path_skid_count[tile] > 0 && path_skid[tile][0] == path_skid[lead][0];
    end
    if (lead >= 0) begin
      path_merge_pointer = (lead + 1) % TILES;
    end

    // the edge
    for (int tile = 0; tile < TILES; tile++) begin
      if (take[tile]) begin
        path_skid[tile][0] = path_skid[tile][1];
        path_skid_count[tile]--;
      end
      if (accept[tile]) begin
        for (int local_core = 0; local_core < 4; local_core++) begin
          if (path_record_cores[tile][local_core]) begin
            path_outstanding[4 * tile + local_core]--;
          end
        end
        path_skid[tile][path_skid_count[tile]] = path_record_region[tile];
        path_skid_count[tile]++;
      end
      path_ready[tile] = path_skid_count[tile] <= 1;
      if (build[tile]) begin
        path_record_valid[tile] = 1;
        path_record_region[tile] = path_fifo[4 * tile + chosen[tile]][0];
        path_record_cores[tile] = joined[tile];
        path_core_pointer[tile] = (chosen[tile] + 1) % 4;
        for (int local_core = 0; local_core < 4; local_core++) begin
          if (joined[tile][local_core]) begin
            int core;
            core = 4 * tile + local_core;
            for (int index = 1; index < path_fifo_count[core]; index++) begin
              path_fifo[core][index - 1] = path_fifo[core][index];
            end
            path_fifo_count[core]--;
          end
        end
      end else if (accept[tile]) begin
        path_record_valid[tile] = 0;
      end
    end
    for (int core = 0; core < CORES; core++) begin
      if (path_arrived[core]) begin
        path_fifo[core][path_fifo_count[core]] = path_arrived_region[core];
        path_fifo_count[core]++;
      end
      path_arrived[core] = cmpl_valid[core];
      path_arrived_region[core] = cmpl_data[16 * core +: 16];
    end
  endfunction

  // events seen at each edge

  function automatic void void_in_flight();
    for (int seq = oldest; seq < accepted_top; seq++) begin
      if (quad_accepted[seq] && !quad_covered[seq]) begin
        quad_void[seq] = 1;
      end
    end
    oldest = accepted_top;
    last_pick_seq = -1;
    last_pick_tile = TILES - 1;
  endfunction

  function automatic void on_accept(input logic [63:0] quad);
    int seq;
    seq = int'(quad[63:44]);
    if (quad_accepted[seq]) begin
      fail($sformatf("quad %0d accepted twice", seq));
    end
    quad_accepted[seq] = 1;
    quad_accept_cycle[seq] = cycle;
    if (trace) $display("%0d accept %0d region %h last %0d", cycle, seq, region_of(quad), quad[27]);
    accepted++;
    accepted_top = seq + 1;
    if (quad[26:24] == 3'd7) begin
      rate_seven++;
    end
    last_progress = cycle;
  endfunction

  function automatic void on_dispatch(input int core, input logic [63:0] quad);
    int seq;
    int slot;
    int latency;
    seq = int'(quad[63:44]);
    if (seq >= QUADS || $isunknown(quad)) begin
      fail($sformatf("core %0d got an unknown quad %h", core, quad));
      return;
    end
    if (ring_count[core] == RING) begin
      fail($sformatf("core %0d input buffer overrun", core));
      return;
    end
    if (!quad_void[seq] || !first_reset_edge) begin
      if (quad_void[seq]) begin
        fail($sformatf("core %0d got quad %0d, accepted before the reset", core, seq));
      end
      if (!quad_accepted[seq]) begin
        fail($sformatf("core %0d got quad %0d, never accepted", core, seq));
      end
      if (quad_core[seq] >= 0) begin
        fail($sformatf("quad %0d dispatched again, to core %0d after core %0d", seq, core, quad_core[seq]));
      end
      if (quad != quad_data[seq]) begin
        fail($sformatf("quad %0d reached core %0d as %h, accepted as %h", seq, core, quad, quad_data[seq]));
      end
      if (seq <= last_seq[core]) begin
        fail($sformatf("core %0d got quad %0d after quad %0d", core, seq, last_seq[core]));
      end
      // the limit binds held as it stood in the cycle before disp_valid, before that cycle's credit
      if (held[core] + int'(credit_taken_last[core]) >= credit_check[core]) begin
        fail($sformatf("core %0d got a quad with %0d held in the cycle before, at credit limit %0d", core,
                       held[core] + int'(credit_taken_last[core]), credit_check[core]));
      end
      if (outstanding[core] >= 16) begin
        fail($sformatf("core %0d got a quad with %0d outstanding", core, outstanding[core]));
      end
      if (quad_expect[seq] != NONE && quad_expect[seq] != core) begin
        fail($sformatf("quad %0d went to core %0d; the pick rule gives core %0d", seq, core, quad_expect[seq]));
      end
      latency = cycle - 1 - quad_accept_cycle[seq];
      if (quad_settled[seq]) begin
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > 8) begin
          fail($sformatf("quad %0d dispatched %0d edges after acceptance, uncontended", seq, latency));
        end
      end
      if (trace) $display("%0d dispatch %0d core %0d", cycle, seq, core);
      last_seq[core] = seq;
      quad_core[seq] = core;
      quad_dispatch_cycle[seq] = cycle;
      dispatched[core]++;
      dispatched_cost[core] += quad_cost[seq];
      if (seq > last_pick_seq) begin
        last_pick_seq = seq;
        last_pick_tile = core / 4;
      end
      if (seq > tile_pick_seq[core / 4]) begin
        tile_pick_seq[core / 4] = seq;
        tile_pick_core[core / 4] = core % 4;
      end
    end
    slot = (ring_head[core] + ring_count[core]) % RING;
    ring_seq[core][slot] = seq;
    ring_due[core][slot] = cycle + quad_credit_delay[seq];
    ring_count[core]++;
    held[core]++;
    outstanding[core]++;
    core_backlog[core] += quad_cost[seq];
    last_progress = cycle;
  endfunction

  function automatic void on_credit(input int core);
    int seq;
    int due;
    if (ring_count[core] == 0) begin
      return;
    end
    seq = ring_seq[core][ring_head[core]];
    ring_head[core] = (ring_head[core] + 1) % RING;
    ring_count[core]--;
    held[core]--;
    core_backlog[core] -= quad_cost[seq];
    quad_credited[seq] = 1;
    if (trace) $display("%0d credit %0d core %0d", cycle, seq, core);
    credits++;
    due = quad_dispatch_cycle[seq] + quad_cmpl_delay[seq];
    if (due < cycle) begin
      due = cycle;
    end
    if (exec_count[core] == EXEC) begin
      fail($sformatf("core %0d model holds too many quads", core));
      return;
    end
    exec_seq[core][exec_count[core]] = seq;
    exec_due[core][exec_count[core]] = due;
    exec_count[core]++;
    last_progress = cycle;
  endfunction

  function automatic void on_completion(input int core);
    int index;
    index = exec_pick[core];
    quad_completed[exec_seq[core][index]] = !quad_corrupt[exec_seq[core][index]];
    if (trace) $display("%0d complete %0d core %0d", cycle, exec_seq[core][index], core);
    exec_count[core]--;
    exec_seq[core][index] = exec_seq[core][exec_count[core]];
    exec_due[core][index] = exec_due[core][exec_count[core]];
    outstanding[core]--;
    completions++;
    last_progress = cycle;
  endfunction

  // a retire covers the visit of the oldest uncovered quad, which holds every uncovered quad of its region dispatched so far
  function automatic void on_retire(input logic [15:0] region);
    int count;
    int last_accept;
    while (oldest < accepted_top && (!quad_accepted[oldest] || quad_covered[oldest] || quad_void[oldest])) begin
      oldest++;
    end
    if (oldest >= accepted_top) begin
      fail($sformatf("retire of region %h with no visit open", region));
      return;
    end
    if (region_of(quad_data[oldest]) != region) begin
      fail($sformatf("retire of region %h; the oldest open visit is of region %h (quad %0d)", region,
                         region_of(quad_data[oldest]), oldest));
      return;
    end
    if (quad_core[oldest] < 0) begin
      fail($sformatf("retire of region %h before quad %0d was dispatched", region, oldest));
      return;
    end
    count = 0;
    last_accept = 0;
    for (int seq = oldest; seq < accepted_top; seq++) begin
      if (quad_accepted[seq] && !quad_covered[seq] && !quad_void[seq] && quad_core[seq] >= 0 &&
          region_of(quad_data[seq]) == region) begin
        if (!quad_completed[seq]) begin
          fail($sformatf("retire of region %h while quad %0d on core %0d has not completed", region, seq, quad_core[seq]));
          return;
        end
        quad_covered[seq] = 1;
        count++;
        if (quad_accept_cycle[seq] > last_accept) begin
          last_accept = quad_accept_cycle[seq];
        end
      end
    end
    if (release_on && cycle - last_accept < release_min) begin
      release_min = cycle - last_accept;
    end
    if (release_on && cycle - last_accept > release_max) begin
      release_max = cycle - last_accept;
    end
    if (trace) $display("%0d retire region %h covers %0d quads", cycle, region, count);
    retires++;
    retire_log.push_back(region);
    retire_count_log.push_back(count);
    last_progress = cycle;
  endfunction

  function automatic bit all_retired();
    while (oldest < accepted_top && (!quad_accepted[oldest] || quad_covered[oldest] || quad_void[oldest])) begin
      oldest++;
    end
    return oldest >= accepted_top;
  endfunction

  function automatic string oldest_state();
    if (all_retired()) begin
      return "every accepted quad retired";
    end
    return $sformatf("oldest unretired quad %0d of %0d: region %h, core %0d, dispatched at %0d, completed %0d",
                     oldest, accepted_top, region_of(quad_data[oldest]), quad_core[oldest], quad_dispatch_cycle[oldest],
                     quad_completed[oldest]);
  endfunction

  function automatic bit cores_empty();
    for (int core = 0; core < CORES; core++) begin
      if (ring_count[core] != 0 || exec_count[core] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void sample();
    cycle++;
    snap_rst_n = rst_n;
    snap_awready = axi_awready;
    snap_wready = axi_wready;
    snap_bvalid = axi_bvalid;
    snap_bresp = axi_bresp;
    snap_arready = axi_arready;
    snap_rvalid = axi_rvalid;
    snap_rdata = axi_rdata;
    snap_rresp = axi_rresp;

    // reset; nothing is judged before the first reset edge, since the outputs hold their start values until then
    first_reset_edge = 0;
    if (!started) begin
      started = !rst_n;
      in_reset = !rst_n;
      return;
    end
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        first_reset_edge = 1;
        void_in_flight();
      end
      ready_forbidden = 1;
      isolated_seen = 0;
    end else begin
      in_reset = 0;
    end
    if (!rst_n && !first_reset_edge) begin
      if (rast_ready !== 1'b0) fail("rast_ready is not 0 in reset");
      if (ret_valid !== 1'b0) fail("ret_valid is not 0 in reset");
      if (disp_valid !== '0) fail("disp_valid is not 0 in reset");
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) fail("an AXI ready is not 0 in reset");
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) fail("an AXI response is valid in reset");
    end
    if (rst_n && axi_bvalid === 1'b1 && !axi_write_open) fail("axi_bvalid with no write open");
    if (rst_n && axi_rvalid === 1'b1 && !axi_read_open) fail("axi_rvalid with no read open");

    // pulses of cores that credit while holding nothing: held is 0 in a cycle with no quad held and no disp_valid
    for (int core = 0; core < CORES; core++) begin
      if (empty_credit[core]) begin
        if (disp_valid[core] === 1'b1 && empty_pulse_last[core]) begin
          empty_pulses_before_dispatch++;
        end
        empty_pulse_last[core] = disp_credit[core] && ring_count[core] == 0 && disp_valid[core] !== 1'b1;
        if (empty_pulse_last[core]) begin
          empty_pulses++;
        end
        if (disp_credit[core] && ring_count[core] == 0 && disp_valid[core] === 1'b1) begin
          dispatch_cycle_credits++;
        end
      end
    end

    // cores run through a reset
    for (int core = 0; core < CORES; core++) begin
      if (disp_valid[core] === 1'b1) begin
        on_dispatch(core, disp_data[64 * core +: 64]);
      end else if (disp_valid[core] !== 1'b0 && rst_n && !ready_forbidden) begin
        fail($sformatf("disp_valid[%0d] is unknown", core));
      end
    end

    if (path_on && rst_n) begin
      path_step();
    end

    // between dispatches disp_data holds the last quad, or is 0 after a tile reset or while isolated
    for (int core = 0; core < CORES; core++) begin
      if (!first_reset_edge && disp_valid[core] !== 1'b1 && disp_data[64 * core +: 64] !== held_data[core] &&
          disp_data[64 * core +: 64] !== 64'h0) begin
        fail($sformatf("disp_data[%0d] changed from %h to %h without disp_valid", core, held_data[core],
                       disp_data[64 * core +: 64]));
      end
      held_data[core] = disp_data[64 * core +: 64];
    end
    for (int core = 0; core < CORES; core++) begin
      credit_taken_last[core] = disp_credit[core] && ring_count[core] != 0;
      if (disp_credit[core]) begin
        on_credit(core);
      end
      if (cmpl_valid[core]) begin
        on_completion(core);
      end
    end

    // retire port
    if (rst_n && !first_reset_edge) begin
      if (ret_pending && (ret_valid !== 1'b1 || ret_data !== ret_pending_data)) begin
        fail("ret_valid or ret_data changed before ret_ready");
      end
      if (ret_valid === 1'b1 && ret_ready) begin
        on_retire(ret_data);
      end
      ret_pending = (ret_valid === 1'b1) && !ret_ready;
      ret_pending_data = ret_data;
      if (ret_valid !== 1'b0 && ret_valid !== 1'b1) fail("ret_valid is unknown");
      if (rast_ready !== 1'b0 && rast_ready !== 1'b1) fail("rast_ready is unknown");
    end else begin
      ret_pending = 0;
    end

    // rasterizer port
    rast_taken = 0;
    if (rst_n && rast_valid) begin
      if (accepted >= measure_from && accepted < measure_to) begin
        measure_offered++;
        if (rast_ready === 1'b1) begin
          measure_accepted++;
        end
      end
      if (rast_ready === 1'b1) begin
        on_accept(rast_data);
        rast_taken = 1;
      end
    end
    if (rst_n && ready_forbidden && rast_ready === 1'b1) begin
      fail("rast_ready is 1 while the block is isolated");
    end

    // isolated block
    if (rst_n && isolated_seen) begin
      if (disp_valid !== '0) fail("disp_valid while isolated");
      if (ret_valid !== 1'b0) fail("ret_valid while isolated");
    end

    // watchdogs
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles; %s", max_cycles, oldest_state()));
    end
    if (cycle - last_progress > 6000 && (feed.size() != 0 || !cores_empty() || !all_retired())) begin
      fail({"watchdog: no quad accepted, dispatched, credited, completed or retired for 6000 cycles; ", oldest_state()});
    end
  endfunction

  // drivers, just after the falling edge

  function automatic void drive_cores();
    for (int core = 0; core < CORES; core++) begin
      int head;
      int best;
      disp_credit[core] = 1'b0;
      cmpl_valid[core] = 1'b0;
      head = ring_head[core];
      if (ring_count[core] > 0 && core_allow[core] != 0 && ring_due[core][head] <= cycle) begin
        disp_credit[core] = 1'b1;
        if (core_allow[core] > 0) begin
          core_allow[core]--;
        end
      end else if (ring_count[core] == 0 && spurious_credit[core]) begin
        disp_credit[core] = 1'b1;
        spurious_credit[core] = 0;
      end else if (ring_count[core] == 0 && empty_credit[core] &&
                   (disp_valid[core] !== 1'b1 || chance(dispatch_credit_percent))) begin
        disp_credit[core] = 1'b1;
      end
      if (burst_period == 0 || (cycle % burst_period) < burst_on) begin
        best = -1;
        for (int index = 0; index < exec_count[core]; index++) begin
          if (exec_due[core][index] <= cycle && (best < 0 || exec_due[core][index] < exec_due[core][best])) begin
            best = index;
          end
        end
        if (best >= 0 && cmpl_allow[core] != 0) begin
          int seq;
          if (cmpl_allow[core] > 0) begin
            cmpl_allow[core]--;
          end
          seq = exec_seq[core][best];
          cmpl_valid[core] = 1'b1;
          cmpl_data[16 * core +: 16] = quad_corrupt[seq] ? quad_corrupt_region[seq] : region_of(quad_data[seq]);
          exec_pick[core] = best;
        end
      end
    end
  endfunction

  function automatic void drive_rasterizer();
    feed_entry entry;
    int seq;
    if (rast_taken) begin
      rast_valid = 1'b0;
    end
    if (rast_valid) begin
      return;
    end
    if (feed_wait > 0) begin
      feed_wait--;
      return;
    end
    if (feed.size() == 0 || rast_hold || !chance(rast_percent)) begin
      return;
    end
    entry = feed[0];
    if (entry.pause != 0 && !feed_paused) begin
      if (trace) $display("%0d pause %0d", cycle, entry.pause);
      feed_wait = int'(entry.pause);
      feed_paused = 1;
      pause_end = cycle + int'(entry.pause);
      return;
    end

    // a pause that checks: every quad before it retires within 1500 cycles of its end
    if (entry.check_retired && (!all_retired() || !cores_empty())) begin
      if (cycle > pause_end + 1500) begin
        fail({"input paused, but the quads before the pause have not all retired; ", oldest_state()});
      end
      return;
    end
    void'(feed.pop_front());
    feed_paused = 0;
    seq = offered;
    offered++;
    if (offered >= QUADS) begin
      fail("run offers too many quads");
    end
    quad_data[seq] = {seq[19:0], entry.quad[43:0]};
    quad_credit_delay[seq] = int'(entry.credit_delay);
    quad_cmpl_delay[seq] = int'(entry.cmpl_delay);
    quad_expect[seq] = int'(entry.expect_core);
    quad_settled[seq] = entry.expect_core != 8'(NONE) && !contended;
    quad_cost[seq] = cost_of(entry.quad);
    rast_data = quad_data[seq];
    rast_valid = 1'b1;
  endfunction

  function automatic void drive();
    drive_cores();
    if (rop_hold) begin
      ret_ready = 1'b0;
    end else begin
      ret_ready = chance(rop_percent);
    end
    drive_rasterizer();
  endfunction

  // clocks: monitors sample just before the rising edge, drivers act on the falling edge
  initial begin
    finished = 0;
    cycle = 0;
    last_progress = 0;
    max_cycles = 20000;
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    trace = $test$plusargs("trace");
    random_state = 32'h9E3779B9 ^ seed;
    void'(random_below(2));
    for (int seq = 0; seq < QUADS; seq++) begin
      quad_data[seq] = '0;
      quad_accepted[seq] = 0;
      quad_void[seq] = 0;
      quad_completed[seq] = 0;
      quad_covered[seq] = 0;
      quad_credited[seq] = 0;
      quad_settled[seq] = 0;
      quad_core[seq] = -1;
      quad_accept_cycle[seq] = 0;
      quad_dispatch_cycle[seq] = 0;
      quad_credit_delay[seq] = 0;
      quad_cmpl_delay[seq] = 0;
      quad_expect[seq] = NONE;
      quad_cost[seq] = 0;
      quad_corrupt[seq] = 0;
      quad_corrupt_region[seq] = '0;
    end
    for (int core = 0; core < CORES; core++) begin
      for (int index = 0; index < RING; index++) begin
        ring_seq[core][index] = 0;
        ring_due[core][index] = 0;
      end
      for (int index = 0; index < EXEC; index++) begin
        exec_seq[core][index] = 0;
        exec_due[core][index] = 0;
      end
      ring_head[core] = 0;
      ring_count[core] = 0;
      exec_count[core] = 0;
      exec_pick[core] = 0;
      held[core] = 0;
      outstanding[core] = 0;
      core_backlog[core] = 0;
      last_seq[core] = -1;
      dispatched[core] = 0;
      dispatched_cost[core] = 0;
      credit_limit[core] = 4;
      credit_check[core] = 4;
      core_allow[core] = -1;
      cmpl_allow[core] = -1;
      spurious_credit[core] = 0;
      credit_taken_last[core] = 0;
      empty_credit[core] = 0;
      empty_pulse_last[core] = 0;
      held_data[core] = '0;
    end
    for (int index = 0; index < 28; index++) begin
      cost_table[index] = index % 4 + 1;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      tile_pick_seq[tile] = -1;
      tile_pick_core[tile] = 3;
    end
    last_pick_seq = -1;
    last_pick_tile = TILES - 1;
    burst_period = 0;
    burst_on = 0;
    dispatch_credit_percent = 0;
    empty_pulses = 0;
    empty_pulses_before_dispatch = 0;
    dispatch_cycle_credits = 0;
    completions = 0;
    credits = 0;
    offered = 0;
    accepted = 0;
    accepted_top = 0;
    oldest = 0;
    retires = 0;
    rate_seven = 0;
    feed_wait = 0;
    feed_paused = 0;
    pause_end = 0;
    rast_percent = 100;
    rast_hold = 0;
    rast_taken = 0;
    rop_percent = 100;
    rop_hold = 0;
    ready_forbidden = 1;
    isolated_seen = 0;
    started = 0;
    in_reset = 0;
    first_reset_edge = 0;
    ret_pending = 0;
    ret_pending_data = '0;
    measure_from = QUADS;
    measure_to = QUADS;
    measure_offered = 0;
    measure_accepted = 0;
    latency_max = 0;
    release_on = 0;
    release_min = 0;
    release_max = 0;
    walk_misses = "";
    settled_sent = 0;
    contended = 0;
    path_on = 0;
    path_check = 0;
    axi_edges_after_reset = 0;
    last_axi_edge = 0;
    axi_write_open = 0;
    axi_read_open = 0;
    axi_read_aborted = 0;
    axi_b_cycle = 0;
    snap_rst_n = 0;

    // inputs
    rst_n = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rast_valid = 1'b0;
    rast_data = '0;
    ret_ready = 1'b1;
    disp_credit = '0;
    cmpl_valid = '0;
    cmpl_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;

    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0 - SKEW_NS);
      sample();
      #(SKEW_NS);
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      drive();
    end
  end

  // AXI readies stay 0 until the second axi_clk edge after reset, and axi_clk rises at every other core_clk edge
  always @(posedge clk_axi_out) begin
    if (snap_rst_n !== 1'b1) begin
      axi_edges_after_reset = 0;
    end else begin
      axi_edges_after_reset++;
      if (axi_edges_after_reset <= 2 && (snap_awready === 1'b1 || snap_wready === 1'b1 || snap_arready === 1'b1)) begin
        fail($sformatf("AXI ready at axi_clk edge %0d after reset", axi_edges_after_reset));
      end
      if (axi_edges_after_reset >= 2 && cycle - last_axi_edge != 2) begin
        fail($sformatf("axi_clk rose %0d core_clk edges after its last edge", cycle - last_axi_edge));
      end
    end
    last_axi_edge = cycle;
  end

  // AXI4-Lite master on clk_axi_out; it drops a transfer that a reset cuts, and starts at the falling edge it is called at

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit address_done;
    bit data_done;
    bit axi_aborted;
    axi_aborted = 0;
    if (core_clk) @(negedge core_clk);
    axi_write_open = 1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_axi_out);
      if (!snap_rst_n) begin
        axi_aborted = 1;
        break;
      end
      if (snap_awready === 1'b1) address_done = 1;
      if (snap_wready === 1'b1) data_done = 1;
      @(negedge core_clk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    if (!axi_aborted) begin
      axi_bready = 1'b1;
      do begin
        @(posedge clk_axi_out);
        if (!snap_rst_n) begin
          axi_aborted = 1;
        end
      end while (snap_bvalid !== 1'b1 && !axi_aborted);
      if (!axi_aborted && snap_bresp !== 2'b00) begin
        fail($sformatf("write of %h: bresp %b", address, snap_bresp));
      end
      if (!axi_aborted) begin
        axi_b_cycle = cycle;
      end
    end
    @(negedge core_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_write_open = 0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    bit axi_aborted;
    axi_aborted = 0;
    data = '0;
    if (core_clk) @(negedge core_clk);
    axi_read_open = 1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      @(posedge clk_axi_out);
      if (!snap_rst_n) begin
        axi_aborted = 1;
      end
    end while (snap_arready !== 1'b1 && !axi_aborted);
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    if (!axi_aborted) begin
      axi_rready = 1'b1;
      do begin
        @(posedge clk_axi_out);
        if (!snap_rst_n) begin
          axi_aborted = 1;
        end
      end while (snap_rvalid !== 1'b1 && !axi_aborted);
      data = snap_rdata;
      if (!axi_aborted && snap_rresp !== 2'b00) begin
        fail($sformatf("read of %h: rresp %b", address, snap_rresp));
      end
      if (!axi_aborted && $isunknown(snap_rdata)) begin
        fail($sformatf("read of %h: unknown data %h", address, snap_rdata));
      end
      @(negedge core_clk);
      axi_rready = 1'b0;
    end
    axi_read_open = 0;
    axi_read_aborted = axi_aborted;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h at %h, expected %h", what, data, address, expected));
    end
  endtask

  // block control

  task automatic apply_reset(input int edges);
    @(negedge core_clk);
    pulse_reset(edges);
  endtask

  // from the falling edge it is called at: rst_n low for the given number of rising edges
  task automatic pulse_reset(input int edges);
    rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    for (int index = 0; index < 28; index++) begin
      cost_table[index] = index % 4 + 1;
    end
    for (int core = 0; core < CORES; core++) begin
      credit_limit[core] = 4;
      credit_check[core] = 4;
    end
    rate_seven = 0;
  endtask

  task automatic power_back();
    logic [31:0] status;
    int polls;
    axi_write(ADDR_CTRL, 32'h0, 4'hF);
    ready_forbidden = 0;
    isolated_seen = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_pick_seq[tile] = -1;
      tile_pick_core[tile] = 3;
    end
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
      if (polls > 100) begin
        fail("iso_active stays 1 after power-back");
      end
    end while (status[0] !== 1'b0);
  endtask

  task automatic enter_isolation();
    axi_write(ADDR_CTRL, 32'h1, 4'hF);
    wait_isolated();
  endtask

  task automatic wait_isolated();
    logic [31:0] status;
    int polls;
    ready_forbidden = 1;
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
      if (polls > 2000) begin
        fail("iso_active never rises after iso_req");
      end
      if (status[0] === 1'b1 && (!all_retired() || !cores_empty())) begin
        fail("iso_active rose while quads were still in flight");
      end
    end while (status[0] !== 1'b1);
    if (status[1] !== 1'b1) begin
      fail("STATUS.idle is 0 once isolated");
    end
    isolated_seen = 1;
  endtask

  task automatic start_block();
    rast_hold = 1;
    apply_reset(6);
    wait_cycles(4);
    expect_read(ADDR_STATUS, 32'h3, "STATUS out of reset");
    power_back();
    rast_hold = 0;
  endtask

  task automatic write_cost_word(input int rate, input logic [31:0] word, input logic [3:0] strobe);
    axi_write(ADDR_COST + 8'(4 * rate), word, strobe);
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (strobe[pixel]) begin
        cost_table[4 * rate + pixel] = int'(word[8 * pixel +: 6]);
      end
    end
  endtask

  task automatic write_random_costs(input int low, input int high);
    for (int rate = 0; rate < 7; rate++) begin
      logic [31:0] word;
      for (int pixel = 0; pixel < 4; pixel++) begin
        word[8 * pixel +: 8] = 8'(random_range(low, high));
      end
      write_cost_word(rate, word, 4'hF);
    end
  endtask

  task automatic write_credit_word(input int word, input logic [31:0] value, input logic [3:0] strobe);
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      int core;
      core = 4 * word + byte_index;
      if (strobe[byte_index] && int'(value[8 * byte_index +: 5]) > credit_check[core]) begin
        credit_check[core] = int'(value[8 * byte_index +: 5]);
      end
    end
    axi_write(ADDR_CREDIT + 8'(4 * word), value, strobe);
    wait_cycles(4);
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      int core;
      core = 4 * word + byte_index;
      if (strobe[byte_index]) begin
        credit_limit[core] = int'(value[8 * byte_index +: 5]);
        credit_check[core] = credit_limit[core];
      end
    end
  endtask

  task automatic write_random_credits(input int low, input int high);
    for (int word = 0; word < 8; word++) begin
      logic [31:0] value;
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        value[8 * byte_index +: 8] = 8'(random_range(low, high));
      end
      write_credit_word(word, value, 4'hF);
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (feed.size() != 0 || rast_valid || !all_retired() || !cores_empty()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not drained after %0d cycles, %0d quads still to offer; %s", limit, feed.size(), oldest_state()));
      end
    end
  endtask

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (rast_valid || !all_retired() || !cores_empty()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles; %s", limit, oldest_state()));
      end
    end
  endtask

  function automatic logic [31:0] idle_status();
    return {28'h0, rate_seven != 0, 3'b010};
  endfunction

  task automatic check_idle_registers();
    wait_cycles(40);
    expect_read(ADDR_STATUS, idle_status(), "STATUS when idle");
    for (int tile = 0; tile < TILES; tile++) begin
      expect_read(ADDR_BACKLOG + 8'(4 * tile), 32'h0, $sformatf("BACKLOG%0d when idle", tile));
    end
    for (int core = 0; core < CORES; core++) begin
      if (held[core] != 0 || outstanding[core] != 0) begin
        fail($sformatf("core %0d ends with %0d held, %0d outstanding", core, held[core], outstanding[core]));
      end
    end
  endtask

  task automatic finish_run();
    wait_drained(20000);
    check_idle_registers();
    for (int seq = 0; seq < accepted_top; seq++) begin
      if (quad_accepted[seq] && !quad_void[seq] && (!quad_covered[seq] || quad_core[seq] < 0)) begin
        fail($sformatf("quad %0d never retired", seq));
      end
    end
    $display("accepted %0d quads, %0d dispatched to a predicted core, %0d credits, %0d completions, %0d retires, %0d cycles",
             accepted, settled_sent, credits, completions, retires, cycle);
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // picks: exact where the timing is settled (latency and order runs, send_settled); elsewhere the looser rule below, that
  // at full rate with uniform cores every core's dispatched cost stays within a band around the mean (workload, rate_mix,
  // region_rows)
  task automatic check_share(input int low_percent, input int high_percent);
    longint total;
    total = 0;
    for (int core = 0; core < CORES; core++) begin
      total += dispatched_cost[core];
    end
    for (int core = 0; core < CORES; core++) begin
      if (dispatched_cost[core] * 100 * CORES < total * low_percent || dispatched_cost[core] * 100 * CORES > total * high_percent) begin
        fail($sformatf("core %0d got cost %0d of %0d; the picks keep every core within %0d to %0d%% of the mean",
                       core, dispatched_cost[core], total, low_percent, high_percent));
      end
    end
  endtask

  function automatic real accept_rate();
    return (measure_offered == 0) ? 0.0 : 100.0 * real'(measure_accepted) / real'(measure_offered);
  endfunction

  // feed

  function automatic void push(input logic [63:0] quad, input int credit_delay, input int cmpl_delay);
    feed_entry entry;
    entry.check_retired = 0;
    entry.pause = '0;
    entry.expect_core = 8'(NONE);
    entry.credit_delay = 16'(credit_delay);
    entry.cmpl_delay = 16'(cmpl_delay < credit_delay ? credit_delay : cmpl_delay);
    entry.quad = quad;
    feed.push_back(entry);
  endfunction

  int pending_pause;
  bit pending_check;

  // a pause is attached to the next quad pushed
  function automatic void push_next(input logic [63:0] quad, input int credit_delay, input int cmpl_delay);
    push(quad, credit_delay, cmpl_delay);
    if (pending_pause != 0) begin
      feed[feed.size() - 1].pause = 16'(pending_pause);
      feed[feed.size() - 1].check_retired = pending_check;
      pending_pause = 0;
      pending_check = 0;
    end
  endfunction

  // settled pick rule: with every earlier quad at its core and no credit in the last cycles, P[t] is the sum of the
  // costs held by the tile's cores, and both pointers stand after the last picks
  int predict_backlog [CORES];
  int predict_tile_pointer;
  int predict_core_pointer [TILES];

  function automatic void predict_begin();
    for (int core = 0; core < CORES; core++) begin
      predict_backlog[core] = core_backlog[core];
    end
    predict_tile_pointer = (last_pick_tile + 1) % TILES;
    for (int tile = 0; tile < TILES; tile++) begin
      predict_core_pointer[tile] = (tile_pick_core[tile] + 1) % 4;
    end
  endfunction

  function automatic int predict_core(input int cost);
    int best_tile;
    int best_core;
    int tile_value;
    int best_value;
    best_tile = -1;
    best_value = 0;
    for (int step = 0; step < TILES; step++) begin
      int tile;
      tile = (predict_tile_pointer + step) % TILES;
      tile_value = 0;
      for (int local_core = 0; local_core < 4; local_core++) begin
        tile_value += predict_backlog[4 * tile + local_core];
      end
      if (best_tile < 0 || tile_value < best_value) begin
        best_tile = tile;
        best_value = tile_value;
      end
    end
    predict_tile_pointer = (best_tile + 1) % TILES;
    best_core = -1;
    for (int step = 0; step < 4; step++) begin
      int local_core;
      local_core = (predict_core_pointer[best_tile] + step) % 4;
      if (best_core < 0 || predict_backlog[4 * best_tile + local_core] < predict_backlog[4 * best_tile + best_core]) begin
        best_core = local_core;
      end
    end
    predict_core_pointer[best_tile] = (best_core + 1) % 4;
    predict_backlog[4 * best_tile + best_core] += cost;
    return 4 * best_tile + best_core;
  endfunction

  // sends quads back to back from a settled block, each with its predicted core
  task automatic send_settled(input logic [63:0] quads [$], input int credit_delays [$], input int cmpl_delays [$]);
    int target;
    predict_begin();
    for (int index = 0; index < quads.size(); index++) begin
      target = predict_core(cost_of(quads[index]));
      push(quads[index], credit_delays[index], cmpl_delays[index]);
      feed[feed.size() - 1].expect_core = 8'(target);
    end
    settled_sent += quads.size();
    while (feed.size() != 0 || rast_valid) begin
      @(negedge core_clk);
    end
  endtask

  // runs

  task automatic run_workload();
    int quads;
    quads = 0;
    max_cycles = 9000;
    start_block();
    for (int rx = 0; rx < 20; rx++) begin
      for (int index = 0; index < 256; index++) begin
        push(region_quad(make_region(2, rx), index, 0, 0, 16'hFFFF), 8, 96);
        quads++;
      end
    end
    measure_from = 1024;
    measure_to = quads - 256;
    wait_drained(20000);
    $display("FIGURE accept_rate_pct %0.2f", accept_rate());
    check_share(80, 120);
    finish_run();
  endtask

  task automatic run_latency();
    logic [63:0] quads [$];
    int credit_delays [$];
    int cmpl_delays [$];
    logic [15:0] region;
    int target;
    max_cycles = 20000;
    start_block();
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = 0;
    end
    for (int step = 0; step < 360; step++) begin
      if (step == 180) begin
        for (int core = 0; core < CORES; core++) begin
          core_allow[core] = -1;
        end
        wait_drained(4000);
        write_random_costs(1, 63);
        for (int core = 0; core < CORES; core++) begin
          core_allow[core] = 0;
        end
      end

      // a region whose slot is free or holds the same region
      region = pick_free_region();
      quads.delete();
      credit_delays.delete();
      cmpl_delays.delete();
      quads.push_back(region_quad(region, random_below(256), random_below(8), 0, random_coverage()));
      credit_delays.push_back(1);
      cmpl_delays.push_back(random_range(1, 3));

      // room at the predicted core, so the quad meets no contention
      predict_begin();
      target = predict_core(cost_of(quads[0]));
      if (held[target] >= credit_limit[target]) begin
        core_allow[target] = 1;
      end
      if (chance(40)) begin
        int core;
        core = random_below(CORES);
        if (held[core] > 0) begin
          core_allow[core] = random_range(1, held[core]);
        end
      end

      // visits retire in open order, so the core that holds the oldest one is let go
      if (accepted_top - oldest > 40 && !all_retired() && quad_core[oldest] >= 0) begin
        core_allow[quad_core[oldest]] = held[quad_core[oldest]];
      end
      wait_cycles(16);
      send_settled(quads, credit_delays, cmpl_delays);
      wait_cycles(12);
    end
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = -1;
    end
    wait_drained(4000);
    $display("FIGURE dispatch_latency_cycles %0d", latency_max);
    finish_run();
  endtask

  // a random region whose slot holds no unretired quad
  function automatic logic [15:0] pick_free_region();
    logic [15:0] region;
    bit busy [128];
    for (int slot = 0; slot < 128; slot++) begin
      busy[slot] = 0;
    end
    for (int seq = oldest; seq < accepted_top; seq++) begin
      if (quad_accepted[seq] && !quad_covered[seq] && !quad_void[seq]) begin
        busy[slot_of(region_of(quad_data[seq]))] = 1;
      end
    end
    region = make_region(random_below(256), random_below(256));
    for (int step = 0; step < 256 && busy[slot_of(region)]; step++) begin
      region = make_region(int'(region[15:8]), int'(region[7:0]) + 1);
    end
    if (busy[slot_of(region)]) begin
      fail({"every visit slot holds an unretired visit; ", oldest_state()});
    end
    return region;
  endfunction

  task automatic run_rate_mix();
    int quads;
    int length;
    quads = 0;
    max_cycles = 9000;
    start_block();
    for (int rx = 0; quads < 4000; rx++) begin
      length = random_range(24, 96);
      for (int index = 0; index < length; index++) begin
        push(region_quad(make_region(5, rx), index, random_below(8), 0, random_coverage()), 6, 64);
        quads++;
      end
    end
    measure_from = 512;
    measure_to = quads - 256;
    wait_drained(20000);
    $display("accept rate %0.2f%% over %0d cycles with rast_valid", accept_rate(), measure_offered);
    if (measure_accepted != measure_offered) begin
      fail($sformatf("rate mix accepted %0d quads in %0d cycles offered", measure_accepted, measure_offered));
    end
    check_share(70, 130);
    wait_cycles(40);
    expect_read(ADDR_ERR_RATE, 32'(rate_seven > 65535 ? 65535 : rate_seven), "ERR_RATE");
    expect_read(ADDR_STATUS, 32'hA, "STATUS with ERR_RATE");
    axi_write(ADDR_ERR_RATE, 32'h1234, 4'h1);
    rate_seven = 0;
    expect_read(ADDR_ERR_RATE, 32'h0, "ERR_RATE after a write");
    finish_run();
  endtask

  // raster walk over a rectangle of regions: rows y0 onwards, each from x0 to x0 + width - 1, a visit of length
  // quads at each region. With full set, every cycle with rast_valid must take a quad; without, some cycle must not
  task automatic run_walk(input string name, input int x0, input int width, input int y0, input int rows, input int rate,
                          input int length, input int credit_delay, input int cmpl_low, input int cmpl_high,
                          input bit full = 1);
    int quads;
    wait_drained(20000);
    quads = 0;
    for (int ry = y0; ry < y0 + rows; ry++) begin
      for (int rx = x0; rx < x0 + width; rx++) begin
        for (int index = 0; index < length; index++) begin
          push(region_quad(make_region(ry, rx), index, rate, 0, 16'hFFFF), credit_delay, random_range(cmpl_low, cmpl_high));
          quads++;
        end
      end
    end
    measure_from = accepted;
    measure_to = accepted + quads;
    measure_offered = 0;
    measure_accepted = 0;
    release_on = 1;
    release_min = max_cycles;
    release_max = 0;
    wait_drained(20000);
    release_on = 0;
    $display("walk %s: %0d x %0d regions from (%0d, %0d), %0d quads a visit at rate %0d, credit %0d, completion %0d to %0d: %0d quads in %0d cycles offered, %0.2f%%; release %0d to %0d cycles after the visit's last quad",
             name, width, rows, x0, y0, length, rate, credit_delay, cmpl_low, cmpl_high, measure_accepted, measure_offered,
             accept_rate(), release_min, release_max);
    if ((measure_accepted == measure_offered) != full) begin
      walk_misses = {walk_misses, " ", name};
    end
  endtask

  task automatic run_region_rows();
    max_cycles = 16000;
    walk_misses = "";
    start_block();
    run_walk("rows_128_4x4", 0, 128, 0, 2, 6, 16, 6, 380, 420);
    check_share(70, 130);

    // credit limit 31; a core's round trip is its credit delay, the completion one cycle later
    for (int word = 0; word < 8; word++) begin
      write_credit_word(word, 32'h1F1F1F1F, 4'hF);
    end
    run_walk("rows_32_4x4", 0, 32, 8, 4, 6, 16, 8, 400, 400);
    run_walk("rows_32_pairs", 0, 32, 16, 4, 0, 2, 40, 41, 41);
    run_walk("rows_64_pairs", 0, 64, 24, 4, 0, 2, 40, 41, 41);
    run_walk("rows_128_pairs", 0, 128, 43, 2, 0, 2, 40, 41, 41);
    run_walk("rows_16_pairs_4", 8'h3b, 16, 8'hc8, 16, 0, 2, 4, 5, 5);
    run_walk("rows_16_pairs_16", 8'h3b, 16, 8'hc8, 16, 0, 2, 16, 17, 17);
    run_walk("rows_16_pairs_40", 8'h3b, 16, 8'hc8, 16, 0, 2, 40, 41, 41);

    // 5 wide: (x, y) and (x + 4, y + 8) share a slot 44 visits apart, so a release 88 cycles after the visit's last
    // quad is in time and one at 89 is not
    run_walk("rows_5_pairs_72", 7, 5, 10, 12, 0, 2, 71, 72, 72);
    run_walk("rows_5_pairs_73", 7, 5, 10, 12, 0, 2, 72, 73, 73, 0);
    if (walk_misses != "") begin
      fail({"raster walks off their expected accept rate (100%, or below it past the release limit):", walk_misses});
    end
    finish_run();
  endtask

  // one walk set by plusargs, for measurements beyond the listed runs (+test=walk +width=5 +completion=72 ...)
  task automatic run_walk_alone();
    int x0;
    int width;
    int y0;
    int rows;
    int rate;
    int length;
    int credit_delay;
    int cmpl_delay;
    int limit;
    x0 = 0;
    width = 32;
    y0 = 8;
    rows = 4;
    rate = 6;
    length = 16;
    credit_delay = 8;
    cmpl_delay = 400;
    limit = 31;
    void'($value$plusargs("x0=%d", x0));
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("y0=%d", y0));
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("rate=%d", rate));
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("credit=%d", credit_delay));
    void'($value$plusargs("completion=%d", cmpl_delay));
    void'($value$plusargs("limit=%d", limit));
    max_cycles = 200000;
    walk_misses = "";
    start_block();
    for (int word = 0; word < 8; word++) begin
      write_credit_word(word, {4{8'(limit)}}, 4'hF);
    end
    run_walk("walk", x0, width, y0, rows, rate, length, credit_delay, cmpl_delay, cmpl_delay);
    if (walk_misses != "") begin
      fail("the walk did not take a quad in every offered cycle");
    end
    finish_run();
  endtask

  // a pool of regions with slot partners: ry + 2 with rx + 17, and ry ^ 128
  function automatic logic [15:0] pool_region(input int index);
    logic [15:0] base;
    base = make_region(3 + index / 3, 2 * (index / 3));
    case (index % 3)
      1: return make_region(int'(base[15:8]) + 2, int'(base[7:0]) + 17);
      2: return make_region(int'(base[15:8]) ^ 128, int'(base[7:0]));
      default: return base;
    endcase
  endfunction

  task automatic push_visit(input logic [15:0] region, input int length, input bit last, input int rate_choice,
                            input int credit_low, input int credit_high, input int cmpl_low, input int cmpl_high);
    int rate;
    int credit_delay;
    for (int index = 0; index < length; index++) begin
      rate = (rate_choice < 0) ? random_below(8) : rate_choice;
      credit_delay = random_range(credit_low, credit_high);
      push_next(region_quad(region, random_below(256), rate, last && index == length - 1, random_coverage()),
                credit_delay, credit_delay + random_range(cmpl_low, cmpl_high));
    end
  endtask

  task automatic run_region_stress();
    logic [15:0] region;
    int base;
    int member;
    max_cycles = 16000;
    rop_percent = 85;
    start_block();
    for (int segment = 0; segment < 110; segment++) begin
      base = random_below(4);
      member = random_below(3);
      region = pool_region(3 * base + member);
      case (random_below(6))
        0: begin
          // slot partners back to back
          push_visit(region, random_range(2, 16), 0, -1, 1, 12, 4, 120);
          push_visit(pool_region(3 * base + (member + random_range(1, 2)) % 3), random_range(2, 16), 0, -1, 1, 12, 4, 120);
        end
        1: begin
          // sealed by last, then the same region again
          push_visit(region, random_range(2, 16), 1, -1, 1, 12, 4, 120);
          push_visit(region, random_range(2, 16), 0, -1, 1, 12, 4, 120);
        end
        2: begin
          // paused mid-visit; the part before the pause retires during it
          push_visit(region, random_range(2, 8), 0, -1, 1, 12, 4, 120);
          pending_pause = 40;
          pending_check = 1;
          push_visit(region, random_range(2, 8), 0, -1, 1, 12, 4, 120);
        end
        3: begin
          // revisit: A B A
          push_visit(region, random_range(2, 16), 0, -1, 1, 12, 4, 120);
          push_visit(pool_region(random_below(12)), random_range(2, 16), 0, -1, 1, 12, 4, 120);
          push_visit(region, random_range(2, 16), 0, -1, 1, 12, 4, 120);
        end
        4: begin
          // short pause that may or may not outlast the visit
          push_visit(region, random_range(2, 16), 0, -1, 1, 12, 4, 120);
          pending_pause = random_range(1, 60);
          pending_check = 0;
        end
        default: begin
          push_visit(region, random_range(2, 16), 0, -1, 1, 12, 4, 120);
        end
      endcase
    end
    wait_drained(20000);
    finish_run();
  endtask

  task automatic run_backpressure();
    int first_batch_end;
    logic [15:0] region;
    max_cycles = 16000;
    start_block();

    // a releasing visit is not joined: ret_ready low while quads of its region arrive
    region = make_region(9, 9);
    rop_hold = 1;
    push_visit(region, 8, 0, 0, 1, 4, 4, 20);
    wait_drained_input();
    first_batch_end = accepted_top;
    wait_for_retire_valid(400);
    push_visit(region, 8, 0, 0, 1, 4, 4, 20);
    push_visit(make_region(9, 10), 8, 0, 0, 1, 4, 4, 20);
    wait_cycles(150);
    for (int seq = first_batch_end; seq < accepted_top; seq++) begin
      if (quad_core[seq] >= 0) begin
        fail($sformatf("quad %0d of the releasing region was dispatched before its retire", seq));
      end
    end
    rop_hold = 0;
    wait_drained(4000);
    if (retire_log.size() < 3 || retire_log[0] != region || retire_log[1] != region) begin
      fail("the region's second visit did not retire on its own");
    end

    // credit starvation: cores hold their credits
    for (int index = 0; index < 900; index++) begin
      push(region_quad(make_region(10, index / 64), index % 64, 0, 0, random_coverage()), 300, 320);
    end
    wait_drained(8000);

    // completion bursts at credit limit 16, every visit a region of its own
    for (int word = 0; word < 8; word++) begin
      write_credit_word(word, 32'h10101010, 4'hF);
    end
    burst_period = 400;
    burst_on = 60;
    for (int visit = 0; visit < 400; visit++) begin
      for (int index = 0; index < 4; index++) begin
        push(region_quad(make_region(12 + visit / 128, visit % 128), index, 0, 0, 16'hFFFF), 1, 2);
      end
    end
    wait_drained(12000);
    burst_period = 0;
    finish_run();
  endtask

  task automatic wait_drained_input();
    while (feed.size() != 0 || rast_valid) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_offer_taken();
    while (rast_valid) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_for_retire_valid(input int limit);
    int waited;
    waited = 0;
    while (ret_valid !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("no retire offered");
      end
    end
  endtask

  task automatic run_axi();
    int dispatched_before [CORES];
    int retires_before;
    logic [31:0] data;
    logic [31:0] words [16];
    logic [15:0] region;
    max_cycles = 16000;
    rast_hold = 1;
    apply_reset(6);
    wait_cycles(2);

    // reset values
    for (int rate = 0; rate < 7; rate++) begin
      expect_read(ADDR_COST + 8'(4 * rate), 32'h04030201, "COST reset value");
    end
    expect_read(ADDR_COST7, 32'h0, "COST7");
    for (int word = 0; word < 8; word++) begin
      expect_read(ADDR_CREDIT + 8'(4 * word), 32'h04040404, "CREDIT reset value");
    end
    expect_read(ADDR_CTRL, 32'h1, "CTRL reset value");
    expect_read(ADDR_STATUS, 32'h3, "STATUS reset value");
    expect_read(ADDR_ERR_REGION, 32'h0, "ERR_REGION reset value");
    expect_read(ADDR_ERR_RATE, 32'h0, "ERR_RATE reset value");
    for (int tile = 0; tile < TILES; tile++) begin
      expect_read(ADDR_BACKLOG + 8'(4 * tile), 32'h0, "BACKLOG reset value");
    end
    expect_read(8'h50, 32'h0, "unmapped 0x50");
    expect_read(8'h5C, 32'h0, "unmapped 0x5C");
    expect_read(8'h80, 32'h0, "unmapped 0x80");
    expect_read(8'hFC, 32'h0, "unmapped 0xFC");
    expect_read(8'h43, 32'h1, "CTRL with address bits 1:0 set");

    // writes, byte strobes, read-only and unmapped words
    for (int rate = 0; rate < 7; rate++) begin
      words[rate] = random_below(32'h7FFFFFFF) ^ (random_below(2) << 31);
      write_cost_word(rate, words[rate], 4'hF);
      expect_read(ADDR_COST + 8'(4 * rate), words[rate] & 32'h3F3F3F3F, "COST written");
    end
    write_cost_word(2, 32'hFFFFFFFF, 4'b0101);
    expect_read(ADDR_COST + 8'd8, (words[2] & 32'h3F003F00) | 32'h003F003F, "COST with byte strobes");
    axi_write(ADDR_COST7, 32'h3F3F3F3F, 4'hF);
    expect_read(ADDR_COST7, 32'h0, "COST7 after a write");
    for (int word = 0; word < 8; word++) begin
      words[word] = random_below(32'h7FFFFFFF) ^ (random_below(2) << 31);
      axi_write(ADDR_CREDIT + 8'(4 * word), words[word], 4'hF);
      expect_read(ADDR_CREDIT + 8'(4 * word), words[word] & 32'h1F1F1F1F, "CREDIT written");
    end
    axi_write(ADDR_CREDIT + 8'd4, 32'h0A0B0C0D, 4'b1010);
    expect_read(ADDR_CREDIT + 8'd4, (words[1] & 32'h001F001F) | 32'h0A000C00, "CREDIT with byte strobes");
    axi_write(ADDR_STATUS, 32'h0, 4'hF);
    expect_read(ADDR_STATUS, 32'h3, "STATUS after a write");
    for (int tile = 0; tile < TILES; tile++) begin
      axi_write(ADDR_BACKLOG + 8'(4 * tile), 32'hFFFF, 4'hF);
      expect_read(ADDR_BACKLOG + 8'(4 * tile), 32'h0, "BACKLOG after a write");
    end
    axi_write(ADDR_ERR_REGION, 32'hFFFF, 4'hF);
    expect_read(ADDR_ERR_REGION, 32'h0, "ERR_REGION after a write");
    axi_write(ADDR_ERR_RATE, 32'hFFFF, 4'hF);
    expect_read(ADDR_ERR_RATE, 32'h0, "ERR_RATE after a write");
    axi_write(8'h50, 32'hFFFFFFFF, 4'hF);
    expect_read(8'h50, 32'h0, "unmapped 0x50 after a write");
    axi_write(ADDR_CTRL, 32'h1, 4'hE);
    expect_read(ADDR_CTRL, 32'h1, "CTRL after a write without its byte");

    // limits and table for traffic
    write_random_costs(1, 63);
    for (int word = 0; word < 8; word++) begin
      logic [31:0] value;
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        value[8 * byte_index +: 8] = 8'(random_range(1, 6));
      end
      write_credit_word(word, value, 4'hF);
    end
    power_back();
    rast_hold = 0;

    // COST and CREDIT under traffic, held checked against the limit in force
    for (int index = 0; index < 1500; index++) begin
      push(region_quad(make_region(20 + index / 256, index / 64 % 4), index % 64, random_below(8), 0, random_coverage()),
           random_range(20, 60), random_range(70, 140));
    end
    for (int round = 0; round < 3; round++) begin
      wait_cycles(200);
      write_random_costs(1, 63);
      for (int word = 0; word < 8; word++) begin
        logic [31:0] value;
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          value[8 * byte_index +: 8] = 8'(random_range(1, 8));
        end
        write_credit_word(word, value, 4'hF);
      end
    end
    wait_drained(8000);
    check_idle_registers();

    // BACKLOG with quads held in the cores
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = 0;
    end
    for (int index = 0; index < 60; index++) begin
      push(region_quad(make_region(30, 1), index, random_below(8), 0, random_coverage()), 1, 4);
    end
    wait_drained_input();
    wait_cycles(40);
    check_backlog_registers();
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = -1;
    end
    wait_drained(4000);

    // a credit pulse with nothing held is ignored: every core then holds at most its limit of 2, and still gets quads
    for (int word = 0; word < 8; word++) begin
      write_credit_word(word, 32'h02020202, 4'hF);
    end
    for (int core = 0; core < CORES; core++) begin
      spurious_credit[core] = 1;
      dispatched_before[core] = dispatched[core];
    end
    wait_cycles(20);
    for (int index = 0; index < 400; index++) begin
      push(region_quad(make_region(31, 2 + index / 256), index % 256, 0, 0, 16'hFFFF), 30, 40);
    end
    wait_drained(4000);
    for (int core = 0; core < CORES; core++) begin
      if (dispatched[core] == dispatched_before[core]) begin
        fail($sformatf("core %0d got no quad after a credit pulse with nothing held", core));
      end
    end
    check_idle_registers();

    // limits of 1, and every core pulses disp_credit in each cycle in which it holds nothing, so also in the cycle
    // before each dispatch, where the pulse must be ignored: the quad dispatched next keeps its cost in the backlog
    for (int word = 0; word < 8; word++) begin
      write_credit_word(word, 32'h01010101, 4'hF);
    end
    for (int core = 0; core < CORES; core++) begin
      empty_credit[core] = 1;
      core_allow[core] = 0;
    end
    for (int index = 0; index < 4; index++) begin
      push(region_quad(make_region(32, index), 0, random_below(8), 0, random_coverage()), 1, 4);
      wait_drained_input();
      wait_cycles(30);
      check_backlog_registers();
    end
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = -1;
    end
    wait_drained(4000);

    // cores that keep each quad 60 cycles, so that quads wait in the credit queues for the credit of the last, and a
    // quarter of the quads credited in their own dispatch cycle
    dispatch_credit_percent = 25;
    for (int index = 0; index < 600; index++) begin
      push(region_quad(make_region(33, index / 64), index % 64, random_below(8), 0, random_coverage()), 60, 70);
    end
    wait_drained(8000);
    for (int core = 0; core < CORES; core++) begin
      empty_credit[core] = 0;
    end
    dispatch_credit_percent = 0;
    $display("credit pulses with nothing held: %0d, %0d of them in the cycle before a dispatch; %0d credits in their quad's dispatch cycle",
             empty_pulses, empty_pulses_before_dispatch, dispatch_cycle_credits);
    if (empty_pulses_before_dispatch == 0 || dispatch_cycle_credits == 0) begin
      fail("no credit pulse met the cycle before a dispatch or a dispatch cycle");
    end
    check_idle_registers();
    for (int word = 0; word < 8; word++) begin
      write_credit_word(word, 32'h02020202, 4'hF);
    end

    // a core returns the wrong region for a quad: the completion is counted in ERR_REGION, and the visit cannot retire
    // until a reset
    region = make_region(40, 3);
    retires_before = retires;
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = 0;
    end
    push(region_quad(region, 0, 0, 0, 16'hFFFF), 1, 2);
    push(region_quad(region, 1, 0, 0, 16'hFFFF), 1, 2);
    push(region_quad(make_region(40, 4), 0, 0, 0, 16'hFFFF), 1, 2);
    wait_drained_input();
    wait_cycles(30);
    for (int seq = accepted_top - 3; seq < accepted_top; seq++) begin
      if (quad_core[seq] < 0) begin
        fail("three quads sent at no contention were not dispatched");
      end
    end
    core_allow[quad_core[accepted_top - 3]] = 1;
    wait_cycles(40);
    quad_corrupt[accepted_top - 2] = 1;
    quad_corrupt_region[accepted_top - 2] = make_region(40 ^ 128, 3);
    core_allow[quad_core[accepted_top - 2]] = 1;
    wait_cycles(40);
    expect_read(ADDR_ERR_REGION, 32'h1, "ERR_REGION after a completion of another region of the slot");
    quad_corrupt[accepted_top - 1] = 1;
    quad_corrupt_region[accepted_top - 1] = make_region(42, 7);
    core_allow[quad_core[accepted_top - 1]] = 1;
    wait_cycles(40);
    expect_read(ADDR_ERR_REGION, 32'h2, "ERR_REGION after a completion of a free slot");
    axi_read(ADDR_STATUS, data);
    if (data[2] !== 1'b1) begin
      fail("STATUS bit 2 is 0 with ERR_REGION non-zero");
    end
    axi_write(ADDR_ERR_REGION, 32'h0, 4'h1);
    expect_read(ADDR_ERR_REGION, 32'h0, "ERR_REGION after a write");
    axi_read(ADDR_STATUS, data);
    if (data[2] !== 1'b0) begin
      fail("STATUS bit 2 is 1 after ERR_REGION was cleared");
    end
    if (retires != retires_before) begin
      fail("a visit with a wrong completion retired");
    end
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = -1;
    end
    wait_cycles(20);
    rast_hold = 1;
    apply_reset(4);
    while (!cores_empty()) begin
      @(negedge core_clk);
    end
    power_back();
    rast_hold = 0;
    for (int index = 0; index < 300; index++) begin
      push(region_quad(make_region(41, index / 100), index % 100, 0, 0, 16'hFFFF), 4, 40);
    end
    finish_run();
  endtask

  // with no credit returning: the BACKLOGs add up to the cost of every accepted, uncredited quad, and each covers its
  // cores' held cost (quads still queued in a tile are not seen from outside)
  task automatic check_backlog_registers();
    logic [31:0] data;
    longint total;
    longint expected;
    int tile_backlog;
    expected = 0;
    total = 0;
    for (int seq = 0; seq < accepted_top; seq++) begin
      if (quad_accepted[seq] && !quad_void[seq] && !quad_credited[seq]) begin
        expected += quad_cost[seq];
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      axi_read(ADDR_BACKLOG + 8'(4 * tile), data);
      tile_backlog = 0;
      for (int local_core = 0; local_core < 4; local_core++) begin
        tile_backlog += core_backlog[4 * tile + local_core];
      end
      if (int'(data) < tile_backlog) begin
        fail($sformatf("BACKLOG%0d reads %0d; its cores hold cost %0d", tile, data, tile_backlog));
      end
      total += data;
    end
    if (total != expected) begin
      fail($sformatf("BACKLOG0-7 add up to %0d; the accepted, uncredited quads cost %0d", total, expected));
    end
  endtask

  task automatic run_isolation();
    logic [31:0] status;
    max_cycles = 20000;
    rop_percent = 70;

    // out of reset isolated, with the rasterizer offering
    rast_hold = 0;
    for (int index = 0; index < 2000; index++) begin
      push(region_quad(make_region(50 + index / 512, index / 128 % 4), index % 128, random_below(8), 0, random_coverage()),
           random_range(10, 30), random_range(40, 90));
    end
    apply_reset(6);
    wait_cycles(100);
    if (accepted != 0) begin
      fail("a quad was accepted before power-back");
    end
    expect_read(ADDR_STATUS, 32'h3, "STATUS out of reset");
    write_random_costs(1, 63);
    write_random_credits(1, 6);
    power_back();

    // iso_req mid-visit: input stops, the visit closes, retires go on, iso_active rises once all is idle
    while (accepted < 500) begin
      @(negedge core_clk);
    end
    enter_isolation();
    wait_cycles(100);

    // power-back with the table and limits written while isolated
    write_random_costs(1, 63);
    write_random_credits(2, 5);
    power_back();
    while (accepted < 900) begin
      @(negedge core_clk);
    end

    // BACKLOG by the replayed table
    rast_hold = 1;
    wait_offer_taken();
    wait_quiet(4000);
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = 0;
    end
    rast_hold = 0;
    while (accepted < 960) begin
      @(negedge core_clk);
    end
    rast_hold = 1;
    wait_offer_taken();
    wait_cycles(40);
    check_backlog_registers();
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = -1;
    end
    rast_hold = 0;

    // iso_req cleared during entry: power-back follows once iso_active has risen
    while (accepted < 1300) begin
      @(negedge core_clk);
    end
    axi_write(ADDR_CTRL, 32'h1, 4'hF);
    axi_write(ADDR_CTRL, 32'h0, 4'hF);
    for (int tile = 0; tile < TILES; tile++) begin
      tile_pick_seq[tile] = -1;
      tile_pick_core[tile] = 3;
    end
    for (int polls = 0; polls < 100; polls++) begin
      axi_read(ADDR_STATUS, status);
      if (status[0] === 1'b1 && (!all_retired() || !cores_empty())) begin
        fail("iso_active rose while quads were still in flight");
      end
    end
    while (accepted < 1700) begin
      @(negedge core_clk);
      if (cycle > max_cycles - 4000) begin
        fail("traffic did not resume after iso_req was cleared during entry");
      end
    end

    // iso_req written as a quad arrives: the quad is dispatched and retired before iso_active rises
    rast_hold = 1;
    wait_offer_taken();
    wait_quiet(6000);
    rast_hold = 0;
    for (int offset = 0; offset < 8; offset++) begin
      fork
        axi_write(ADDR_CTRL, 32'h1, 4'hF);
        begin
          wait_cycles(offset);
          push(region_quad(make_region(61, offset), 0, 0, 0, 16'hFFFF), 2, 20);
        end
      join
      wait_isolated();
      power_back();
      wait_quiet(2000);
    end

    // iso_req set during power-back: the block isolates again once power-back has ended
    rast_hold = 1;
    wait_offer_taken();
    wait_quiet(6000);
    enter_isolation();
    isolated_seen = 0;
    ready_forbidden = 0;
    axi_write(ADDR_CTRL, 32'h0, 4'hF);
    axi_write(ADDR_CTRL, 32'h1, 4'hF);
    wait_cycles(120);
    expect_read(ADDR_STATUS, 32'h3 | idle_status(), "STATUS after iso_req was set during power-back");
    power_back();
    rast_hold = 0;
    finish_run();
  endtask

  // rst_n lengths in core_clk edges: the block's need and the Interface's minimum
  localparam int RESET_NEED = 2;
  localparam int RESET_MINIMUM = 4;

  // power-back edges after the write response that clears iso_req
  localparam int TILE_RESET_END = 11;
  localparam int ACCEPT_AFTER = 75;

  task automatic check_reset_registers(input string what);
    for (int rate = 0; rate < 7; rate++) begin
      expect_read(ADDR_COST + 8'(4 * rate), 32'h04030201, {what, ": COST"});
    end
    expect_read(ADDR_COST7, 32'h0, {what, ": COST7"});
    for (int word = 0; word < 8; word++) begin
      expect_read(ADDR_CREDIT + 8'(4 * word), 32'h04040404, {what, ": CREDIT"});
    end
    expect_read(ADDR_CTRL, 32'h1, {what, ": CTRL"});
    expect_read(ADDR_STATUS, 32'h3, {what, ": STATUS"});
    expect_read(ADDR_ERR_REGION, 32'h0, {what, ": ERR_REGION"});
    expect_read(ADDR_ERR_RATE, 32'h0, {what, ": ERR_RATE"});
    for (int tile = 0; tile < TILES; tile++) begin
      expect_read(ADDR_BACKLOG + 8'(4 * tile), 32'h0, {what, ": BACKLOG"});
    end
  endtask

  // held quads costed by the tiles' copies of the table; a rate of 0 or more gives 1 to 4 covered pixels in turn
  task automatic check_held_costs(input logic [15:0] region, input int quads, input int rate);
    logic [15:0] pixels [4];
    pixels = '{16'h000F, 16'h00FF, 16'h0FFF, 16'hFFFF};
    wait_drained(6000);
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = 0;
    end
    for (int index = 0; index < quads; index++) begin
      if (rate < 0) begin
        push(region_quad(region, index, random_below(8), 0, random_coverage()), 1, 4);
      end else begin
        push(region_quad(region, index, rate, 0, pixels[index % 4]), 1, 4);
      end
    end
    wait_drained_input();
    wait_cycles(40);
    check_backlog_registers();
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = -1;
    end
    wait_drained(4000);
  endtask

  task automatic run_reset();
    logic [31:0] data;
    int offsets [$];
    int edges;
    int seq_before;
    int power_back_cycle;
    max_cycles = 40000;
    rop_percent = 80;

    // rst_n low from the start for the Interface's minimum, rast_valid held through it
    rast_hold = 0;
    push(region_quad(make_region(70, 0), 0, 0, 0, 16'hFFFF), 4, 20);
    apply_reset(RESET_MINIMUM - 1);

    // an access in the first cycle after reset
    fork
      axi_read(ADDR_STATUS, data);
      axi_write(ADDR_CREDIT, 32'h04040404, 4'hF);
    join
    if (data !== 32'h3) begin
      fail($sformatf("STATUS read in the first cycle after reset gives %h", data));
    end
    check_reset_registers("after the first reset");
    if (accepted != 0) begin
      fail("the quad offered through reset was accepted while isolated");
    end
    power_back();
    wait_drained(2000);

    // rst_n in mid-traffic from random states, with a write, a drain or a stalled ROP in flight
    for (int round = 0; round < 4; round++) begin
      edges = (round % 2 == 0) ? RESET_MINIMUM : RESET_NEED;
      write_random_costs(1, 63);
      write_random_credits(1, 8);
      rop_percent = random_range(40, 100);
      for (int index = 0; index < 200; index++) begin
        push(region_quad(make_region(71 + round, index / 8 % 12), index, random_below(8), 0, random_coverage()),
             random_range(1, 20), random_range(20, 150));
      end
      wait_cycles(random_range(60, 250));
      case ((round + seed) % 4)
        1: begin
          fork
            axi_write(ADDR_COST + 8'(4 * random_below(7)), random_below(32'h7FFFFFFF), 4'hF);
            begin
              wait_cycles(random_below(14));
              pulse_reset(edges);
            end
          join
        end
        2: begin
          axi_write(ADDR_CTRL, 32'h1, 4'hF);
          ready_forbidden = 1;
          wait_cycles(random_below(40));
          pulse_reset(edges);
        end
        3: begin
          rop_hold = 1;
          wait_cycles(random_range(20, 120));
          pulse_reset(edges);
          rop_hold = 0;
        end
        default: pulse_reset(edges);
      endcase

      // an access in the first cycle after reset, then software waits for the cores
      axi_read(ADDR_STATUS, data);
      if (data !== 32'h3) begin
        fail($sformatf("STATUS after a reset in mid-traffic gives %h", data));
      end
      if (round < 2) begin
        check_reset_registers($sformatf("after rst_n in round %0d", round));
      end else begin
        expect_read(ADDR_COST, 32'h04030201, "COST0 after rst_n");
        expect_read(ADDR_CREDIT + 8'd28, 32'h04040404, "CREDIT7 after rst_n");
        expect_read(ADDR_CTRL, 32'h1, "CTRL after rst_n");
        expect_read(ADDR_ERR_RATE, 32'h0, "ERR_RATE after rst_n");
      end
      while (!cores_empty()) begin
        @(negedge core_clk);
      end
      wait_cycles(10);
      power_back();
      check_held_costs(make_region(75, round), 16, -1);
    end

    // the tile reset alone under traffic; cores, AXI and rasterizer act in the first cycle after it
    write_random_costs(1, 63);
    write_random_credits(2, 8);
    rop_percent = 70;
    for (int index = 0; index < 300; index++) begin
      push(region_quad(make_region(76, index / 8 % 8), index, random_below(8), 0, random_coverage()), random_range(1, 20),
           random_range(20, 120));
    end
    wait_cycles(150);
    enter_isolation();
    axi_write(ADDR_CTRL, 32'h0, 4'hF);
    power_back_cycle = axi_b_cycle;
    isolated_seen = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_pick_seq[tile] = -1;
      tile_pick_core[tile] = 3;
    end
    while (cycle < power_back_cycle + TILE_RESET_END) begin
      @(posedge core_clk);
    end
    for (int core = 0; core < CORES; core++) begin
      spurious_credit[core] = 1;
    end
    @(negedge core_clk);
    seq_before = accepted_top;
    fork
      begin
        write_cost_word(0, random_below(32'h7FFFFFFF), 4'hF);
        if (axi_b_cycle <= power_back_cycle + ACCEPT_AFTER) begin
          fail($sformatf("a write started in the first cycle after the tile reset answered at edge %0d of power-back",
                         axi_b_cycle - power_back_cycle));
        end
      end
      begin
        axi_read(ADDR_STATUS, data);
        if (data[0] !== 1'b1) begin
          fail($sformatf("STATUS reads %h in the replay", data));
        end
      end
      begin
        while (cycle < power_back_cycle + ACCEPT_AFTER - 1) begin
          @(posedge core_clk);
        end
        ready_forbidden = 0;
        while (cycle < power_back_cycle + ACCEPT_AFTER + 1) begin
          @(posedge core_clk);
        end
        if (!quad_accepted[seq_before] || quad_accept_cycle[seq_before] != power_back_cycle + ACCEPT_AFTER) begin
          fail($sformatf("the quad offered through power-back was not accepted at edge %0d after the write response",
                         ACCEPT_AFTER));
        end
      end
    join
    check_held_costs(make_region(77, 0), 16, -1);

    // rst_n at edges 1, 6 and 16 of the tile reset and at the first, a middle and the last edge of the replay,
    // counted from the falling edge at which the write that clears iso_req starts
    offsets = '{7, 12, 22, 23, 50, 84};
    for (int index = 0; index < offsets.size(); index++) begin
      enter_isolation();
      write_random_costs(1, 63);
      @(posedge clk_axi_out);
      @(negedge core_clk);
      fork
        axi_write(ADDR_CTRL, 32'h0, 4'hF);
        begin
          wait_cycles(offsets[index]);
          pulse_reset(RESET_NEED);
        end
      join
      expect_read(ADDR_STATUS, 32'h3, "STATUS after rst_n in power-back");
      if (index % 3 == 2) begin
        check_reset_registers($sformatf("after rst_n at edge %0d of power-back", offsets[index] + 1));
      end else begin
        expect_read(ADDR_COST + 8'd24, 32'h04030201, "COST6 after rst_n in power-back");
        expect_read(ADDR_CTRL, 32'h1, "CTRL after rst_n in power-back");
      end
      power_back();
      check_held_costs(make_region(78, index), 16, -1);
    end

    // rst_n in each core_clk cycle of an AXI write and of an AXI read, the tiles on
    for (int offset = 0; offset < 14; offset++) begin
      @(posedge clk_axi_out);
      @(negedge core_clk);
      fork
        axi_write(ADDR_COST, 32'h3F3F3F3F, 4'hF);
        begin
          axi_read(ADDR_STATUS, data);
          if (!axi_read_aborted && data !== 32'h2) begin
            fail($sformatf("STATUS reads %h before rst_n", data));
          end
        end
        begin
          wait_cycles(offset);
          pulse_reset(RESET_NEED);
        end
      join
      expect_read(ADDR_COST, 32'h04030201, $sformatf("COST0 after rst_n in cycle %0d of its write", offset));
      expect_read(ADDR_CTRL, 32'h1, "CTRL after rst_n in a write");
      power_back();
      check_held_costs(make_region(79, offset), 4, 0);
    end
    finish_run();
  endtask

  task automatic run_order();
    logic [63:0] quads [$];
    int credit_delays [$];
    int cmpl_delays [$];
    logic [15:0] region_a;
    logic [15:0] region_b;
    logic [15:0] region_c;
    max_cycles = 12000;
    start_block();
    region_a = make_region(80, 1);
    region_b = make_region(80, 2);
    region_c = make_region(80, 3);

    // visits A then B of one quad each, B completes first
    quads = '{region_quad(region_a, 0, 0, 0, 16'hFFFF), region_quad(region_b, 0, 0, 0, 16'hFFFF)};
    credit_delays = '{2, 2};
    cmpl_delays = '{150, 10};
    send_settled(quads, credit_delays, cmpl_delays);
    if (quad_expect[accepted_top - 2] == quad_expect[accepted_top - 1]) begin
      fail("visits A and B were meant for different cores");
    end
    wait_drained(2000);
    expect_retires('{region_a, region_b}, '{1, 1}, "A then B, B completing first");

    // A B A C in different slots
    wait_cycles(20);
    quads = '{region_quad(region_a, 1, 0, 0, 16'hFFFF), region_quad(region_b, 1, 0, 0, 16'hFFFF),
              region_quad(region_a, 2, 0, 0, 16'h00F0), region_quad(region_c, 1, 0, 0, 16'h0001)};
    credit_delays = '{2, 2, 2, 2};
    cmpl_delays = '{120, 40, 80, 10};
    send_settled(quads, credit_delays, cmpl_delays);
    wait_drained(2000);
    expect_retires('{region_a, region_b, region_c}, '{2, 1, 1}, "A B A C");

    // A released before A comes again: A B A
    wait_cycles(20);
    quads = '{region_quad(region_a, 3, 0, 0, 16'hFFFF), region_quad(region_b, 3, 0, 0, 16'hFFFF)};
    credit_delays = '{2, 2};
    cmpl_delays = '{10, 300};
    send_settled(quads, credit_delays, cmpl_delays);
    wait_cycles(100);
    quads = '{region_quad(region_a, 4, 0, 0, 16'hFFFF)};
    credit_delays = '{2};
    cmpl_delays = '{10};
    send_settled(quads, credit_delays, cmpl_delays);
    wait_drained(2000);
    expect_retires('{region_a, region_b, region_a}, '{1, 1, 1}, "A released, then B, then A again");

    // last seals A: the next quad of A waits for the retire
    wait_cycles(20);
    quads = '{region_quad(region_a, 5, 0, 1, 16'hFFFF), region_quad(region_a, 6, 0, 0, 16'hFFFF)};
    push(quads[0], 2, 60);
    push(quads[1], 2, 10);
    wait_drained(2000);
    expect_retires('{region_a, region_a}, '{1, 1}, "A sealed by last, then A");
    if (quad_dispatch_cycle[accepted_top - 1] < quad_dispatch_cycle[accepted_top - 2] + 60) begin
      fail("a quad joined a visit sealed by last");
    end

    // two regions of one slot: the second waits for the first
    wait_cycles(20);
    push(region_quad(region_a, 7, 0, 0, 16'hFFFF), 2, 80);
    push(region_quad(make_region(80 ^ 128, 1), 0, 0, 0, 16'hFFFF), 2, 10);
    wait_drained(2000);
    expect_retires('{region_a, make_region(80 ^ 128, 1)}, '{1, 1}, "two regions of one slot");

    // a pause closes the visit, which retires during it
    wait_cycles(20);
    for (int index = 0; index < 3; index++) begin
      push(region_quad(region_c, 8 + index, 0, 0, 16'hFFFF), 2, 30);
    end
    pending_pause = 40;
    pending_check = 1;
    push_next(region_quad(region_c, 12, 0, 0, 16'hFFFF), 2, 30);
    wait_drained(2000);
    expect_retires('{region_c, region_c}, '{3, 1}, "pause closes the visit");

    // single quads at a low rate, with the cores holding them, each to its predicted core
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = 0;
    end
    for (int step = 0; step < 40; step++) begin
      wait_cycles(16);
      quads = '{region_quad(make_region(81 + step % 4, step), 0, random_below(7), 0, random_coverage())};
      credit_delays = '{1};
      cmpl_delays = '{random_range(1, 40)};
      send_settled(quads, credit_delays, cmpl_delays);
    end
    wait_cycles(16);
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = -1;
    end
    run_record_hold();
    finish_run();
  endtask

  // a core at 16 outstanding dispatches in the cycle after the edge at which the top takes a record of its
  // completions; the records of core 0 meet a merge kept busy by tiles 1 to 7, so the top's record skid for
  // tile 0 is often full when a completion reaches the tile's completion fifo
  task automatic run_record_hold();
    logic [63:0] quads [$];
    int credit_delays [$];
    int cmpl_delays [$];
    int gaps [$];
    wait_drained(4000);
    wait_cycles(20);

    // limits of 16; cost 63 for rate 0 with four pixels, 1 for rate 1 with four pixels
    for (int word = 0; word < 8; word++) begin
      write_credit_word(word, 32'h10101010, 4'hF);
    end
    write_cost_word(0, 32'h3F030201, 4'hF);
    write_cost_word(1, 32'h01030201, 4'hF);

    // two quads held in every core, each a visit of its own
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = 0;
      cmpl_allow[core] = 0;
    end
    quads.delete();
    credit_delays.delete();
    cmpl_delays.delete();
    for (int index = 0; index < 2 * CORES; index++) begin
      quads.push_back(region_quad(make_region(90, index), 0, 0, 0, 16'hFFFF));
      credit_delays.push_back(1);
      cmpl_delays.push_back(2);
    end
    send_settled(quads, credit_delays, cmpl_delays);
    wait_cycles(30);
    for (int core = 0; core < CORES; core++) begin
      if (held[core] != 2) begin
        fail($sformatf("core %0d holds %0d quads, expected 2", core, held[core]));
      end
    end

    // core 0 returns its two, so it alone has a low backlog
    path_start(0);
    core_allow[0] = -1;
    cmpl_allow[0] = -1;
    wait_cycles(40);
    cmpl_allow[0] = 0;

    // 28 quads of cost 1 to core 0: 16 are dispatched and credited, 12 wait for completions
    quads.delete();
    credit_delays.delete();
    cmpl_delays.delete();
    for (int index = 0; index < 28; index++) begin
      quads.push_back(region_quad(make_region(91, 0), index, 1, 0, 16'hFFFF));
      credit_delays.push_back(1);
      cmpl_delays.push_back(2);
    end
    contended = 1;
    send_settled(quads, credit_delays, cmpl_delays);
    contended = 0;
    wait_cycles(40);
    if (path_outstanding[0] != 16 || outstanding[0] != 16) begin
      fail($sformatf("core 0 has %0d outstanding before its completions, expected 16", outstanding[0]));
    end
    path_queued = 12;

    // tiles 1 to 7 return their 56 quads at once and fill the merge, while core 0 completes at a varying pace
    for (int core = 4; core < CORES; core++) begin
      core_allow[core] = -1;
      cmpl_allow[core] = -1;
    end
    path_check = 1;
    gaps = '{4, 0, 5, 7, 6, 8, 3, 9, 7, 5, 6, 4};
    for (int index = 0; index < gaps.size(); index++) begin
      wait_cycles(gaps[index]);
      cmpl_allow[0] = 1;
      wait_cycles(1);
    end
    wait_cycles(40);
    if (path_queued != 0) begin
      fail($sformatf("core 0 still holds %0d of the quads that waited for completions", path_queued));
    end
    path_check = 0;
    path_on = 0;
    for (int core = 0; core < CORES; core++) begin
      core_allow[core] = -1;
      cmpl_allow[core] = -1;
    end
    wait_drained(4000);
  endtask

  int retires_checked;

  task automatic expect_retires(input logic [15:0] regions [$], input int counts [$], input string what);
    if (retire_log.size() != retires_checked + regions.size()) begin
      fail($sformatf("%s: %0d retires, expected %0d", what, retire_log.size() - retires_checked, regions.size()));
    end
    for (int index = 0; index < regions.size(); index++) begin
      if (retire_log[retires_checked + index] != regions[index] || retire_count_log[retires_checked + index] != counts[index]) begin
        fail($sformatf("%s: retire %0d is region %h with %0d quads, expected region %h with %0d", what, index,
                       retire_log[retires_checked + index], retire_count_log[retires_checked + index], regions[index],
                       counts[index]));
      end
    end
    retires_checked = retire_log.size();
  endtask

  task automatic run_random();
    logic [15:0] region;
    int length;
    int rate;
    int credit_low;
    int credit_high;
    int cmpl_high;
    max_cycles = 16000;
    rop_percent = random_range(50, 100);
    rast_hold = 1;
    apply_reset(4 + random_below(4));
    wait_cycles(2);
    write_random_costs(0, 63);
    write_random_credits(1, 16);
    power_back();
    rast_hold = 0;
    credit_low = random_range(1, 10);
    credit_high = credit_low + random_range(0, 30);
    cmpl_high = random_range(20, 300);
    for (int segment = 0; segment < 260; segment++) begin
      region = (random_below(3) == 0) ? pool_region(random_below(12)) : make_region(random_below(256), random_below(256));
      length = chance(20) ? 1 : random_range(2, 40);
      rate = chance(50) ? -1 : random_below(8);
      push_visit(region, length, chance(15), rate, credit_low, credit_high, 0, cmpl_high);
      if (chance(15)) begin
        pending_pause = random_range(1, 80);
        pending_check = 0;
      end
    end
    wait_cycles(1500);
    write_random_costs(0, 63);
    write_random_credits(1, 16);
    rast_percent = random_range(40, 100);
    finish_run();
  endtask

  // run selection
  initial begin
    retires_checked = 0;
    pending_pause = 0;
    pending_check = 0;
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    #(0.1);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "rate_mix": run_rate_mix();
      "region_rows": run_region_rows();
      "region_stress": run_region_stress();
      "backpressure": run_backpressure();
      "axi": run_axi();
      "isolation": run_isolation();
      "reset": run_reset();
      "order": run_order();
      "random": run_random();
      "walk": run_walk_alone();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
