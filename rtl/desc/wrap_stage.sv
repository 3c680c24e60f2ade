// Stage 8: texel columns and rows of both footprint corners of every pixel.
module wrap_stage
  import pavia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 advance,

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

  logic [8*16-1:0] low;
  logic [8*16-1:0] high;
  logic            stage_clock;
  logic            clock_enable;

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
  assign clock_enable = rst | advance;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
    s8_null <= s7_null;
    s8_low <= low;
    s8_high <= high;
    s8_fraction <= s7_fraction;
    s8_texel_size <= s7_texel_size;
    s8_block_height <= s7_block_height;
    s8_block_mask <= 7'((8'd1 << s7_block_height) - 8'd1);
    s8_gobs_per_row <= s7_gobs_per_row;
    s8_base <= s7_base;
    s8_tag <= s7_tag;
    s8_mask <= s7_mask;
  end

endmodule
