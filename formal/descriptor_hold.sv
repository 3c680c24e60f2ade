// The quad input and the descriptor memory as tex_desc joins them, built as designed and with each change to the read hold.
module descriptor_hold
  import pavia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 stall_next,
  input  logic                 quad_valid,
  input  logic [4*COORD_W-1:0] quad_u,
  input  logic [4*COORD_W-1:0] quad_v,
  input  logic [3:0]           quad_level,
  input  logic [6:0]           quad_desc,
  input  logic [10:0]          quad_layer,
  input  logic [1:0]           quad_view,
  input  logic [QTAG_W-1:0]    quad_tag,
  input  logic [3:0]           quad_mask,
  input  logic                 quad_hold,
  input  logic                 cfg_valid,
  input  logic [1:0]           cfg_target,
  input  logic [6:0]           cfg_index,
  input  logic [31:0]          cfg_data,
  input  logic [6:0]           lookup_index
);

  logic       read_enable;
  logic [6:0] read_index;

  quad_input u_input (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .stall_next  (stall_next),
    .quad_valid  (quad_valid),
    .quad_ready  (),
    .quad_u      (quad_u),
    .quad_v      (quad_v),
    .quad_level  (quad_level),
    .quad_desc   (quad_desc),
    .quad_layer  (quad_layer),
    .quad_view   (quad_view),
    .quad_tag    (quad_tag),
    .quad_mask   (quad_mask),
    .quad_hold   (quad_hold),
    .accept      (),
    .read_enable (read_enable),
    .read_index  (read_index),
    .in_valid    (),
    .in_u        (),
    .in_v        (),
    .in_level    (),
    .in_desc     (),
    .in_layer    (),
    .in_view     (),
    .in_tag      (),
    .in_mask     (),
    .skid_valid  ()
  );

  `define DESCRIPTOR_COPY(MODULE, NAME) \
    MODULE NAME ( \
      .clk (clk), .rst (rst), .scan_en (1'b0), .stall_next (stall_next), \
      .cfg_valid (cfg_valid), .cfg_target (cfg_target), .cfg_index (cfg_index), .cfg_data (cfg_data), \
      .read_enable (read_enable), .read_index (read_index), .lookup_index (lookup_index), .lookup_valid (), \
      .width (), .height (), .levels (), .texel_size (), .wrap_u (), .wrap_v (), .block_height (), \
      .last_layer (), .table_base (), .level_offsets () \
    );

  `DESCRIPTOR_COPY(descriptor_memory, u_built)
  `DESCRIPTOR_COPY(descriptor_memory_fresh, u_fresh)
  `DESCRIPTOR_COPY(descriptor_memory_held, u_held)

  // RESET
  // A reset lasts at least two edges; the interface note asks for far more. Every rule is judged from
  // the second edge of the first reset on.
  logic       first = 1'b1;
  logic       reset_done = 1'b0;
  logic [1:0] rst_before = 2'b00;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    rst_before <= {rst_before[0], rst};
    if (rst && rst_before[0]) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
    if (rst_before[0] && !rst_before[1]) begin
      assume (rst);
    end
  end

  // FIELDS
  // Each copy must show the output of the SRAM that it read last, in every cycle. The first rules only
  // restate what a reset edge leaves behind, so that the proof can start between two resets.
  always_comb begin
    if (rst_before[0]) begin
      assert (!u_built.fresh && !u_built.held && !u_fresh.held && !u_held.fresh);
      assert (!u_input.stall && !u_built.stall && !u_fresh.stall && !u_held.stall);
    end
    if (reset_done) begin
      assert (u_input.stall == u_built.stall && u_input.stall == u_fresh.stall && u_input.stall == u_held.stall);
      assert (u_built.pick[2] == u_built.held || rst_before[0]);
      assert (!u_fresh.fresh && !u_fresh.held && !u_held.held);
      assert (!(u_built.fresh && u_built.pick[2]) && !(u_held.fresh && u_held.pick[2]));
      assert (u_built.pick[1:0] == (u_built.pick[2] ? 2'b00 : {u_built.read_bank, ~u_built.read_bank}));
      assert (u_fresh.pick == {1'b0, u_fresh.read_bank, ~u_fresh.read_bank});
      assert (u_held.pick[1:0] == (u_held.pick[2] ? 2'b00 : {u_held.read_bank, ~u_held.read_bank}));
      assert (u_built.fields == u_built.used_word[u_built.read_bank]);
      assert (u_fresh.fields == u_fresh.used_word[u_fresh.read_bank]);
      assert (u_held.fields == u_held.used_word[u_held.read_bank]);
    end
  end

endmodule
