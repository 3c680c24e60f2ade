// Data-bank output register of one tag bank with its credit counter and credit queue.
module bank_output
  import pavia_pkg::*;
#(
  parameter int INDEX_W = $clog2(MISS_ENTRIES),
  parameter int PAYLOAD_W = REQ_W - REQ_QTAG
) (
  input  logic                 clk,
  input  logic                 rst,

  // RELEASED WAITER
  input  logic                 release_request,
  input  logic [SET_W-1:0]     release_set,
  input  logic                 release_way,
  input  logic [PAYLOAD_W-1:0] release_payload,
  output logic                 release_send,

  // FILL REQUEST
  input  logic                 fill_request,
  input  logic [SET_W-1:0]     fill_set,
  input  logic                 fill_way,
  input  logic [INDEX_W-1:0]   fill_index,
  output logic                 fill_send,

  // STAGE 2 HIT OR NULL
  output logic                 lookup_slot,        // stage 2 may send in this cycle
  input  logic                 lookup_send,
  input  logic                 lookup_null,
  input  logic [SET_W-1:0]     lookup_set,
  input  logic                 lookup_way,
  input  logic [PAYLOAD_W-1:0] lookup_payload,

  // CREDIT QUEUE HEAD
  output logic                 credit_fill,
  output logic [INDEX_W-1:0]   credit_entry,

  // DATA-BANK PORT
  output logic                 bank_valid,
  output logic [BANK_W-1:0]    bank_data,
  input  logic                 bank_credit,
  output logic                 busy
);

  localparam int COUNT_W = $clog2(CREDITS + 1);
  localparam int SLOT_W = $clog2(CREDITS);

  // CREDITS
  logic               credit_in;               // returned last cycle, usable now
  logic [COUNT_W-1:0] credit_count;
  logic               credit_ok;
  logic               spend;

  assign credit_ok = (credit_count != '0) | credit_in;
  assign release_send = credit_ok & release_request;
  assign fill_send = credit_ok & ~release_request & fill_request;
  assign lookup_slot = credit_ok & ~release_request & ~fill_request;
  assign spend = release_send | fill_send | lookup_send;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credit_count <= COUNT_W'(CREDITS);
    end else begin
      credit_in <= bank_credit;
      credit_count <= credit_count + COUNT_W'(credit_in) - COUNT_W'(spend);
    end
  end

  // CREDIT QUEUE
  // One slot a request in the data bank, marking fills with their entry. The slot at the write
  // pointer is written whenever a credit is usable and kept only if a request is sent.
  logic               slot_fill [CREDITS];
  logic [INDEX_W-1:0] slot_entry [CREDITS];
  logic [SLOT_W-1:0]  write_slot;
  logic [SLOT_W-1:0]  read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (spend) begin
        write_slot <= (write_slot == SLOT_W'(CREDITS - 1)) ? '0 : write_slot + 1'b1;
      end
      if (credit_in) begin
        read_slot <= (read_slot == SLOT_W'(CREDITS - 1)) ? '0 : read_slot + 1'b1;
      end
    end
  end

  for (genvar s = 0; s < CREDITS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (credit_ok && write_slot == SLOT_W'(s)) begin
        slot_fill[s] <= fill_send;
        slot_entry[s] <= fill_index;
      end
    end
  end

  assign credit_fill = credit_in & slot_fill[read_slot];
  assign credit_entry = slot_entry[read_slot];

  // OUTPUT REGISTER
  logic [BANK_W-1:0] next_data;

  always_comb begin
    next_data = '0;
    if (release_request) begin
      next_data[BANK_SET +: SET_W] = release_set;
      next_data[BANK_WAY] = release_way;
      next_data[BANK_QTAG +: PAYLOAD_W] = release_payload;
    end else if (fill_request) begin
      next_data[BANK_FILL] = 1'b1;
      next_data[BANK_SET +: SET_W] = fill_set;
      next_data[BANK_WAY] = fill_way;
      next_data[BANK_ENTRY +: ENTRY_W] = ENTRY_W'(fill_index);
    end else if (lookup_null) begin
      next_data[BANK_NULL] = 1'b1;
      next_data[BANK_QTAG +: QTAG_W] = lookup_payload[QTAG_W-1:0];
    end else begin
      next_data[BANK_SET +: SET_W] = lookup_set;
      next_data[BANK_WAY] = lookup_way;
      next_data[BANK_QTAG +: PAYLOAD_W] = lookup_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= spend;
    end
    bank_data <= next_data;
  end

  assign busy = bank_valid;

endmodule
