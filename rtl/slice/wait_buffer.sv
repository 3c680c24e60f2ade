// Wait buffer of one tag bank: parked requests kept as one list a miss entry, oldest first.
module wait_buffer
  import pavia_pkg::*;
#(
  parameter int PAYLOAD_W = REQ_W - REQ_QTAG,
  parameter int PLACE_W = $clog2(WAIT_ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // PARK AT STAGE 2
  // Stage 2 parks under one of three candidates known early in the cycle: the owner of way 0,
  // the owner of way 1 and the free entry. Only the choice among them is late.
  input  logic                    lookup,            // stage 2 holds a lookup, enables the storage of the free place
  input  logic [MISS_ENTRIES-1:0] candidate [3],
  input  logic [2:0]              append,
  input  logic [PAYLOAD_W-1:0]    park_payload,
  output logic                    place_free,

  // RELEASE
  input  logic [MISS_ENTRIES-1:0] release_ready,     // entries whose fill request has left
  output logic                    release_request,
  output logic [MISS_ENTRIES-1:0] release_entry,
  output logic [PAYLOAD_W-1:0]    release_payload,
  input  logic                    release_send,

  output logic [MISS_ENTRIES-1:0] has_waiters
);

  // PLACES
  logic [WAIT_ENTRIES-1:0] busy;
  logic [PAYLOAD_W-1:0]    payload [WAIT_ENTRIES];
  logic [PLACE_W-1:0]      next [WAIT_ENTRIES];

  // LISTS
  logic [PLACE_W-1:0]      head [MISS_ENTRIES];
  logic [PLACE_W-1:0]      tail [MISS_ENTRIES];
  logic [WAIT_ENTRIES-1:0] release_place;     // place chosen for the next release

  // LISTS OF THE CANDIDATES
  // The free entry has no waiters, so only the two owners can link a new place behind a tail.
  logic                    park;
  logic [MISS_ENTRIES-1:0] park_entry;
  logic [1:0]              owner_has_waiters;
  logic [PLACE_W-1:0]      owner_tail [2];

  assign park = |append;

  always_comb begin
    park_entry = '0;
    for (int k = 0; k < 3; k++) begin
      park_entry = park_entry | ({MISS_ENTRIES{append[k]}} & candidate[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      owner_has_waiters[k] = |(candidate[k] & has_waiters);
      owner_tail[k] = '0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        owner_tail[k] = owner_tail[k] | ({PLACE_W{candidate[k][e]}} & tail[e]);
      end
    end
  end

  // FREE PLACE
  // The place that the next park takes is chosen at the edge before, from the next state. The
  // choice is kept until a park takes it, and then the lowest other free place, or the place
  // released at this edge, follows it. The wide search and the index encoding then stay off the
  // late park decision, and a released place is usable at once as before.
  logic [WAIT_ENTRIES-1:0] free_place;
  logic [PLACE_W-1:0]      free_index;
  logic [WAIT_ENTRIES-1:0] other_free;
  logic [WAIT_ENTRIES-1:0] other_place;
  logic [PLACE_W-1:0]      other_index;
  logic                    other_any;

  assign other_free = (~busy & ~free_place) | ({WAIT_ENTRIES{release_send}} & release_place);

  lowest_one #(.WIDTH(WAIT_ENTRIES)) u_free (
    .request (other_free),
    .grant   (other_place),
    .any     (other_any)
  );

  one_hot_index #(.WIDTH(WAIT_ENTRIES)) u_free_index (
    .one_hot (other_place),
    .index   (other_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      place_free <= 1'b1;
      free_place <= WAIT_ENTRIES'(1);
      free_index <= '0;
    end else if (park || !place_free) begin
      place_free <= other_any;
      free_place <= other_place;
      free_index <= other_index;
    end
  end

  // RELEASE CHOICE
  // The entry and the place to release are chosen one cycle ahead, so the output register
  // reads the payload through a registered one-hot select. A chosen entry stays chosen until
  // its list is empty and walks the list by the next pointers, so its head is read only when
  // it is chosen. No park reaches a list whose fill request has left, so its tail is fixed
  // and whether the chosen place is the last one is registered with the choice.
  logic                    release_last;
  logic [PLACE_W-1:0]      release_tail;
  logic [PLACE_W-1:0]      release_next;
  logic [MISS_ENTRIES-1:0] eligible;
  logic [MISS_ENTRIES-1:0] new_entry;
  logic                    new_any;
  logic [PLACE_W-1:0]      new_head;
  logic [PLACE_W-1:0]      new_tail;

  always_comb begin
    release_tail = '0;
    new_head = '0;
    new_tail = '0;
    release_next = '0;
    release_payload = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      release_tail = release_tail | ({PLACE_W{release_entry[e]}} & tail[e]);
      new_head = new_head | ({PLACE_W{new_entry[e]}} & head[e]);
      new_tail = new_tail | ({PLACE_W{new_entry[e]}} & tail[e]);
    end
    for (int p = 0; p < WAIT_ENTRIES; p++) begin
      release_next = release_next | ({PLACE_W{release_place[p]}} & next[p]);
      release_payload = release_payload | ({PAYLOAD_W{release_place[p]}} & payload[p]);
    end
  end

  assign eligible = release_ready & has_waiters & ~({MISS_ENTRIES{release_send & release_last}} & release_entry);

  lowest_one #(.WIDTH(MISS_ENTRIES)) u_release (
    .request (eligible),
    .grant   (new_entry),
    .any     (new_any)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      release_request <= 1'b0;
    end else if (release_send && !release_last) begin
      release_place <= WAIT_ENTRIES'(1) << release_next;
      release_last <= release_next == release_tail;
    end else if (!release_request || release_send) begin
      release_request <= new_any;
      release_entry <= new_entry;
      release_place <= WAIT_ENTRIES'(1) << new_head;
      release_last <= new_head == new_tail;
    end
  end

  // PLACE UPDATE
  // A park and a release never meet in one list: a request parks only while its line is not
  // valid, and a list is released only after its fill request has set the line valid.
  for (genvar p = 0; p < WAIT_ENTRIES; p++) begin : g_place
    logic                 storage_clock;
    logic [PAYLOAD_W-1:0] stored_payload;

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[p] <= 1'b0;
      end else if (park && free_place[p]) begin
        busy[p] <= 1'b1;
      end else if (release_send && release_place[p]) begin
        busy[p] <= 1'b0;
      end
    end

    logic [1:0] link;

    assign link[0] = owner_has_waiters[0] & (owner_tail[0] == PLACE_W'(p));
    assign link[1] = owner_has_waiters[1] & (owner_tail[1] == PLACE_W'(p));

    always_ff @(posedge clk) begin
      if (|(append[1:0] & link)) begin
        next[p] <= free_index;
      end
    end

    // The free place is written whenever stage 2 holds a lookup, which keeps the late park
    // decision out of the clock-gate enable; a write without a park lands in a free place.
    clock_gate u_storage_gate (
      .clk         (clk),
      .enable      (rst | (lookup & free_place[p])),
      .test_enable (scan_en),
      .gated_clk   (storage_clock)
    );

    always_ff @(posedge storage_clock) begin
      stored_payload <= park_payload;
    end

    assign payload[p] = stored_payload;
  end

  // LIST UPDATE
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_list
    always_ff @(posedge clk) begin
      if (rst) begin
        has_waiters[e] <= 1'b0;
      end else if (park && park_entry[e]) begin
        has_waiters[e] <= 1'b1;
      end else if (release_send && release_entry[e] && release_last) begin
        has_waiters[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (park && park_entry[e]) begin
        tail[e] <= free_index;
      end
      if (park && park_entry[e] && !has_waiters[e]) begin
        head[e] <= free_index;
      end
    end
  end

endmodule
