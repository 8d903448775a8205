module qdb_regs import qdb_pkg::*; (
  input  logic                              clk,
  input  logic                              axi_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              axi_awvalid,
  output logic                              axi_awready,
  input  logic [7:0]                        axi_awaddr,
  input  logic                              axi_wvalid,
  output logic                              axi_wready,
  input  logic [31:0]                       axi_wdata,
  input  logic [3:0]                        axi_wstrb,
  output logic                              axi_bvalid,
  input  logic                              axi_bready,
  output logic [1:0]                        axi_bresp,
  input  logic                              axi_arvalid,
  output logic                              axi_arready,
  input  logic [7:0]                        axi_araddr,
  output logic                              axi_rvalid,
  input  logic                              axi_rready,
  output logic [31:0]                       axi_rdata,
  output logic [1:0]                        axi_rresp,
  input  logic                              tiles_on,
  input  logic                              powerback,
  input  logic                              replay,
  input  logic                              iso_active,
  input  logic                              idle,
  output logic                              replay_done,
  output logic                              iso_req,
  input  logic                              rate_error,
  input  logic                              region_error_valid,
  input  logic [5:0]                        region_error_count,
  input  logic [NUM_TILES*BACKLOG_BITS-1:0] backlog,
  output logic [COST_ENTRIES*COST_BITS-1:0] cost_table,
  output logic                              cfg_we,
  output logic [5:0]                        cfg_addr,
  output logic [7:0]                        cfg_wdata
);

  localparam int LIMITS = 32;
  localparam logic [5:0] WORD_COST7 = 6'd7;
  localparam logic [5:0] WORD_CTRL = 6'd16;
  localparam logic [5:0] WORD_STATUS = 6'd17;
  localparam logic [5:0] WORD_ERR_REGION = 6'd18;
  localparam logic [5:0] WORD_ERR_RATE = 6'd19;
  localparam logic [2:0] WORDS_BACKLOG = 3'd3;

  logic                  started;
  logic                  aw_full;
  logic                  w_full;
  logic                  aw_fire;
  logic                  w_fire;
  logic                  b_fire;
  logic                  ar_fire;
  logic                  r_fire;
  logic                  aw_full_next;
  logic                  w_full_next;
  logic                  issued;
  logic                  request_toggle;
  logic                  done_toggle;
  logic [5:0]            write_word;
  logic [31:0]           write_data;
  logic [3:0]            write_strb;
  logic                  read_pending;
  logic [5:0]            read_word;
  logic [31:0]           read_value;
  logic                  writing;
  logic                  replaying;
  logic [1:0]            byte_index;
  logic [5:0]            replay_address;
  logic [COST_BITS-1:0]  write_byte;
  logic                  table_word;
  logic                  table_write;
  logic [5:0]            entry_address;
  logic [7:0]            replay_byte;
  logic [COST_BITS-1:0]  cost_entry [COST_ENTRIES];
  logic [LIMIT_BITS-1:0] limit_entry [LIMITS];
  logic [15:0]           error_region;
  logic [15:0]           error_rate;
  logic                  clear_region;
  logic                  clear_rate;
  logic [16:0]           region_sum;

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // axi write channels, one write at a time
  assign aw_fire = axi_awvalid && axi_awready;
  assign w_fire = axi_wvalid && axi_wready;
  assign b_fire = axi_bvalid && axi_bready;
  assign aw_full_next = (aw_full || aw_fire) && !b_fire;
  assign w_full_next = (w_full || w_fire) && !b_fire;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      issued <= 1'b0;
      request_toggle <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_strb <= '0;
    end else begin
      started <= 1'b1;
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      axi_awready <= started && !aw_full_next;
      axi_wready <= started && !w_full_next;
      if (aw_fire) begin
        write_word <= axi_awaddr[7:2];
      end
      if (w_fire) begin
        write_data <= axi_wdata;
        write_strb <= axi_wstrb;
      end
      if (aw_full && w_full && !issued && !axi_bvalid) begin
        issued <= 1'b1;
        request_toggle <= !request_toggle;
      end else if (issued && (done_toggle == request_toggle)) begin
        issued <= 1'b0;
        axi_bvalid <= 1'b1;
      end else if (b_fire) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // axi read channels
  assign ar_fire = axi_arvalid && axi_arready;
  assign r_fire = axi_rvalid && axi_rready;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      read_pending <= 1'b0;
      read_word <= '0;
    end else begin
      axi_arready <= started && !(ar_fire || read_pending || (axi_rvalid && !r_fire));
      if (ar_fire) begin
        read_pending <= 1'b1;
        read_word <= axi_araddr[7:2];
      end else if (read_pending) begin
        read_pending <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rdata <= read_value;
      end else if (r_fire) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // write engine on core_clk: one byte a cycle, each table byte also sent to the tiles
  assign write_byte = write_data[8*byte_index +: COST_BITS];
  assign table_word = (write_word < WORD_COST7) || (write_word[5:3] == 3'd1);
  assign table_write = writing && table_word && write_strb[byte_index];
  assign entry_address = {write_word[3:0], byte_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      replaying <= 1'b0;
      byte_index <= '0;
      replay_address <= '0;
      replay_done <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      replay_done <= 1'b0;
      if (writing) begin
        byte_index <= byte_index + 1'b1;
        if (byte_index == 2'd3) begin
          writing <= 1'b0;
          done_toggle <= !done_toggle;
        end
      end else if (replaying) begin
        replay_address <= (replay_address == 6'(COST_ENTRIES - 1)) ? 6'(CFG_CREDIT_BASE) : replay_address + 1'b1;
        if (replay_address == 6'd63) begin
          replaying <= 1'b0;
          replay_done <= 1'b1;
        end
      end else if (replay && !replay_done) begin
        replaying <= 1'b1;
        replay_address <= '0;
      end else if ((request_toggle != done_toggle) && !powerback) begin
        writing <= 1'b1;
        byte_index <= '0;
      end
    end
  end

  // configuration bus
  always_comb begin
    replay_byte = {3'd0, limit_entry[replay_address[4:0]]};
    for (int i = 0; i < COST_ENTRIES; i++) begin
      if (!replay_address[5] && (replay_address[4:0] == 5'(i))) begin
        replay_byte = {2'd0, cost_entry[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else if (replaying) begin
      cfg_we <= 1'b1;
      cfg_addr <= replay_address;
      cfg_wdata <= replay_byte;
    end else begin
      cfg_we <= table_write && tiles_on;
      cfg_addr <= entry_address;
      cfg_wdata <= entry_address[5] ? {3'd0, write_byte[LIMIT_BITS-1:0]} : {2'd0, write_byte};
    end
  end

  // top copies of the tables, one clock gate a byte
  for (genvar i = 0; i < COST_ENTRIES; i++) begin : g_cost
    logic                 entry_clk;
    logic [COST_BITS-1:0] value;

    qdb_clock_gate u_gate (
      .clk        (clk),
      .enable     ((table_write && (entry_address == 6'(i))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= COST_BITS'((i % 4) + 1);
      end else begin
        value <= write_byte;
      end
    end

    assign cost_entry[i] = value;
    assign cost_table[i*COST_BITS +: COST_BITS] = value;
  end

  for (genvar i = 0; i < LIMITS; i++) begin : g_limit
    logic                  entry_clk;
    logic [LIMIT_BITS-1:0] value;

    qdb_clock_gate u_gate (
      .clk        (clk),
      .enable     ((table_write && (entry_address == 6'(CFG_CREDIT_BASE + i))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= LIMIT_BITS'(4);
      end else begin
        value <= write_byte[LIMIT_BITS-1:0];
      end
    end

    assign limit_entry[i] = value;
  end

  // control and error counters
  assign clear_region = writing && (byte_index == 2'd0) && (write_word == WORD_ERR_REGION);
  assign clear_rate = writing && (byte_index == 2'd0) && (write_word == WORD_ERR_RATE);
  assign region_sum = 17'(error_region) + 17'(region_error_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iso_req <= 1'b1;
      error_region <= '0;
      error_rate <= '0;
    end else begin
      if (writing && (byte_index == 2'd0) && (write_word == WORD_CTRL) && write_strb[0]) begin
        iso_req <= write_data[0];
      end
      if (clear_region) begin
        error_region <= '0;
      end else if (region_error_valid) begin
        error_region <= region_sum[16] ? 16'hffff : region_sum[15:0];
      end
      if (clear_rate) begin
        error_rate <= '0;
      end else if (rate_error && (error_rate != 16'hffff)) begin
        error_rate <= error_rate + 1'b1;
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (read_word < WORD_COST7) begin
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < COST_ENTRIES / 4; k++) begin
          if (read_word[2:0] == 3'(k)) begin
            read_value[8*j +: COST_BITS] = cost_entry[4*k + j];
          end
        end
      end
    end else if (read_word[5:3] == 3'd1) begin
      for (int j = 0; j < 4; j++) begin
        read_value[8*j +: LIMIT_BITS] = limit_entry[{read_word[2:0], 2'(j)}];
      end
    end else if (read_word == WORD_CTRL) begin
      read_value[0] = iso_req;
    end else if (read_word == WORD_STATUS) begin
      read_value[3:0] = {error_rate != 16'd0, error_region != 16'd0, idle, iso_active};
    end else if (read_word == WORD_ERR_REGION) begin
      read_value[15:0] = error_region;
    end else if (read_word == WORD_ERR_RATE) begin
      read_value[15:0] = error_rate;
    end else if (read_word[5:3] == WORDS_BACKLOG) begin
      read_value[15:0] = backlog[read_word[2:0]*BACKLOG_BITS +: BACKLOG_BITS];
    end
  end

endmodule
