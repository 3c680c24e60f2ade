// West input register of the quad port, with the skid register for a quad taken while the pipeline stops.
module quad_input
  import pavia_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,

  // QUAD PORT
  input  logic                   quad_valid,
  output logic                   quad_ready,
  input  logic [4*COORD_W-1:0]   quad_u,
  input  logic [4*COORD_W-1:0]   quad_v,
  input  logic [3:0]             quad_level,
  input  logic [6:0]             quad_desc,
  input  logic [10:0]            quad_layer,
  input  logic [1:0]             quad_view,
  input  logic [QTAG_W-1:0]      quad_tag,
  input  logic [3:0]             quad_mask,
  input  logic                   quad_hold,

  // DESCRIPTOR READ
  output logic                   accept,
  output logic                   read_enable,
  output logic [6:0]             read_index,

  // INPUT REGISTER
  output logic                   in_valid,
  output logic [4*COORD_W-1:0]   in_u,
  output logic [4*COORD_W-1:0]   in_v,
  output logic [3:0]             in_level,
  output logic [6:0]             in_desc,
  output logic [10:0]            in_layer,
  output logic [1:0]             in_view,
  output logic [QTAG_W-1:0]      in_tag,
  output logic [3:0]             in_mask,
  output logic                   skid_valid
);

  localparam int WORD_W = 8 * COORD_W + 4 + 7 + 11 + 2 + QTAG_W + 4;

  logic [WORD_W-1:0] port_word;
  logic [WORD_W-1:0] skid_word;
  logic [WORD_W-1:0] input_word;
  logic              ready_q;
  logic              skid_next;
  logic              input_clock;
  logic              input_enable;
  logic              skid_clock;
  logic              skid_enable;

  assign port_word = {quad_mask, quad_tag, quad_view, quad_layer, quad_desc, quad_level, quad_v, quad_u};

  // HANDSHAKE
  // The descriptor SRAM reads at the edge that fills the input register, straight from the port or the skid.
  // ready_q resets at edge R3, and a quad taken at R1 to R3 is discarded by the reset itself.
  assign quad_ready = ready_q;
  assign accept = quad_valid & ready_q;
  assign read_enable = advance & (skid_valid | accept);
  assign read_index = skid_valid ? skid_word[8*COORD_W+4 +: 7] : quad_desc;
  assign skid_next = ~advance & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= ~quad_hold & ~skid_next;
      skid_valid <= skid_next;
    end
  end

  // SKID REGISTER
  // It samples the port in every stopped cycle until a quad is taken, so its enable never waits for quad_valid.
  assign skid_enable = rst | (~advance & ~skid_valid);

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_word <= port_word;
  end

  // INPUT REGISTER
  assign input_enable = rst | advance;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= skid_valid | accept;
    end
    input_word <= skid_valid ? skid_word : port_word;
  end

  assign {in_mask, in_tag, in_view, in_layer, in_desc, in_level, in_v, in_u} = input_word;

endmodule
