// Lowest set bit of a request vector as a one-hot grant.
module lowest_one #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  logic [WIDTH-1:0] below;                      // some lower bit is set

  assign below[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_below
    assign below[i] = below[i-1] | request[i-1];
  end

  assign grant = request & ~below;
  assign any = below[WIDTH-1] | request[WIDTH-1];

endmodule
