// Descriptor staging words, the two descriptor SRAMs with their valid bits, and the read-data hold register.
module descriptor_memory
  import pavia_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            stall_next,

  // CONFIGURATION
  input  logic            cfg_valid,
  input  logic [1:0]      cfg_target,
  input  logic [6:0]      cfg_index,
  input  logic [31:0]     cfg_data,

  // READ
  input  logic            read_enable,
  input  logic [6:0]      read_index,
  input  logic [6:0]      lookup_index,
  output logic            lookup_valid,

  // DESCRIPTOR FIELDS
  output logic [15:0]     width,
  output logic [15:0]     height,
  output logic [3:0]      levels,       // level count, at most 12
  output logic [2:0]      texel_size,
  output logic [1:0]      wrap_u,
  output logic [1:0]      wrap_v,
  output logic [2:0]      block_height,
  output logic [11:0]     last_layer,   // layer count - 1, 0 for a count of 0
  output logic [8:0]      table_base,
  output logic [11*16-1:0] level_offsets
);

  // Bits 63:58 and 79:73 are ignored, so they are neither staged nor held.
  localparam int USED_W = 58 + 9 + 176;

  logic              stall;
  logic              advance;
  logic [7:0][31:0]  staged;
  logic [255:0]      write_word;
  logic              commit;
  logic [5:0]        ram_address;
  logic              hold_enable;
  logic              commit_valid;
  logic [3:0]        levels_staged;
  logic [11:0]       layers_staged;
  logic [3:0]        levels_limited;
  logic [11:0]       last_layer_staged;
  logic [1:0][255:0] read_word;
  logic              read_bank;
  logic [2:0]        pick;           // one-hot: SRAM 0, SRAM 1, hold register
  logic              held_next;
  logic              bank_next;
  logic              fresh;
  logic              held;
  logic [USED_W-1:0] held_fields;
  logic [1:0][USED_W-1:0] used_word;
  logic [USED_W-1:0] read_fields;
  logic [USED_W-1:0] fields;
  logic [127:0]      enabled;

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
  for (genvar word = 0; word < 8; word++) begin : g_stage
    logic word_clock;
    logic word_enable;

    assign word_enable = cfg_valid & (cfg_target == CFG_DESC_WORD) & (cfg_index[2:0] == 3'(word));

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    if (word == 1) begin : g_levels
      logic [25:0] value;

      always_ff @(posedge word_clock) begin
        value <= cfg_data[25:0];
      end

      assign staged[word] = {6'd0, value};
    end else if (word == 2) begin : g_base
      logic [8:0]  base;
      logic [15:0] offset;

      always_ff @(posedge word_clock) begin
        base <= cfg_data[8:0];
        offset <= cfg_data[31:16];
      end

      assign staged[word] = {offset, 7'd0, base};
    end else begin : g_full
      logic [31:0] value;

      always_ff @(posedge word_clock) begin
        value <= cfg_data;
      end

      assign staged[word] = value;
    end
  end

  // COMMIT
  // The commit stores the level count limited to 12 and the last layer instead of the layer count, and
  // folds the zero checks into the valid bit, so stage 1 needs none of them after the SRAM.
  assign levels_staged = staged[1][3:0];
  assign layers_staged = staged[1][25:14];
  assign levels_limited = (levels_staged > 4'd12) ? 4'd12 : levels_staged;
  assign last_layer_staged = layers_staged - {11'd0, layers_staged != 12'd0};
  assign write_word = {staged[7:2], staged[1][31:26], last_layer_staged, staged[1][13:4], levels_limited, staged[0]};
  assign commit_valid = cfg_data[0] & (levels_staged != 4'd0) & (staged[0][15:0] != 16'd0) & (staged[0][31:16] != 16'd0);

  // SRAMS
  assign commit = cfg_valid & (cfg_target == CFG_DESC_COMMIT);
  assign ram_address = commit ? cfg_index[5:0] : read_index[5:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_ram
    logic ram_enable;

    assign ram_enable = (commit & (cfg_index[6] == 1'(bank))) | (read_enable & (read_index[6] == 1'(bank)));

    sram_desc u_ram (
      .clk    (clk),
      .enable (ram_enable),
      .write  (commit),
      .addr   (ram_address),
      .wdata  (write_word),
      .rdata  (read_word[bank])
    );
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= '0;
    end else if (commit) begin
      enabled[cfg_index[6:0]] <= commit_valid;
    end
  end

  assign lookup_valid = enabled[lookup_index];

  // READ HOLD
  // Read data is held when the pipeline stops in the cycle after the read, so a stall never reads the SRAM again.
  assign held_next = ~advance & (held | fresh);
  assign bank_next = read_enable ? read_index[6] : read_bank;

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

  // The select is registered and one-hot, so SRAM data passes a single AND-OR gate.
  for (genvar bank = 0; bank < 2; bank++) begin : g_used
    assign used_word[bank] = {read_word[bank][255:80], read_word[bank][72:64], read_word[bank][57:0]};
  end

  assign read_fields = ({USED_W{pick[0]}} & used_word[0]) | ({USED_W{pick[1]}} & used_word[1]);

  assign hold_enable = fresh & ~advance & ~held;

  gated_register #(.WIDTH(USED_W), .GROUP(81)) u_hold_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (hold_enable),
    .d       (read_fields),
    .q       (held_fields)
  );

  assign fields = read_fields | ({USED_W{pick[2]}} & held_fields);

  assign {level_offsets, table_base, last_layer, block_height, wrap_v, wrap_u, texel_size, levels, height, width} = fields;

endmodule
