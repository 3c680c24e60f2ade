// North miss output: a two-place register stage of the miss path, so that a ready steers only registers beside it.
module north_miss_output
  import pavia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // INPUT
  input  logic                 in_valid,
  input  logic [MISS_W-1:0]    in_data,
  output logic                 in_ready,

  // OUTPUT
  output logic                 miss_valid,
  output logic [MISS_W-1:0]    miss_data,
  input  logic                 miss_ready,

  output logic                 empty
);

  // The upper bits of a miss are 0, so they are neither stored nor
  // passed on.
  localparam int USED_W = MISS_ENTRY + $clog2(MISS_ENTRIES);

  logic push;
  logic out_valid;
  logic [USED_W-1:0] out_data;
  logic out_free;
  logic out_clk;
  logic skid_valid;
  logic [USED_W-1:0] skid_data;
  logic skid_clk;
  logic [MISS_W-USED_W-1:0] unused_bits;

  // READY
  // in_ready comes from a register, so nothing upstream sees a path from
  // miss_ready.
  assign in_ready = ~skid_valid;
  assign push = in_valid & in_ready;
  assign out_free = ~out_valid | miss_ready;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | push;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free & (skid_valid | push)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data[USED_W-1:0];
    end
  end

  // SKID
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid loads on every push and is read only while skid_valid is 1.
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data[USED_W-1:0];
  end

  // OUTPUTS
  assign miss_valid = out_valid;
  assign miss_data = {{(MISS_W-USED_W){1'b0}}, out_data};
  assign unused_bits = in_data[MISS_W-1:USED_W];

  assign empty = ~out_valid & ~skid_valid;

endmodule
