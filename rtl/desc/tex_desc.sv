// Descriptor and address partition: quad in, coalesced line requests and texel records out.
module tex_desc
  import pavia_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [DESC_CHAINS-1:0]        scan_in,
  output logic [DESC_CHAINS-1:0]        scan_out,

  // QUAD PORT
  input  logic                          quad_valid,
  output logic                          quad_ready,
  input  logic [4*COORD_W-1:0]          quad_u,
  input  logic [4*COORD_W-1:0]          quad_v,
  input  logic [3:0]                    quad_level,
  input  logic [6:0]                    quad_desc,
  input  logic [10:0]                   quad_layer,
  input  logic [1:0]                    quad_view,
  input  logic [QTAG_W-1:0]             quad_tag,
  input  logic [3:0]                    quad_mask,
  input  logic                          quad_hold,

  // CONFIGURATION
  input  logic                          cfg_valid,
  input  logic [1:0]                    cfg_target,
  input  logic [8:0]                    cfg_index,
  input  logic [31:0]                   cfg_data,

  // BANK REQUESTS
  output logic [BANKS-1:0]              req_valid,
  output logic [BANKS*REQ_W-1:0]        req_data,
  input  logic [BANKS-1:0]              req_ready,

  // TEXEL RECORDS
  output logic                          rec_valid,
  output logic [REC_W-1:0]              rec_data,
  input  logic                          rec_credit,

  // STATUS AND EVENTS
  output logic                          desc_idle,
  output logic                          evt_quad,
  output logic [4:0]                    evt_lines,
  output logic [BANKS-1:0]              evt_stall
);

  // PIPELINE CONTROL
  // The stall is the group skid's valid bit, a register, so every stage up to 10 sees it one cycle
  // after a group was first not taken. Each stage registers its own copy of it from stall_next.
  logic stall;
  logic stall_next;

  // CONFIGURATION REGISTER
  // Configuration words are registered before they reach the SRAMs, so the wires from the top end at a
  // flop. The quad port stays closed in the cycle after a commit arrives, which keeps the delayed SRAM
  // write away from the first read after the port reopens.
  logic        cfg_valid_q;
  logic [1:0]  cfg_target_q;
  logic [8:0]  cfg_index_q;
  logic [31:0] cfg_data_q;
  logic        cfg_commit;
  logic        port_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
    cfg_target_q <= cfg_target;
    cfg_index_q <= cfg_index;
    cfg_data_q <= cfg_data;
  end

  assign cfg_commit = cfg_valid & ((cfg_target == CFG_DESC_COMMIT) | (cfg_target == CFG_LAYER_COMMIT));
  assign port_hold = quad_hold | cfg_commit;

  // INPUT REGISTER
  logic                 accept;
  logic                 desc_read;
  logic [6:0]           desc_read_index;
  logic                 in_valid;
  logic [4*COORD_W-1:0] in_u;
  logic [4*COORD_W-1:0] in_v;
  logic [3:0]           in_level;
  logic [6:0]           in_desc;
  logic [10:0]          in_layer;
  logic [1:0]           in_view;
  logic [QTAG_W-1:0]    in_tag;
  logic [3:0]           in_mask;
  logic                 in_skid_valid;

  quad_input u_input (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stall_next  (stall_next),
    .quad_valid  (quad_valid),
    .quad_ready  (quad_ready),
    .quad_u      (quad_u),
    .quad_v      (quad_v),
    .quad_level  (quad_level),
    .quad_desc   (quad_desc),
    .quad_layer  (quad_layer),
    .quad_view   (quad_view),
    .quad_tag    (quad_tag),
    .quad_mask   (quad_mask),
    .quad_hold   (port_hold),
    .accept      (accept),
    .read_enable (desc_read),
    .read_index  (desc_read_index),
    .in_valid    (in_valid),
    .in_u        (in_u),
    .in_v        (in_v),
    .in_level    (in_level),
    .in_desc     (in_desc),
    .in_layer    (in_layer),
    .in_view     (in_view),
    .in_tag      (in_tag),
    .in_mask     (in_mask),
    .skid_valid  (in_skid_valid)
  );

  // DESCRIPTORS
  logic             desc_enabled;
  logic [15:0]      desc_width;
  logic [15:0]      desc_height;
  logic [3:0]       desc_levels;
  logic [2:0]       desc_texel_size;
  logic [1:0]       desc_wrap_u;
  logic [1:0]       desc_wrap_v;
  logic [2:0]       desc_block_height;
  logic [11:0]      desc_last_layer;
  logic [8:0]       desc_table_base;
  logic [11*16-1:0] desc_level_offsets;

  descriptor_memory u_descriptors (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .stall_next    (stall_next),
    .cfg_valid     (cfg_valid_q),
    .cfg_target    (cfg_target_q),
    .cfg_index     (cfg_index_q[6:0]),
    .cfg_data      (cfg_data_q),
    .read_enable   (desc_read),
    .read_index    (desc_read_index),
    .lookup_index  (in_desc),
    .lookup_valid  (desc_enabled),
    .width         (desc_width),
    .height        (desc_height),
    .levels        (desc_levels),
    .texel_size    (desc_texel_size),
    .wrap_u        (desc_wrap_u),
    .wrap_v        (desc_wrap_v),
    .block_height  (desc_block_height),
    .last_layer    (desc_last_layer),
    .table_base    (desc_table_base),
    .level_offsets (desc_level_offsets)
  );

  // STAGE 1
  logic             layer_read;
  logic [8:0]       layer_index;
  logic             s1_valid;
  logic             s1_null;
  logic [8*39-1:0]  s1_coord;
  logic             s1_clamped;
  logic [3:0]       s1_level;
  logic [11:0]      s1_range;
  logic [15:0]      s1_width;
  logic [15:0]      s1_height;
  logic [12:0]      s1_width_zero;
  logic [12:0]      s1_height_zero;
  logic [2:0]       s1_texel_size;
  logic [1:0]       s1_wrap_u;
  logic [1:0]       s1_wrap_v;
  logic [2:0]       s1_block_height;
  logic [11*16-1:0] s1_level_offsets;
  logic [QTAG_W-1:0] s1_tag;
  logic [3:0]       s1_mask;

  descriptor_stage u_descriptor_stage (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .stall_next       (stall_next),
    .in_valid         (in_valid),
    .in_u             (in_u),
    .in_v             (in_v),
    .in_level         (in_level),
    .in_layer         (in_layer),
    .in_view          (in_view),
    .in_tag           (in_tag),
    .in_mask          (in_mask),
    .desc_enabled     (desc_enabled),
    .width            (desc_width),
    .height           (desc_height),
    .levels           (desc_levels),
    .texel_size       (desc_texel_size),
    .wrap_u           (desc_wrap_u),
    .wrap_v           (desc_wrap_v),
    .block_height     (desc_block_height),
    .last_layer       (desc_last_layer),
    .table_base       (desc_table_base),
    .level_offsets    (desc_level_offsets),
    .layer_read       (layer_read),
    .layer_index      (layer_index),
    .s1_valid         (s1_valid),
    .s1_null          (s1_null),
    .s1_coord         (s1_coord),
    .s1_clamped       (s1_clamped),
    .s1_level         (s1_level),
    .s1_range         (s1_range),
    .s1_width         (s1_width),
    .s1_height        (s1_height),
    .s1_width_zero    (s1_width_zero),
    .s1_height_zero   (s1_height_zero),
    .s1_texel_size    (s1_texel_size),
    .s1_wrap_u        (s1_wrap_u),
    .s1_wrap_v        (s1_wrap_v),
    .s1_block_height  (s1_block_height),
    .s1_level_offsets (s1_level_offsets),
    .s1_tag           (s1_tag),
    .s1_mask          (s1_mask)
  );

  // LAYER TABLE
  logic [30:0] layer_base;
  logic [11:0] layer_resident;

  layer_memory u_layers (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stall_next  (stall_next),
    .cfg_valid   (cfg_valid_q),
    .cfg_target  (cfg_target_q),
    .cfg_index   (cfg_index_q),
    .cfg_data    (cfg_data_q),
    .read_enable (layer_read),
    .read_index  (layer_index),
    .layer_base  (layer_base),
    .resident    (layer_resident)
  );

  // STAGE 2
  logic              s2_valid;
  logic              s2_null;
  logic [8*39-1:0]   s2_coord;
  logic [15:0]       s2_position;
  logic [15:0]       s2_size_u;
  logic [15:0]       s2_size_v;
  logic              s2_unit_u;
  logic              s2_unit_v;
  logic [1:0]        s2_wrap_u;
  logic [1:0]        s2_wrap_v;
  logic [2:0]        s2_texel_size;
  logic [2:0]        s2_block_height;
  logic [30:0]       s2_layer_base;
  logic [15:0]       s2_level_offset;
  logic [QTAG_W-1:0] s2_tag;
  logic [3:0]        s2_mask;

  level_stage u_level_stage (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .stall_next       (stall_next),
    .s1_valid         (s1_valid),
    .s1_null          (s1_null),
    .s1_coord         (s1_coord),
    .s1_clamped       (s1_clamped),
    .s1_level         (s1_level),
    .s1_range         (s1_range),
    .s1_width         (s1_width),
    .s1_height        (s1_height),
    .s1_width_zero    (s1_width_zero),
    .s1_height_zero   (s1_height_zero),
    .s1_texel_size    (s1_texel_size),
    .s1_wrap_u        (s1_wrap_u),
    .s1_wrap_v        (s1_wrap_v),
    .s1_block_height  (s1_block_height),
    .s1_level_offsets (s1_level_offsets),
    .s1_tag           (s1_tag),
    .s1_mask          (s1_mask),
    .layer_base       (layer_base),
    .resident         (layer_resident),
    .s2_valid         (s2_valid),
    .s2_null          (s2_null),
    .s2_coord         (s2_coord),
    .s2_position      (s2_position),
    .s2_size_u        (s2_size_u),
    .s2_size_v        (s2_size_v),
    .s2_unit_u        (s2_unit_u),
    .s2_unit_v        (s2_unit_v),
    .s2_wrap_u        (s2_wrap_u),
    .s2_wrap_v        (s2_wrap_v),
    .s2_texel_size    (s2_texel_size),
    .s2_block_height  (s2_block_height),
    .s2_layer_base    (s2_layer_base),
    .s2_level_offset  (s2_level_offset),
    .s2_tag           (s2_tag),
    .s2_mask          (s2_mask)
  );

  // STAGES 3 TO 7
  logic [4:0]        remainder_valid;
  logic              s7_null;
  logic [8*15-1:0]   s7_remainder;
  logic [7:0]        s7_quotient;
  logic [7:0]        s7_saturated;
  logic [7:0]        s7_beyond;
  logic [7:0]        s7_negative;
  logic [7:0]        s7_below;
  logic [8*8-1:0]    s7_fraction;
  logic [1:0][15:0]  s7_size;
  logic [1:0][15:0]  s7_last;
  logic [1:0]        s7_unit;
  logic [1:0][1:0]   s7_wrap;
  logic [2:0]        s7_texel_size;
  logic [2:0]        s7_block_height;
  logic [16:0]       s7_gobs_per_row;
  logic [30:0]       s7_base;
  logic [QTAG_W-1:0] s7_tag;
  logic [3:0]        s7_mask;

  remainder_unit u_remainder (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stall_next      (stall_next),
    .s2_valid        (s2_valid),
    .s2_null         (s2_null),
    .s2_coord        (s2_coord),
    .s2_position     (s2_position),
    .s2_size_u       (s2_size_u),
    .s2_size_v       (s2_size_v),
    .s2_unit_u       (s2_unit_u),
    .s2_unit_v       (s2_unit_v),
    .s2_wrap_u       (s2_wrap_u),
    .s2_wrap_v       (s2_wrap_v),
    .s2_texel_size   (s2_texel_size),
    .s2_block_height (s2_block_height),
    .s2_layer_base   (s2_layer_base),
    .s2_level_offset (s2_level_offset),
    .s2_tag          (s2_tag),
    .s2_mask         (s2_mask),
    .valid           (remainder_valid),
    .s7_null         (s7_null),
    .s7_remainder    (s7_remainder),
    .s7_quotient     (s7_quotient),
    .s7_saturated    (s7_saturated),
    .s7_beyond       (s7_beyond),
    .s7_negative     (s7_negative),
    .s7_below        (s7_below),
    .s7_fraction     (s7_fraction),
    .s7_size         (s7_size),
    .s7_last         (s7_last),
    .s7_unit         (s7_unit),
    .s7_wrap         (s7_wrap),
    .s7_texel_size   (s7_texel_size),
    .s7_block_height (s7_block_height),
    .s7_gobs_per_row (s7_gobs_per_row),
    .s7_base         (s7_base),
    .s7_tag          (s7_tag),
    .s7_mask         (s7_mask)
  );

  // STAGE 8
  logic              s8_valid;
  logic              s8_null;
  logic [8*16-1:0]   s8_low;
  logic [8*16-1:0]   s8_high;
  logic [8*8-1:0]    s8_fraction;
  logic [2:0]        s8_texel_size;
  logic [2:0]        s8_block_height;
  logic [6:0]        s8_block_mask;
  logic [16:0]       s8_gobs_per_row;
  logic [30:0]       s8_base;
  logic [QTAG_W-1:0] s8_tag;
  logic [3:0]        s8_mask;

  wrap_stage u_wrap_stage (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stall_next      (stall_next),
    .s7_valid        (remainder_valid[4]),
    .s7_null         (s7_null),
    .s7_remainder    (s7_remainder),
    .s7_quotient     (s7_quotient),
    .s7_saturated    (s7_saturated),
    .s7_beyond       (s7_beyond),
    .s7_negative     (s7_negative),
    .s7_below        (s7_below),
    .s7_fraction     (s7_fraction),
    .s7_size         (s7_size),
    .s7_last         (s7_last),
    .s7_unit         (s7_unit),
    .s7_wrap         (s7_wrap),
    .s7_texel_size   (s7_texel_size),
    .s7_block_height (s7_block_height),
    .s7_gobs_per_row (s7_gobs_per_row),
    .s7_base         (s7_base),
    .s7_tag          (s7_tag),
    .s7_mask         (s7_mask),
    .s8_valid        (s8_valid),
    .s8_null         (s8_null),
    .s8_low          (s8_low),
    .s8_high         (s8_high),
    .s8_fraction     (s8_fraction),
    .s8_texel_size   (s8_texel_size),
    .s8_block_height (s8_block_height),
    .s8_block_mask   (s8_block_mask),
    .s8_gobs_per_row (s8_gobs_per_row),
    .s8_base         (s8_base),
    .s8_tag          (s8_tag),
    .s8_mask         (s8_mask)
  );

  // STAGE 9
  logic              s9_valid;
  logic              s9_null;
  logic [8*31-1:0]   s9_row_sum;
  logic [8*31-1:0]   s9_row_carry;
  logic [8*3-1:0]    s9_row_low;
  logic [8*24-1:0]   s9_column;
  logic [30:0]       s9_base;
  logic [8*6-1:0]    s9_column_low;
  logic [27:0]       s9_row_equal;
  logic [27:0]       s9_column_equal;
  logic [15:0]       s9_first;
  logic [4*3-1:0]    s9_first_count;
  logic [8*8-1:0]    s9_fraction;
  logic [2:0]        s9_texel_size;
  logic [QTAG_W-1:0] s9_tag;
  logic [3:0]        s9_mask;

  tiling_stage u_tiling_stage (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stall_next      (stall_next),
    .s8_valid        (s8_valid),
    .s8_null         (s8_null),
    .s8_low          (s8_low),
    .s8_high         (s8_high),
    .s8_fraction     (s8_fraction),
    .s8_texel_size   (s8_texel_size),
    .s8_block_height (s8_block_height),
    .s8_block_mask   (s8_block_mask),
    .s8_gobs_per_row (s8_gobs_per_row),
    .s8_base         (s8_base),
    .s8_tag          (s8_tag),
    .s8_mask         (s8_mask),
    .s9_valid        (s9_valid),
    .s9_null         (s9_null),
    .s9_row_sum      (s9_row_sum),
    .s9_row_carry    (s9_row_carry),
    .s9_row_low      (s9_row_low),
    .s9_column       (s9_column),
    .s9_base         (s9_base),
    .s9_column_low   (s9_column_low),
    .s9_row_equal    (s9_row_equal),
    .s9_column_equal (s9_column_equal),
    .s9_first        (s9_first),
    .s9_first_count  (s9_first_count),
    .s9_fraction     (s9_fraction),
    .s9_texel_size   (s9_texel_size),
    .s9_tag          (s9_tag),
    .s9_mask         (s9_mask)
  );

  // STAGE 10
  logic                s10_valid;
  logic                s10_null;
  logic [16*4-1:0]     s10_bank;
  logic [16*SET_W-1:0] s10_set;
  logic [16*TAG_W-1:0] s10_line_tag;
  logic [16*7-1:0]     s10_offset;
  logic [16*4-1:0]     s10_line;
  logic [16*SLOTS-1:0] s10_slot;
  logic [15:0]         s10_first;
  logic [4:0]          s10_count;
  logic [8*8-1:0]      s10_fraction;
  logic [2:0]          s10_texel_size;
  logic [QTAG_W-1:0]   s10_tag;
  logic [3:0]          s10_mask;

  address_stage u_address_stage (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stall_next      (stall_next),
    .s9_valid        (s9_valid),
    .s9_null         (s9_null),
    .s9_row_sum      (s9_row_sum),
    .s9_row_carry    (s9_row_carry),
    .s9_row_low      (s9_row_low),
    .s9_column       (s9_column),
    .s9_base         (s9_base),
    .s9_column_low   (s9_column_low),
    .s9_row_equal    (s9_row_equal),
    .s9_column_equal (s9_column_equal),
    .s9_first        (s9_first),
    .s9_first_count  (s9_first_count),
    .s9_fraction     (s9_fraction),
    .s9_texel_size   (s9_texel_size),
    .s9_tag          (s9_tag),
    .s9_mask         (s9_mask),
    .s10_valid       (s10_valid),
    .s10_null        (s10_null),
    .s10_bank        (s10_bank),
    .s10_set         (s10_set),
    .s10_line_tag    (s10_line_tag),
    .s10_offset      (s10_offset),
    .s10_line        (s10_line),
    .s10_slot        (s10_slot),
    .s10_first       (s10_first),
    .s10_count       (s10_count),
    .s10_fraction    (s10_fraction),
    .s10_texel_size  (s10_texel_size),
    .s10_tag         (s10_tag),
    .s10_mask        (s10_mask)
  );

  // GROUPS AND RECORD
  logic                    group_accept;
  logic                    offered_valid;
  logic                    offered_second;
  logic [SLOTS-1:0]        group_valid;
  logic [SLOTS*4-1:0]      group_bank;
  logic [SLOTS*SET_W-1:0]  group_set;
  logic [SLOTS*TAG_W-1:0]  group_line_tag;
  logic [SLOTS*MASK_W-1:0] group_mask;
  logic                    group_null;
  logic [QTAG_W-1:0]       group_tag;
  logic [REC_W-1:0]        record;

  line_coalescer u_coalescer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .s10_valid      (s10_valid),
    .s10_null       (s10_null),
    .s10_bank       (s10_bank),
    .s10_set        (s10_set),
    .s10_line_tag   (s10_line_tag),
    .s10_offset     (s10_offset),
    .s10_line       (s10_line),
    .s10_slot       (s10_slot),
    .s10_first      (s10_first),
    .s10_count      (s10_count),
    .s10_fraction   (s10_fraction),
    .s10_texel_size (s10_texel_size),
    .s10_tag        (s10_tag),
    .s10_mask       (s10_mask),
    .accept         (group_accept),
    .stall          (stall),
    .stall_next     (stall_next),
    .offered_valid  (offered_valid),
    .offered_second (offered_second),
    .group_valid    (group_valid),
    .group_bank     (group_bank),
    .group_set      (group_set),
    .group_line_tag (group_line_tag),
    .group_mask     (group_mask),
    .group_null     (group_null),
    .group_tag      (group_tag),
    .record         (record)
  );

  // LINE REGISTERS, GRANT AND CROSSBAR
  logic scheduler_busy;

  line_scheduler u_scheduler (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stall_next     (stall_next),
    .stage_valid    (s10_valid),
    .offered_valid  (offered_valid),
    .offered_second (offered_second),
    .group_valid    (group_valid),
    .group_bank     (group_bank),
    .group_set      (group_set),
    .group_line_tag (group_line_tag),
    .group_mask     (group_mask),
    .group_null     (group_null),
    .group_tag      (group_tag),
    .record         (record),
    .accept         (group_accept),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_credit     (rec_credit),
    .busy           (scheduler_busy),
    .evt_lines      (evt_lines),
    .evt_stall      (evt_stall)
  );

  // STATUS AND EVENTS
  logic pipeline_busy;

  assign pipeline_busy = accept | in_skid_valid | in_valid | s1_valid | s2_valid | (remainder_valid != '0)
                       | s8_valid | s9_valid | s10_valid | stall | scheduler_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_idle <= 1'b1;
      evt_quad <= 1'b0;
    end else begin
      desc_idle <= ~pipeline_busy;
      evt_quad <= accept;
    end
  end

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
