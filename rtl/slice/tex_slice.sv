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

endmodule
