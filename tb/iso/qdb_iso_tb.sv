`timescale 1ns/1ps

module qdb_iso_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int CORES = 32;
  localparam int QUADS = 4096;
  localparam int RING = 64;
  localparam int WATCHDOG = 40000;

  localparam logic [7:0] ADDR_CTRL = 8'h40;
  localparam logic [7:0] ADDR_STATUS = 8'h44;
  localparam logic [7:0] ADDR_BACKLOG = 8'h60;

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

  // every flip-flop of the top, outside the tiles
  `include "top_registers.vh"

  wire [2209:0] top_outputs = {rast_ready, ret_valid, ret_data, disp_valid, disp_data, axi_awready, axi_wready,
                               axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, clk_axi_out,
                               scan_out};
  wire [39:0] control_outputs = {rast_ready, ret_valid, disp_valid, axi_awready, axi_wready, axi_bvalid,
                                 axi_arready, axi_rvalid, clk_axi_out};

  // run control
  int cycle;
  bit trace;
  bit watch_all;
  bit watch_control;
  bit started;
  string register_names [TOP_REGISTERS_COUNT];
  int feed_next;
  bit rast_hold;
  bit rast_taken;
  bit ret_hold;

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("ISO FAIL");
    $finish;
  endfunction

  // quad records, by the sequence number carried in the primitive ID field
  logic [63:0] quad_data [QUADS];
  bit quad_accepted [QUADS];
  bit quad_completed [QUADS];
  bit quad_covered [QUADS];
  int quad_core [QUADS];
  int offered;
  int accepted;
  int accepted_top;
  int oldest;
  int retires;
  int dispatches;

  // cores: quads waiting for their credit, then for their completion
  int credit_seq [CORES][RING];
  int credit_due [CORES][RING];
  int credit_head [CORES];
  int credit_count [CORES];
  int cmpl_seq [CORES][RING];
  int cmpl_due [CORES][RING];
  int cmpl_head [CORES];
  int cmpl_count [CORES];
  int last_seq [CORES];

  function automatic logic [15:0] region_of(input logic [63:0] quad);
    return {quad[23:16], quad[11:4]};
  endfunction

  // random numbers, xorshift
  logic [31:0] random_state;

  function automatic int random_range(input int low, input int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + int'(random_state % (high - low + 1));
  endfunction

  // visits of 1 to 16 quads over a 24 by 12 window of regions, some closed by last
  function automatic void make_traffic(input int count);
    int ry;
    int rx;
    int length;
    bit sealed;
    int index;
    logic [63:0] quad;
    while (count > 0) begin
      ry = random_range(0, 11);
      rx = random_range(0, 23);
      length = random_range(1, 16);
      sealed = random_range(0, 2) == 0;
      for (index = 0; index < length && count > 0; index++) begin
        quad = '0;
        quad[11:0] = 12'(rx * 16 + random_range(0, 15));
        quad[23:12] = 12'(ry * 16 + random_range(0, 15));
        quad[26:24] = 3'(random_range(0, 6));
        quad[27] = sealed && (index == length - 1);
        quad[43:28] = 16'(random_range(1, 65535));
        quad[63:44] = 20'(offered);
        quad_data[offered] = quad;
        offered++;
        count--;
      end
    end
  endfunction

  // monitors, at each rising edge before the registers change

  function automatic void on_dispatch(input int core, input logic [63:0] quad);
    int seq;
    int slot;
    seq = int'(quad[63:44]);
    if ($isunknown(quad) || seq >= offered) begin
      fail($sformatf("core %0d got an unknown quad %h", core, quad));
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
    if (credit_count[core] == RING) begin
      fail($sformatf("core %0d holds more quads than its credits allow", core));
    end
    if (trace) $display("%0d dispatch %0d core %0d", cycle, seq, core);
    last_seq[core] = seq;
    quad_core[seq] = core;
    slot = (credit_head[core] + credit_count[core]) % RING;
    credit_seq[core][slot] = seq;
    credit_due[core][slot] = cycle + random_range(1, 12);
    credit_count[core]++;
    dispatches++;
  endfunction

  // a retire covers the visit of the oldest uncovered quad: every dispatched, uncovered quad of its region
  function automatic void on_retire(input logic [15:0] region);
    int count;
    while (oldest < accepted_top && quad_covered[oldest]) begin
      oldest++;
    end
    if (oldest >= accepted_top) begin
      fail($sformatf("retire of region %h with no visit open", region));
    end
    if (region_of(quad_data[oldest]) != region) begin
      fail($sformatf("retire of region %h; the oldest open visit is of region %h (quad %0d)", region,
                     region_of(quad_data[oldest]), oldest));
    end
    count = 0;
    for (int seq = oldest; seq < accepted_top; seq++) begin
      if (!quad_covered[seq] && quad_core[seq] >= 0 && region_of(quad_data[seq]) == region) begin
        if (!quad_completed[seq]) begin
          fail($sformatf("retire of region %h while quad %0d on core %0d has not completed", region, seq,
                         quad_core[seq]));
        end
        quad_covered[seq] = 1;
        count++;
      end
    end
    if (trace) $display("%0d retire region %h covers %0d quads", cycle, region, count);
    retires++;
  endfunction

  function automatic string output_name(input int index);
    if (index < 70) return $sformatf("scan_out[%0d]", index);
    if (index == 70) return "clk_axi_out";
    if (index < 73) return $sformatf("axi_rresp[%0d]", index - 71);
    if (index < 105) return $sformatf("axi_rdata[%0d]", index - 73);
    if (index == 105) return "axi_rvalid";
    if (index == 106) return "axi_arready";
    if (index < 109) return $sformatf("axi_bresp[%0d]", index - 107);
    if (index == 109) return "axi_bvalid";
    if (index == 110) return "axi_wready";
    if (index == 111) return "axi_awready";
    if (index < 2160) return $sformatf("disp_data[%0d]", index - 112);
    if (index < 2192) return $sformatf("disp_valid[%0d]", index - 2160);
    if (index < 2208) return $sformatf("ret_data[%0d]", index - 2192);
    if (index == 2208) return "ret_valid";
    return "rast_ready";
  endfunction

  // while the tile outputs are forced, a top output or register once known never goes unknown again; one that
  // was never written before (a data flip-flop, or a scan_out port behind one) may stay unknown
  logic [$bits(top_outputs)-1:0] known_outputs;
  logic [TOP_REGISTERS_COUNT-1:0] known;
  int unknown_outputs;
  int unknown_registers;

  function automatic void check_known();
    if ((watch_all || watch_control) && $isunknown(control_outputs)) begin
      fail($sformatf("a control output is unknown: %b", control_outputs));
    end
    if (!watch_all) begin
      return;
    end
    if ($isunknown(top_outputs & known_outputs)) begin
      for (int index = 0; index < $bits(top_outputs); index++) begin
        if (known_outputs[index] && $isunknown(top_outputs[index])) begin
          fail($sformatf("top output %s has gone unknown", output_name(index)));
        end
      end
    end
    if ($isunknown(top_registers & known)) begin
      for (int index = 0; index < TOP_REGISTERS_COUNT; index++) begin
        if (known[index] && $isunknown(top_registers[index])) begin
          fail($sformatf("top register %s has gone unknown", register_names[index]));
        end
      end
    end
    if (!(&known_outputs)) begin
      unknown_outputs = 0;
      for (int index = 0; index < $bits(top_outputs); index++) begin
        if ($isunknown(top_outputs[index])) begin
          unknown_outputs++;
        end else begin
          known_outputs[index] = 1'b1;
        end
      end
    end
    if (!(&known)) begin
      unknown_registers = 0;
      for (int index = 0; index < TOP_REGISTERS_COUNT; index++) begin
        if ($isunknown(top_registers[index])) begin
          unknown_registers++;
        end else begin
          known[index] = 1'b1;
        end
      end
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > WATCHDOG) begin
      fail("watchdog");
    end
    check_known();
    rast_taken = 0;
    if (started && rst_n) begin
      if (rast_valid && rast_ready === 1'b1) begin
        rast_taken = 1;
        quad_accepted[int'(rast_data[63:44])] = 1;
        if (trace) $display("%0d accept %0d region %h last %0d", cycle, rast_data[63:44], region_of(rast_data), rast_data[27]);
        accepted++;
        accepted_top = int'(rast_data[63:44]) + 1;
      end
      for (int core = 0; core < CORES; core++) begin
        if (disp_valid[core] === 1'b1) begin
          on_dispatch(core, disp_data[64 * core +: 64]);
        end
      end
      if (ret_valid === 1'b1 && ret_ready) begin
        on_retire(ret_data);
      end
    end
  end

  // drivers, at each falling edge

  always @(negedge core_clk) begin
    if (rast_taken) begin
      rast_valid = 1'b0;
    end
    if (!rast_valid && !rast_hold && feed_next < offered && random_range(0, 9) != 0) begin
      rast_valid = 1'b1;
      rast_data = quad_data[feed_next];
      feed_next++;
    end
    ret_ready = !ret_hold && random_range(0, 3) != 0;

    for (int core = 0; core < CORES; core++) begin
      int head;
      int slot;
      int seq;
      disp_credit[core] = 1'b0;
      cmpl_valid[core] = 1'b0;
      head = credit_head[core];
      if (credit_count[core] > 0 && credit_due[core][head] <= cycle) begin
        disp_credit[core] = 1'b1;
        seq = credit_seq[core][head];
        credit_head[core] = (head + 1) % RING;
        credit_count[core]--;
        slot = (cmpl_head[core] + cmpl_count[core]) % RING;
        cmpl_seq[core][slot] = seq;
        cmpl_due[core][slot] = cycle + random_range(0, 30);
        cmpl_count[core]++;
      end
      head = cmpl_head[core];
      if (cmpl_count[core] > 0 && cmpl_due[core][head] <= cycle) begin
        seq = cmpl_seq[core][head];
        cmpl_valid[core] = 1'b1;
        cmpl_data[16 * core +: 16] = region_of(quad_data[seq]);
        quad_completed[seq] = 1;
        if (trace) $display("%0d complete %0d core %0d", cycle, seq, core);
        cmpl_head[core] = (head + 1) % RING;
        cmpl_count[core]--;
      end
    end
  end

  // AXI4-Lite master on clk_axi_out

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    @(negedge core_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_axi_out);
      if (axi_awvalid && axi_awready === 1'b1) address_done = 1;
      if (axi_wvalid && axi_wready === 1'b1) data_done = 1;
      @(negedge core_clk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    do begin
      @(posedge clk_axi_out);
    end while (axi_bvalid !== 1'b1);
    @(negedge core_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge core_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      @(posedge clk_axi_out);
    end while (axi_arready !== 1'b1);
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      @(posedge clk_axi_out);
    end while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    @(negedge core_clk);
    axi_rready = 1'b0;
  endtask

  task automatic wait_status(input bit iso_active);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
      if (polls > 500) begin
        fail($sformatf("STATUS.iso_active does not reach %0d", iso_active));
      end
    end while (status[0] !== iso_active);
    $display("cycle %0d: iso_active %0d, STATUS %h", cycle, iso_active, status);
  endtask

  task automatic pulse_reset(input int edges);
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  task automatic run_traffic(input int count);
    int waited;
    make_traffic(count);
    rast_hold = 0;
    waited = 0;
    while (feed_next < offered || rast_valid || retired_all() == 0 || cores_busy()) begin
      @(negedge core_clk);
      waited++;
      if (waited > 12000) begin
        fail($sformatf("traffic not drained: %0d of %0d quads accepted, oldest unretired %0d", accepted, offered,
                       oldest));
      end
    end
    rast_hold = 1;
    $display("cycle %0d: %0d quads accepted, %0d dispatched, %0d retires so far", cycle, accepted, dispatches, retires);
  endtask

  function automatic bit retired_all();
    while (oldest < accepted_top && quad_covered[oldest]) begin
      oldest++;
    end
    return oldest >= accepted_top;
  endfunction

  function automatic bit cores_busy();
    for (int core = 0; core < CORES; core++) begin
      if (credit_count[core] != 0 || cmpl_count[core] != 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // tile outputs forced unknown at the tile pins, as if VDD_SE were off
  `define FORCE_TILE(tile) \
    force dut.tile.tq_credit = 1'bx; \
    force dut.tile.t_backlog = {16{1'bx}}; \
    force dut.tile.t_idle = 1'bx; \
    force dut.tile.tc_valid = 1'bx; \
    force dut.tile.tc_region = {16{1'bx}}; \
    force dut.tile.tc_count = {3{1'bx}}; \
    force dut.tile.d_valid = {4{1'bx}}; \
    force dut.tile.d_data = {256{1'bx}}; \
    force dut.tile.scan_out = {8{1'bx}};

  `define RELEASE_TILE(tile) \
    release dut.tile.tq_credit; \
    release dut.tile.t_backlog; \
    release dut.tile.t_idle; \
    release dut.tile.tc_valid; \
    release dut.tile.tc_region; \
    release dut.tile.tc_count; \
    release dut.tile.d_valid; \
    release dut.tile.d_data; \
    release dut.tile.scan_out;

  task automatic force_tiles();
    `FORCE_TILE(u_tile0)
    `FORCE_TILE(u_tile1)
    `FORCE_TILE(u_tile2)
    `FORCE_TILE(u_tile3)
    `FORCE_TILE(u_tile4)
    `FORCE_TILE(u_tile5)
    `FORCE_TILE(u_tile6)
    `FORCE_TILE(u_tile7)
  endtask

  task automatic release_tiles();
    `RELEASE_TILE(u_tile0)
    `RELEASE_TILE(u_tile1)
    `RELEASE_TILE(u_tile2)
    `RELEASE_TILE(u_tile3)
    `RELEASE_TILE(u_tile4)
    `RELEASE_TILE(u_tile5)
    `RELEASE_TILE(u_tile6)
    `RELEASE_TILE(u_tile7)
  endtask

  // the forces must reach the nets on the top's side of the tile pins
  task automatic check_forced();
    if (dut.u_tile3.d_valid !== 4'bx || disp_valid[15:12] !== 4'b0000) begin
      fail($sformatf("forces not in place: u_tile3.d_valid %b, disp_valid[15:12] %b", dut.u_tile3.d_valid,
                     disp_valid[15:12]));
    end
  endtask

  initial begin
    string names_file;
    string line;
    int seed;
    int handle;
    int quads;
    int forced_cycles;
    logic [31:0] data;

    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ seed;
    quads = 400;
    void'($value$plusargs("quads=%d", quads));
    forced_cycles = 400;
    void'($value$plusargs("forced_cycles=%d", forced_cycles));
    if (!$value$plusargs("registers=%s", names_file)) begin
      fail("no +registers=FILE with the names of the top's flip-flops");
    end
    handle = $fopen(names_file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", names_file));
    end
    for (int index = 0; index < TOP_REGISTERS_COUNT; index++) begin
      void'($fgets(line, handle));
      register_names[index] = line.substr(0, line.len() - 2);
    end
    $fclose(handle);

    for (int seq = 0; seq < QUADS; seq++) begin
      quad_accepted[seq] = 0;
      quad_completed[seq] = 0;
      quad_covered[seq] = 0;
      quad_core[seq] = -1;
    end
    for (int core = 0; core < CORES; core++) begin
      credit_head[core] = 0;
      credit_count[core] = 0;
      cmpl_head[core] = 0;
      cmpl_count[core] = 0;
      last_seq[core] = -1;
    end
    cycle = 0;
    offered = 0;
    accepted = 0;
    accepted_top = 0;
    oldest = 0;
    retires = 0;
    dispatches = 0;
    feed_next = 0;
    watch_all = 0;
    watch_control = 0;
    known_outputs = '0;
    known = '0;
    unknown_outputs = $bits(top_outputs);
    unknown_registers = TOP_REGISTERS_COUNT;
    started = 0;
    rast_hold = 1;
    rast_taken = 0;
    ret_hold = 0;

    rst_n = 1'b1;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rast_valid = 1'b0;
    rast_data = '0;
    ret_ready = 1'b0;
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
    fork
      forever begin
        #(PERIOD_NS / 2.0);
        core_clk = ~core_clk;
      end
    join_none

    // out of reset, isolated
    repeat (3) @(posedge core_clk);
    pulse_reset(6);
    started = 1;
    watch_control = 1;
    repeat (4) @(posedge core_clk);
    axi_read(ADDR_STATUS, data);
    if (data !== 32'h3) begin
      fail($sformatf("STATUS out of reset is %h, expected 3", data));
    end

    // power-back and traffic
    axi_write(ADDR_CTRL, 32'h0);
    wait_status(0);
    run_traffic(quads);

    // isolation entry
    axi_write(ADDR_CTRL, 32'h1);
    wait_status(1);
    watch_all = 1;
    check_known();
    $display("cycle %0d: %0d of %0d top output bits and %0d of %0d top registers not yet written", cycle,
             unknown_outputs, $bits(top_outputs), unknown_registers, TOP_REGISTERS_COUNT);

    // tiles off: outputs unknown, a reset of the block in the middle, and a quad offered that must not be taken
    force_tiles();
    #(0.1);
    check_forced();
    $display("cycle %0d: tile outputs forced unknown", cycle);
    repeat (forced_cycles / 4) @(posedge core_clk);
    pulse_reset(6);
    $display("cycle %0d: rst_n pulsed while forced", cycle);
    make_traffic(1);
    @(negedge core_clk);
    rast_valid = 1'b1;
    rast_data = quad_data[feed_next];
    feed_next++;
    repeat (forced_cycles / 4) @(posedge core_clk);
    axi_read(ADDR_STATUS, data);
    if (data[1:0] !== 2'b11) begin
      fail($sformatf("STATUS while forced is %h, expected iso_active and idle", data));
    end
    for (int tile = 0; tile < 8; tile++) begin
      axi_read(ADDR_BACKLOG + 8'(4 * tile), data);
      if (data !== 32'h0) begin
        fail($sformatf("BACKLOG%0d while forced is %h", tile, data));
      end
    end
    repeat (forced_cycles / 2) @(posedge core_clk);
    if (accepted != offered - 1) begin
      fail("a quad was accepted while isolated");
    end
    $display("cycle %0d: %0d cycles forced; no top output or register gone unknown (%0d and %0d never written)",
             cycle, forced_cycles, unknown_outputs, unknown_registers);

    // power-back: tile reset 16 cycles, replay, then traffic again; the clamps hold until iso_active falls, after the
    // write response, and then the tiles' own scan_out (a data flip-flop in func) may be unknown
    release_tiles();
    axi_write(ADDR_CTRL, 32'h0);
    watch_all = 0;
    wait_status(0);
    run_traffic(quads);

    for (int seq = 0; seq < offered; seq++) begin
      if (!quad_accepted[seq] || quad_core[seq] < 0 || !quad_covered[seq]) begin
        fail($sformatf("quad %0d: accepted %0d, core %0d, retired %0d", seq, quad_accepted[seq], quad_core[seq],
                       quad_covered[seq]));
      end
    end
    $display("%0d quads accepted, %0d dispatched once each, %0d retires in visit order, %0d cycles", accepted,
             dispatches, retires, cycle);
    $display("ISO PASS");
    $finish;
  end

endmodule
