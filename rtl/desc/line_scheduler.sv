// Four request windows with their holding and line registers, grant and crossbar, the accept, and the texel record.
module line_scheduler
  import pavia_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    stall_next,
  input  logic                    stage_valid,

  // OFFERED GROUP
  input  logic                    offered_valid,
  input  logic                    offered_second,
  input  logic [SLOTS-1:0]        group_valid,
  input  logic [SLOTS*4-1:0]      group_bank,
  input  logic [SLOTS*SET_W-1:0]  group_set,
  input  logic [SLOTS*TAG_W-1:0]  group_line_tag,
  input  logic [SLOTS*MASK_W-1:0] group_mask,
  input  logic                    group_null,
  input  logic [QTAG_W-1:0]       group_tag,
  input  logic [REC_W-1:0]        record,
  output logic                    accept,

  // BANK REQUESTS
  output logic [BANKS-1:0]        req_valid,
  output logic [BANKS*REQ_W-1:0]  req_data,
  input  logic [BANKS-1:0]        req_ready,

  // TEXEL RECORDS
  output logic                    rec_valid,
  output logic [REC_W-1:0]        rec_data,
  input  logic                    rec_credit,

  // STATUS AND EVENTS
  output logic                    busy,
  output logic [4:0]              evt_lines,
  output logic [BANKS-1:0]        evt_stall
);

  logic [SLICES-1:0]             window_free;
  logic [SLICES-1:0]             window_sent;
  logic [SLICES-1:0]             window_occupied;
  logic [SLICES-1:0][2:0]        window_grants;
  logic                          all_free;
  logic                          all_sent;
  logic [3:0]                    credits;
  logic                          credit_ok;
  logic                          record_taken;
  logic                          rec_valid_q;
  logic                          record_enable;
  logic [4:0]                    grant_count;   // up to 16, four banks in each window

  // WINDOWS
  // Each slice's banks have their own holding and line registers next to their request pins, and a window
  // loads by its own clear bit. Nothing that depends on req_ready leaves a window in the grant cycle.
  for (genvar window = 0; window < SLICES; window++) begin : g_window
    line_window #(.WINDOW(window)) u_window (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .stall_next     (stall_next),
      .stage_valid    (stage_valid),
      .accept         (accept),
      .offered_second (offered_second),
      .group_valid    (group_valid),
      .group_bank     (group_bank),
      .group_set      (group_set),
      .group_line_tag (group_line_tag),
      .group_mask     (group_mask),
      .group_null     (group_null),
      .group_tag      (group_tag),
      .req_valid      (req_valid[BANKS_PER_SLICE*window +: BANKS_PER_SLICE]),
      .req_data       (req_data[REQ_W*BANKS_PER_SLICE*window +: REQ_W*BANKS_PER_SLICE]),
      .req_ready      (req_ready[BANKS_PER_SLICE*window +: BANKS_PER_SLICE]),
      .hold_free      (window_free[window]),
      .first_sent     (window_sent[window]),
      .occupied       (window_occupied[window]),
      .grant_count    (window_grants[window]),
      .evt_stall      (evt_stall[BANKS_PER_SLICE*window +: BANKS_PER_SLICE])
    );
  end

  // ACCEPT
  // Every term is a register or comes from registers, so the stall and the record credits never wait for
  // a grant. A second group also waits until every window has sent the lines of the first.
  assign all_free = window_free == '1;
  assign all_sent = window_sent == '1;
  assign credit_ok = credits != 4'd0;
  assign accept = offered_valid & all_free & (offered_second ? all_sent : credit_ok);
  assign record_taken = accept & ~offered_second;

  // TEXEL RECORD
  // The record register samples every first group on offer, and its valid pulse marks the one taken.
  assign record_enable = offered_valid & ~offered_second;

  gated_register #(.WIDTH(REC_W), .GROUP(87)) u_record_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (record_enable),
    .d       (record),
    .q       (rec_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid_q <= 1'b0;
      credits <= 4'(REC_FIFO_DEPTH);
    end else begin
      rec_valid_q <= record_taken;
      credits <= credits - {3'd0, record_taken} + {3'd0, rec_credit};
    end
  end

  assign rec_valid = rec_valid_q;

  // EVENTS
  // Each window registers its own count, so evt_lines gives the lines granted two edges before it.
  assign grant_count = {2'd0, window_grants[0]} + {2'd0, window_grants[1]} + {2'd0, window_grants[2]}
                     + {2'd0, window_grants[3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_lines <= '0;
    end else begin
      evt_lines <= grant_count;
    end
  end

  assign busy = (window_occupied != '0) | rec_valid_q;

endmodule
