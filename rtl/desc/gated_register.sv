// Register split into groups of bits, each group behind its own clock gate.
module gated_register #(
  parameter int WIDTH = 64,
  parameter int GROUP = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  // One gate drives only the flops of its group, so the gated net stays short once the group is placed
  // together. Every group shares the enable.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = group * GROUP;
    localparam int SIZE = (WIDTH - LOW < GROUP) ? WIDTH - LOW : GROUP;

    logic            group_clock;
    logic [SIZE-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      value <= d[LOW +: SIZE];
    end

    assign q[LOW +: SIZE] = value;
  end

endmodule
