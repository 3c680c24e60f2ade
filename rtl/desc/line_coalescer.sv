// Group skid register and compaction of a quad's lines into groups of eight, with the texel record of the quad.
module line_coalescer
  import pavia_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // STAGE 10
  input  logic                    s10_valid,
  input  logic                    s10_null,
  input  logic [16*4-1:0]         s10_bank,
  input  logic [16*SET_W-1:0]     s10_set,
  input  logic [16*TAG_W-1:0]     s10_line_tag,
  input  logic [16*7-1:0]         s10_offset,
  input  logic [16*4-1:0]         s10_line,
  input  logic [16*SLOTS-1:0]     s10_slot,
  input  logic [15:0]             s10_first,
  input  logic [4:0]              s10_count,
  input  logic [8*8-1:0]          s10_fraction,
  input  logic [2:0]              s10_texel_size,
  input  logic [QTAG_W-1:0]       s10_tag,
  input  logic [3:0]              s10_mask,

  // LOAD
  input  logic                    accept,        // the offered group is taken by the windows at this edge
  output logic                    stall,         // skid in use, the stages up to 10 hold
  output logic                    stall_next,    // for the copies of the stall in every stage
  output logic                    offered_valid,
  output logic                    offered_second,// lines 8 to 15 of a quad whose first group was taken

  // OFFERED GROUP
  output logic [SLOTS-1:0]        group_valid,
  output logic [SLOTS*4-1:0]      group_bank,
  output logic [SLOTS*SET_W-1:0]  group_set,
  output logic [SLOTS*TAG_W-1:0]  group_line_tag,
  output logic [SLOTS*MASK_W-1:0] group_mask,
  output logic                    group_null,
  output logic [QTAG_W-1:0]       group_tag,

  // TEXEL RECORD
  output logic [REC_W-1:0]        record
);

  localparam int TEXEL_W = 4 + SET_W + TAG_W + 7 + 4 + SLOTS + 1;
  localparam int QUAD_W = 1 + 5 + 64 + 3 + QTAG_W + 4;
  localparam int WORD_W = 16 * TEXEL_W + QUAD_W;
  localparam int SKID_GROUP_W = 27;
  localparam int SKID_GROUPS = (WORD_W + SKID_GROUP_W - 1) / SKID_GROUP_W;

  logic [WORD_W-1:0]    stage_word;    // texels 0 to 15, then the quad's fields
  logic [WORD_W-1:0]    offered_word;
  logic                 skid_valid;
  logic                 skid_second;
  logic                 split;
  logic                 consumed;

  logic                 quad_null;
  logic [16*4-1:0]      bank;
  logic [16*SET_W-1:0]  set;
  logic [16*TAG_W-1:0]  line_tag;
  logic [16*7-1:0]      offset;
  logic [16*4-1:0]      line;
  logic [16*SLOTS-1:0]  slot_select;
  logic [15:0]          first;
  logic [4:0]           count;
  logic [8*8-1:0]       fraction;
  logic [2:0]           texel_size;
  logic [QTAG_W-1:0]    quad_tag;
  logic [3:0]           mask;
  logic [15:0]          active;
  logic [15:0]          in_group;      // the texel's line belongs to the offered group

  for (genvar texel = 0; texel < 16; texel++) begin : g_word
    assign stage_word[TEXEL_W*texel +: TEXEL_W] = {s10_bank[4*texel +: 4], s10_set[SET_W*texel +: SET_W],
                                                   s10_line_tag[TAG_W*texel +: TAG_W], s10_offset[7*texel +: 7],
                                                   s10_line[4*texel +: 4], s10_slot[SLOTS*texel +: SLOTS],
                                                   s10_first[texel]};
    assign {bank[4*texel +: 4], set[SET_W*texel +: SET_W], line_tag[TAG_W*texel +: TAG_W], offset[7*texel +: 7],
            line[4*texel +: 4], slot_select[SLOTS*texel +: SLOTS], first[texel]} = offered_word[TEXEL_W*texel +: TEXEL_W];
  end

  assign stage_word[16*TEXEL_W +: QUAD_W] = {s10_null, s10_count, s10_fraction, s10_texel_size, s10_tag, s10_mask};
  assign {quad_null, count, fraction, texel_size, quad_tag, mask} = offered_word[16*TEXEL_W +: QUAD_W];

  // GROUP SKID
  // The stall is registered, so the stage-10 quad that is not taken in the cycle the stall forms waits here.
  // A quad of more than eight lines also waits here after its first group has been taken.
  assign offered_valid = skid_valid | s10_valid;
  assign offered_second = skid_valid & skid_second;
  assign split = (count > 5'd8) & ~quad_null;
  assign consumed = accept & (offered_second | ~split);
  assign stall = skid_valid;
  assign stall_next = offered_valid & ~consumed;

  // The skid valid is the stall itself. Every stage and scheduler window registers its own copy from
  // stall_next, and the keep attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= stall_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_second <= 1'b0;
    end else if (skid_valid) begin
      skid_second <= skid_second | accept;
    end else begin
      skid_second <= accept;
    end
  end

  // The word is cut into groups of at most SKID_GROUP_W bits, and each group has its own gate, skid and copy
  // of the skid valid. A copy selects the offered word of its group only, so no register drives more than
  // SKID_GROUP_W selects and the select needs no buffer tree on its way to the compaction.
  for (genvar group = 0; group < SKID_GROUPS; group++) begin : g_skid
    localparam int LOW = group * SKID_GROUP_W;
    localparam int SIZE = (LOW + SKID_GROUP_W <= WORD_W) ? SKID_GROUP_W : WORD_W - LOW;

    logic            held;
    logic            group_clock;
    logic [SIZE-1:0] skid_word;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        held <= 1'b0;
      end else begin
        held <= stall_next;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~held),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      skid_word <= stage_word[LOW +: SIZE];
    end

    assign offered_word[LOW +: SIZE] = held ? skid_word : stage_word[LOW +: SIZE];
  end

  for (genvar texel = 0; texel < 16; texel++) begin : g_active
    assign active[texel] = mask[texel/4] & ~quad_null;
  end

  // COMPACTION
  // Slot s of the group takes line s, or line 8 + s once the first group has been taken. The one-hot slot
  // of each texel comes decoded from stage 10, so only the group bit is compared here.
  for (genvar texel = 0; texel < 16; texel++) begin : g_group
    assign in_group[texel] = line[4*texel+3] == offered_second;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [3:0]        number;
    logic [3:0]        slot_bank;
    logic [SET_W-1:0]  slot_set;
    logic [TAG_W-1:0]  slot_tag;
    logic [MASK_W-1:0] slot_mask;

    assign number = {offered_second, 3'(slot)};

    always_comb begin
      slot_bank = '0;
      slot_set = '0;
      slot_tag = '0;
      for (int texel = 0; texel < 16; texel++) begin
        logic here;
        logic pick;
        here = slot_select[SLOTS*texel + slot] & in_group[texel];
        pick = first[texel] & here;
        slot_bank = slot_bank | ({4{pick}} & bank[4*texel +: 4]);
        slot_set = slot_set | ({SET_W{pick}} & set[SET_W*texel +: SET_W]);
        slot_tag = slot_tag | ({TAG_W{pick}} & line_tag[TAG_W*texel +: TAG_W]);
        slot_mask[texel] = here;
      end
    end

    if (slot == 0) begin : g_null
      // A null quad sends one request on the bank named by its tag.
      assign group_valid[slot] = quad_null | ({1'b0, number} < count);
      assign group_bank[4*slot +: 4] = quad_null ? quad_tag[3:0] : slot_bank;
    end else begin : g_line
      assign group_valid[slot] = ~quad_null & ({1'b0, number} < count);
      assign group_bank[4*slot +: 4] = slot_bank;
    end

    assign group_set[SET_W*slot +: SET_W] = slot_set;
    assign group_line_tag[TAG_W*slot +: TAG_W] = slot_tag;
    assign group_mask[MASK_W*slot +: MASK_W] = slot_mask;
  end

  assign group_null = quad_null;
  assign group_tag = quad_tag;

  // TEXEL RECORD
  always_comb begin
    record = '0;
    record[REC_QTAG +: QTAG_W] = quad_tag;
    record[REC_NULL] = quad_null;
    record[REC_PIXELS +: 4] = mask;
    record[REC_SIZE +: 3] = quad_null ? 3'd0 : texel_size;
    record[REC_COUNT +: 5] = quad_null ? 5'd1 : count;
    for (int texel = 0; texel < 16; texel++) begin
      record[REC_TEXEL + REC_TEXEL_W*texel +: REC_TEXEL_W] = {REC_TEXEL_W{active[texel]}}
                                                             & {line[4*texel +: 4], offset[7*texel +: 7]};
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      record[REC_FRAC + 16*pixel +: 16] = {16{active[4*pixel]}} & {fraction[8*(pixel+4) +: 8], fraction[8*pixel +: 8]};
    end
  end

endmodule
