// Two-flop synchronizer that turns an asynchronous active-low reset pin into a synchronous active-high reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic stage1;

  // No reset on these flops because no ASAP7 scan flop has one; the pin itself is the data.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_async;
    rst <= stage1;
  end

endmodule
