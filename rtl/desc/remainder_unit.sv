// Stages 3 to 7: the eight footprint origins modulo the level size, with the per-quad values carried alongside.
module remainder_unit
  import pavia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 stall_next,

  // STAGE 2
  input  logic                 s2_valid,
  input  logic                 s2_null,
  input  logic [8*39-1:0]      s2_coord,
  input  logic [15:0]          s2_position,
  input  logic [15:0]          s2_size_u,
  input  logic [15:0]          s2_size_v,
  input  logic                 s2_unit_u,
  input  logic                 s2_unit_v,
  input  logic [1:0]           s2_wrap_u,
  input  logic [1:0]           s2_wrap_v,
  input  logic [2:0]           s2_texel_size,
  input  logic [2:0]           s2_block_height,
  input  logic [30:0]          s2_layer_base,
  input  logic [15:0]          s2_level_offset,
  input  logic [QTAG_W-1:0]    s2_tag,
  input  logic [3:0]           s2_mask,

  // STAGE 7
  output logic [4:0]           valid,         // stages 3 to 7
  output logic                 s7_null,
  output logic [8*15-1:0]      s7_remainder,
  output logic [7:0]           s7_quotient,
  output logic [7:0]           s7_saturated,
  output logic [7:0]           s7_beyond,
  output logic [7:0]           s7_negative,
  output logic [7:0]           s7_below,
  output logic [8*8-1:0]       s7_fraction,
  output logic [1:0][15:0]     s7_size,       // u, v
  output logic [1:0][15:0]     s7_last,       // size - 1
  output logic [1:0]           s7_unit,
  output logic [1:0][1:0]      s7_wrap,
  output logic [2:0]           s7_texel_size,
  output logic [2:0]           s7_block_height,
  output logic [16:0]          s7_gobs_per_row,
  output logic [30:0]          s7_base,
  output logic [QTAG_W-1:0]    s7_tag,
  output logic [3:0]           s7_mask
);

  localparam int QUAD_W = 1 + 3 + 3 + 17 + 31 + QTAG_W + 4;

  logic                       stall;
  logic                       advance;
  logic [1:0][15:0]           size_in;
  logic [1:0]                 unit_in;
  logic [1:0][1:0]            wrap_in;
  logic [1:0][14:0]           triple_in;
  logic [1:0][14:0]           five_in;
  logic [1:0][14:0]           seven_in;
  logic [1:0][4:0][15:0]      divisor;
  logic [1:0][3:0][2:0][14:0] odd;
  logic [1:0][14:0]           triple_last;
  logic [1:0][4:0]            enable;
  logic [16:0]                gobs_per_row;
  logic [5:0][QUAD_W-1:0]     quad_word;     // stage 2, then stages 3 to 7
  logic                       clock_enable;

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
  assign clock_enable = advance;

  assign size_in = {s2_size_v, s2_size_u};
  assign unit_in = {s2_unit_v, s2_unit_u};
  assign wrap_in = {s2_wrap_v, s2_wrap_u};

  // DIVISORS
  // Stages 3 to 6 take three quotient bits a step and need 5 and 7 times the size as well, and stage 7
  // takes two. The odd multiples are kept modulo 2^15, which is exact wherever a step can take them.
  // Clamp modes (1 and 3) take no remainder, so the magnitude reaches the last stage unchanged.
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [3:0][15:0] size_q;
    logic [3:0][14:0] triple_q;
    logic [2:0][14:0] five_q;
    logic [2:0][14:0] seven_q;
    logic [4:0]       unit_q;
    logic [4:0][1:0]  wrap_q;
    logic [15:0]      size_out;
    logic [15:0]      last_out;

    assign triple_in[axis] = size_in[axis][14:0] + {size_in[axis][13:0], 1'b0};
    assign five_in[axis] = size_in[axis][14:0] + {size_in[axis][12:0], 2'd0};
    assign seven_in[axis] = {size_in[axis][11:0], 3'd0} - size_in[axis][14:0];

    assign divisor[axis][0] = size_in[axis];
    assign odd[axis][0] = {seven_in[axis], five_in[axis], triple_in[axis]};
    assign enable[axis][0] = ~wrap_in[axis][0];

    for (genvar stage = 1; stage < 5; stage++) begin : g_stage
      assign divisor[axis][stage] = size_q[stage-1];
      assign enable[axis][stage] = ~wrap_q[stage-1][0];
    end

    for (genvar stage = 1; stage < 4; stage++) begin : g_odd
      assign odd[axis][stage] = {seven_q[stage-1], five_q[stage-1], triple_q[stage-1]};
    end

    assign triple_last[axis] = triple_q[3];

    // One gate for each of stages 3 to 5, and one for stages 6 and 7.
    gated_register #(.WIDTH(64), .GROUP(64)) u_stage_3 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (clock_enable),
      .d       ({wrap_in[axis], unit_in[axis], seven_in[axis], five_in[axis], triple_in[axis], size_in[axis]}),
      .q       ({wrap_q[0], unit_q[0], seven_q[0], five_q[0], triple_q[0], size_q[0]})
    );

    for (genvar stage = 1; stage < 3; stage++) begin : g_middle
      gated_register #(.WIDTH(64), .GROUP(64)) u_stage (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (clock_enable),
        .d       ({wrap_q[stage-1], unit_q[stage-1], seven_q[stage-1], five_q[stage-1], triple_q[stage-1],
                   size_q[stage-1]}),
        .q       ({wrap_q[stage], unit_q[stage], seven_q[stage], five_q[stage], triple_q[stage], size_q[stage]})
      );
    end

    gated_register #(.WIDTH(69), .GROUP(69)) u_stage_6 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (clock_enable),
      .d       ({wrap_q[3], unit_q[3], size_q[3], size_q[3] - 16'd1, wrap_q[2], unit_q[2], triple_q[2], size_q[2]}),
      .q       ({wrap_q[4], unit_q[4], size_out, last_out, wrap_q[3], unit_q[3], triple_q[3], size_q[3]})
    );

    assign s7_size[axis] = size_out;
    assign s7_last[axis] = last_out;
    assign s7_unit[axis] = unit_q[4];
    assign s7_wrap[axis] = wrap_q[4];
  end

  // LANES
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    remainder_lane u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .stall_next (stall_next),
      .coordinate (s2_coord[39*lane +: 39]),
      .position   (s2_position),
      .divisor    (divisor[lane/4]),
      .odd        (odd[lane/4]),
      .triple     (triple_last[lane/4]),
      .enable     (enable[lane/4]),
      .remainder  (s7_remainder[15*lane +: 15]),
      .quotient   (s7_quotient[lane]),
      .saturated  (s7_saturated[lane]),
      .beyond     (s7_beyond[lane]),
      .negative   (s7_negative[lane]),
      .below      (s7_below[lane]),
      .fraction   (s7_fraction[8*lane +: 8])
    );
  end

  // QUAD VALUES
  // GOBs per row are ((width << texel size) + 63) >> 6, at most 17 bits.
  assign gobs_per_row = 17'((({7'd0, s2_size_u} << s2_texel_size) + 23'd63) >> 6);

  assign quad_word[0] = {s2_null, s2_texel_size, s2_block_height, gobs_per_row, s2_layer_base + {15'd0, s2_level_offset},
                        s2_tag, s2_mask};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[3:0], s2_valid};
    end
  end

  for (genvar stage = 0; stage < 5; stage++) begin : g_quad
    gated_register #(.WIDTH(QUAD_W), .GROUP(QUAD_W)) u_stage (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (clock_enable),
      .d       (quad_word[stage]),
      .q       (quad_word[stage+1])
    );
  end

  assign {s7_null, s7_texel_size, s7_block_height, s7_gobs_per_row, s7_base, s7_tag, s7_mask} = quad_word[5];

endmodule
