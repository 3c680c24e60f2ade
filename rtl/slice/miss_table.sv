// Miss entries of one tag bank: line, way, progress flags and the choice of the next entry for each action.
module miss_table
  import pavia_pkg::*;
#(
  parameter int INDEX_W = $clog2(MISS_ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // ALLOCATION AT STAGE 2
  input  logic                    lookup,            // stage 2 holds a lookup, enables the storage of the free entry
  input  logic                    allocate,
  input  logic [SET_W-1:0]        lookup_set,
  input  logic [TAG_W-1:0]        lookup_tag,
  input  logic                    allocate_way,
  output logic                    entry_free,
  output logic [MISS_ENTRIES-1:0] free_entry,
  output logic [MISS_ENTRIES-1:0] owner [2],         // entry that owns each pending way of the lookup set

  // MISS
  output logic                    miss_request,
  output logic [INDEX_W-1:0]      miss_index,
  output logic [SET_W-1:0]        miss_set,
  output logic [TAG_W-1:0]        miss_tag,
  input  logic                    miss_take,

  // FILL RETURN
  input  logic                    fill_valid,
  input  logic [ENTRY_W-1:0]      fill_entry,

  // FILL REQUEST
  output logic                    fill_request,
  output logic [INDEX_W-1:0]      fill_index,
  output logic [SET_W-1:0]        fill_set,
  output logic                    fill_way,
  input  logic                    fill_send,

  // WAITER RELEASE
  input  logic [MISS_ENTRIES-1:0] has_waiters,
  output logic [MISS_ENTRIES-1:0] release_ready,     // fill request has left
  input  logic [MISS_ENTRIES-1:0] release_entry,
  output logic [SET_W-1:0]        release_set,
  output logic                    release_way,

  // FILL CREDIT
  input  logic                    credit_fill,
  input  logic [INDEX_W-1:0]      credit_entry,

  // RETIREMENT
  output logic                    retire,
  output logic [SET_W-1:0]        retire_set,
  output logic                    retire_way,
  output logic                    any_busy
);

  // FLAGS
  // The progress flags are cleared when the entry retires, so an allocation only sets busy.
  logic [MISS_ENTRIES-1:0] busy;
  logic [MISS_ENTRIES-1:0] sent;
  logic [MISS_ENTRIES-1:0] filled;
  logic [MISS_ENTRIES-1:0] fill_sent;
  logic [MISS_ENTRIES-1:0] fill_credit;

  // STORAGE
  logic [SET_W-1:0] entry_set [MISS_ENTRIES];
  logic             entry_way [MISS_ENTRIES];
  logic [TAG_W-1:0] entry_tag [MISS_ENTRIES];

  // CHOICES
  logic [MISS_ENTRIES-1:0] miss_entry;
  logic [MISS_ENTRIES-1:0] fill_entry_hot;
  logic [MISS_ENTRIES-1:0] retire_entry;

  // Whether an entry is free is registered from the next state, as for the wait places.
  logic any_free;
  logic two_free;

  lowest_one #(.WIDTH(MISS_ENTRIES)) u_free (
    .request (~busy),
    .grant   (free_entry),
    .any     (any_free)
  );

  assign two_free = |(~busy & ~free_entry);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_free <= 1'b1;
    end else begin
      entry_free <= two_free | (any_free & ~allocate) | retire;
    end
  end

  // MISS CHOICE
  // The entry offered to the slice's miss arbiter is chosen one cycle ahead and held until it is
  // taken, so the arbiter and the miss register start from flops instead of the entry search.
  logic [MISS_ENTRIES-1:0] miss_next;
  logic                    miss_next_any;

  lowest_one #(.WIDTH(MISS_ENTRIES)) u_miss (
    .request (busy & ~sent & ~({MISS_ENTRIES{miss_take}} & miss_entry)),
    .grant   (miss_next),
    .any     (miss_next_any)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_request <= 1'b0;
    end else if (!miss_request || miss_take) begin
      miss_request <= miss_next_any;
      miss_entry <= miss_next;
    end
  end

  // FILL CHOICE
  // The entry whose fill request goes next is chosen one cycle ahead and held until it is sent.
  logic [MISS_ENTRIES-1:0] fill_next;
  logic                    fill_next_any;

  lowest_one #(.WIDTH(MISS_ENTRIES)) u_fill (
    .request (busy & filled & ~fill_sent & ~({MISS_ENTRIES{fill_send}} & fill_entry_hot)),
    .grant   (fill_next),
    .any     (fill_next_any)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_request <= 1'b0;
    end else if (!fill_request || fill_send) begin
      fill_request <= fill_next_any;
      fill_entry_hot <= fill_next;
    end
  end

  assign release_ready = busy & fill_sent;

  lowest_one #(.WIDTH(MISS_ENTRIES)) u_retire (
    .request (busy & fill_credit & ~has_waiters),
    .grant   (retire_entry),
    .any     (retire)
  );

  one_hot_index #(.WIDTH(MISS_ENTRIES)) u_miss_index (
    .one_hot (miss_entry),
    .index   (miss_index)
  );

  one_hot_index #(.WIDTH(MISS_ENTRIES)) u_fill_index (
    .one_hot (fill_entry_hot),
    .index   (fill_index)
  );

  // SELECTED FIELDS
  always_comb begin
    miss_set = '0;
    miss_tag = '0;
    fill_set = '0;
    fill_way = 1'b0;
    release_set = '0;
    release_way = 1'b0;
    retire_set = '0;
    retire_way = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      miss_set = miss_set | ({SET_W{miss_entry[e]}} & entry_set[e]);
      miss_tag = miss_tag | ({TAG_W{miss_entry[e]}} & entry_tag[e]);
      fill_set = fill_set | ({SET_W{fill_entry_hot[e]}} & entry_set[e]);
      fill_way = fill_way | (fill_entry_hot[e] & entry_way[e]);
      release_set = release_set | ({SET_W{release_entry[e]}} & entry_set[e]);
      release_way = release_way | (release_entry[e] & entry_way[e]);
      retire_set = retire_set | ({SET_W{retire_entry[e]}} & entry_set[e]);
      retire_way = retire_way | (retire_entry[e] & entry_way[e]);
    end
  end

  // OWNERS OF THE LOOKUP SET
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_owner
    assign owner[0][e] = busy[e] & (entry_set[e] == lookup_set) & ~entry_way[e];
    assign owner[1][e] = busy[e] & (entry_set[e] == lookup_set) & entry_way[e];
  end

  assign any_busy = |busy;

  // ENTRY FLAGS
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    logic             storage_clock;
    logic [SET_W-1:0] stored_set;
    logic             stored_way;
    logic [TAG_W-1:0] stored_tag;

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[e] <= 1'b0;
        sent[e] <= 1'b0;
        filled[e] <= 1'b0;
        fill_sent[e] <= 1'b0;
        fill_credit[e] <= 1'b0;
      end else if (retire_entry[e]) begin
        busy[e] <= 1'b0;
        sent[e] <= 1'b0;
        filled[e] <= 1'b0;
        fill_sent[e] <= 1'b0;
        fill_credit[e] <= 1'b0;
      end else begin
        if (allocate && free_entry[e]) begin
          busy[e] <= 1'b1;
        end
        if (miss_take && miss_entry[e]) begin
          sent[e] <= 1'b1;
        end
        if (fill_valid && fill_entry == ENTRY_W'(e)) begin
          filled[e] <= 1'b1;
        end
        if (fill_send && fill_entry_hot[e]) begin
          fill_sent[e] <= 1'b1;
        end
        if (credit_fill && credit_entry == INDEX_W'(e)) begin
          fill_credit[e] <= 1'b1;
        end
      end
    end

    // The free entry's storage is written whenever stage 2 holds a lookup, which needs no late
    // decision in the clock-gate enable; a write without an allocation lands in a free entry.
    clock_gate u_storage_gate (
      .clk         (clk),
      .enable      (rst | (lookup & free_entry[e])),
      .test_enable (scan_en),
      .gated_clk   (storage_clock)
    );

    always_ff @(posedge storage_clock) begin
      stored_set <= lookup_set;
      stored_way <= allocate_way;
      stored_tag <= lookup_tag;
    end

    assign entry_set[e] = stored_set;
    assign entry_way[e] = stored_way;
    assign entry_tag[e] = stored_tag;
  end

endmodule
