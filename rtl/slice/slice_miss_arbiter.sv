// Miss output register of a slice, taking the unsent entries of its four banks in turn.
module slice_miss_arbiter
  import pavia_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [1:0]                  slice_id,

  // UNSENT MISSES OF THE BANKS
  input  logic [BANKS_PER_SLICE-1:0]  request,
  input  logic [ENTRY_W-1:0]          entry [BANKS_PER_SLICE],
  input  logic [SET_W-1:0]            set [BANKS_PER_SLICE],
  input  logic [TAG_W-1:0]            tag [BANKS_PER_SLICE],
  output logic [BANKS_PER_SLICE-1:0]  take,

  // MISS PORT
  output logic                        miss_valid,
  output logic [MISS_W-1:0]           miss_data,
  input  logic                        miss_ready
);

  localparam int LOCAL_W = $clog2(BANKS_PER_SLICE);

  logic [LOCAL_W-1:0] turn;                   // bank with the highest priority
  logic               load;
  logic [LOCAL_W-1:0] chosen;
  logic               any;

  // ROUND ROBIN
  always_comb begin
    chosen = turn;
    any = 1'b0;
    for (int i = BANKS_PER_SLICE - 1; i >= 0; i--) begin
      if (request[LOCAL_W'(turn + LOCAL_W'(i))]) begin
        chosen = LOCAL_W'(turn + LOCAL_W'(i));
        any = 1'b1;
      end
    end
  end

  assign load = ~miss_valid | miss_ready;

  for (genvar b = 0; b < BANKS_PER_SLICE; b++) begin : g_take
    assign take[b] = load & any & (chosen == LOCAL_W'(b));
  end

  // LINE ADDRESS
  // Line address bits 3:0 are the bank number XOR set bits 3:0, so the bank hash inverts.
  logic [3:0]        bank_number;
  logic [LINE_W-1:0] line_address;

  assign bank_number = {slice_id, chosen};
  assign line_address = {tag[chosen], set[chosen], bank_number ^ set[chosen][3:0]};

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid <= 1'b0;
      turn <= '0;
    end else if (load) begin
      miss_valid <= any;
      if (any) begin
        turn <= chosen + 1'b1;
      end
    end
    if (load && any) begin
      miss_data <= '0;
      miss_data[MISS_ADDR +: LINE_W] <= line_address;
      miss_data[MISS_BANK +: 4] <= bank_number;
      miss_data[MISS_ENTRY +: ENTRY_W] <= entry[chosen];
    end
  end

endmodule
