// Request window of one slice: a holding register and line registers, with grant and crossbar for its four banks.
module line_window
  import pavia_pkg::*;
#(
  parameter int WINDOW = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          stall_next,
  input  logic                          stage_valid,   // stage 10 holds a quad

  // OFFERED GROUP
  input  logic                          accept,        // the group is taken into every window at this edge
  input  logic                          offered_second,
  input  logic [SLOTS-1:0]              group_valid,
  input  logic [SLOTS*4-1:0]            group_bank,
  input  logic [SLOTS*SET_W-1:0]        group_set,
  input  logic [SLOTS*TAG_W-1:0]        group_line_tag,
  input  logic [SLOTS*MASK_W-1:0]       group_mask,
  input  logic                          group_null,
  input  logic [QTAG_W-1:0]             group_tag,

  // BANK REQUESTS
  output logic [BANKS_PER_SLICE-1:0]    req_valid,
  output logic [BANKS_PER_SLICE*REQ_W-1:0] req_data,
  input  logic [BANKS_PER_SLICE-1:0]    req_ready,

  // GROUP STATE
  output logic                          hold_free,     // register, the holding register is empty
  output logic                          first_sent,    // from registers, no line of a first group is left here
  output logic                          occupied,
  output logic [2:0]                    grant_count,   // register, the lines granted here at the last edge
  output logic [BANKS_PER_SLICE-1:0]    evt_stall
);

  localparam int SLOT_W = SET_W + TAG_W + MASK_W;
  localparam int LOCAL_W = BANKS_PER_SLICE + SLOT_W;

  logic                                    stall;
  logic                                    offered_valid;
  logic                                    clear;          // every slot empty or granted
  logic                                    take;
  logic                                    hold_enable;
  logic                                    line_enable;
  logic [SLOTS-1:0]                        slot_here;
  logic [SLOTS-1:0][LOCAL_W-1:0]           offered_word;   // local bank one-hot, texel mask, tag, set
  logic                                    offered_lines;

  logic                                    hold_valid;
  logic [SLOTS-1:0]                        hold_slot_valid;
  logic [SLOTS-1:0][LOCAL_W-1:0]           hold_word;
  logic                                    hold_null;
  logic                                    hold_second;
  logic [QTAG_W-1:0]                       hold_tag;

  logic [SLOTS-1:0]                        source_valid;
  logic [SLOTS-1:0]                        slot_valid;     // the slot's line is in this window
  logic [SLOTS-1:0][BANKS_PER_SLICE-1:0]   slot_bank;      // one-hot, local bank
  logic [SLOTS-1:0][SLOT_W-1:0]            slot_data;      // texel mask, tag, set
  logic                                    slot_null;
  logic                                    slot_second;
  logic [QTAG_W-1:0]                       slot_tag;
  logic [SLOTS-1:0][SLOTS-1:0]             same_bank;      // [lower][slot], both slots in one bank
  logic [SLOTS-1:0][SLOTS-1:0]             source_same;
  logic [SLOTS-1:0]                        head;           // lowest valid slot of its bank
  logic [SLOTS-1:0]                        granted;
  logic [BANKS_PER_SLICE-1:0]              waiting;
  logic [2:0]                              granted_now;

  // STALL COPY
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  assign offered_valid = stall | stage_valid;

  // GRANT
  // Only slots whose bank lies in this window are valid here, so the head of a bank needs no other window.
  // The bank compare of every slot pair is registered when the window loads, because the banks of valid
  // slots never change until the next load. The head then starts from registers one gate away.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_head
    logic [SLOTS-1:0] blocking;

    for (genvar lower = 0; lower < SLOTS; lower++) begin : g_lower
      if (lower < slot) begin : g_below
        assign blocking[lower] = slot_valid[lower] & same_bank[lower][slot];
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
      waiting = waiting | ({BANKS_PER_SLICE{slot_valid[slot]}} & slot_bank[slot]);
    end
  end

  // Each waiting bank whose req_ready is 1 grants its head, so the count is that of req_valid.
  always_comb begin
    granted_now = '0;
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      granted_now = granted_now + {2'd0, req_valid[bank]};
    end
  end

  assign clear = (slot_valid & ~granted) == '0;

  // STATE FOR THE SCHEDULER
  // hold_free, first_sent and occupied go to the accept in the middle of the partition. They come from
  // copies of the holding valid, slot valid and second-group registers, so that the registers that the
  // grant reads have only loads inside the window and stay beside it. Synthesis merges a pair of equal
  // registers unless both carry the keep attribute, so the originals carry it too.
  logic                                    hold_valid_copy;
  logic [SLOTS-1:0]                        slot_valid_copy;
  logic                                    slot_second_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid_copy <= 1'b0;
      slot_valid_copy <= '0;
    end else begin
      hold_valid_copy <= (hold_valid | (accept & offered_lines)) & ~clear;
      slot_valid_copy <= take ? source_valid : slot_valid & ~granted;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (take) begin
      slot_second_copy <= hold_valid ? hold_second : offered_second;
    end
  end

  assign occupied = (slot_valid_copy != '0) | hold_valid_copy;
  assign hold_free = ~hold_valid_copy;
  assign first_sent = (slot_valid_copy == '0) | slot_second_copy;

  // OFFERED GROUP
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_offered
    logic [BANKS_PER_SLICE-1:0] bank;

    assign slot_here[slot] = group_valid[slot] & (group_bank[4*slot+2 +: 2] == 2'(WINDOW));
    assign bank = {BANKS_PER_SLICE{slot_here[slot]}} & (BANKS_PER_SLICE'(1) << group_bank[4*slot +: 2]);
    assign offered_word[slot] = {bank, group_mask[MASK_W*slot +: MASK_W], group_line_tag[TAG_W*slot +: TAG_W],
                                 group_set[SET_W*slot +: SET_W]};
  end

  assign offered_lines = slot_here != '0;

  // HOLDING REGISTER
  // A group that arrives while the line registers are still busy waits here, and the coalescer offers no
  // other group until every window's holding register is empty again. A group with no line in this window
  // is not held, so a busy window holds back only the groups that it serves.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= (hold_valid | (accept & offered_lines)) & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (~hold_valid) begin
      hold_slot_valid <= slot_here;
      hold_null <= group_null;
      hold_second <= offered_second;
      hold_tag <= group_tag;
    end
  end

  // The holding register samples every offered group while it is empty. Two slots share a clock gate.
  assign hold_enable = offered_valid & ~hold_valid;

  for (genvar pair = 0; pair < SLOTS / 2; pair++) begin : g_hold
    logic pair_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_enable),
      .test_enable (scan_en),
      .gated_clk   (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      hold_word[2*pair] <= offered_word[2*pair];
      hold_word[2*pair+1] <= offered_word[2*pair+1];
    end
  end

  // LINE REGISTERS
  // The window loads by its own clear bit, from the holding register or straight from the coalescer.
  assign take = clear & (hold_valid | accept);
  assign source_valid = hold_valid ? hold_slot_valid : slot_here;

  // Bank compare of the source slots. The offered compare uses the group's bank numbers, since the
  // window bits of two slots that are both here are equal.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_source_same
    for (genvar lower = 0; lower < SLOTS; lower++) begin : g_lower
      if (lower < slot) begin : g_below
        logic hold_same;
        logic offered_same;

        assign hold_same = (hold_word[lower][SLOT_W +: BANKS_PER_SLICE] & hold_word[slot][SLOT_W +: BANKS_PER_SLICE]) != '0;
        assign offered_same = group_bank[4*lower +: 2] == group_bank[4*slot +: 2];
        assign source_same[lower][slot] = hold_valid ? hold_same : offered_same;
      end else begin : g_above
        assign source_same[lower][slot] = 1'b0;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else if (take) begin
      slot_valid <= source_valid;
    end else begin
      slot_valid <= slot_valid & ~granted;
    end
    if (take) begin
      slot_null <= hold_valid ? hold_null : group_null;
      slot_second <= hold_valid ? hold_second : offered_second;
      slot_tag <= hold_valid ? hold_tag : group_tag;
      same_bank <= source_same;
    end
  end

  // A slot's bank and data are written whenever the slot is free or granted here, and only its valid bit
  // waits for the load. Each slot has its own clock gate, so that the grant ends at one gate enable
  // instead of fanning out to the select of every bit of the word.
  assign line_enable = offered_valid | hold_valid;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic               slot_clock;
    logic [LOCAL_W-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (line_enable & (~slot_valid[slot] | granted[slot])),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      word <= hold_valid ? hold_word[slot] : offered_word[slot];
    end

    assign {slot_bank[slot], slot_data[slot]} = word;
  end

  // CROSSBAR
  for (genvar bank = 0; bank < BANKS_PER_SLICE; bank++) begin : g_bank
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

  // EVENTS
  // The grant count is registered here beside the window, so that the sum over the windows starts from
  // registers and no grant path leaves the window.
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_stall <= '0;
      grant_count <= '0;
    end else begin
      evt_stall <= waiting & ~req_ready;
      grant_count <= granted_now;
    end
  end

endmodule
