// Texel column or row of both footprint corners from the remainder, by the wrap, mirror or clamp mode.
module wrap_lane (
  input  logic [14:0] remainder,
  input  logic        quotient,     // lowest quotient bit
  input  logic        saturated,    // clamp mode: magnitude at least size - 1
  input  logic        beyond,       // clamp mode: magnitude at least size
  input  logic        negative,     // origin t below 0, remainder taken of ~t
  input  logic        below,        // footprint from t - 1 to t, else from t to t + 1
  input  logic [15:0] size,
  input  logic [15:0] last,         // size - 1
  input  logic        unit,         // size 1
  input  logic [1:0]  wrap,
  output logic [15:0] low,
  output logic [15:0] high
);

  logic        repeat_mode;
  logic        mirror_mode;
  logic        clamp_mode;
  logic [15:0] value;
  logic        flip;
  logic        at_zero;
  logic        at_last;
  logic [15:0] position;
  logic [15:0] increment;
  logic [15:0] decrement;
  logic        is_zero;
  logic        is_last;
  logic        moving_up;
  logic [15:0] first;
  logic [15:0] other;

  assign repeat_mode = wrap == 2'd0;
  assign mirror_mode = wrap == 2'd2;
  assign clamp_mode = wrap[0];
  assign value = {1'b0, remainder};

  // CANDIDATES
  // A negative origin lies at size - 1 - r in wrap mode. A mirror period is symmetric about -0.5, so an
  // odd quotient reflects the texel to size - 1 - r whatever the sign.
  assign flip = (repeat_mode & negative) | (mirror_mode & quotient);
  assign at_zero = value == 16'd0;
  assign at_last = value == last;

  always_comb begin
    if (flip) begin
      position = last - value;
      increment = size - value;
      decrement = last - value - 16'd1;
      is_zero = at_last;
      is_last = at_zero;
    end else begin
      position = value;
      increment = value + 16'd1;
      decrement = value - 16'd1;
      is_zero = at_zero;
      is_last = at_last;
    end
    if (clamp_mode) begin
      is_zero = negative | at_zero;
      is_last = ~negative & saturated;
    end
  end

  // NEIGHBOUR
  // The mirror pattern rises where the origin's quotient parity matches its sign.
  assign moving_up = mirror_mode ? (quotient ^ negative ^ ~below) : ~below;

  always_comb begin
    if (clamp_mode & negative) begin
      first = 16'd0;
    end else if (clamp_mode & saturated) begin
      first = last;
    end else begin
      first = position;
    end
    if (clamp_mode & negative) begin
      other = 16'd0;
    end else if (moving_up) begin
      if (~is_last) begin
        other = increment;
      end else if (repeat_mode) begin
        other = 16'd0;
      end else begin
        other = first;
      end
    end else begin
      if (~is_zero & ~(clamp_mode & beyond)) begin
        other = decrement;
      end else if (repeat_mode) begin
        other = last;
      end else begin
        other = first;
      end
    end
  end

  assign low = unit ? 16'd0 : (below ? other : first);
  assign high = unit ? 16'd0 : (below ? first : other);

endmodule
