// Layer-table staging words, the two layer-table SRAMs and the read-data hold register.
module layer_memory
  import pavia_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stall_next,

  // CONFIGURATION
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_target,
  input  logic [8:0]  cfg_index,
  input  logic [31:0] cfg_data,

  // READ
  input  logic        read_enable,
  input  logic [8:0]  read_index,

  // ENTRY FIELDS
  output logic [30:0] layer_base,
  output logic [11:0] resident
);

  localparam int USED_W = 43;

  logic              stall;
  logic              advance;
  logic [31:0]       staged_low;
  logic [10:0]       staged_high;
  logic              low_clock;
  logic              low_enable;
  logic              high_clock;
  logic              high_enable;
  logic              commit;
  logic [7:0]        ram_address;
  logic [63:0]       ram_data;
  logic              hold_enable;
  logic [1:0][63:0]  read_word;
  logic              read_bank;
  logic [2:0]        pick;           // one-hot: SRAM 0, SRAM 1, hold register
  logic              held_next;
  logic              bank_next;
  logic              fresh;
  logic              held;
  logic [USED_W-1:0] held_fields;
  logic [USED_W-1:0] read_fields;
  logic              hold_clock;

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

  // STAGING WORDS
  assign low_enable = cfg_valid & (cfg_target == CFG_LAYER_WORD) & ~cfg_index[0];
  assign high_enable = cfg_valid & (cfg_target == CFG_LAYER_WORD) & cfg_index[0];

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge low_clock) begin
    staged_low <= cfg_data;
  end

  always_ff @(posedge high_clock) begin
    staged_high <= cfg_data[10:0];
  end

  // SRAMS
  // Both SRAMs read, so their enables wait for no part of the index sum.
  assign commit = cfg_valid & (cfg_target == CFG_LAYER_COMMIT);
  assign ram_address = commit ? cfg_index[7:0] : read_index[7:0];
  assign ram_data = {21'd0, staged_high, staged_low};

  for (genvar bank = 0; bank < 2; bank++) begin : g_ram
    logic ram_enable;

    assign ram_enable = (commit & (cfg_index[8] == 1'(bank))) | read_enable;

    sram_layer u_ram (
      .clk    (clk),
      .enable (ram_enable),
      .write  (commit),
      .addr   (ram_address),
      .wdata  (ram_data),
      .rdata  (read_word[bank])
    );
  end

  // READ HOLD
  // Read data is held when the pipeline stops in the cycle after the read.
  assign held_next = ~advance & (held | fresh);
  assign bank_next = read_enable ? read_index[8] : read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b0;
      held <= 1'b0;
    end else begin
      fresh <= read_enable;
      held <= held_next;
    end
    read_bank <= bank_next;
    pick <= {held_next, ~held_next & bank_next, ~held_next & ~bank_next};
  end

  assign hold_enable = fresh & ~advance & ~held;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held_fields <= read_fields;
  end

  // The select is registered and one-hot, so SRAM data passes a single AND-OR gate.
  assign read_fields = ({USED_W{pick[0]}} & read_word[0][USED_W-1:0]) | ({USED_W{pick[1]}} & read_word[1][USED_W-1:0]);
  assign {resident, layer_base} = read_fields | ({USED_W{pick[2]}} & held_fields);

endmodule
