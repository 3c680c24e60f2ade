// North fill return: registers a fill at the pins, then again beside the slice that owns its bank.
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
  output logic [SLICES-1:0][1:0]         slice_fill_bank,
  output logic [SLICES-1:0][ENTRY_W-1:0] slice_fill_entry,

  output logic                 empty
);

  logic ready;
  logic pin_valid;
  logic [3:0] pin_bank;
  logic [ENTRY_W-1:0] pin_entry;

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
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= fill_valid & fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_bank <= fill_bank;
    pin_entry <= fill_entry;
  end

  // SLICE REGISTERS
  // The north inputs spend 472 ps of the cycle outside the block, which
  // leaves too little for the wire down the spine to the far slices. The
  // fill is registered at the pins and again beside each slice, in a copy
  // that loads only for that slice's banks.
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_fill_valid <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_fill_valid[slice] <= pin_valid && pin_bank[3:2] == 2'(slice);
      end
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_copy
    always_ff @(posedge clk) begin
      if (pin_valid && pin_bank[3:2] == 2'(slice)) begin
        slice_fill_bank[slice] <= pin_bank[1:0];
        slice_fill_entry[slice] <= pin_entry;
      end
    end
  end

  assign empty = ~pin_valid & ~(|slice_fill_valid);

endmodule
