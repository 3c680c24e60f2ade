// North miss arbiter: round robin over the four slices into a registered output stage.
module north_miss_arbiter
  import pavia_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // SLICES
  input  logic [SLICES-1:0]         slice_miss_valid,
  input  logic [SLICES*MISS_W-1:0]  slice_miss_data,
  output logic [SLICES-1:0]         slice_miss_ready,

  // MISS OUTPUTS
  output logic                      miss_valid,
  output logic [MISS_W-1:0]         miss_data,
  input  logic                      miss_ready,

  output logic                      empty
);

  // Bits 47:42 of a miss are 0, and so are the entry bits that no entry number
  // reaches, so they are neither stored nor taken from the slices.
  localparam int USED_W = MISS_ENTRY + $clog2(MISS_ENTRIES);

  logic [SLICES-1:0] capture;
  logic [SLICES-1:0] slot_valid;
  logic [SLICES-1:0][USED_W-1:0] slot_data;
  logic [SLICES-1:0] slot_clk;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] taken;
  logic [1:0] pointer;
  logic [1:0] granted;
  logic push;
  logic push_ready;
  logic [USED_W-1:0] push_data;
  logic stage_empty;
  logic [SLICES*(MISS_W-USED_W)-1:0] unused_miss_bits;

  // SLICE SLOTS
  // One slot a slice behind a registered ready. A slice alone can send every
  // other cycle, and two or more slices together fill the north port.
  assign capture = slice_miss_valid & slice_miss_ready;
  assign taken = grant & {SLICES{push_ready}};

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[slice]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slice])
    );

    logic [USED_W-1:0] stored;

    always_ff @(posedge slot_clk[slice]) begin
      stored <= slice_miss_data[slice*MISS_W +: USED_W];
    end

    assign slot_data[slice] = stored;

    assign unused_miss_bits[slice*(MISS_W-USED_W) +: MISS_W-USED_W] = slice_miss_data[slice*MISS_W+USED_W +: MISS_W-USED_W];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slice_miss_ready <= '0;
    end else begin
      slot_valid <= capture | (slot_valid & ~taken);
      slice_miss_ready <= ~(capture | (slot_valid & ~taken));
    end
  end

  // ROUND-ROBIN GRANT
  always_comb begin
    grant = '0;
    granted = pointer;
    for (int offset = 0; offset < SLICES; offset++) begin
      if (grant == '0 && slot_valid[2'(pointer + 2'(offset))]) begin
        grant[2'(pointer + 2'(offset))] = 1'b1;
        granted = 2'(pointer + 2'(offset));
      end
    end
  end

  always_comb begin
    push_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      push_data = push_data | (slot_data[slice] & {USED_W{grant[slice]}});
    end
  end

  assign push = push_ready & (|slot_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (push) begin
      pointer <= granted + 2'd1;
    end
  end

  // OUTPUT STAGE
  // The grant runs from the stage's registered ready, so no path leads from
  // miss_ready to a slice.
  north_miss_output u_output (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (|slot_valid),
    .in_data    ({{(MISS_W-USED_W){1'b0}}, push_data}),
    .in_ready   (push_ready),
    .miss_valid (miss_valid),
    .miss_data  (miss_data),
    .miss_ready (miss_ready),
    .empty      (stage_empty)
  );

  assign empty = ~(|slot_valid) & stage_empty;

endmodule
