// Binary index of a one-hot vector.
module one_hot_index #(
  parameter int WIDTH = 16,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   one_hot,
  output logic [INDEX_W-1:0] index
);

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({INDEX_W{one_hot[i]}} & INDEX_W'(i));
    end
  end

endmodule
