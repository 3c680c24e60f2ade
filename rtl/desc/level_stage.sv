// Stage 2: final level from the resident mask, level size and offset, and where the coordinates at that level start.
module level_stage
  import pavia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 stall_next,

  // STAGE 1
  input  logic                 s1_valid,
  input  logic                 s1_null,
  input  logic [8*39-1:0]      s1_coord,
  input  logic                 s1_clamped,
  input  logic [3:0]           s1_level,
  input  logic [11:0]          s1_range,
  input  logic [15:0]          s1_width,
  input  logic [15:0]          s1_height,
  input  logic [12:0]          s1_width_zero,
  input  logic [12:0]          s1_height_zero,
  input  logic [2:0]           s1_texel_size,
  input  logic [1:0]           s1_wrap_u,
  input  logic [1:0]           s1_wrap_v,
  input  logic [2:0]           s1_block_height,
  input  logic [11*16-1:0]     s1_level_offsets,
  input  logic [QTAG_W-1:0]    s1_tag,
  input  logic [3:0]           s1_mask,

  // LAYER-TABLE ENTRY
  input  logic [30:0]          layer_base,
  input  logic [11:0]          resident,

  // STAGE REGISTER
  output logic                 s2_valid,
  output logic                 s2_null,
  output logic [8*39-1:0]      s2_coord,
  output logic [15:0]          s2_position,   // one-hot: bit of the coordinates where the final level starts
  output logic [15:0]          s2_size_u,
  output logic [15:0]          s2_size_v,
  output logic                 s2_unit_u,
  output logic                 s2_unit_v,
  output logic [1:0]           s2_wrap_u,
  output logic [1:0]           s2_wrap_v,
  output logic [2:0]           s2_texel_size,
  output logic [2:0]           s2_block_height,
  output logic [30:0]          s2_layer_base,
  output logic [15:0]          s2_level_offset,
  output logic [QTAG_W-1:0]    s2_tag,
  output logic [3:0]           s2_mask
);

  localparam int FIELD_W = 1 + 16 + 16 + 16 + 1 + 1 + 2 + 2 + 3 + 3 + 31 + 16 + QTAG_W + 4;

  logic           stall;
  logic           advance;
  logic [11:0]    candidates;
  logic [11:0]    final_level;   // one-hot
  logic [15:0]    position;      // one-hot bit of the shifted coordinate where the final level starts
  logic           none;
  logic [15:0]    size_u;
  logic [15:0]    size_v;
  logic           unit_u;
  logic           unit_v;
  logic [15:0]    level_offset;
  logic [11:0]    lower_1;
  logic [11:0]    lower_2;
  logic [11:0]    lower_4;
  logic [11:0]    lower_8;
  logic [11:0]    lower;         // bit k: a candidate level below k
  logic [FIELD_W-1:0] fields;
  logic           clock_enable;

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

  // FINAL LEVEL
  assign candidates = resident & s1_range;

  // The lowest candidate is found with a prefix OR four levels deep.
  assign lower_1 = {candidates[10:0], 1'b0};
  assign lower_2 = lower_1 | {lower_1[10:0], 1'b0};
  assign lower_4 = lower_2 | {lower_2[9:0], 2'd0};
  assign lower_8 = lower_4 | {lower_4[7:0], 4'd0};
  assign lower = lower_8 | {lower_8[3:0], 8'd0};

  assign final_level = candidates & ~lower;
  assign none = candidates == 12'd0;

  // LEVEL SIZE AND OFFSET
  // A level size of 0 becomes 1, and bit k + 1 of the zero flags marks a size of exactly 1.
  always_comb begin
    size_u = '0;
    size_v = '0;
    unit_u = 1'b0;
    unit_v = 1'b0;
    level_offset = '0;
    for (int k = 0; k < 12; k++) begin
      size_u = size_u | ({16{final_level[k]}} & ((s1_width >> k) | {15'd0, s1_width_zero[k]}));
      size_v = size_v | ({16{final_level[k]}} & ((s1_height >> k) | {15'd0, s1_height_zero[k]}));
      unit_u = unit_u | (final_level[k] & s1_width_zero[k+1]);
      unit_v = unit_v | (final_level[k] & s1_height_zero[k+1]);
    end
    for (int k = 1; k < 12; k++) begin
      level_offset = level_offset | ({16{final_level[k]}} & s1_level_offsets[16*(k-1) +: 16]);
    end
  end

  // COORDINATE POSITION
  // The coordinate at the final level is u >>> (F - L), which is bits F + 23 to F of u shifted left by
  // the quad's level. Only the position is registered here, because this stage starts from SRAM data.
  assign position = s1_clamped ? (16'd1 << s1_level) : {4'd0, final_level};

  // STAGE REGISTER
  // The coordinates take a gate for every two lanes, the other fields two gates.
  assign clock_enable = advance;
  assign fields = {s1_null | none, position, size_u, size_v, unit_u, unit_v, s1_wrap_u, s1_wrap_v, s1_texel_size,
                   s1_block_height, layer_base, level_offset, s1_tag, s1_mask};

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  gated_register #(.WIDTH(8*39), .GROUP(2*39)) u_coord_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (clock_enable),
    .d       (s1_coord),
    .q       (s2_coord)
  );

  gated_register #(.WIDTH(FIELD_W), .GROUP(60)) u_field_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (clock_enable),
    .d       (fields),
    .q       ({s2_null, s2_position, s2_size_u, s2_size_v, s2_unit_u, s2_unit_v, s2_wrap_u, s2_wrap_v, s2_texel_size,
               s2_block_height, s2_layer_base, s2_level_offset, s2_tag, s2_mask})
  );

endmodule
