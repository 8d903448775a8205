module qdb_walker import qdb_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   ret_valid,
  input  logic                   ret_ready,
  output logic [REGION_BITS-1:0] ret_data,
  input  logic [SLOT_BITS-1:0]   order_head,
  input  logic                   order_empty,
  output logic                   order_pop,
  output logic                   read_request,
  output logic [SLOT_BITS-1:0]   read_slot,
  input  logic                   read_grant,
  input  logic [10:0]            issue_count,
  input  logic [REGION_BITS-1:0] issue_region,
  input  logic                   fetch_closed,
  output logic [SLOT_BITS-1:0]   capture_slot,
  input  logic [10:0]            capture_retired,
  input  logic                   retire_write_valid,
  input  logic [SLOT_BITS-1:0]   retire_write_slot,
  input  logic [10:0]            retire_write_count,
  input  logic                   rejoin_valid,
  input  logic [SLOT_BITS-1:0]   rejoin_slot,
  input  logic                   rejoin_hold,
  output logic                   mark_valid,
  output logic [SLOT_BITS-1:0]   mark_slot,
  output logic                   free_valid,
  output logic [SLOT_BITS-1:0]   free_slot,
  output logic                   releasing_valid,
  output logic [SLOT_BITS-1:0]   releasing_slot,
  output logic                   empty
);

  // a ring of five visits ahead of the retire register: a visit taken from the order fifo one cycle after
  // an entry frees still has its read and its count check done before it is the oldest
  localparam int AHEAD = 5;
  localparam int INDEX_BITS = 3;

  logic [AHEAD-1:0]       entry_valid;
  logic [SLOT_BITS-1:0]   entry_slot [AHEAD];
  logic [AHEAD-1:0]       entry_fetched;
  logic [AHEAD-1:0]       entry_pending;
  logic [AHEAD-1:0]       entry_complete;
  logic [AHEAD-1:0]       entry_checking;
  logic [10:0]            retired;
  logic [10:0]            entry_count [AHEAD];
  logic [REGION_BITS-1:0] entry_region [AHEAD];
  logic [INDEX_BITS-1:0]  oldest;
  logic [INDEX_BITS-1:0]  fill;
  logic [SLOT_BITS-1:0]   retire_slot;
  logic                   transfer;
  logic                   release_now;
  logic                   flush;
  logic [AHEAD-1:0]       fetch_select;
  logic                   fetch_any;

  assign transfer = ret_valid && ret_ready;

  // release of the oldest visit; completeness is kept per entry, so this needs no slot lookup
  assign release_now = entry_valid[oldest]
                    && entry_fetched[oldest]
                    && entry_complete[oldest]
                    && !(rejoin_hold && (rejoin_slot == entry_slot[oldest]))
                    && (!ret_valid || ret_ready);

  assign mark_valid = release_now;
  assign mark_slot = entry_slot[oldest];
  assign free_valid = transfer;
  assign free_slot = retire_slot;
  assign releasing_valid = ret_valid;
  assign releasing_slot = retire_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_data <= '0;
      retire_slot <= '0;
    end else if (release_now) begin
      ret_valid <= 1'b1;
      ret_data <= entry_region[oldest];
      retire_slot <= entry_slot[oldest];
    end else if (transfer) begin
      ret_valid <= 1'b0;
    end
  end

  // a rejoin makes a fetched issue count stale
  always_comb begin
    flush = 1'b0;
    for (int i = 0; i < AHEAD; i++) begin
      if (rejoin_valid && entry_valid[i] && (entry_slot[i] == rejoin_slot)) begin
        flush = 1'b1;
      end
    end
  end

  // fetch in order from the oldest: the first entry with no word and no read in flight
  always_comb begin
    fetch_select = '0;
    fetch_any = 1'b0;
    read_slot = entry_slot[oldest];
    for (int step = 0; step < AHEAD; step++) begin
      logic [INDEX_BITS-1:0] index;
      index = (int'(oldest) + step < AHEAD) ? oldest + INDEX_BITS'(step) : oldest + INDEX_BITS'(step - AHEAD);
      if (!fetch_any && entry_valid[index] && !entry_fetched[index] && !entry_pending[index]) begin
        fetch_select[index] = 1'b1;
        fetch_any = 1'b1;
        read_slot = entry_slot[index];
      end
    end
  end

  assign read_request = fetch_any && fetch_closed;

  // the retire count of the slot read is looked up while its word is on the way, and compared a cycle later;
  // the slot is taken each cycle, since it is used only after a granted read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_slot <= '0;
      retired <= '0;
    end else begin
      capture_slot <= read_slot;
      retired <= capture_retired;
    end
  end

  // the order fifo refills the entry after the youngest
  assign order_pop = !order_empty && !entry_valid[fill];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
      fill <= '0;
    end else begin
      if (release_now) begin
        oldest <= (oldest == INDEX_BITS'(AHEAD - 1)) ? '0 : oldest + 1'b1;
      end
      if (order_pop) begin
        fill <= (fill == INDEX_BITS'(AHEAD - 1)) ? '0 : fill + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < AHEAD; i++) begin : g_entry
    logic written;

    assign written = retire_write_valid && (retire_write_slot == entry_slot[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_slot[i] <= '0;
        entry_fetched[i] <= 1'b0;
        entry_pending[i] <= 1'b0;
        entry_complete[i] <= 1'b0;
        entry_checking[i] <= 1'b0;
        entry_count[i] <= '0;
        entry_region[i] <= '0;
      end else if (order_pop && (fill == INDEX_BITS'(i))) begin
        entry_valid[i] <= 1'b1;
        entry_slot[i] <= order_head;
        entry_fetched[i] <= 1'b0;
        entry_pending[i] <= 1'b0;
        entry_complete[i] <= 1'b0;
        entry_checking[i] <= 1'b0;
      end else begin
        if (release_now && (oldest == INDEX_BITS'(i))) begin
          entry_valid[i] <= 1'b0;
        end
        entry_fetched[i] <= !flush && (entry_fetched[i] || entry_pending[i]);
        entry_pending[i] <= !flush && read_grant && fetch_select[i];
        entry_checking[i] <= entry_pending[i];
        if (entry_pending[i]) begin
          entry_count[i] <= issue_count;
          entry_region[i] <= issue_region;
          entry_complete[i] <= 1'b0;
        end else if (written) begin
          entry_complete[i] <= (retire_write_count == entry_count[i]);
        end else if (entry_checking[i]) begin
          entry_complete[i] <= (retired == entry_count[i]);
        end
      end
    end
  end

  assign empty = !(|entry_valid) && !ret_valid;

endmodule
