// Saturating 32-bit event counter with its own clock gate.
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
  logic [32:0] sum;

  assign sum = {1'b0, count} + 33'(increment);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | clear | (|increment)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      count <= '0;
    end else if (sum[32]) begin
      count <= '1;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
