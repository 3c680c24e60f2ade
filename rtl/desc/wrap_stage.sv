// Stage 8: texel columns and rows of both footprint corners of every pixel.
module wrap_stage
  import pavia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 stall_next,

  // STAGE 7
  input  logic                 s7_valid,
  input  logic                 s7_null,
  input  logic [8*15-1:0]      s7_remainder,
  input  logic [7:0]           s7_quotient,
  input  logic [7:0]           s7_saturated,
  input  logic [7:0]           s7_beyond,
  input  logic [7:0]           s7_negative,
  input  logic [7:0]           s7_below,
  input  logic [8*8-1:0]       s7_fraction,
  input  logic [1:0][15:0]     s7_size,
  input  logic [1:0][15:0]     s7_last,
  input  logic [1:0]           s7_unit,
  input  logic [1:0][1:0]      s7_wrap,
  input  logic [2:0]           s7_texel_size,
  input  logic [2:0]           s7_block_height,
  input  logic [16:0]          s7_gobs_per_row,
  input  logic [30:0]          s7_base,
  input  logic [QTAG_W-1:0]    s7_tag,
  input  logic [3:0]           s7_mask,

  // STAGE REGISTER
  output logic                 s8_valid,
  output logic                 s8_null,
  output logic [8*16-1:0]      s8_low,        // columns of pixels 0-3, then rows
  output logic [8*16-1:0]      s8_high,
  output logic [8*8-1:0]       s8_fraction,
  output logic [2:0]           s8_texel_size,
  output logic [2:0]           s8_block_height,
  output logic [6:0]           s8_block_mask, // 2^block_height - 1
  output logic [16:0]          s8_gobs_per_row,
  output logic [30:0]          s8_base,
  output logic [QTAG_W-1:0]    s8_tag,
  output logic [3:0]           s8_mask
);

  localparam int FIELD_W = 1 + 3 + 3 + 7 + 17 + 31 + QTAG_W + 4;

  logic               stall;
  logic               advance;
  logic [8*16-1:0]    low;
  logic [8*16-1:0]    high;
  logic [FIELD_W-1:0] fields;
  logic               clock_enable;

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

  // LANES
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    wrap_lane u_lane (
      .remainder (s7_remainder[15*lane +: 15]),
      .quotient  (s7_quotient[lane]),
      .saturated (s7_saturated[lane]),
      .beyond    (s7_beyond[lane]),
      .negative  (s7_negative[lane]),
      .below     (s7_below[lane]),
      .size      (s7_size[lane/4]),
      .last      (s7_last[lane/4]),
      .unit      (s7_unit[lane/4]),
      .wrap      (s7_wrap[lane/4]),
      .low       (low[16*lane +: 16]),
      .high      (high[16*lane +: 16])
    );
  end

  // STAGE REGISTER
  // Each lane's corners and fraction go with the lane next to it behind one gate.
  assign clock_enable = advance;
  assign fields = {s7_null, s7_texel_size, s7_block_height, 7'((8'd1 << s7_block_height) - 8'd1), s7_gobs_per_row,
                   s7_base, s7_tag, s7_mask};

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else if (advance) begin
      s8_valid <= s7_valid;
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    gated_register #(.WIDTH(80), .GROUP(80)) u_lane_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (clock_enable),
      .d       ({low[32*pair +: 32], high[32*pair +: 32], s7_fraction[16*pair +: 16]}),
      .q       ({s8_low[32*pair +: 32], s8_high[32*pair +: 32], s8_fraction[16*pair +: 16]})
    );
  end

  gated_register #(.WIDTH(FIELD_W), .GROUP(FIELD_W)) u_field_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (clock_enable),
    .d       (fields),
    .q       ({s8_null, s8_texel_size, s8_block_height, s8_block_mask, s8_gobs_per_row, s8_base, s8_tag, s8_mask})
  );

endmodule
