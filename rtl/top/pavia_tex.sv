// Pavia-TEX top: partitions, reset synchronizers, register port, miss and fill paths, texel-record queue.
module pavia_tex
  import pavia_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // QUAD PORT (WEST)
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

  // MISS AND FILL PORTS (NORTH)
  output logic                          miss_valid,
  input  logic                          miss_ready,
  output logic [MISS_W-1:0]             miss_data,
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [3:0]                    fill_bank,
  input  logic [ENTRY_W-1:0]            fill_entry,

  // DATA-BANK PORT AND TEXEL RECORD (EAST)
  output logic [BANKS-1:0]              bank_valid,
  output logic [BANKS*BANK_W-1:0]       bank_data,
  input  logic [BANKS-1:0]              bank_credit,
  output logic                          texel_valid,
  output logic [REC_W-1:0]              texel_data,
  input  logic                          texel_credit,

  // REGISTER PORT (SOUTH)
  input  logic                          reg_req,
  output logic                          reg_ack,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata
);

endmodule
