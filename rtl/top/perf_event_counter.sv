// Saturating 32-bit event counter in two halves with a registered carry, shown one cycle late.
module perf_event_counter #(
  parameter int INCREMENT_W = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic [INCREMENT_W-1:0] increment,
  output logic [31:0]            count
);

  logic gated_clk;
  logic settling;
  logic [15:0] low;
  logic [15:0] low_shown;
  logic carry;
  logic [15:0] high;
  logic saturated;
  logic [16:0] low_sum;
  logic [16:0] high_sum;

  assign low_sum = {1'b0, low} + 17'(increment);
  assign high_sum = {1'b0, high} + 17'(carry);

  // The carry and the low copy settle on the edge after an increment, so the
  // clock stays on for one edge after the last one.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | clear | (|increment) | settling),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // HALVES
  // The high half takes the carry one edge after the low half makes it. The
  // count shows the low half of that same edge, so it is the exact total one
  // cycle late and never shows a carry in flight.
  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      settling <= 1'b0;
      low <= '0;
      low_shown <= '0;
      carry <= 1'b0;
      high <= '0;
      saturated <= 1'b0;
    end else begin
      settling <= |increment;
      low <= low_sum[15:0];
      carry <= low_sum[16];
      low_shown <= low;
      high <= high_sum[15:0];
      if (high_sum[16]) begin
        saturated <= 1'b1;
      end
    end
  end

  // SATURATION
  assign count = saturated ? '1 : {high, low_shown};

endmodule
