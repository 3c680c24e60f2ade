// A wait-buffer place's payload flop behind its clock gate, beside one whose gate runs on the inverted clock.
module place_gate
  import pavia_pkg::*;
#(
  parameter int PAYLOAD_W = REQ_W - REQ_QTAG
) (
  input  logic                 clk,
  input  logic                 enable_next,
  input  logic [PAYLOAD_W-1:0] payload_next
);

  // INPUTS
  // The tag bank drives the gate enable and the payload from flops on the rising edge of clk.
  logic                 enable;
  logic [PAYLOAD_W-1:0] payload;

  always_ff @(posedge clk) begin
    enable <= enable_next;
    payload <= payload_next;
  end

  // PLACES
  logic                 built_clock;
  logic                 inverted_clock;
  logic [PAYLOAD_W-1:0] built;
  logic [PAYLOAD_W-1:0] inverted;

  clock_gate u_built_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (built_clock)
  );

  clock_gate u_inverted_gate (
    .clk         (!clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (inverted_clock)
  );

  always_ff @(posedge built_clock) begin
    built <= payload;
  end

  always_ff @(posedge inverted_clock) begin
    inverted <= payload;
  end

  // RESET
  // A reset enables every place's gate, here for the first two cycles, and nothing is judged before
  // the second rising edge.
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges != 2'd2) begin
      assume (enable_next);
    end
  end

  // SAME PAYLOAD
  // The inverted place takes the payload at the falling edge, half a cycle early, and otherwise
  // holds what the built place holds. The latch of each gate follows the enable while that gate's
  // clock is low.
  always_comb begin
    if (edges != 2'd0) begin
      if (clk) begin
        assert (u_inverted_gate.u_icg.open == enable);
      end else begin
        assert (u_built_gate.u_icg.open == enable);
      end
      if (!clk && enable) begin
        assert (inverted == payload);
      end
    end
    if (edges == 2'd1) begin
      assert (enable);
    end
    if (edges == 2'd2 && (clk || !enable)) begin
      assert (inverted == built);
    end
  end

endmodule
