module qdb_scoreboard import qdb_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   stage_valid,
  input  logic [QUAD_BITS-1:0]   stage_quad,
  input  logic [SLOT_BITS-1:0]   stage_slot,
  input  logic                   stage_load,
  input  logic                   read_request,
  input  logic [SLOT_BITS-1:0]   read_slot,
  input  logic                   pick_able,
  output logic                   admit,
  input  logic                   walker_read_request,
  input  logic [SLOT_BITS-1:0]   walker_read_slot,
  output logic                   walker_read_grant,
  output logic [32:0]            issue_word,
  output logic                   rejoin_valid,
  output logic [SLOT_BITS-1:0]   rejoin_slot,
  output logic                   rejoin_hold,
  output logic                   fetch_closed,
  input  logic [SLOT_BITS-1:0]   capture_slot,
  output logic [10:0]            capture_retired,
  input  logic                   mark_valid,
  input  logic [SLOT_BITS-1:0]   mark_slot,
  input  logic                   free_valid,
  input  logic [SLOT_BITS-1:0]   free_slot,
  input  logic                   releasing_valid,
  input  logic [SLOT_BITS-1:0]   releasing_slot,
  input  logic                   order_pop,
  output logic [SLOT_BITS-1:0]   order_head,
  output logic                   order_empty,
  input  logic                   retire_read_valid,
  input  logic [SLOT_BITS-1:0]   retire_read_slot,
  output logic [31:0]            retire_word,
  input  logic [SLOT_BITS-1:0]   merge_slot,
  output logic                   merge_free,
  output logic                   merge_fresh,
  input  logic                   retire_write_valid,
  input  logic [31:0]            retire_write_word,
  output logic                   idle
);

  localparam int SLOTS = 1 << SLOT_BITS;

  logic [SLOTS-1:0]       allocated;
  logic [SLOTS-1:0]       fresh;
  logic [SLOTS-1:0][10:0] retire_low;
  logic                   open_valid;
  logic [SLOT_BITS-1:0]   open_slot;
  logic [REGION_BITS-1:0] open_region;
  logic [15:0]            open_count;
  logic                   open_sealed;
  logic                   word_valid;
  logic                   bypass_valid;
  logic [32:0]            closed_word;
  logic [32:0]            word;
  logic [REGION_BITS-1:0] stage_region;
  logic                   stage_allocated;
  logic                   stage_closed;
  logic                   decide;
  logic                   join_open;
  logic                   open_free;
  logic                   rejoin;
  logic                   open_now;
  logic                   rejoin_now;
  logic                   close;
  logic [15:0]            new_count;
  logic                   protect;
  logic                   read_valid;
  logic                   issue_read;
  logic [SLOT_BITS-1:0]   issue_read_slot;
  logic                   order_full;
  logic [10:0]            retire_low_next;

  // a slot is free, the open visit's, the retire register's, or else closed
  assign stage_region = region_of(stage_quad);
  assign stage_allocated = allocated[stage_slot];
  assign stage_closed = stage_allocated
                     && !(open_valid && (open_slot == stage_slot))
                     && !(releasing_valid && (releasing_slot == stage_slot));

  // issue word of the admit stage's slot, with the same-edge write bypassed
  assign word = bypass_valid ? closed_word : issue_word;

  // admit rules
  assign decide = stage_valid && pick_able;
  assign join_open = open_valid && !open_sealed && (open_region == stage_region);
  assign open_free = !stage_allocated;
  assign rejoin = word_valid
               && stage_closed
               && (word[15:0] == stage_region)
               && !word[32];
  assign admit = decide && (join_open || open_free || rejoin);
  assign open_now = decide && open_free;
  assign rejoin_now = decide && rejoin;

  // the open visit closes when a quad that does not join it is decided, or when the stage is empty
  assign close = open_valid && (stage_valid ? (decide && !join_open) : 1'b1);

  assign new_count = (join_open ? open_count : (rejoin ? word[31:16] : 16'd0)) + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_slot <= '0;
      open_region <= '0;
      open_count <= '0;
      open_sealed <= 1'b0;
    end else if (admit) begin
      open_valid <= 1'b1;
      open_slot <= stage_slot;
      open_region <= stage_region;
      open_count <= new_count;
      open_sealed <= stage_quad[27] || (new_count == 16'hffff);
    end else if (close) begin
      open_valid <= 1'b0;
    end
  end

  // a waiting quad uses no read data: it opens a visit once its slot is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      bypass_valid <= 1'b0;
      closed_word <= '0;
    end else begin
      if (stage_load) begin
        word_valid <= read_valid;
      end else if (decide && !admit) begin
        word_valid <= 1'b0;
      end
      if (read_valid) begin
        bypass_valid <= close && (open_slot == read_slot);
      end
      if (close) begin
        closed_word <= {open_sealed, open_count, open_region};
      end
    end
  end

  assign rejoin_valid = rejoin_now;
  assign rejoin_slot = stage_slot;

  // the walker leaves alone a closed visit that the admit stage may rejoin in this cycle
  assign rejoin_hold = stage_valid && word_valid;

  // sram i read port: admit first, the walker in free cycles, none while a stalled quad holds its word.
  // a quad whose slot is free needs no read: only the quad ahead can take the slot before the quad is
  // decided, and then the quad joins that visit or waits.
  assign read_valid = read_request && allocated[read_slot];
  assign protect = stage_valid && word_valid && !pick_able;
  assign walker_read_grant = walker_read_request && !read_valid && !protect;
  assign issue_read = read_valid || walker_read_grant;
  assign issue_read_slot = read_valid ? read_slot : walker_read_slot;

  qdb_sram #(
    .WIDTH(33)
  ) u_sram_issue (
    .clk          (clk),
    .read_enable  (issue_read),
    .read_address (issue_read_slot),
    .read_data    (issue_word),
    .write_enable (close),
    .write_address(open_slot),
    .write_data   ({open_sealed, open_count, open_region})
  );

  // order fifo of opened slots
  qdb_fifo #(
    .WIDTH(SLOT_BITS),
    .DEPTH(SLOTS)
  ) u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .push       (open_now),
    .push_data  (stage_slot),
    .pop        (order_pop),
    .head       (order_head),
    .empty      (order_empty),
    .full       (order_full),
    .count      ()
  );

  // per-slot state
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        retire_clk;
    logic [10:0] retire_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allocated[i] <= 1'b0;
      end else if (open_now && (stage_slot == SLOT_BITS'(i))) begin
        allocated[i] <= 1'b1;
      end else if (free_valid && (free_slot == SLOT_BITS'(i))) begin
        allocated[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fresh[i] <= 1'b0;
      end else if (open_now && (stage_slot == SLOT_BITS'(i))) begin
        fresh[i] <= 1'b1;
      end else if (retire_write_valid && (merge_slot == SLOT_BITS'(i))) begin
        fresh[i] <= 1'b0;
      end
    end

    qdb_clock_gate u_retire_gate (
      .clk        (clk),
      .enable     ((retire_write_valid && (merge_slot == SLOT_BITS'(i))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (retire_clk)
    );

    always_ff @(posedge retire_clk) begin
      retire_value <= retire_low_next;
    end

    assign retire_low[i] = retire_value;
  end

  assign retire_low_next = rst_n ? retire_write_word[26:16] : 11'd0;

  // sram r, read and written by the completion merge
  qdb_sram #(
    .WIDTH(32)
  ) u_sram_retire (
    .clk          (clk),
    .read_enable  (retire_read_valid),
    .read_address (retire_read_slot),
    .read_data    (retire_word),
    .write_enable (retire_write_valid),
    .write_address(merge_slot),
    .write_data   (retire_write_word)
  );

  // reads for the walker and the merge; a visit waiting in the walker is open or closed
  assign fetch_closed = !(open_valid && (open_slot == walker_read_slot));
  assign capture_retired = (retire_write_valid && (merge_slot == capture_slot)) ? retire_write_word[26:16]
                         : fresh[capture_slot] ? 11'd0
                         : retire_low[capture_slot];
  assign merge_free = !allocated[merge_slot];
  assign merge_fresh = fresh[merge_slot];

  assign idle = !open_valid && order_empty;

  order_never_overflows: assert property (@(posedge clk) disable iff (!rst_n) !(open_now && order_full));
  close_of_allocated_slot: assert property (@(posedge clk) disable iff (!rst_n) !close || allocated[open_slot]);
  mark_of_closed_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !mark_valid || (allocated[mark_slot] && !(open_valid && (open_slot == mark_slot))));
  free_of_allocated_slot: assert property (@(posedge clk) disable iff (!rst_n) !free_valid || allocated[free_slot]);

endmodule
