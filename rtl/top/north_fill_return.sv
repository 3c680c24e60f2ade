// North fill return: registers a fill at the pins and steers it to the slice that owns its bank.
module north_fill_return
  import pavia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // NORTH PINS
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [3:0]           fill_bank,
  input  logic [ENTRY_W-1:0]   fill_entry,

  // SLICES
  output logic [SLICES-1:0]    slice_fill_valid,
  output logic [1:0]           slice_fill_bank,
  output logic [ENTRY_W-1:0]   slice_fill_entry,

  output logic                 empty
);

  logic ready;

  // READY
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign fill_ready = ready;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_fill_valid <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_fill_valid[slice] <= fill_valid && fill_ready && fill_bank[3:2] == 2'(slice);
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_fill_bank <= fill_bank[1:0];
    slice_fill_entry <= fill_entry;
  end

  assign empty = ~(|slice_fill_valid);

endmodule
