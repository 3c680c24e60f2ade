// Line registers, bank grant and crossbar to the 16 tag banks, and the texel-record register with its credits.
module line_scheduler
  import pavia_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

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
  output logic                    load,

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
  output logic [3:0]              evt_lines,
  output logic [BANKS-1:0]        evt_stall
);

  localparam int SLOT_W = SET_W + TAG_W + MASK_W;

  logic [SLOTS-1:0]              slot_valid;
  logic [SLOTS-1:0][BANKS-1:0]   slot_bank;      // one-hot
  logic [SLOTS-1:0][SLOT_W-1:0]  slot_data;      // texel mask, tag, set
  logic                          slot_null;
  logic                          slot_second;
  logic [QTAG_W-1:0]             slot_tag;
  logic [SLOTS-1:0]              head;           // lowest valid slot of its bank
  logic [SLOTS-1:0]              granted;
  logic [BANKS-1:0]              waiting;
  logic                          all_clear;
  logic [3:0]                    credits;
  logic                          credit_ok;
  logic                          record_loaded;
  logic                          rec_valid_q;
  logic                          record_clock;
  logic                          record_enable;
  logic [3:0]                    grant_count;

  // GRANT
  // For every ready bank the lowest valid slot of that bank is granted, and the granted slots clear.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_head
    logic [SLOTS-1:0] blocking;

    for (genvar lower = 0; lower < SLOTS; lower++) begin : g_lower
      if (lower < slot) begin : g_below
        assign blocking[lower] = slot_valid[lower] & ((slot_bank[lower] & slot_bank[slot]) != '0);
      end else begin : g_above
        assign blocking[lower] = 1'b0;
      end
    end

    assign head[slot] = slot_valid[slot] & (blocking == '0);
    assign granted[slot] = head[slot] & ((req_ready & slot_bank[slot]) != '0);
  end

  always_comb begin
    waiting = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      waiting = waiting | ({BANKS{slot_valid[slot]}} & slot_bank[slot]);
    end
  end

  assign all_clear = (slot_valid & ~granted) == '0;
  assign credit_ok = credits != 4'd0;
  assign load = all_clear & offered_valid & (offered_second | credit_ok);
  assign record_loaded = load & ~offered_second;

  // LINE REGISTERS
  // A slot's data is written whenever the slot is free or granted, and only its valid bit waits for the load.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else if (load) begin
      slot_valid <= group_valid;
    end else begin
      slot_valid <= slot_valid & ~granted;
    end
    if (load) begin
      slot_null <= group_null;
      slot_second <= offered_second;
      slot_tag <= group_tag;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (offered_valid & (~slot_valid[slot] | granted[slot])) begin
        slot_bank[slot] <= BANKS'(1) << group_bank[4*slot +: 4];
        slot_data[slot] <= {group_mask[MASK_W*slot +: MASK_W], group_line_tag[TAG_W*slot +: TAG_W],
                            group_set[SET_W*slot +: SET_W]};
      end
    end
  end

  // CROSSBAR
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [SLOTS*SLOT_W-1:0] offered;
    logic [SLOTS*3-1:0]      offered_number;
    logic [SLOT_W-1:0]       data;
    logic [2:0]              number;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign offered[SLOT_W*slot +: SLOT_W] = {SLOT_W{head[slot] & slot_bank[slot][bank]}} & slot_data[slot];
      assign offered_number[3*slot +: 3] = {3{head[slot] & slot_bank[slot][bank]}} & 3'(slot);
    end

    always_comb begin
      data = '0;
      number = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        data = data | offered[SLOT_W*slot +: SLOT_W];
        number = number | offered_number[3*slot +: 3];
      end
    end

    assign req_data[REQ_W*bank + REQ_NULL] = slot_null;
    assign req_data[REQ_W*bank + REQ_SET +: SET_W] = data[SET_W-1:0];
    assign req_data[REQ_W*bank + REQ_TAG +: TAG_W] = data[SET_W +: TAG_W];
    assign req_data[REQ_W*bank + REQ_QTAG +: QTAG_W] = slot_tag;
    assign req_data[REQ_W*bank + REQ_LINE +: LINE_NUM_W] = {slot_second, number};
    assign req_data[REQ_W*bank + REQ_MASK +: MASK_W] = data[SET_W+TAG_W +: MASK_W];
  end

  assign req_valid = req_ready & waiting;

  // TEXEL RECORD
  // The record register samples every first group on offer, and its valid pulse marks the one that loaded.
  assign record_enable = rst | (offered_valid & ~offered_second);

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    rec_data <= record;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid_q <= 1'b0;
      credits <= 4'(REC_FIFO_DEPTH);
    end else begin
      rec_valid_q <= record_loaded;
      credits <= credits - {3'd0, record_loaded} + {3'd0, rec_credit};
    end
  end

  assign rec_valid = rec_valid_q;

  // EVENTS
  always_comb begin
    grant_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      grant_count = grant_count + {3'd0, granted[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_lines <= '0;
      evt_stall <= '0;
    end else begin
      evt_lines <= grant_count;
      evt_stall <= waiting & ~req_ready;
    end
  end

  assign busy = (slot_valid != '0) | rec_valid_q;

endmodule
