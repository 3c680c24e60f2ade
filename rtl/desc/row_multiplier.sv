// Carry-save product of a GOB row and the GOBs per row, plus the GOB within its block, modulo 2^31.
module row_multiplier (
  input  logic [12:0] gob_row,      // low block-height bits cleared
  input  logic [16:0] gobs_per_row,
  input  logic [6:0]  gob_in_block,
  output logic [30:0] sum,
  output logic [30:0] carry
);

  logic [12:0][30:0] partial;
  logic [8:0][30:0]  level_1;
  logic [5:0][30:0]  level_2;
  logic [3:0][30:0]  level_3;
  logic [2:0][30:0]  level_4;

  function automatic logic [30:0] add_sum(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    return a ^ b ^ c;
  endfunction

  // The carry out of bit 30 is dropped, because the sum is taken modulo 2^31.
  function automatic logic [30:0] add_carry(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    return {(a & b) | (a & c) | (b & c), 1'b0};
  endfunction

  // PARTIAL PRODUCTS
  // Row 0 is empty whenever the GOB within the block is not, so that field rides in it.
  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : g_partial
    if (bit_index == 0) begin : g_first
      assign partial[bit_index] = ({31{gob_row[bit_index]}} & {14'd0, gobs_per_row}) | {24'd0, gob_in_block};
    end else begin : g_other
      assign partial[bit_index] = {31{gob_row[bit_index]}} & ({14'd0, gobs_per_row} << bit_index);
    end
  end

  // CARRY-SAVE TREE
  for (genvar group = 0; group < 4; group++) begin : g_level_1
    assign level_1[2*group] = add_sum(partial[3*group], partial[3*group+1], partial[3*group+2]);
    assign level_1[2*group+1] = add_carry(partial[3*group][29:0], partial[3*group+1][29:0], partial[3*group+2][29:0]);
  end
  assign level_1[8] = partial[12];

  for (genvar group = 0; group < 3; group++) begin : g_level_2
    assign level_2[2*group] = add_sum(level_1[3*group], level_1[3*group+1], level_1[3*group+2]);
    assign level_2[2*group+1] = add_carry(level_1[3*group][29:0], level_1[3*group+1][29:0], level_1[3*group+2][29:0]);
  end

  for (genvar group = 0; group < 2; group++) begin : g_level_3
    assign level_3[2*group] = add_sum(level_2[3*group], level_2[3*group+1], level_2[3*group+2]);
    assign level_3[2*group+1] = add_carry(level_2[3*group][29:0], level_2[3*group+1][29:0], level_2[3*group+2][29:0]);
  end

  assign level_4[0] = add_sum(level_3[0], level_3[1], level_3[2]);
  assign level_4[1] = add_carry(level_3[0][29:0], level_3[1][29:0], level_3[2][29:0]);
  assign level_4[2] = level_3[3];

  assign sum = add_sum(level_4[0], level_4[1], level_4[2]);
  assign carry = add_carry(level_4[0][29:0], level_4[1][29:0], level_4[2][29:0]);

endmodule
