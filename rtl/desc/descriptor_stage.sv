// Stage 1: layer clamp and layer-table index, requested level, descriptor fields captured.
module descriptor_stage
  import pavia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 stall_next,

  // INPUT REGISTER
  input  logic                 in_valid,
  input  logic [4*COORD_W-1:0] in_u,
  input  logic [4*COORD_W-1:0] in_v,
  input  logic [3:0]           in_level,
  input  logic [10:0]          in_layer,
  input  logic [1:0]           in_view,
  input  logic [QTAG_W-1:0]    in_tag,
  input  logic [3:0]           in_mask,

  // DESCRIPTOR
  input  logic                 desc_enabled,
  input  logic [15:0]          width,
  input  logic [15:0]          height,
  input  logic [3:0]           levels,        // at most 12
  input  logic [2:0]           texel_size,
  input  logic [1:0]           wrap_u,
  input  logic [1:0]           wrap_v,
  input  logic [2:0]           block_height,
  input  logic [11:0]          last_layer,
  input  logic [8:0]           table_base,
  input  logic [11*16-1:0]     level_offsets,

  // LAYER-TABLE READ
  output logic                 layer_read,
  output logic [8:0]           layer_index,

  // STAGE REGISTER
  output logic                 s1_valid,
  output logic                 s1_null,
  output logic [8*39-1:0]      s1_coord,      // u of pixels 0-3, then v, shifted left by the quad's level
  output logic                 s1_clamped,    // the quad's level is beyond the last, so the level is the last
  output logic [3:0]           s1_level,
  output logic [11:0]          s1_range,      // levels from the requested one up to the last
  output logic [15:0]          s1_width,
  output logic [15:0]          s1_height,
  output logic [12:0]          s1_width_zero, // bit k: width >> k is 0
  output logic [12:0]          s1_height_zero,
  output logic [2:0]           s1_texel_size,
  output logic [1:0]           s1_wrap_u,
  output logic [1:0]           s1_wrap_v,
  output logic [2:0]           s1_block_height,
  output logic [11*16-1:0]     s1_level_offsets,
  output logic [QTAG_W-1:0]    s1_tag,
  output logic [3:0]           s1_mask
);

  localparam int FIELD_W = 2 + 4 + 12 + 16 + 16 + 13 + 13 + 3 + 2 + 2 + 3 + 11 * 16 + QTAG_W + 4;

  logic            stall;
  logic            advance;
  logic [3:0]      level;
  logic [11:0]     range;
  logic [11:0]     layer_sum;
  logic            layer_over;
  logic [8:0]      index_sum;
  logic [8:0]      index_last;
  logic [12:0]     width_zero;
  logic [12:0]     height_zero;
  logic [8*39-1:0] coord;
  logic [FIELD_W-1:0] fields;
  logic            clock_enable;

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

  // REQUESTED LEVEL
  assign level = (in_level < levels) ? in_level : levels - 4'd1;

  for (genvar k = 0; k < 12; k++) begin : g_range
    assign range[k] = (4'(k) >= level) & (4'(k) < levels);
  end

  // LAYER CLAMP AND TABLE INDEX
  // Both candidate sums are formed beside the clamp compare, because the last layer arrives from the SRAM.
  // The pick is written as AND-OR so that synthesis does not share one adder behind a late multiplexer.
  assign layer_sum = {1'b0, in_layer} + {10'd0, in_view};
  assign layer_over = layer_sum > last_layer;
  assign index_sum = table_base + layer_sum[8:0];
  assign index_last = table_base + last_layer[8:0];
  assign layer_index = ({9{layer_over}} & index_last) | ({9{~layer_over}} & index_sum);
  assign layer_read = advance & in_valid;

  // LEVEL SIZE FLAGS
  for (genvar k = 0; k < 13; k++) begin : g_zero
    assign width_zero[k] = (width >> k) == 16'd0;
    assign height_zero[k] = (height >> k) == 16'd0;
  end

  // COORDINATES
  // The shift uses the quad's level, which is known early. When that level is clamped to the last one,
  // the final level equals the clamped one and the remainder unit takes the unshifted coordinate instead.
  for (genvar lane = 0; lane < 8; lane++) begin : g_coord
    logic [COORD_W-1:0] value;

    if (lane < 4) begin : g_u
      assign value = in_u[COORD_W*lane +: COORD_W];
    end else begin : g_v
      assign value = in_v[COORD_W*(lane-4) +: COORD_W];
    end

    assign coord[39*lane +: 39] = {{15{value[COORD_W-1]}}, value} << in_level;
  end

  // STAGE REGISTER
  // The coordinates take a gate for every two lanes, the other fields three gates.
  assign clock_enable = advance;
  assign fields = {~desc_enabled | (in_mask == 4'd0), in_level >= levels, in_level, range, width, height,
                   width_zero, height_zero, texel_size, wrap_u, wrap_v, block_height, level_offsets, in_tag, in_mask};

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
    end
  end

  gated_register #(.WIDTH(8*39), .GROUP(2*39)) u_coord_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (clock_enable),
    .d       (coord),
    .q       (s1_coord)
  );

  gated_register #(.WIDTH(FIELD_W), .GROUP(92)) u_field_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (clock_enable),
    .d       (fields),
    .q       ({s1_null, s1_clamped, s1_level, s1_range, s1_width, s1_height, s1_width_zero, s1_height_zero,
               s1_texel_size, s1_wrap_u, s1_wrap_v, s1_block_height, s1_level_offsets, s1_tag, s1_mask})
  );

endmodule
