// Tag slice: four tag banks with their miss entries, wait buffers and data-bank outputs.
module tex_slice
  import pavia_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [SLICE_CHAINS-1:0]             scan_in,
  output logic [SLICE_CHAINS-1:0]             scan_out,
  input  logic [1:0]                          slice_id,

  // REQUESTS FROM THE SCHEDULER
  input  logic [BANKS_PER_SLICE-1:0]          req_valid,
  input  logic [BANKS_PER_SLICE*REQ_W-1:0]    req_data,
  output logic [BANKS_PER_SLICE-1:0]          req_ready,

  // FILL RETURN
  input  logic                                fill_valid,
  input  logic [1:0]                          fill_bank,
  input  logic [ENTRY_W-1:0]                  fill_entry,

  // MISSES
  output logic                                miss_valid,
  output logic [MISS_W-1:0]                   miss_data,
  input  logic                                miss_ready,

  // DATA-BANK PORT
  output logic [BANKS_PER_SLICE-1:0]          bank_valid,
  output logic [BANKS_PER_SLICE*BANK_W-1:0]   bank_data,
  input  logic [BANKS_PER_SLICE-1:0]          bank_credit,

  // CONTROL, STATUS AND EVENTS
  input  logic                                inv,
  output logic                                slice_idle,
  output logic [BANKS_PER_SLICE-1:0]          evt_hit,
  output logic [BANKS_PER_SLICE-1:0]          evt_miss
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // BANKS
  logic [BANKS_PER_SLICE-1:0] ready;
  logic [BANKS_PER_SLICE-1:0] valid;
  logic [BANKS_PER_SLICE-1:0] miss_request;
  logic [ENTRY_W-1:0]         miss_entry [BANKS_PER_SLICE];
  logic [SET_W-1:0]           miss_set [BANKS_PER_SLICE];
  logic [TAG_W-1:0]           miss_tag [BANKS_PER_SLICE];
  logic [BANKS_PER_SLICE-1:0] miss_take;
  logic [BANKS_PER_SLICE-1:0] idle;
  logic [BANKS_PER_SLICE-1:0] lookup_hit;
  logic [BANKS_PER_SLICE-1:0] lookup_miss;

  for (genvar b = 0; b < BANKS_PER_SLICE; b++) begin : g_bank
    tag_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .req_valid    (req_valid[b]),
      .req_data     (req_data[b*REQ_W +: REQ_W]),
      .req_ready    (ready[b]),
      .fill_valid   (fill_valid & (fill_bank == 2'(b))),
      .fill_entry   (fill_entry),
      .miss_request (miss_request[b]),
      .miss_entry   (miss_entry[b]),
      .miss_set     (miss_set[b]),
      .miss_tag     (miss_tag[b]),
      .miss_take    (miss_take[b]),
      .bank_valid   (valid[b]),
      .bank_data    (bank_data[b*BANK_W +: BANK_W]),
      .bank_credit  (bank_credit[b]),
      .inv          (inv),
      .idle         (idle[b]),
      .lookup_hit   (lookup_hit[b]),
      .lookup_miss  (lookup_miss[b])
    );
  end

  assign req_ready = ready;
  assign bank_valid = valid;

  // MISSES
  logic miss_valid_q;

  slice_miss_arbiter u_miss (
    .clk        (clk),
    .rst        (rst),
    .slice_id   (slice_id),
    .request    (miss_request),
    .entry      (miss_entry),
    .set        (miss_set),
    .tag        (miss_tag),
    .take       (miss_take),
    .miss_valid (miss_valid_q),
    .miss_data  (miss_data),
    .miss_ready (miss_ready)
  );

  assign miss_valid = miss_valid_q;

  // STATUS AND EVENTS
  // Idle leaves out a request accepted at this edge, which keeps the late req_valid off the flag.
  // The request shows in the flag one edge later, and desc_idle is 0 in the cycle between
  // because it was registered while the granted slot was still valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_idle <= 1'b0;
      evt_hit <= '0;
      evt_miss <= '0;
    end else begin
      slice_idle <= &idle;
      evt_hit <= lookup_hit;
      evt_miss <= lookup_miss;
    end
  end

endmodule
