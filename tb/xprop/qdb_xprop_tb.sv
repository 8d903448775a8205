`timescale 1ns/1ps

module qdb_xprop_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_EDGES = 4;
  localparam int CHECK_CYCLES = 200;

  localparam logic [7:0] ADDR_CTRL = 8'h40;
  localparam logic [7:0] ADDR_STATUS = 8'h44;

  logic core_clk;
  logic rst_n;
  logic axi_awvalid;
  logic [7:0] axi_awaddr;
  logic axi_wvalid;
  logic [31:0] axi_wdata;
  logic axi_bready;
  logic axi_arvalid;
  logic [7:0] axi_araddr;
  logic axi_rready;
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

  // no traffic: the cores and the ROP are idle, scan is off
  qdb dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .rast_valid (1'b0),
    .rast_ready (rast_ready),
    .rast_data  (64'h0),
    .ret_valid  (ret_valid),
    .ret_ready  (1'b1),
    .ret_data   (ret_data),
    .disp_valid (disp_valid),
    .disp_data  (disp_data),
    .disp_credit(32'h0),
    .cmpl_valid (32'h0),
    .cmpl_data  (512'h0),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (4'hF),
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
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (70'h0),
    .scan_out   (scan_out)
  );

  wire [39:0] control_outputs = {rast_ready, ret_valid, disp_valid, axi_awready, axi_wready, axi_bvalid,
                                 axi_arready, axi_rvalid, clk_axi_out};

  int cycle;
  bit watch;
  int checked;

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("XPROP FAIL");
    $finish;
  endfunction

  function automatic string unknown_names();
    string names;
    names = "";
    if ($isunknown(rast_ready)) names = {names, " rast_ready"};
    if ($isunknown(ret_valid)) names = {names, " ret_valid"};
    for (int core = 0; core < 32; core++) begin
      if ($isunknown(disp_valid[core])) names = {names, $sformatf(" disp_valid[%0d]", core)};
    end
    if ($isunknown(axi_awready)) names = {names, " axi_awready"};
    if ($isunknown(axi_wready)) names = {names, " axi_wready"};
    if ($isunknown(axi_bvalid)) names = {names, " axi_bvalid"};
    if ($isunknown(axi_arready)) names = {names, " axi_arready"};
    if ($isunknown(axi_rvalid)) names = {names, " axi_rvalid"};
    if ($isunknown(clk_axi_out)) names = {names, " clk_axi_out"};
    return names;
  endfunction

  // outputs are read at each edge before the registers change, and clk_axi_out on both clock levels
  always @(posedge core_clk) begin
    cycle++;
    if (watch) begin
      if ($isunknown(control_outputs)) begin
        fail({"unknown after reset:", unknown_names()});
      end
      checked++;
    end
  end

  always @(negedge core_clk) begin
    if (watch && $isunknown(clk_axi_out)) begin
      fail("clk_axi_out unknown after reset");
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    @(negedge core_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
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

  initial begin
    logic [31:0] status;
    int polls;

    cycle = 0;
    watch = 0;
    checked = 0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;

    // every flip-flop, latch and memory word starts unknown; the clock runs before and through the reset
    rst_n = 1'b1;
    core_clk = 1'b0;
    fork
      forever begin
        #(PERIOD_NS / 2.0);
        core_clk = ~core_clk;
      end
    join_none
    repeat (3) @(posedge core_clk);
    if (!$isunknown(rast_ready)) begin
      fail("rast_ready known before reset: the run does not start from unknown flip-flops");
    end

    // the Interface's minimum reset: rst_n low at exactly 4 rising edges
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    watch = 1;
    $display("cycle %0d: rst_n released after %0d edges", cycle, RESET_EDGES);
    repeat (CHECK_CYCLES) @(posedge core_clk);

    // the tiles are reset by the power-back sequence: their outputs must be known once the clamps open
    axi_write(ADDR_CTRL, 32'h0);
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("iso_active stays 1 after power-back");
      end
    end while (status[0] !== 1'b0);
    $display("cycle %0d: power-back done, STATUS %h", cycle, status);
    repeat (CHECK_CYCLES) @(posedge core_clk);

    $display("%0d edges checked: rast_ready ret_valid disp_valid axi_*ready axi_bvalid axi_rvalid clk_axi_out known",
             checked);
    $display("XPROP PASS");
    $finish;
  end

endmodule
