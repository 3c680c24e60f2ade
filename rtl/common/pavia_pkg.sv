// Shared sizes and field positions of Pavia-TEX.
package pavia_pkg;

  // SIZING
  localparam int MISS_ENTRIES = 12;                 // miss entries a bank, 8 to 24 accepted
  localparam int WAIT_ENTRIES = 2 * MISS_ENTRIES;   // wait-buffer entries a bank
  localparam int CREDITS = 12;                      // data-bank credits a bank at reset
  localparam int TEXEL_CREDITS = 12;                // texel-record credits at reset
  localparam int REC_FIFO_DEPTH = 8;                // texel-record queue in the top
  localparam int BANKS = 16;
  localparam int SLICES = 4;
  localparam int BANKS_PER_SLICE = 4;
  localparam int SLOTS = 8;                         // coalesced line registers
  localparam int SETS = 64;

  // SCAN CHAINS
  localparam int DESC_CHAINS = 4;
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 2;
  localparam int TOP_REG_CHAINS = 1;
  localparam int SCAN_CHAINS = DESC_CHAINS + SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_REG_CHAINS;

  // FIELD WIDTHS
  localparam int COORD_W = 24;                      // signed 16.8
  localparam int LINE_W = 33;                       // byte address bits 39:7
  localparam int TAG_W = 23;
  localparam int SET_W = 6;
  localparam int ENTRY_W = 5;
  localparam int QTAG_W = 8;
  localparam int LINE_NUM_W = 4;                    // line number within a quad, 0 to 15
  localparam int MASK_W = 16;                       // texels of a quad

  // REQUEST FROM tex_desc TO A BANK
  localparam int REQ_W = 58;
  localparam int REQ_NULL = 0;
  localparam int REQ_SET = 1;                       // 6 bits
  localparam int REQ_TAG = 7;                       // 23 bits
  localparam int REQ_QTAG = 30;                     // 8 bits
  localparam int REQ_LINE = 38;                     // 4 bits
  localparam int REQ_MASK = 42;                     // 16 bits

  // DATA-BANK REQUEST
  localparam int BANK_W = 42;
  localparam int BANK_NULL = 0;
  localparam int BANK_FILL = 1;
  localparam int BANK_SET = 2;                      // 6 bits
  localparam int BANK_WAY = 8;
  localparam int BANK_ENTRY = 9;                    // 5 bits
  localparam int BANK_QTAG = 14;                    // 8 bits
  localparam int BANK_LINE = 22;                    // 4 bits
  localparam int BANK_MASK = 26;                    // 16 bits

  // MISS
  localparam int MISS_W = 48;
  localparam int MISS_ADDR = 0;                     // 33 bits, byte address bits 39:7
  localparam int MISS_BANK = 33;                    // 4 bits
  localparam int MISS_ENTRY = 37;                   // 5 bits

  // TEXEL RECORD
  localparam int REC_W = 261;
  localparam int REC_QTAG = 0;                      // 8 bits
  localparam int REC_NULL = 8;
  localparam int REC_PIXELS = 9;                    // 4 bits
  localparam int REC_SIZE = 13;                     // 3 bits, log2 of texel bytes
  localparam int REC_COUNT = 16;                    // 5 bits, lines of the quad
  localparam int REC_TEXEL = 21;                    // 16 x {line[3:0], offset[6:0]}
  localparam int REC_TEXEL_W = 11;
  localparam int REC_FRAC = 197;                    // 4 x {fv[7:0], fu[7:0]}

  // CONFIGURATION BUS TARGETS
  localparam logic [1:0] CFG_DESC_WORD = 2'd0;
  localparam logic [1:0] CFG_DESC_COMMIT = 2'd1;
  localparam logic [1:0] CFG_LAYER_WORD = 2'd2;
  localparam logic [1:0] CFG_LAYER_COMMIT = 2'd3;

endpackage
