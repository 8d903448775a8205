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
  output logic [SLOT_BITS-1:0]   fetch_slot,
  input  logic                   fetch_closed,
  output logic [SLOT_BITS-1:0]   release_slot,
  input  logic                   release_closed,
  input  logic [10:0]            release_count,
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

  // three visits ahead of the retire register, so a read issued for the youngest is back before it is oldest
  localparam int AHEAD = 3;

  logic [AHEAD-1:0]       entry_valid;
  logic [SLOT_BITS-1:0]   entry_slot [AHEAD];
  logic [AHEAD-1:0]       entry_fetched;
  logic [AHEAD-1:0]       entry_pending;
  logic [10:0]            entry_count [AHEAD];
  logic [REGION_BITS-1:0] entry_region [AHEAD];
  logic [SLOT_BITS-1:0]   retire_slot;
  logic                   transfer;
  logic                   release_now;
  logic                   flush;
  logic [AHEAD-1:0]       fetch_select;
  logic                   fetch_any;
  logic [1:0]             kept;

  assign transfer = ret_valid && ret_ready;

  // release of the oldest visit
  assign release_slot = entry_slot[0];
  assign release_now = entry_valid[0]
                    && entry_fetched[0]
                    && release_closed
                    && (release_count == entry_count[0])
                    && !(rejoin_hold && (rejoin_slot == entry_slot[0]))
                    && (!ret_valid || ret_ready);

  assign mark_valid = release_now;
  assign mark_slot = entry_slot[0];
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
      ret_data <= entry_region[0];
      retire_slot <= entry_slot[0];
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

  // fetch in order: the first entry with no word and no read in flight
  always_comb begin
    fetch_select = '0;
    fetch_any = 1'b0;
    for (int i = 0; i < AHEAD; i++) begin
      if (!fetch_any && entry_valid[i] && !entry_fetched[i] && !entry_pending[i]) begin
        fetch_select[i] = 1'b1;
        fetch_any = 1'b1;
      end
    end
  end

  always_comb begin
    fetch_slot = entry_slot[0];
    for (int i = 1; i < AHEAD; i++) begin
      if (fetch_select[i]) begin
        fetch_slot = entry_slot[i];
      end
    end
  end

  assign read_request = fetch_any && fetch_closed;
  assign read_slot = fetch_slot;

  // entries move down by one on a release, and the order fifo refills the first free entry
  assign kept = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]) - 2'(release_now);
  assign order_pop = !order_empty && (kept < 2'(AHEAD));

  for (genvar i = 0; i < AHEAD; i++) begin : g_entry
    logic                   next_valid;
    logic [SLOT_BITS-1:0]   next_slot;
    logic                   next_fetched;
    logic                   next_pending;
    logic                   next_select;
    logic [10:0]            next_count;
    logic [REGION_BITS-1:0] next_region;
    logic                   source_valid;
    logic [SLOT_BITS-1:0]   source_slot;
    logic                   source_fetched;
    logic                   source_pending;
    logic                   source_select;
    logic [10:0]            source_count;
    logic [REGION_BITS-1:0] source_region;

    if (i + 1 < AHEAD) begin : g_next
      assign next_valid = entry_valid[i + 1];
      assign next_slot = entry_slot[i + 1];
      assign next_fetched = entry_fetched[i + 1];
      assign next_pending = entry_pending[i + 1];
      assign next_select = fetch_select[i + 1];
      assign next_count = entry_count[i + 1];
      assign next_region = entry_region[i + 1];
    end else begin : g_none
      assign next_valid = 1'b0;
      assign next_slot = '0;
      assign next_fetched = 1'b0;
      assign next_pending = 1'b0;
      assign next_select = 1'b0;
      assign next_count = '0;
      assign next_region = '0;
    end

    assign source_valid = release_now ? next_valid : entry_valid[i];
    assign source_slot = release_now ? next_slot : entry_slot[i];
    assign source_fetched = release_now ? next_fetched : entry_fetched[i];
    assign source_pending = release_now ? next_pending : entry_pending[i];
    assign source_select = release_now ? next_select : fetch_select[i];
    assign source_count = release_now ? next_count : entry_count[i];
    assign source_region = release_now ? next_region : entry_region[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_slot[i] <= '0;
        entry_fetched[i] <= 1'b0;
        entry_pending[i] <= 1'b0;
        entry_count[i] <= '0;
        entry_region[i] <= '0;
      end else if (source_valid) begin
        entry_valid[i] <= 1'b1;
        entry_slot[i] <= source_slot;
        entry_fetched[i] <= !flush && (source_fetched || source_pending);
        entry_pending[i] <= !flush && read_grant && source_select;
        entry_count[i] <= source_pending ? issue_count : source_count;
        entry_region[i] <= source_pending ? issue_region : source_region;
      end else begin
        entry_valid[i] <= order_pop && (kept == 2'(i));
        entry_slot[i] <= order_head;
        entry_fetched[i] <= 1'b0;
        entry_pending[i] <= 1'b0;
      end
    end
  end

  assign empty = !entry_valid[0] && !ret_valid;

endmodule
