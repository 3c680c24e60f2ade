// Stage 10: line address, bank and byte offset of the 16 texels, and the line numbering of the quad.
module address_stage
  import pavia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 stall_next,

  // STAGE 9
  input  logic                 s9_valid,
  input  logic                 s9_null,
  input  logic [8*31-1:0]      s9_row_sum,
  input  logic [8*31-1:0]      s9_row_carry,
  input  logic [8*3-1:0]       s9_row_low,
  input  logic [8*24-1:0]      s9_column,
  input  logic [30:0]          s9_base,
  input  logic [8*6-1:0]       s9_column_low,
  input  logic [27:0]          s9_row_equal,
  input  logic [27:0]          s9_column_equal,
  input  logic [15:0]          s9_first,
  input  logic [4*3-1:0]       s9_first_count,
  input  logic [8*8-1:0]       s9_fraction,
  input  logic [2:0]           s9_texel_size,
  input  logic [QTAG_W-1:0]    s9_tag,
  input  logic [3:0]           s9_mask,

  // STAGE REGISTER
  output logic                 s10_valid,
  output logic                 s10_null,
  output logic [16*4-1:0]      s10_bank,
  output logic [16*SET_W-1:0]  s10_set,
  output logic [16*TAG_W-1:0]  s10_line_tag,
  output logic [16*7-1:0]      s10_offset,
  output logic [16*4-1:0]      s10_line,
  output logic [16*SLOTS-1:0]  s10_slot,      // one-hot line[2:0] of each active texel
  output logic [15:0]          s10_first,
  output logic [4:0]           s10_count,
  output logic [8*8-1:0]       s10_fraction,
  output logic [2:0]           s10_texel_size,
  output logic [QTAG_W-1:0]    s10_tag,
  output logic [3:0]           s10_mask
);

  localparam int TEXEL_W = 4 + SET_W + TAG_W + 7 + 4 + SLOTS;
  localparam int FIELD_W = 1 + 16 + 5 + 64 + 3 + QTAG_W + 4;

  logic                stall;
  logic                advance;
  logic [16*4-1:0]     bank;
  logic [16*SET_W-1:0] set;
  logic [16*TAG_W-1:0] line_tag;
  logic [16*7-1:0]     offset;
  logic [15:0]         active;
  logic [3:0][2:0]     pixel_count;   // first texels of each pixel
  logic [3:0][3:0]     pixel_base;    // first texels of the earlier pixels
  logic [15:0][3:0]    rank;          // first texels before texel t
  logic [16*4-1:0]     line;
  logic [16*SLOTS-1:0] slot;
  logic [4:0]          count;
  logic [FIELD_W-1:0]  fields;
  logic                clock_enable;

  // STALL COPY
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  assign advance = ~stall;

  function automatic int pair(input int a, input int b);
    int low;
    int high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    return 7 * low - low * (low - 1) / 2 + high - low - 1;
  endfunction

  // TEXEL ADDRESSES
  // Texel t = 4p + k takes row 2p + k[1] and column 2p + k[0].
  for (genvar texel = 0; texel < 16; texel++) begin : g_texel
    localparam int ROW = 2 * (texel / 4) + (texel % 4) / 2;
    localparam int COLUMN = 2 * (texel / 4) + texel % 2;

    logic [30:0] high_part;
    logic [2:0]  row_low;
    logic [5:0]  column_low;
    logic [32:0] line_address;

    assign high_part = s9_row_sum[31*ROW +: 31] + s9_row_carry[31*ROW +: 31] + {7'd0, s9_column[24*COLUMN +: 24]} + s9_base;
    assign row_low = s9_row_low[3*ROW +: 3];
    assign column_low = s9_column_low[6*COLUMN +: 6];
    assign line_address = {high_part, column_low[5], row_low[2]};

    assign bank[4*texel +: 4] = line_address[3:0] ^ line_address[7:4];
    assign set[SET_W*texel +: SET_W] = line_address[9:4];
    assign line_tag[TAG_W*texel +: TAG_W] = line_address[32:10];
    assign offset[7*texel +: 7] = {row_low[1], column_low[4], row_low[0], column_low[3:0]};
    assign active[texel] = s9_mask[texel/4] & ~s9_null;
  end

  // LINE NUMBERING
  // A line's number is the count of first texels before its own first texel: the first texels of the
  // earlier pixels plus those of its own pixel before it. Every other texel takes the number of the one
  // earlier first texel that it matches.
  assign pixel_count = s9_first_count;

  assign pixel_base[0] = 4'd0;
  assign pixel_base[1] = {1'b0, pixel_count[0]};
  assign pixel_base[2] = {1'b0, pixel_count[0]} + {1'b0, pixel_count[1]};
  assign pixel_base[3] = {1'b0, pixel_count[0]} + {1'b0, pixel_count[1]} + {1'b0, pixel_count[2]};
  assign count = {1'b0, pixel_base[3]} + {2'd0, pixel_count[3]};

  for (genvar texel = 0; texel < 16; texel++) begin : g_rank
    logic [1:0] own_pixel;

    if (texel % 4 == 0) begin : g_none
      assign own_pixel = 2'd0;
    end else if (texel % 4 == 1) begin : g_one
      assign own_pixel = {1'b0, s9_first[texel-1]};
    end else if (texel % 4 == 2) begin : g_two
      assign own_pixel = {1'b0, s9_first[texel-2]} + {1'b0, s9_first[texel-1]};
    end else begin : g_three
      assign own_pixel = {1'b0, s9_first[texel-3]} + {1'b0, s9_first[texel-2]} + {1'b0, s9_first[texel-1]};
    end

    assign rank[texel] = pixel_base[texel/4] + {2'd0, own_pixel};
  end

  for (genvar texel = 0; texel < 16; texel++) begin : g_line
    logic [16*4-1:0] candidate;    // rank of each earlier first texel on the same line
    logic [3:0]      number;

    for (genvar other = 0; other < 16; other++) begin : g_candidate
      localparam int ROW = 2 * (texel / 4) + (texel % 4) / 2;
      localparam int COLUMN = 2 * (texel / 4) + texel % 2;
      localparam int OTHER_ROW = 2 * (other / 4) + (other % 4) / 2;
      localparam int OTHER_COLUMN = 2 * (other / 4) + other % 2;

      if (other < texel) begin : g_earlier
        logic row_match;
        logic column_match;

        if (OTHER_ROW == ROW) begin : g_same_row
          assign row_match = 1'b1;
        end else begin : g_other_row
          assign row_match = s9_row_equal[pair(ROW, OTHER_ROW)];
        end

        if (OTHER_COLUMN == COLUMN) begin : g_same_column
          assign column_match = 1'b1;
        end else begin : g_other_column
          assign column_match = s9_column_equal[pair(COLUMN, OTHER_COLUMN)];
        end

        assign candidate[4*other +: 4] = {4{s9_first[other] & row_match & column_match}} & rank[other];
      end else if (other == texel) begin : g_own
        assign candidate[4*other +: 4] = {4{s9_first[texel]}} & rank[texel];
      end else begin : g_later
        assign candidate[4*other +: 4] = 4'd0;
      end
    end

    always_comb begin
      number = 4'd0;
      for (int other = 0; other < 16; other++) begin
        number = number | candidate[4*other +: 4];
      end
    end

    assign line[4*texel +: 4] = {4{active[texel]}} & number;
    assign slot[SLOTS*texel +: SLOTS] = {SLOTS{active[texel]}} & (SLOTS'(1) << number[2:0]);
  end

  // STAGE REGISTER
  // Two texels share a gate, and the quad's fields take one more.
  assign clock_enable = advance;
  assign fields = {s9_null, s9_first, count, s9_fraction, s9_texel_size, s9_tag, s9_mask};

  always_ff @(posedge clk) begin
    if (rst) begin
      s10_valid <= 1'b0;
    end else if (advance) begin
      s10_valid <= s9_valid;
    end
  end

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [1:0][TEXEL_W-1:0] texel_next;
    logic [1:0][TEXEL_W-1:0] texel_word;

    for (genvar index = 0; index < 2; index++) begin : g_texel
      localparam int TEXEL = 2 * group + index;

      assign texel_next[index] = {bank[4*TEXEL +: 4], set[SET_W*TEXEL +: SET_W], line_tag[TAG_W*TEXEL +: TAG_W],
                                  offset[7*TEXEL +: 7], line[4*TEXEL +: 4], slot[SLOTS*TEXEL +: SLOTS]};
      assign {s10_bank[4*TEXEL +: 4], s10_set[SET_W*TEXEL +: SET_W], s10_line_tag[TAG_W*TEXEL +: TAG_W],
              s10_offset[7*TEXEL +: 7], s10_line[4*TEXEL +: 4], s10_slot[SLOTS*TEXEL +: SLOTS]} = texel_word[index];
    end

    gated_register #(.WIDTH(2*TEXEL_W), .GROUP(2*TEXEL_W)) u_texel_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (clock_enable),
      .d       (texel_next),
      .q       (texel_word)
    );
  end

  gated_register #(.WIDTH(FIELD_W), .GROUP(FIELD_W)) u_field_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (clock_enable),
    .d       (fields),
    .q       ({s10_null, s10_first, s10_count, s10_fraction, s10_texel_size, s10_tag, s10_mask})
  );

endmodule
