// Stage 9: block-linear tiling of the footprint rows and columns, and the texels that touch a line first.
module tiling_stage
  import pavia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 stall_next,

  // STAGE 8
  input  logic                 s8_valid,
  input  logic                 s8_null,
  input  logic [8*16-1:0]      s8_low,
  input  logic [8*16-1:0]      s8_high,
  input  logic [8*8-1:0]       s8_fraction,
  input  logic [2:0]           s8_texel_size,
  input  logic [2:0]           s8_block_height,
  input  logic [6:0]           s8_block_mask,
  input  logic [16:0]          s8_gobs_per_row,
  input  logic [30:0]          s8_base,
  input  logic [QTAG_W-1:0]    s8_tag,
  input  logic [3:0]           s8_mask,

  // STAGE REGISTER
  output logic                 s9_valid,
  output logic                 s9_null,
  output logic [8*31-1:0]      s9_row_sum,    // row 2p + k: pixel p, v0 (k = 0) or v1 (k = 1)
  output logic [8*31-1:0]      s9_row_carry,
  output logic [8*3-1:0]       s9_row_low,    // row bits 2:0
  output logic [8*24-1:0]      s9_column,     // column 2p + k: GOB column shifted by the block height
  output logic [30:0]          s9_base,
  output logic [8*6-1:0]       s9_column_low, // byte-column bits 5:0
  output logic [27:0]          s9_row_equal,  // pairs i < j of rows in one line row
  output logic [27:0]          s9_column_equal,
  output logic [15:0]          s9_first,      // texel that touches its line first
  output logic [4*3-1:0]       s9_first_count,// first texels of each pixel
  output logic [8*8-1:0]       s9_fraction,
  output logic [2:0]           s9_texel_size,
  output logic [QTAG_W-1:0]    s9_tag,
  output logic [3:0]           s9_mask
);

  localparam int FIELD_W = 1 + 31 + 28 + 28 + 16 + 12 + 64 + 3 + QTAG_W + 4;

  logic             stall;
  logic             advance;
  logic [7:0][15:0] row;
  logic [7:0][15:0] column;
  logic [15:0]      column_low_bits;  // column bits below the line
  logic [15:0]      column_mask;
  logic [8*31-1:0]  row_sum;
  logic [8*31-1:0]  row_carry;
  logic [8*3-1:0]   row_low;
  logic [8*24-1:0]  column_term;
  logic [8*6-1:0]   column_low;
  logic [27:0]      row_equal;
  logic [27:0]      column_equal;
  logic [15:0]      active;
  logic [15:0]      first;
  logic [4*3-1:0]   first_count;
  logic [FIELD_W-1:0] fields;
  logic             clock_enable;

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

  // CORNERS
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_corner
    assign column[2*pixel] = s8_low[16*pixel +: 16];
    assign column[2*pixel+1] = s8_high[16*pixel +: 16];
    assign row[2*pixel] = s8_low[16*(pixel+4) +: 16];
    assign row[2*pixel+1] = s8_high[16*(pixel+4) +: 16];
  end

  // ROWS
  // The GOB row is split at the block height, so its product with the GOBs per row is already shifted.
  for (genvar index = 0; index < 8; index++) begin : g_row
    logic [12:0] gob_row;
    logic [12:0] gob_block_row;
    logic [6:0]  gob_in_block;

    assign gob_row = row[index][15:3];
    assign gob_block_row = gob_row & ~{6'd0, s8_block_mask};
    assign gob_in_block = gob_row[6:0] & s8_block_mask;

    row_multiplier u_multiplier (
      .gob_row      (gob_block_row),
      .gobs_per_row (s8_gobs_per_row),
      .gob_in_block (gob_in_block),
      .sum          (row_sum[31*index +: 31]),
      .carry        (row_carry[31*index +: 31])
    );

    assign row_low[3*index +: 3] = row[index][2:0];
  end

  // COLUMNS
  for (genvar index = 0; index < 8; index++) begin : g_column
    logic [22:0] bytes;
    logic [23:0] gob_column;

    assign bytes = {7'd0, column[index]} << s8_texel_size;
    assign gob_column = {7'd0, bytes[22:6]} << s8_block_height;
    assign column_term[24*index +: 24] = gob_column;
    assign column_low[6*index +: 6] = bytes[5:0];
  end

  // SHARED LINES
  // Two texels share a line exactly when their rows agree above bit 1 and their byte columns above bit 4.
  // This holds because the tiled offset over 512 stays below 2^31 and the GOB column below the GOBs per
  // row, so adding the level base keeps distinct lines distinct.
  assign column_low_bits = (s8_texel_size >= 3'd5) ? 16'd0 : 16'((17'd1 << (3'd5 - s8_texel_size)) - 17'd1);
  assign column_mask = ~column_low_bits;

  for (genvar one = 0; one < 7; one++) begin : g_pair_one
    for (genvar two = one + 1; two < 8; two++) begin : g_pair_two
      assign row_equal[pair(one, two)] = row[one][15:2] == row[two][15:2];
      assign column_equal[pair(one, two)] = ((column[one] ^ column[two]) & column_mask) == 16'd0;
    end
  end

  // FIRST TEXELS
  // Texel t = 4p + k takes row 2p + k[1] and column 2p + k[0].
  for (genvar texel = 0; texel < 16; texel++) begin : g_texel
    localparam int ROW = 2 * (texel / 4) + (texel % 4) / 2;
    localparam int COLUMN = 2 * (texel / 4) + texel % 2;

    logic [15:0] earlier;

    assign active[texel] = s8_mask[texel/4] & ~s8_null;

    for (genvar other = 0; other < 16; other++) begin : g_other
      localparam int OTHER_ROW = 2 * (other / 4) + (other % 4) / 2;
      localparam int OTHER_COLUMN = 2 * (other / 4) + other % 2;

      if (other >= texel) begin : g_later
        assign earlier[other] = 1'b0;
      end else begin : g_earlier
        logic row_match;
        logic column_match;

        if (OTHER_ROW == ROW) begin : g_same_row
          assign row_match = 1'b1;
        end else begin : g_other_row
          assign row_match = row_equal[pair(ROW, OTHER_ROW)];
        end

        if (OTHER_COLUMN == COLUMN) begin : g_same_column
          assign column_match = 1'b1;
        end else begin : g_other_column
          assign column_match = column_equal[pair(COLUMN, OTHER_COLUMN)];
        end

        assign earlier[other] = active[other] & row_match & column_match;
      end
    end

    assign first[texel] = active[texel] & (earlier == 16'd0);
  end

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_first_count
    assign first_count[3*pixel +: 3] = {2'd0, first[4*pixel]} + {2'd0, first[4*pixel+1]} + {2'd0, first[4*pixel+2]} + {2'd0, first[4*pixel+3]};
  end

  // STAGE REGISTER
  // Row and column k share a gate, and the remaining fields take two.
  assign clock_enable = advance;
  assign fields = {s8_null, s8_base, row_equal, column_equal, first, first_count, s8_fraction, s8_texel_size, s8_tag,
                   s8_mask};

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_valid <= 1'b0;
    end else if (advance) begin
      s9_valid <= s8_valid;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_register
    gated_register #(.WIDTH(95), .GROUP(95)) u_corner_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (clock_enable),
      .d       ({row_sum[31*index +: 31], row_carry[31*index +: 31], row_low[3*index +: 3], column_term[24*index +: 24],
                 column_low[6*index +: 6]}),
      .q       ({s9_row_sum[31*index +: 31], s9_row_carry[31*index +: 31], s9_row_low[3*index +: 3],
                 s9_column[24*index +: 24], s9_column_low[6*index +: 6]})
    );
  end

  gated_register #(.WIDTH(FIELD_W), .GROUP(98)) u_field_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (clock_enable),
    .d       (fields),
    .q       ({s9_null, s9_base, s9_row_equal, s9_column_equal, s9_first, s9_first_count, s9_fraction, s9_texel_size,
               s9_tag, s9_mask})
  );

endmodule
