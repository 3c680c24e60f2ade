// The wait buffer of one tag bank with the inputs that the bank can give it.
module wait_buffer_free
  import pavia_pkg::*;
#(
  parameter int PAYLOAD_W = REQ_W - REQ_QTAG
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    lookup,
  input  logic [MISS_ENTRIES-1:0] owner_0,
  input  logic [MISS_ENTRIES-1:0] owner_1,
  input  logic [MISS_ENTRIES-1:0] free_entry,
  input  logic [2:0]              append,
  input  logic [PAYLOAD_W-1:0]    park_payload,
  input  logic [MISS_ENTRIES-1:0] release_ready,
  input  logic                    release_send
);

  logic                    place_free;
  logic                    release_request;
  logic [MISS_ENTRIES-1:0] release_entry;
  logic [MISS_ENTRIES-1:0] has_waiters;
  logic [MISS_ENTRIES-1:0] park_entry;

  wait_buffer u_waiters (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .lookup          (lookup),
    .candidate       ('{owner_0, owner_1, free_entry}),
    .append          (append),
    .park_payload    (park_payload),
    .place_free      (place_free),
    .release_ready   (release_ready),
    .release_request (release_request),
    .release_entry   (release_entry),
    .release_payload (),
    .release_send    (release_send),
    .has_waiters     (has_waiters)
  );

  assign park_entry = ({MISS_ENTRIES{append[0]}} & owner_0) | ({MISS_ENTRIES{append[1]}} & owner_1)
                    | ({MISS_ENTRIES{append[2]}} & free_entry);

  // RESET
  // A reset lasts at least two edges; the interface note asks for far more. Every rule is judged from
  // the second edge of the first reset on.
  logic       first = 1'b1;
  logic       reset_done = 1'b0;
  logic [1:0] rst_before = 2'b00;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    rst_before <= {rst_before[0], rst};
    if (rst && rst_before[0]) begin
      reset_done <= 1'b1;
    end
  end

  // TAG BANK
  // Stage 2 parks at most one request, only while a place is free, under the owner of the pending way
  // it met or under a free entry, which has no waiters. The two ways of a set have different owners.
  // No request parks under an entry whose fill request has left, and the output sends a release only
  // when one is requested and its place holds a parked request.
  always_comb begin
    if (first) begin
      assume (rst);
    end
    if (rst_before[0] && !rst_before[1]) begin
      assume (rst);
    end
    assume (((append & (append - 1'b1)) == '0));
    assume (((owner_0 & (owner_0 - 1'b1)) == '0));
    assume (((owner_1 & (owner_1 - 1'b1)) == '0));
    assume ((owner_0 & owner_1) == '0);
    if (append != '0) begin
      assume (lookup && place_free);
      assume ((park_entry & release_ready) == '0);
    end
    if (append[0]) begin
      assume (owner_0 != '0);
    end
    if (append[1]) begin
      assume (owner_1 != '0);
    end
    if (append[2]) begin
      assume ((free_entry != '0 && (free_entry & (free_entry - 1'b1)) == '0));
      assume ((free_entry & (owner_0 | owner_1 | has_waiters)) == '0);
    end
    if (release_send) begin
      assume (release_request);
      assume ((u_waiters.release_place != '0 && (u_waiters.release_place & (u_waiters.release_place - 1'b1)) == '0));
      assume ((u_waiters.release_place & u_waiters.busy) != '0);
    end
  end

  // FREE PLACE
  // A place is offered whenever one is free, from the cycle after its release on.
  always_comb begin
    if (reset_done) begin
      assert (place_free == (u_waiters.busy != '1));
      if (place_free) begin
        assert ((u_waiters.free_place != '0 && (u_waiters.free_place & (u_waiters.free_place - 1'b1)) == '0));
        assert ((u_waiters.free_place & u_waiters.busy) == '0);
        assert (u_waiters.free_place == (WAIT_ENTRIES'(1) << u_waiters.free_index));
      end
    end
  end

  // WRITTEN PLACE
  // Stage 2 writes its payload into the chosen free place whenever it holds a lookup. That place
  // holds no parked request and is never the place that a release reads in the same cycle.
  always_comb begin
    if (reset_done) begin
      assert ((u_waiters.free_place & u_waiters.busy) == '0);
      if (lookup && release_send) begin
        assert ((u_waiters.free_place & u_waiters.release_place) == '0);
      end
    end
  end

endmodule
