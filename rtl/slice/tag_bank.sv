// One tag bank: input register, skid buffer, two-stage tag pipeline, miss entries, wait buffer and data-bank output.
module tag_bank
  import pavia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // REQUESTS
  input  logic                 req_valid,
  input  logic [REQ_W-1:0]     req_data,
  output logic                 req_ready,

  // FILL RETURN
  input  logic                 fill_valid,
  input  logic [ENTRY_W-1:0]   fill_entry,

  // UNSENT MISS
  output logic                 miss_request,
  output logic [ENTRY_W-1:0]   miss_entry,
  output logic [SET_W-1:0]     miss_set,
  output logic [TAG_W-1:0]     miss_tag,
  input  logic                 miss_take,

  // DATA-BANK PORT
  output logic                 bank_valid,
  output logic [BANK_W-1:0]    bank_data,
  input  logic                 bank_credit,

  // CONTROL AND STATUS
  input  logic                 inv,
  output logic                 idle,
  output logic                 lookup_hit,
  output logic                 lookup_miss
);

  localparam int INDEX_W = $clog2(MISS_ENTRIES);
  localparam int PAYLOAD_W = REQ_W - REQ_QTAG;
  localparam logic [63:0] WAY0_BITS = 64'h0000_0000_007F_FFFF;
  localparam logic [63:0] WAY1_BITS = 64'h007F_FFFF_0000_0000;

  // INPUT REGISTER
  logic             in_valid;
  logic [REQ_W-1:0] in_data;
  logic             ready_next;

  // The port's ready has a register of its own, stored inverted, so that the
  // flop's QN output drives the port buffer with no inverter or internal load
  // between them.
  logic             accept_ready;
  logic             port_ready_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid & accept_ready;
    end
    in_data <= req_data;
  end

  // SKID BUFFER
  // The input register moves into the skid whenever stage 1 does not take it. Skid data are
  // written at the tail whenever the input register is valid, so only the count waits for the
  // stage 2 decision. The skid is never full while the input register is valid.
  logic [REQ_W-1:0] skid_data [2];
  logic [1:0]       skid_count;
  logic             skid_read;
  logic             skid_write;
  logic             skid_pop;
  logic [1:0]       count_taken;   // skid count after the edge if stage 1 takes the head
  logic [1:0]       count_kept;
  logic [1:0]       skid_count_next;

  logic             head_valid;
  logic [REQ_W-1:0] head_data;
  logic             take;

  assign skid_write = skid_read ^ skid_count[0];
  assign head_valid = in_valid | (skid_count != 2'd0);
  assign head_data = (skid_count != 2'd0) ? skid_data[skid_read] : in_data;
  assign skid_pop = take & (skid_count != 2'd0);

  // The count for either value of take is formed early, because take settles late in the cycle.
  assign count_taken = (skid_count == 2'd0) ? 2'd0 : skid_count - 2'd1 + 2'(in_valid);
  assign count_kept = skid_count + 2'(in_valid);
  assign skid_count_next = take ? count_taken : count_kept;
  assign ready_next = take ? (count_taken == 2'd0) : (count_kept == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      accept_ready <= 1'b0;
      port_ready_n <= 1'b1;
    end else begin
      skid_count <= skid_count_next;
      skid_read <= skid_read ^ skid_pop;
      accept_ready <= ready_next;
      port_ready_n <= !ready_next;
    end
  end

  assign req_ready = !port_ready_n;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    always_ff @(posedge clk) begin
      if (in_valid && skid_write == i[0]) begin
        skid_data[i] <= in_data;
      end
    end
  end

  // STAGE 1 TAG READ
  logic [63:0]      tag_word;
  logic             tag_write;
  logic [SET_W-1:0] s2_set;
  logic [TAG_W-1:0] s2_tag;
  logic             victim;

  sram_tag u_tags (
    .clk        (clk),
    .read       (head_valid & ~head_data[REQ_NULL]),
    .read_addr  (head_data[REQ_SET +: SET_W]),
    .read_data  (tag_word),
    .write      (tag_write),
    .write_addr (s2_set),
    .write_data ({9'd0, s2_tag, 9'd0, s2_tag}),
    .write_mask (victim ? WAY1_BITS : WAY0_BITS)
  );

  // STAGE 2 REGISTER
  // A held stage 2 keeps its compare result, because the read register then carries the
  // re-read of the next request. Only stage 2 writes tags, so a held result stays true.
  logic             s2_valid;
  logic [REQ_W-1:0] s2_data;
  logic             s2_fresh;
  logic [1:0]       s2_match;
  logic             bypass_valid;
  logic             bypass_way;
  logic             bypass_match;
  logic             s2_done;
  logic [1:0]       match;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_fresh <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      s2_valid <= take | (s2_valid & ~s2_done);
      s2_fresh <= take;
      bypass_valid <= tag_write & (head_data[REQ_SET +: SET_W] == s2_set);
    end
    if (take) begin
      s2_data <= head_data;
    end
    s2_match <= match;
    bypass_way <= victim;
    bypass_match <= head_data[REQ_TAG +: TAG_W] == s2_tag;
  end

  // STAGE 2 COMPARE
  // At most one way matches a line that is valid or pending, because a line is allocated only
  // when no way holds it.
  logic             s2_null;
  logic [1:0]       fresh_match;
  logic [1:0]       set_valid;
  logic [1:0]       set_pending;
  logic             set_lru;
  logic             hit;
  logic             hit_way;
  logic [1:0]       secondary;
  logic             absent;
  logic             victim_free;

  assign s2_null = s2_data[REQ_NULL];
  assign s2_set = s2_data[REQ_SET +: SET_W];
  assign s2_tag = s2_data[REQ_TAG +: TAG_W];

  assign fresh_match[0] = (bypass_valid & ~bypass_way) ? bypass_match : (tag_word[TAG_W-1:0] == s2_tag);
  assign fresh_match[1] = (bypass_valid & bypass_way) ? bypass_match : (tag_word[32 +: TAG_W] == s2_tag);
  assign match = s2_fresh ? fresh_match : s2_match;

  assign hit = |(match & set_valid);
  assign hit_way = match[1] & set_valid[1];
  assign secondary = match & ~set_valid & set_pending;
  assign absent = ~|(match & (set_valid | set_pending));
  assign victim = set_pending[set_lru] ? ~set_lru : set_lru;
  assign victim_free = ~&set_pending;

  // STAGE 2 ACTION
  logic                    lookup_slot;
  logic                    place_free;
  logic                    entry_free;
  logic                    lookup;
  logic                    send;
  logic [2:0]              append;
  logic                    allocate;
  logic [MISS_ENTRIES-1:0] free_entry;
  logic [MISS_ENTRIES-1:0] owner [2];

  assign lookup = s2_valid & ~s2_null;
  assign send = s2_valid & lookup_slot & (s2_null | hit);
  assign append[0] = lookup & secondary[0] & place_free;
  assign append[1] = lookup & secondary[1] & place_free;
  assign allocate = lookup & absent & place_free & entry_free & victim_free;
  assign append[2] = allocate;

  // Whether stage 2 finishes is formed from early flags for each of the four compare results,
  // so the late match only selects one.
  logic [3:0] done_for;
  logic [1:0] ways;

  always_comb begin
    ways = '0;
    for (int m = 0; m < 4; m++) begin
      ways = 2'(m);
      done_for[m] = s2_valid & lookup_slot & (s2_null | |(ways & set_valid));
      if (s2_valid && !s2_null && place_free) begin
        done_for[m] = done_for[m] | |(ways & ~set_valid & set_pending);
        done_for[m] = done_for[m] | (~|(ways & (set_valid | set_pending)) & entry_free & victim_free);
      end
    end
  end

  assign s2_done = done_for[match];
  assign take = head_valid & (~s2_valid | s2_done);
  assign tag_write = allocate;

  assign lookup_hit = lookup & hit & lookup_slot;
  assign lookup_miss = allocate;

  // LINE FLAGS
  logic             fill_send;
  logic [SET_W-1:0] fill_set;
  logic             fill_way;
  logic             retire;
  logic [SET_W-1:0] retire_set;
  logic             retire_way;

  line_flags u_flags (
    .clk            (clk),
    .rst            (rst),
    .inv            (inv),
    .lookup_set     (s2_set),
    .lookup_valid   (set_valid),
    .lookup_pending (set_pending),
    .lookup_lru     (set_lru),
    .touch          (allocate | lookup_hit),
    .allocate       (allocate),
    .touch_way      (hit ? hit_way : victim),
    .fill           (fill_send),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .retire         (retire),
    .retire_set     (retire_set),
    .retire_way     (retire_way)
  );

  // MISS ENTRIES
  logic [INDEX_W-1:0]      miss_index;
  logic                    fill_request;
  logic [INDEX_W-1:0]      fill_index;
  logic [MISS_ENTRIES-1:0] has_waiters;
  logic [MISS_ENTRIES-1:0] release_ready;
  logic                    release_request;
  logic [MISS_ENTRIES-1:0] release_entry;
  logic [SET_W-1:0]        release_set;
  logic                    release_way;
  logic                    credit_fill;
  logic [INDEX_W-1:0]      credit_entry;
  logic                    any_busy;

  miss_table u_entries (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lookup          (lookup),
    .allocate        (allocate),
    .lookup_set      (s2_set),
    .lookup_tag      (s2_tag),
    .allocate_way    (victim),
    .entry_free      (entry_free),
    .free_entry      (free_entry),
    .owner           (owner),
    .miss_request    (miss_request),
    .miss_index      (miss_index),
    .miss_set        (miss_set),
    .miss_tag        (miss_tag),
    .miss_take       (miss_take),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_request    (fill_request),
    .fill_index      (fill_index),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_send       (fill_send),
    .has_waiters     (has_waiters),
    .release_ready   (release_ready),
    .release_entry   (release_entry),
    .release_set     (release_set),
    .release_way     (release_way),
    .credit_fill     (credit_fill),
    .credit_entry    (credit_entry),
    .retire          (retire),
    .retire_set      (retire_set),
    .retire_way      (retire_way),
    .any_busy        (any_busy)
  );

  assign miss_entry = ENTRY_W'(miss_index);

  // WAIT BUFFER
  logic                 release_send;
  logic [PAYLOAD_W-1:0] release_payload;

  wait_buffer u_waiters (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lookup          (lookup),
    .candidate       ('{owner[0], owner[1], free_entry}),
    .append          (append),
    .park_payload    (s2_data[REQ_QTAG +: PAYLOAD_W]),
    .place_free      (place_free),
    .release_ready   (release_ready),
    .release_request (release_request),
    .release_entry   (release_entry),
    .release_payload (release_payload),
    .release_send    (release_send),
    .has_waiters     (has_waiters)
  );

  // DATA-BANK OUTPUT
  logic output_busy;

  bank_output u_output (
    .clk             (clk),
    .rst             (rst),
    .release_request (release_request),
    .release_set     (release_set),
    .release_way     (release_way),
    .release_payload (release_payload),
    .release_send    (release_send),
    .fill_request    (fill_request),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_index      (fill_index),
    .fill_send       (fill_send),
    .lookup_slot     (lookup_slot),
    .lookup_send     (send),
    .lookup_null     (s2_null),
    .lookup_set      (s2_set),
    .lookup_way      (hit_way),
    .lookup_payload  (s2_data[REQ_QTAG +: PAYLOAD_W]),
    .credit_fill     (credit_fill),
    .credit_entry    (credit_entry),
    .bank_valid      (bank_valid),
    .bank_data       (bank_data),
    .bank_credit     (bank_credit),
    .busy            (output_busy)
  );

  // IDLE
  assign idle = ~in_valid & (skid_count == 2'd0) & ~s2_valid & ~any_busy & ~output_busy;

endmodule
