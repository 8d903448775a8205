`timescale 1ns/1ps

module qdb_scan_tb;

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int TOP_CHAINS = 6;
  localparam int TILE_CHAINS = 8;
  localparam int TILES = 8;
  localparam int CHAINS = TOP_CHAINS + TILES * TILE_CHAINS;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN = 64;

  logic core_clk;
  logic rst_n;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [69:0] scan_in;
  wire  [69:0] scan_out;
  wire  rast_ready;
  wire  ret_valid;
  wire  [15:0] ret_data;
  wire  [31:0] disp_valid;
  wire  [2047:0] disp_data;
  wire  axi_awready;
  wire  axi_wready;
  wire  axi_bvalid;
  wire  [1:0] axi_bresp;
  wire  axi_arready;
  wire  axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0] axi_rresp;
  wire  clk_axi_out;

  // functional inputs idle; core_clk held
  qdb dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .rast_valid (1'b0),
    .rast_ready (rast_ready),
    .rast_data  (64'h0),
    .ret_valid  (ret_valid),
    .ret_ready  (1'b0),
    .ret_data   (ret_data),
    .disp_valid (disp_valid),
    .disp_data  (disp_data),
    .disp_credit(32'h0),
    .cmpl_valid (32'h0),
    .cmpl_data  (512'h0),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr (8'h0),
    .axi_wvalid (1'b0),
    .axi_wready (axi_wready),
    .axi_wdata  (32'h0),
    .axi_wstrb  (4'h0),
    .axi_bvalid (axi_bvalid),
    .axi_bready (1'b0),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr (8'h0),
    .axi_rvalid (axi_rvalid),
    .axi_rready (1'b0),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .clk_axi_out(clk_axi_out),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain records: length and inversion from scan_in to scan_out
  int chain_length [CHAINS];
  bit chain_inverting [CHAINS];
  bit chain_known [CHAINS];
  bit chain_failed [CHAINS];
  int chain_first_known [CHAINS];
  bit stream [CHAINS][MAX_LENGTH];
  int failures;

  // reads "chain K length L inverting I" lines into chains FIRST to FIRST + COUNT - 1; returns the flops listed
  function automatic int read_chains(input string file, input int first, input int count);
    int handle;
    string line;
    int chain;
    int length;
    int inverting;
    int total;
    total = 0;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("ERROR no chain record %s", file);
      failures++;
      return 0;
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d length %d inverting %d", chain, length, inverting) == 3) begin
        if (chain < 0 || chain >= count || length < 1 || length > MAX_LENGTH - MARGIN) begin
          $display("ERROR %s: bad record: %s", file, line);
          failures++;
        end else begin
          chain_length[first + chain] = length;
          chain_inverting[first + chain] = inverting[0];
          chain_known[first + chain] = 1;
          total += length;
        end
      end
    end
    $fclose(handle);
    return total;
  endfunction

  function automatic string chain_name(input int index);
    if (index < TOP_CHAINS) begin
      return $sformatf("top chain %0d (scan_in[%0d])", index, index);
    end
    return $sformatf("tile %0d chain %0d (scan_in[%0d])", (index - TOP_CHAINS) / TILE_CHAINS,
                     (index - TOP_CHAINS) % TILE_CHAINS, index);
  endfunction

  // the first MARGIN bits, which every chain delivers, are random; the rest are sparse ones, so fewer nets toggle
  localparam int ONES_PERCENT = 2;

  logic [31:0] random_state;

  function automatic bit random_bit(input bit sparse);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return sparse ? ((random_state % 100) < ONES_PERCENT) : random_state[7];
  endfunction

  initial begin
    string top_file;
    string tile_file;
    int top_flops;
    int tile_flops;
    int top_listed;
    int tile_listed;
    int shifts;
    int seed;
    int passed;

    failures = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ seed;
    void'(random_bit(0));
    if (!$value$plusargs("top_chains=%s", top_file) || !$value$plusargs("tile_chains=%s", tile_file) ||
        !$value$plusargs("top_flops=%d", top_flops) || !$value$plusargs("tile_flops=%d", tile_flops)) begin
      $display("ERROR give +top_chains=FILE +tile_chains=FILE +top_flops=N +tile_flops=N");
      $display("SCAN FAIL");
      $finish;
    end

    for (int index = 0; index < CHAINS; index++) begin
      chain_length[index] = 0;
      chain_inverting[index] = 0;
      chain_known[index] = 0;
      chain_failed[index] = 0;
      chain_first_known[index] = -1;
    end

    // every flip-flop of each level lies on one of its chains
    top_listed = read_chains(top_file, 0, TOP_CHAINS);
    tile_listed = read_chains(tile_file, TOP_CHAINS, TILE_CHAINS);
    for (int tile = 1; tile < TILES; tile++) begin
      for (int chain = 0; chain < TILE_CHAINS; chain++) begin
        chain_length[TOP_CHAINS + tile * TILE_CHAINS + chain] = chain_length[TOP_CHAINS + chain];
        chain_inverting[TOP_CHAINS + tile * TILE_CHAINS + chain] = chain_inverting[TOP_CHAINS + chain];
        chain_known[TOP_CHAINS + tile * TILE_CHAINS + chain] = chain_known[TOP_CHAINS + chain];
      end
    end
    if (top_listed != top_flops) begin
      $display("ERROR top: %0d flip-flops in the netlist, %0d on its chains", top_flops, top_listed);
      failures++;
    end
    if (tile_listed != tile_flops) begin
      $display("ERROR tile: %0d flip-flops in the netlist, %0d on its chains", tile_flops, tile_listed);
      failures++;
    end
    shifts = MARGIN;
    for (int index = 0; index < CHAINS; index++) begin
      if (!chain_known[index]) begin
        $display("ERROR %s: no record", chain_name(index));
        failures++;
      end
      if (chain_length[index] + MARGIN > shifts) begin
        shifts = chain_length[index] + MARGIN;
      end
    end

    // shift mode: scan_clk through the clock mux, core_clk held
    core_clk = 1'b0;
    rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk = 1'b0;
    scan_in = '0;
    #(SCAN_PERIOD_NS);

    // bit n enters at rising edge n and leaves after edge n + length - 1; every flop starts unknown
    for (int edge_index = 1; edge_index <= shifts; edge_index++) begin
      for (int index = 0; index < CHAINS; index++) begin
        stream[index][edge_index] = random_bit(edge_index > MARGIN);
        scan_in[index] = stream[index][edge_index];
      end
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      for (int index = 0; index < CHAINS; index++) begin
        if (chain_failed[index] || !chain_known[index]) begin
          continue;
        end
        if (!$isunknown(scan_out[index]) && chain_first_known[index] < 0) begin
          chain_first_known[index] = edge_index;
        end
        if (edge_index < chain_length[index]) begin
          if (!$isunknown(scan_out[index])) begin
            $display("ERROR %s: known after %0d shifts, length %0d", chain_name(index), edge_index,
                     chain_length[index]);
            chain_failed[index] = 1;
          end
        end else if (scan_out[index] !== (stream[index][edge_index - chain_length[index] + 1] ^
                                          chain_inverting[index])) begin
          $display("ERROR %s: shift %0d gave %b, expected bit %0d %s", chain_name(index), edge_index,
                   scan_out[index], edge_index - chain_length[index] + 1,
                   chain_inverting[index] ? "inverted" : "as shifted in");
          chain_failed[index] = 1;
        end
      end
    end

    passed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (chain_known[index]) begin
        $display("%s: length %0d, %s, first known after %0d shifts: %s", chain_name(index), chain_length[index],
                 chain_inverting[index] ? "inverting" : "non-inverting", chain_first_known[index],
                 chain_failed[index] ? "FAIL" : "pass");
      end
      if (chain_failed[index]) begin
        failures++;
      end else if (chain_known[index]) begin
        passed++;
      end
    end
    $display("%0d of %0d chains pass, %0d shifts, top %0d and tile %0d flip-flops", passed, CHAINS, shifts,
             top_flops, tile_flops);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
