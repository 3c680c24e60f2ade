// West input register of the quad port, with the skid register for a quad taken while the pipeline stops.
module quad_input
  import pavia_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   stall_next,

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

  logic              stall;
  logic              advance;
  logic [WORD_W-1:0] port_word;
  logic [WORD_W-1:0] skid_word;
  logic [WORD_W-1:0] input_next;
  logic [WORD_W-1:0] input_word;
  logic              ready_q;
  logic              skid_next;
  logic              input_enable;
  logic              skid_enable;

  assign port_word = {quad_mask, quad_tag, quad_view, quad_layer, quad_desc, quad_level, quad_v, quad_u};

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
  // Groups of 96 bits: the u coordinates, the v coordinates and the remaining fields.
  assign skid_enable = ~advance & ~skid_valid;

  gated_register #(.WIDTH(WORD_W), .GROUP(96)) u_skid_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (skid_enable),
    .d       (port_word),
    .q       (skid_word)
  );

  // INPUT REGISTER
  assign input_enable = advance;
  assign input_next = skid_valid ? skid_word : port_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (advance) begin
      in_valid <= skid_valid | accept;
    end
  end

  gated_register #(.WIDTH(WORD_W), .GROUP(96)) u_input_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (input_enable),
    .d       (input_next),
    .q       (input_word)
  );

  assign {in_mask, in_tag, in_view, in_layer, in_desc, in_level, in_v, in_u} = input_word;

endmodule
