// One coordinate of the remainder unit: the footprint origin modulo the level size, over five stages.
module remainder_lane
  import pavia_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  stall_next,

  // STAGE 2
  input  logic [38:0]           coordinate,    // shifted left by the quad's level
  input  logic [15:0]           position,      // one-hot: bit where the final level starts

  // DIVISOR OF EACH STAGE
  input  logic [4:0][15:0]      divisor,
  input  logic [3:0][2:0][14:0] odd,           // 3, 5 and 7 times the divisor, stages 3 to 6
  input  logic [14:0]           triple,        // 3 times the divisor, stage 7
  input  logic [4:0]            enable,

  // STAGE 7
  output logic [14:0]           remainder,
  output logic                  quotient,      // lowest quotient bit
  output logic                  saturated,     // magnitude at least size - 1, for clamp mode
  output logic                  beyond,        // magnitude at least size, for clamp mode
  output logic                  negative,
  output logic                  below,
  output logic [7:0]            fraction
);

  logic               stall;
  logic               advance;
  logic [COORD_W-1:0] shifted;
  logic [14:0]        magnitude;
  logic [4:0][14:0]   value;
  logic [4:0]         value_negative;
  logic [4:0]         value_below;
  logic [4:0][7:0]    value_fraction;
  logic [14:0]        step_11;
  logic [14:0]        step_8;
  logic [14:0]        step_5;
  logic [14:0]        step_2;
  logic [14:0]        step_0;
  logic               quotient_0;
  logic               saturated_next;
  logic               beyond_next;
  logic [4:0][24:0]   stage_next;    // value, sign, below and fraction of stages 3 to 7
  logic [4:0][24:0]   stage_word;
  logic               clock_enable;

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

  // FOOTPRINT ORIGIN
  // The coordinate at the final level is taken from the shifted coordinate at the registered position.
  // Its integer part t and the half-texel borrow give the footprint, and a negative t is reduced as ~t,
  // which lies in 0 to 2^15 - 1 like every positive one.
  always_comb begin
    shifted = '0;
    for (int k = 0; k < 16; k++) begin
      shifted = shifted | ({COORD_W{position[k]}} & coordinate[k +: COORD_W]);
    end
  end

  assign magnitude = shifted[22:8] ^ {15{shifted[23]}};

  // STEPS
  // Iteration 14 is left out because a divisor of 1 is forced to remainder 0 after the unit.
  remainder_step #(.LOW(11), .DIGITS(3)) u_step_11 (
    .value    (magnitude),
    .divisor  (divisor[0]),
    .odd      (odd[0]),
    .enable   (enable[0]),
    .result   (step_11),
    .quotient ()
  );

  remainder_step #(.LOW(8), .DIGITS(3)) u_step_8 (
    .value    (value[0]),
    .divisor  (divisor[1]),
    .odd      (odd[1]),
    .enable   (enable[1]),
    .result   (step_8),
    .quotient ()
  );

  remainder_step #(.LOW(5), .DIGITS(3)) u_step_5 (
    .value    (value[1]),
    .divisor  (divisor[2]),
    .odd      (odd[2]),
    .enable   (enable[2]),
    .result   (step_5),
    .quotient ()
  );

  remainder_step #(.LOW(2), .DIGITS(3)) u_step_2 (
    .value    (value[2]),
    .divisor  (divisor[3]),
    .odd      (odd[3]),
    .enable   (enable[3]),
    .result   (step_2),
    .quotient ()
  );

  remainder_step #(.LOW(0), .DIGITS(2)) u_step_0 (
    .value    (value[3]),
    .divisor  (divisor[4]),
    .odd      (triple),
    .enable   (enable[4]),
    .result   (step_0),
    .quotient (quotient_0)
  );

  // STAGE REGISTERS
  // In clamp mode no step subtracts, so the last stage compares the magnitude with the size for the wrap stage.
  // One gate serves stages 3 to 5, another stages 6 and 7.
  assign clock_enable = advance;
  assign saturated_next = {1'b0, value[3]} >= divisor[4] - 16'd1;
  assign beyond_next = {1'b0, value[3]} >= divisor[4];

  assign stage_next[0] = {step_11, shifted[23], ~shifted[7], shifted[7:0] ^ 8'h80};
  assign stage_next[1] = {step_8, stage_word[0][9:0]};
  assign stage_next[2] = {step_5, stage_word[1][9:0]};
  assign stage_next[3] = {step_2, stage_word[2][9:0]};
  assign stage_next[4] = {step_0, stage_word[3][9:0]};

  gated_register #(.WIDTH(75), .GROUP(75)) u_early_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (clock_enable),
    .d       (stage_next[2:0]),
    .q       (stage_word[2:0])
  );

  gated_register #(.WIDTH(53), .GROUP(53)) u_late_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (clock_enable),
    .d       ({quotient_0, saturated_next, beyond_next, stage_next[4:3]}),
    .q       ({quotient, saturated, beyond, stage_word[4:3]})
  );

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    assign value[stage] = stage_word[stage][24:10];
    assign value_negative[stage] = stage_word[stage][9];
    assign value_below[stage] = stage_word[stage][8];
    assign value_fraction[stage] = stage_word[stage][7:0];
  end

  assign remainder = value[4];
  assign negative = value_negative[4];
  assign below = value_below[4];
  assign fraction = value_fraction[4];

endmodule
