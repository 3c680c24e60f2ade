// A tag bank with free inputs and a free tag array: what every reset edge leaves in the cycle after it.
module tag_bank_reset
  import pavia_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               req_valid,
  input  logic [REQ_W-1:0]   req_data,
  input  logic               fill_valid,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic               miss_take,
  input  logic               bank_credit,
  input  logic               inv
);

  tag_bank u_bank (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_ready    (),
    .fill_valid   (fill_valid),
    .fill_entry   (fill_entry),
    .miss_request (),
    .miss_entry   (),
    .miss_set     (),
    .miss_tag     (),
    .miss_take    (miss_take),
    .bank_valid   (),
    .bank_data    (),
    .bank_credit  (bank_credit),
    .inv          (inv),
    .idle         (),
    .lookup_hit   (),
    .lookup_miss  ()
  );

  logic rst_before = 1'b0;

  always_ff @(posedge clk) begin
    rst_before <= rst;
  end

  // After a reset edge no fill request leaves, and the input register, the skid and stage 2 are
  // empty, so no lookup reads the line flags.
  always_comb begin
    if (rst_before) begin
      assert (!u_bank.u_flags.fill);
      assert (!u_bank.s2_valid && !u_bank.head_valid);
    end
  end

endmodule
