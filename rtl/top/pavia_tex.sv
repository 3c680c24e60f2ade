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

  // RESETS
  // The synchronizer's second flop resets the partitions and the top's own logic
  // directly, so every register resets at edge R3 and no output needs a gate.
  logic core_rst;
  logic reg_rst;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (core_rst)
  );

  reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .rst         (reg_rst)
  );

  // PARTITION NETS
  logic quad_hold;
  logic cfg_valid;
  logic [1:0] cfg_target;
  logic [8:0] cfg_index;
  logic [31:0] cfg_data;
  logic [BANKS-1:0] req_valid;
  logic [BANKS*REQ_W-1:0] req_data;
  logic [BANKS-1:0] req_ready;
  logic rec_valid;
  logic [REC_W-1:0] rec_data;
  logic rec_credit;
  logic desc_idle;
  logic evt_quad;
  logic [4:0] evt_lines;
  logic [BANKS-1:0] evt_stall;
  logic [SLICES-1:0] slice_fill_valid;
  logic [SLICES-1:0][1:0] slice_fill_bank;
  logic [SLICES-1:0][ENTRY_W-1:0] slice_fill_entry;
  logic [SLICES-1:0] slice_miss_valid;
  logic [SLICES*MISS_W-1:0] slice_miss_data;
  logic [SLICES-1:0] slice_miss_ready;
  logic inv;
  logic [SLICES-1:0] slice_idle;
  logic [BANKS-1:0] evt_hit;
  logic [BANKS-1:0] evt_miss;
  logic [BANKS*BANK_W-1:0] slice_bank_data;

  // DESCRIPTOR AND ADDRESS PARTITION
  tex_desc u_desc (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .quad_valid (quad_valid),
    .quad_ready (quad_ready),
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
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (req_ready),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_credit (rec_credit),
    .desc_idle  (desc_idle),
    .evt_quad   (evt_quad),
    .evt_lines  (evt_lines),
    .evt_stall  (evt_stall)
  );

  // TAG SLICES
  tex_slice u_slice0 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .slice_id    (2'd0),
    .req_valid   (req_valid[3:0]),
    .req_data    (req_data[0*BANKS_PER_SLICE*REQ_W +: BANKS_PER_SLICE*REQ_W]),
    .req_ready   (req_ready[3:0]),
    .fill_valid  (slice_fill_valid[0]),
    .fill_bank   (slice_fill_bank[0]),
    .fill_entry  (slice_fill_entry[0]),
    .miss_valid  (slice_miss_valid[0]),
    .miss_data   (slice_miss_data[0*MISS_W +: MISS_W]),
    .miss_ready  (slice_miss_ready[0]),
    .bank_valid  (bank_valid[3:0]),
    .bank_data   (slice_bank_data[0*BANKS_PER_SLICE*BANK_W +: BANKS_PER_SLICE*BANK_W]),
    .bank_credit (bank_credit[3:0]),
    .inv         (inv),
    .slice_idle  (slice_idle[0]),
    .evt_hit     (evt_hit[3:0]),
    .evt_miss    (evt_miss[3:0])
  );

  tex_slice u_slice1 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .slice_id    (2'd1),
    .req_valid   (req_valid[7:4]),
    .req_data    (req_data[1*BANKS_PER_SLICE*REQ_W +: BANKS_PER_SLICE*REQ_W]),
    .req_ready   (req_ready[7:4]),
    .fill_valid  (slice_fill_valid[1]),
    .fill_bank   (slice_fill_bank[1]),
    .fill_entry  (slice_fill_entry[1]),
    .miss_valid  (slice_miss_valid[1]),
    .miss_data   (slice_miss_data[1*MISS_W +: MISS_W]),
    .miss_ready  (slice_miss_ready[1]),
    .bank_valid  (bank_valid[7:4]),
    .bank_data   (slice_bank_data[1*BANKS_PER_SLICE*BANK_W +: BANKS_PER_SLICE*BANK_W]),
    .bank_credit (bank_credit[7:4]),
    .inv         (inv),
    .slice_idle  (slice_idle[1]),
    .evt_hit     (evt_hit[7:4]),
    .evt_miss    (evt_miss[7:4])
  );

  tex_slice u_slice2 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .slice_id    (2'd2),
    .req_valid   (req_valid[11:8]),
    .req_data    (req_data[2*BANKS_PER_SLICE*REQ_W +: BANKS_PER_SLICE*REQ_W]),
    .req_ready   (req_ready[11:8]),
    .fill_valid  (slice_fill_valid[2]),
    .fill_bank   (slice_fill_bank[2]),
    .fill_entry  (slice_fill_entry[2]),
    .miss_valid  (slice_miss_valid[2]),
    .miss_data   (slice_miss_data[2*MISS_W +: MISS_W]),
    .miss_ready  (slice_miss_ready[2]),
    .bank_valid  (bank_valid[11:8]),
    .bank_data   (slice_bank_data[2*BANKS_PER_SLICE*BANK_W +: BANKS_PER_SLICE*BANK_W]),
    .bank_credit (bank_credit[11:8]),
    .inv         (inv),
    .slice_idle  (slice_idle[2]),
    .evt_hit     (evt_hit[11:8]),
    .evt_miss    (evt_miss[11:8])
  );

  tex_slice u_slice3 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .slice_id    (2'd3),
    .req_valid   (req_valid[15:12]),
    .req_data    (req_data[3*BANKS_PER_SLICE*REQ_W +: BANKS_PER_SLICE*REQ_W]),
    .req_ready   (req_ready[15:12]),
    .fill_valid  (slice_fill_valid[3]),
    .fill_bank   (slice_fill_bank[3]),
    .fill_entry  (slice_fill_entry[3]),
    .miss_valid  (slice_miss_valid[3]),
    .miss_data   (slice_miss_data[3*MISS_W +: MISS_W]),
    .miss_ready  (slice_miss_ready[3]),
    .bank_valid  (bank_valid[15:12]),
    .bank_data   (slice_bank_data[3*BANKS_PER_SLICE*BANK_W +: BANKS_PER_SLICE*BANK_W]),
    .bank_credit (bank_credit[15:12]),
    .inv         (inv),
    .slice_idle  (slice_idle[3]),
    .evt_hit     (evt_hit[15:12]),
    .evt_miss    (evt_miss[15:12])
  );

  // DATA-BANK PORT
  // The entry field's bits that no entry number reaches are tied inside the
  // slices, whose timing models then give those pins no arc. They are tied
  // here again so that the timer sees the constant at the east pins.
  function automatic logic [BANKS*BANK_W-1:0] bank_live_bits();
    logic [BANKS*BANK_W-1:0] live;
    live = '1;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry_bit = $clog2(MISS_ENTRIES); entry_bit < ENTRY_W; entry_bit++) begin
        live[bank * BANK_W + BANK_ENTRY + entry_bit] = 1'b0;
      end
    end
    return live;
  endfunction

  localparam logic [BANKS*BANK_W-1:0] BANK_LIVE = bank_live_bits();

  assign bank_data = slice_bank_data & BANK_LIVE;

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the flow, so their pins are open in the RTL.
  logic [TOP_CLK_CHAINS+TOP_REG_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in[SCAN_CHAINS-1:DESC_CHAINS+SLICES*SLICE_CHAINS];
  assign scan_out[SCAN_CHAINS-1:DESC_CHAINS+SLICES*SLICE_CHAINS] = '0;

  // REGISTER PORT
  logic core_req;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic core_ack;
  logic core_busy;
  logic [31:0] core_rdata;

  reg_frontend u_reg_frontend (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .core_req     (core_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .core_ack     (core_ack),
    .core_busy    (core_busy),
    .core_rdata   (core_rdata)
  );

  // REGISTERS AND COUNTERS
  logic arbiter_empty;
  logic output_empty;
  logic fill_empty;
  logic record_empty;
  logic count_enable;
  logic count_clear;
  logic [31:0] count_quads;
  logic [31:0] count_lines;
  logic [31:0] count_hits;
  logic [31:0] count_misses;
  logic [BANKS*32-1:0] count_stall;

  reg_core u_reg_core (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .core_req     (core_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .core_ack     (core_ack),
    .core_busy    (core_busy),
    .core_rdata   (core_rdata),
    .quad_hold    (quad_hold),
    .desc_idle    (desc_idle),
    .slice_idle   (slice_idle),
    .north_empty  (arbiter_empty & output_empty & fill_empty),
    .record_empty (record_empty),
    .cfg_valid    (cfg_valid),
    .cfg_target   (cfg_target),
    .cfg_index    (cfg_index),
    .cfg_data     (cfg_data),
    .inv          (inv),
    .count_enable (count_enable),
    .count_clear  (count_clear),
    .count_quads  (count_quads),
    .count_lines  (count_lines),
    .count_hits   (count_hits),
    .count_misses (count_misses),
    .count_stall  (count_stall)
  );

  perf_counters u_counters (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .count_enable (count_enable),
    .clear        (count_clear),
    .evt_quad     (evt_quad),
    .evt_lines    (evt_lines),
    .evt_hit      (evt_hit),
    .evt_miss     (evt_miss),
    .evt_stall    (evt_stall),
    .count_quads  (count_quads),
    .count_lines  (count_lines),
    .count_hits   (count_hits),
    .count_misses (count_misses),
    .count_stall  (count_stall)
  );

  // NORTH STRIP
  logic arbiter_valid;
  logic [MISS_W-1:0] arbiter_data;
  logic arbiter_ready;

  north_miss_arbiter u_miss_arbiter (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .slice_miss_valid (slice_miss_valid),
    .slice_miss_data  (slice_miss_data),
    .slice_miss_ready (slice_miss_ready),
    .miss_valid       (arbiter_valid),
    .miss_data        (arbiter_data),
    .miss_ready       (arbiter_ready),
    .empty            (arbiter_empty)
  );

  north_miss_output u_miss_output (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .in_valid   (arbiter_valid),
    .in_data    (arbiter_data),
    .in_ready   (arbiter_ready),
    .miss_valid (miss_valid),
    .miss_data  (miss_data),
    .miss_ready (miss_ready),
    .empty      (output_empty)
  );

  north_fill_return u_fill_return (
    .clk              (clk),
    .rst              (core_rst),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_bank        (fill_bank),
    .fill_entry       (fill_entry),
    .slice_fill_valid (slice_fill_valid),
    .slice_fill_bank  (slice_fill_bank),
    .slice_fill_entry (slice_fill_entry),
    .empty            (fill_empty)
  );

  // EAST EDGE
  texel_record_queue u_record_queue (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_credit   (rec_credit),
    .texel_valid  (texel_valid),
    .texel_data   (texel_data),
    .texel_credit (texel_credit),
    .empty        (record_empty)
  );

endmodule
