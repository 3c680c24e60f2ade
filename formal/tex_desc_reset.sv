// tex_desc with free inputs: what every reset edge leaves in the cycle after it.
module tex_desc_reset
  import pavia_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   quad_valid,
  input  logic [4*COORD_W-1:0]   quad_u,
  input  logic [4*COORD_W-1:0]   quad_v,
  input  logic [3:0]             quad_level,
  input  logic [6:0]             quad_desc,
  input  logic [10:0]            quad_layer,
  input  logic [1:0]             quad_view,
  input  logic [QTAG_W-1:0]      quad_tag,
  input  logic [3:0]             quad_mask,
  input  logic                   quad_hold,
  input  logic                   cfg_valid,
  input  logic [1:0]             cfg_target,
  input  logic [8:0]             cfg_index,
  input  logic [31:0]            cfg_data,
  input  logic [BANKS-1:0]       req_ready,
  input  logic                   rec_credit
);

  tex_desc u_desc (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (),
    .quad_valid (quad_valid),
    .quad_ready (),
    .quad_u     (quad_u),
    .quad_v     (quad_v),
    .quad_level (quad_level),
    .quad_desc  (quad_desc),
    .quad_layer (quad_layer),
    .quad_view  (quad_view),
    .quad_tag   (quad_tag),
    .quad_mask  (quad_mask),
    .quad_hold  (quad_hold),
    .cfg_valid  (cfg_valid),
    .cfg_target (cfg_target),
    .cfg_index  (cfg_index),
    .cfg_data   (cfg_data),
    .req_valid  (),
    .req_data   (),
    .req_ready  (req_ready),
    .rec_valid  (),
    .rec_data   (),
    .rec_credit (rec_credit),
    .desc_idle  (),
    .evt_quad   (),
    .evt_lines  (),
    .evt_stall  ()
  );

  logic rst_before = 1'b0;

  always_ff @(posedge clk) begin
    rst_before <= rst;
  end

  // After a reset edge stage 10 and the group skid are empty, so the coalescer offers no group.
  always_comb begin
    if (rst_before) begin
      assert (!u_desc.u_coalescer.s10_valid && !u_desc.u_coalescer.stall);
    end
  end

endmodule
