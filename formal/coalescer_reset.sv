// The line coalescer beside a copy in which no group skid's held flag is reset, on the same inputs.
module coalescer_reset
  import pavia_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                s10_valid,
  input  logic                s10_null,
  input  logic [16*4-1:0]     s10_bank,
  input  logic [16*SET_W-1:0] s10_set,
  input  logic [16*TAG_W-1:0] s10_line_tag,
  input  logic [16*7-1:0]     s10_offset,
  input  logic [16*4-1:0]     s10_line,
  input  logic [16*SLOTS-1:0] s10_slot,
  input  logic [15:0]         s10_first,
  input  logic [4:0]          s10_count,
  input  logic [8*8-1:0]      s10_fraction,
  input  logic [2:0]          s10_texel_size,
  input  logic [QTAG_W-1:0]   s10_tag,
  input  logic [3:0]          s10_mask,
  input  logic                accept
);

  logic [1:0] stall;
  logic [1:0] stall_next;
  logic [1:0] offered_valid;
  logic [1:0] offered_second;

  `define COALESCER_COPY(MODULE, NAME, COPY) \
    MODULE NAME ( \
      .clk (clk), .rst (rst), .scan_en (1'b0), \
      .s10_valid (s10_valid), .s10_null (s10_null), .s10_bank (s10_bank), .s10_set (s10_set), \
      .s10_line_tag (s10_line_tag), .s10_offset (s10_offset), .s10_line (s10_line), .s10_slot (s10_slot), \
      .s10_first (s10_first), .s10_count (s10_count), .s10_fraction (s10_fraction), \
      .s10_texel_size (s10_texel_size), .s10_tag (s10_tag), .s10_mask (s10_mask), \
      .accept (accept), .stall (stall[COPY]), .stall_next (stall_next[COPY]), \
      .offered_valid (offered_valid[COPY]), .offered_second (offered_second[COPY]), \
      .group_valid (), .group_bank (), .group_set (), .group_line_tag (), .group_mask (), \
      .group_null (), .group_tag (), .record () \
    );

  `COALESCER_COPY(line_coalescer, u_built, 0)
  `COALESCER_COPY(line_coalescer_changed, u_changed, 1)

  // RESET
  // A reset lasts at least two edges; the interface note asks for far more. Every rule is judged from
  // the second edge of the first reset on. After a reset edge stage 10 is empty, which
  // tex_desc_reset shows.
  logic       first = 1'b1;
  logic       reset_done = 1'b0;
  logic [1:0] rst_before = 2'b00;
  logic       after_first_edge;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    rst_before <= {rst_before[0], rst};
    if (rst && rst_before[0]) begin
      reset_done <= 1'b1;
    end
  end

  assign after_first_edge = rst_before[0] && !rst_before[1];

  always_comb begin
    if (first || after_first_edge) begin
      assume (rst);
    end
    if (rst_before[0]) begin
      assume (!s10_valid);
    end
  end

  // GROUPS
  // The groups and the record are selected from the stage or the skid by the held flags, so the copies
  // may differ only where their held flags do: between the first and the second edge of a reset, when
  // neither offers a group. Their skids and handshakes agree at all times. Outside that cycle the held
  // flags agree, and so do the skid words and second-group copies that a held flag selects.
  localparam int PARTS = 25;         // GROUP_PARTS + RECORD_PARTS of line_coalescer
  localparam int GROUP_PARTS = 15;

  for (genvar part = 0; part < PARTS; part++) begin : g_check
    always_comb begin
      if (rst_before[0]) begin
        assert (!u_built.g_skid[part].held);
      end
      if (reset_done && !after_first_edge) begin
        assert (u_built.g_skid[part].held == u_changed.g_skid[part].held);
      end
    end

    if (part < GROUP_PARTS) begin : g_lines
      always_comb begin
        if (reset_done && !after_first_edge && u_built.g_skid[part].held) begin
          assert (u_built.g_skid[part].g_lines.second == u_changed.g_skid[part].g_lines.second);
          assert (u_built.g_skid[part].g_lines.first_word == u_changed.g_skid[part].g_lines.first_word);
          assert (u_built.g_skid[part].g_lines.second_word == u_changed.g_skid[part].g_lines.second_word);
        end
      end
    end else begin : g_record
      always_comb begin
        if (reset_done && !after_first_edge && u_built.g_skid[part].held) begin
          assert (u_built.g_skid[part].g_record.record_word == u_changed.g_skid[part].g_record.record_word);
        end
      end
    end
  end

  always_comb begin
    if (rst_before[0]) begin
      assert (!stall[0] && !stall[1]);
    end
    if (reset_done) begin
      assert (stall[0] == stall[1] && stall_next[0] == stall_next[1]);
      assert (offered_valid[0] == offered_valid[1] && offered_second[0] == offered_second[1]);
      if (stall[0]) begin
        assert (u_built.skid_split == u_changed.skid_split);
      end
      assert ((u_built.offered_group == u_changed.offered_group && u_built.record == u_changed.record)
              || (after_first_edge && !offered_valid[0]));
    end
  end

endmodule
