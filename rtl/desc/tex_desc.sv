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
  output logic [3:0]                    evt_lines,
  output logic [BANKS-1:0]              evt_stall
);

endmodule
