// Stages 9 and 10 with free stage-8 inputs: the line numbering that the coalescer's compaction relies on.
module line_numbering
  import pavia_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               stall_next,
  input  logic               s8_valid,
  input  logic               s8_null,
  input  logic [8*16-1:0]    s8_low,
  input  logic [8*16-1:0]    s8_high,
  input  logic [8*8-1:0]     s8_fraction,
  input  logic [2:0]         s8_texel_size,
  input  logic [2:0]         s8_block_height,
  input  logic [6:0]         s8_block_mask,
  input  logic [16:0]        s8_gobs_per_row,
  input  logic [30:0]        s8_base,
  input  logic [QTAG_W-1:0]  s8_tag,
  input  logic [3:0]         s8_mask
);

  logic                 s9_valid;
  logic                 s9_null;
  logic [8*31-1:0]      s9_row_sum;
  logic [8*31-1:0]      s9_row_carry;
  logic [8*3-1:0]       s9_row_low;
  logic [8*24-1:0]      s9_column;
  logic [30:0]          s9_base;
  logic [8*6-1:0]       s9_column_low;
  logic [27:0]          s9_row_equal;
  logic [27:0]          s9_column_equal;
  logic [15:0]          s9_first;
  logic [4*3-1:0]       s9_first_count;
  logic [8*8-1:0]       s9_fraction;
  logic [2:0]           s9_texel_size;
  logic [QTAG_W-1:0]    s9_tag;
  logic [3:0]           s9_mask;

  logic                 s10_valid;
  logic                 s10_null;
  logic [16*4-1:0]      s10_line;
  logic [16*SLOTS-1:0]  s10_slot;
  logic [15:0]          s10_first;
  logic [4:0]           s10_count;
  logic [3:0]           s10_mask;

  tiling_stage u_tiling_stage (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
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

  address_stage u_address_stage (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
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
    .s10_bank        (),
    .s10_set         (),
    .s10_line_tag    (),
    .s10_offset      (),
    .s10_line        (s10_line),
    .s10_slot        (s10_slot),
    .s10_first       (s10_first),
    .s10_count       (s10_count),
    .s10_fraction    (),
    .s10_texel_size  (),
    .s10_tag         (),
    .s10_mask        (s10_mask)
  );

  // RESET
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (rst);
    end
  end

  // STAGE 9
  // The stage-9 rules are what the numbering needs from its inputs, and they carry the induction across
  // a stall. Texel t = 4p + k takes row 2p + k[1] and column 2p + k[0].
  function automatic int row_of(input int texel);
    return 2 * (texel / 4) + (texel % 4) / 2;
  endfunction

  function automatic int column_of(input int texel);
    return 2 * (texel / 4) + texel % 2;
  endfunction

  function automatic int pair(input int a, input int b);
    int low;
    int high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    return 7 * low - low * (low - 1) / 2 + high - low - 1;
  endfunction

  function automatic logic rows_equal(input int a, input int b);
    return (a == b) ? 1'b1 : s9_row_equal[pair(a, b)];
  endfunction

  function automatic logic columns_equal(input int a, input int b);
    return (a == b) ? 1'b1 : s9_column_equal[pair(a, b)];
  endfunction

  always_comb begin
    if (!first_cycle) begin
      assert (u_tiling_stage.stall == u_address_stage.stall);
    end
    if (!first_cycle && s9_valid) begin
      for (int a = 0; a < 8; a++) begin
        for (int b = 0; b < 8; b++) begin
          for (int c = 0; c < 8; c++) begin
            assert (!(rows_equal(a, b) && rows_equal(b, c)) || rows_equal(a, c));
            assert (!(columns_equal(a, b) && columns_equal(b, c)) || columns_equal(a, c));
          end
        end
      end
      for (int texel = 0; texel < 16; texel++) begin
        logic active;
        logic earlier;
        active = s9_mask[texel / 4] && !s9_null;
        earlier = 1'b0;
        for (int other = 0; other < texel; other++) begin
          earlier = earlier | (s9_mask[other / 4] && !s9_null && rows_equal(row_of(texel), row_of(other))
                               && columns_equal(column_of(texel), column_of(other)));
        end
        assert (s9_first[texel] == (active && !earlier));
      end
      for (int pixel = 0; pixel < 4; pixel++) begin
        assert (s9_first_count[3*pixel +: 3] == 3'(s9_first[4*pixel]) + 3'(s9_first[4*pixel+1])
                                                + 3'(s9_first[4*pixel+2]) + 3'(s9_first[4*pixel+3]));
      end
    end
  end

  // STAGE 10
  // Texel k's line is at most k, which is what lets slot s of a group read only texels s or 8 + s to 15.
  // The other rules say that the numbers run from 0 in the order of the first texels and that every
  // texel shares the number of the first texel of its line.
  always_comb begin
    if (!first_cycle && s10_valid) begin
      logic [4:0] firsts;
      firsts = 5'd0;
      for (int texel = 0; texel < 16; texel++) begin
        logic       active;
        logic [3:0] line;
        logic       named;
        active = s10_mask[texel / 4] && !s10_null;
        line = s10_line[4*texel +: 4];
        if (!active) begin
          assert (line == 4'd0);
          assert (s10_slot[SLOTS*texel +: SLOTS] == '0);
          assert (!s10_first[texel]);
        end else begin
          assert (32'(line) <= texel);
          assert (s10_slot[SLOTS*texel +: SLOTS] == SLOTS'(1) << line[2:0]);
          assert ({1'b0, line} < s10_count);
        end
        if (s10_first[texel]) begin
          assert ({1'b0, line} == firsts);
        end
        named = s10_first[texel];
        for (int other = 0; other < texel; other++) begin
          named = named | (s10_first[other] && s10_line[4*other +: 4] == line);
        end
        assert (!active || named);
        firsts = firsts + 5'(s10_first[texel]);
      end
      assert (s10_count == firsts);
    end
  end

  // CASES REACHED
  always_comb begin
    if (!first_cycle && s10_valid) begin
      cover (s10_count == 5'd16);
      cover (s10_count == 5'd9 && s10_first[8] && s10_line[4*8 +: 4] == 4'd8);
      cover (s10_null);
      cover (s10_mask == 4'b0110 && s10_count == 5'd8);
      cover (s10_mask == 4'b1111 && s10_count == 5'd1);
      cover (u_address_stage.stall && s10_count > 5'd8);
    end
  end

endmodule
