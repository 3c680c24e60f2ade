// Lowest set bit of a request vector as a one-hot grant.
module lowest_one #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  localparam int LEVELS = $clog2(WIDTH);

  // PARALLEL PREFIX OR
  // After level l, bit i holds the OR of request bits i down to i - 2^l + 1.
  logic [WIDTH-1:0] prefix [LEVELS+1];

  assign prefix[0] = request;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    assign prefix[l+1] = prefix[l] | (prefix[l] << (1 << l));
  end

  assign grant = request & ~(prefix[LEVELS] << 1);
  assign any = prefix[LEVELS][WIDTH-1];

endmodule
