// One lane of the remainder unit and its wrap lane in clamp mode, built with and without the change at step 5.
module remainder_clamp (
  input  logic [14:0] magnitude,
  input  logic        negative,
  input  logic        below,
  input  logic [15:0] size,
  input  logic        wrap_high       // modes 1 and 3 both clamp
);

  // DIVISOR AND ITS ODD MULTIPLES
  // The unit keeps the odd multiples modulo 2^15. Clamp mode turns every step off; in the other modes
  // enable is 1 and the change does nothing.
  logic [1:0]       wrap;
  logic [2:0][14:0] odd;
  logic             enable;

  assign wrap = {wrap_high, 1'b1};
  assign odd[0] = 15'(size * 16'd3);
  assign odd[1] = 15'(size * 16'd5);
  assign odd[2] = 15'(size * 16'd7);
  assign enable = 1'b0;

  // BOTH LANES
  logic [1:0][15:0] low;
  logic [1:0][15:0] high;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [14:0] value_11;
    logic [14:0] value_8;
    logic [14:0] value_5;
    logic [14:0] value_2;
    logic [14:0] value_0;
    logic        quotient;
    logic        saturated;
    logic        beyond;

    remainder_step #(.LOW(11), .DIGITS(3)) u_step_11 (
      .value (magnitude), .divisor (size), .odd (odd), .enable (enable), .result (value_11), .quotient ()
    );

    remainder_step #(.LOW(8), .DIGITS(3)) u_step_8 (
      .value (value_11), .divisor (size), .odd (odd), .enable (enable), .result (value_8), .quotient ()
    );

    if (copy == 0) begin : g_original
      remainder_step #(.LOW(5), .DIGITS(3)) u_step_5 (
        .value (value_8), .divisor (size), .odd (odd), .enable (enable), .result (value_5), .quotient ()
      );
    end else begin : g_changed
      remainder_step_changed #(.LOW(5), .DIGITS(3)) u_step_5 (
        .value (value_8), .divisor (size), .odd (odd), .enable (enable), .result (value_5), .quotient ()
      );
    end

    remainder_step #(.LOW(2), .DIGITS(3)) u_step_2 (
      .value (value_5), .divisor (size), .odd (odd), .enable (enable), .result (value_2), .quotient ()
    );

    remainder_step #(.LOW(0), .DIGITS(2)) u_step_0 (
      .value (value_2), .divisor (size), .odd (odd[0]), .enable (enable), .result (value_0), .quotient (quotient)
    );

    assign saturated = {1'b0, value_2} >= size - 16'd1;
    assign beyond = {1'b0, value_2} >= size;

    wrap_lane u_wrap (
      .remainder (value_0),
      .quotient  (quotient),
      .saturated (saturated),
      .beyond    (beyond),
      .negative  (negative),
      .below     (below),
      .size      (size),
      .last      (size - 16'd1),
      .unit      (size == 16'd1),
      .wrap      (wrap),
      .low       (low[copy]),
      .high      (high[copy])
    );
  end

  // A level is at least one texel wide
  always_comb begin
    assume (size != 16'd0);
    assert (low[0] == low[1]);
    assert (high[0] == high[1]);
  end

endmodule
