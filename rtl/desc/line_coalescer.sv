// Compaction of a quad's lines into groups of eight and its texel record, with a skid for both groups and the record.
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

  localparam int SLOT_W = 1 + 4 + SET_W + TAG_W + MASK_W;
  localparam int GROUP_W = SLOTS * SLOT_W;
  localparam int SKID_GROUP_W = 27;
  localparam int GROUP_PARTS = (GROUP_W + SKID_GROUP_W - 1) / SKID_GROUP_W;
  localparam int RECORD_PARTS = (REC_W + SKID_GROUP_W - 1) / SKID_GROUP_W;

  logic [1:0][15:0]        in_group;        // the texel's line is in lines 0 to 7, lines 8 to 15
  logic [1:0][GROUP_W-1:0] stage_group;     // both groups of the stage-10 quad, slot by slot
  logic [GROUP_W-1:0]      offered_group;
  logic [REC_W-1:0]        stage_record;
  logic [15:0]             active;
  logic                    stage_split;
  logic                    skid_valid;
  logic                    skid_second;
  logic                    skid_split;
  logic                    split;
  logic                    consumed;

  // COMPACTION
  // Slot s of a quad's first group takes line s, and of its second group line 8 + s. The one-hot slot of
  // each texel comes decoded from stage 10, so only the group bit of its line is compared here.
  for (genvar texel = 0; texel < 16; texel++) begin : g_group
    assign in_group[0][texel] = ~s10_line[4*texel+3];
    assign in_group[1][texel] = s10_line[4*texel+3];
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam int LINE = SLOTS * half + slot;
      localparam logic [4:0] NUMBER = 5'(LINE);

      logic              slot_valid;
      logic [3:0]        slot_bank;
      logic [3:0]        line_bank;
      logic [SET_W-1:0]  slot_set;
      logic [TAG_W-1:0]  slot_tag;
      logic [MASK_W-1:0] slot_mask;

      // Line n is first named by texel n or a later one, so no texel below LINE falls in this slot. Leaving
      // them out keeps the second group's compaction at about a third of the first's.
      always_comb begin
        line_bank = '0;
        slot_set = '0;
        slot_tag = '0;
        slot_mask = '0;
        for (int texel = LINE; texel < 16; texel++) begin
          logic here;
          logic pick;
          here = s10_slot[SLOTS*texel + slot] & in_group[half][texel];
          pick = s10_first[texel] & here;
          line_bank = line_bank | ({4{pick}} & s10_bank[4*texel +: 4]);
          slot_set = slot_set | ({SET_W{pick}} & s10_set[SET_W*texel +: SET_W]);
          slot_tag = slot_tag | ({TAG_W{pick}} & s10_line_tag[TAG_W*texel +: TAG_W]);
          slot_mask[texel] = here;
        end
      end

      if (slot == 0) begin : g_null
        // A null quad sends one request on the bank named by its tag.
        assign slot_valid = s10_null | (NUMBER < s10_count);
        assign slot_bank = s10_null ? s10_tag[3:0] : line_bank;
      end else begin : g_line
        assign slot_valid = ~s10_null & (NUMBER < s10_count);
        assign slot_bank = line_bank;
      end

      assign stage_group[half][SLOT_W*slot +: SLOT_W] = {slot_valid, slot_bank, slot_set, slot_tag, slot_mask};
    end
  end

  // TEXEL RECORD
  for (genvar texel = 0; texel < 16; texel++) begin : g_active
    assign active[texel] = s10_mask[texel/4] & ~s10_null;
  end

  always_comb begin
    stage_record = '0;
    stage_record[REC_QTAG +: QTAG_W] = s10_tag;
    stage_record[REC_NULL] = s10_null;
    stage_record[REC_PIXELS +: 4] = s10_mask;
    stage_record[REC_SIZE +: 3] = s10_null ? 3'd0 : s10_texel_size;
    stage_record[REC_COUNT +: 5] = s10_null ? 5'd1 : s10_count;
    for (int texel = 0; texel < 16; texel++) begin
      stage_record[REC_TEXEL + REC_TEXEL_W*texel +: REC_TEXEL_W] = {REC_TEXEL_W{active[texel]}}
                                                                   & {s10_line[4*texel +: 4], s10_offset[7*texel +: 7]};
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      stage_record[REC_FRAC + 16*pixel +: 16] = {16{active[4*pixel]}}
                                                & {s10_fraction[8*(pixel+4) +: 8], s10_fraction[8*pixel +: 8]};
    end
  end

  // GROUP SKID
  // The stall is registered, so the stage-10 quad that is not taken in the cycle the stall forms waits here.
  // A quad of more than eight lines also waits here after its first group has been taken.
  assign offered_valid = skid_valid | s10_valid;
  assign offered_second = skid_valid & skid_second;
  assign stage_split = (s10_count > 5'd8) & ~s10_null;
  assign split = skid_valid ? skid_split : stage_split;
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

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_split <= stage_split;
    end
  end

  // The skid holds both compacted groups and the record, cut into parts of at most SKID_GROUP_W offered
  // bits. Each part has its own gate and its own copy of the skid valid, and a part of the groups also a
  // copy of the second-group flag. The copies drive only the select after the compaction, at most
  // SKID_GROUP_W selects each, so they never enter the compaction's AND-OR terms.
  for (genvar part = 0; part < GROUP_PARTS + RECORD_PARTS; part++) begin : g_skid
    logic held;
    logic group_clock;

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

    if (part < GROUP_PARTS) begin : g_lines
      localparam int LOW = part * SKID_GROUP_W;
      localparam int SIZE = (LOW + SKID_GROUP_W <= GROUP_W) ? SKID_GROUP_W : GROUP_W - LOW;

      logic            second;
      logic [SIZE-1:0] first_word;
      logic [SIZE-1:0] second_word;

      // The copy needs no reset, because it is read only while held and is loaded at the edge that
      // sets held.
      (* keep *)
      always_ff @(posedge clk) begin
        if (held) begin
          second <= second | accept;
        end else begin
          second <= accept;
        end
      end

      always_ff @(posedge group_clock) begin
        first_word <= stage_group[0][LOW +: SIZE];
        second_word <= stage_group[1][LOW +: SIZE];
      end

      assign offered_group[LOW +: SIZE] = held ? (second ? second_word : first_word)
                                               : stage_group[0][LOW +: SIZE];
    end else begin : g_record
      localparam int LOW = (part - GROUP_PARTS) * SKID_GROUP_W;
      localparam int SIZE = (LOW + SKID_GROUP_W <= REC_W) ? SKID_GROUP_W : REC_W - LOW;

      logic [SIZE-1:0] record_word;

      always_ff @(posedge group_clock) begin
        record_word <= stage_record[LOW +: SIZE];
      end

      assign record[LOW +: SIZE] = held ? record_word : stage_record[LOW +: SIZE];
    end
  end

  // OFFERED GROUP
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_offer
    logic [SLOT_W-1:0] word;

    assign word = offered_group[SLOT_W*slot +: SLOT_W];
    assign {group_valid[slot], group_bank[4*slot +: 4], group_set[SET_W*slot +: SET_W],
            group_line_tag[TAG_W*slot +: TAG_W], group_mask[MASK_W*slot +: MASK_W]} = word;
  end

  assign group_null = record[REC_NULL];
  assign group_tag = record[REC_QTAG +: QTAG_W];

endmodule
