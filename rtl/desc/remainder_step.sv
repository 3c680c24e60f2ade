// One restoring step of the remainder unit, of radix 4 or 8, on partial-remainder bits 14 down to LOW.
module remainder_step #(
  parameter int LOW = 0,
  parameter int DIGITS = 2,       // quotient bits of the step, 2 or 3
  parameter int ODD = (DIGITS == 3) ? 3 : 1
) (
  input  logic [14:0]     value,
  input  logic [15:0]     divisor,
  input  logic [ODD-1:0][14:0] odd,  // 3, 5 and 7 times the divisor, where they are below 2^15
  input  logic            enable,
  output logic [14:0]     result,
  output logic            quotient  // quotient bit LOW
);

  localparam int WIDTH = 15 - LOW;
  localparam int COUNT = (1 << DIGITS) - 1;

  logic [WIDTH-1:0]          window;
  logic [WIDTH-1:0]          reduced;
  logic [COUNT:1][14:0]      multiple;
  logic [COUNT+1:1]          take;           // take[COUNT + 1] stays 0
  logic [COUNT:1][WIDTH-1:0] difference;

  assign multiple[1] = divisor[14:0];
  assign multiple[2] = {divisor[13:0], 1'b0};
  assign multiple[3] = odd[0];

  if (DIGITS == 3) begin : g_eight
    assign multiple[4] = {divisor[12:0], 2'd0};
    assign multiple[5] = odd[1];
    assign multiple[6] = {odd[0][13:0], 1'b0};
    assign multiple[7] = odd[2];
  end

  // CANDIDATES
  // The window holds the bits that a multiple of the divisor shifted to LOW can reach. A multiple that
  // does not fit below 2^WIDTH is never taken, and the test needs only the divisor.
  assign window = value[14:LOW];

  for (genvar k = 1; k <= COUNT; k++) begin : g_multiple
    logic           fits;
    logic [WIDTH:0] less;

    assign fits = enable & (divisor <= 16'((2 ** WIDTH - 1) / k));
    assign less = {1'b0, window} - {1'b0, multiple[k][WIDTH-1:0]};
    assign take[k] = fits & ~less[WIDTH];
    assign difference[k] = less[WIDTH-1:0];
  end

  assign take[COUNT+1] = 1'b0;

  // SELECT
  // Every multiple below a taken one is taken too, so exactly one of them is the largest.
  always_comb begin
    reduced = {WIDTH{~take[1]}} & window;
    quotient = 1'b0;
    for (int k = 1; k <= COUNT; k++) begin
      logic largest;
      largest = take[k] & ~take[k+1];
      reduced = reduced | ({WIDTH{largest}} & difference[k]);
      quotient = quotient | (largest & k[0]);
    end
  end

  if (LOW > 0) begin : g_low
    assign result = {reduced, value[LOW-1:0]};
  end else begin : g_none
    assign result = reduced;
  end

endmodule
