// Texel-record path: spine and east-edge registers, record queue, texel credits and the east output register.
module texel_record_queue
  import pavia_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // RECORDS FROM tex_desc
  input  logic               rec_valid,
  input  logic [REC_W-1:0]   rec_data,
  output logic               rec_credit,

  // EAST PINS
  output logic               texel_valid,
  output logic [REC_W-1:0]   texel_data,
  input  logic               texel_credit,

  output logic               empty
);

  localparam int POINTER_W = $clog2(REC_FIFO_DEPTH);
  localparam int LEVEL_W = $clog2(REC_FIFO_DEPTH + 1);
  localparam int CREDIT_W = $clog2(TEXEL_CREDITS + 1);

  // Lines are numbered in the order in which the texels first touch them, so
  // the line number of texel t is at most t. Its bits above the width of t are
  // always 0 and are neither taken from tex_desc nor stored.
  function automatic logic [REC_W-1:0] live_bits();
    logic [REC_W-1:0] live;
    live = '1;
    for (int texel = 0; texel < MASK_W; texel++) begin
      for (int line_bit = $clog2(texel + 1); line_bit < LINE_NUM_W; line_bit++) begin
        live[REC_TEXEL + REC_TEXEL_W * texel + REC_TEXEL_W - LINE_NUM_W + line_bit] = 1'b0;
      end
    end
    return live;
  endfunction

  localparam logic [REC_W-1:0] REC_LIVE = live_bits();

  logic spine_valid;
  logic [REC_W-1:0] spine_data;
  logic spine_clk;
  logic edge_valid;
  logic [REC_W-1:0] edge_data;
  logic edge_clk;
  logic [REC_FIFO_DEPTH-1:0][REC_W-1:0] entries;
  logic [REC_FIFO_DEPTH-1:0] entry_clk;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [LEVEL_W-1:0] level;
  logic credit_returned;
  logic [CREDIT_W-1:0] credits;
  logic send;
  logic out_valid;
  logic out_clk;

  // SPINE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      spine_valid <= 1'b0;
      edge_valid <= 1'b0;
    end else begin
      spine_valid <= rec_valid;
      edge_valid <= spine_valid;
    end
  end

  clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (rec_valid),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_data <= rec_data & REC_LIVE;
  end

  // EAST-EDGE REGISTER
  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (spine_valid),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_data <= spine_data;
  end

  // QUEUE
  // tex_desc holds one credit for each place, and records in the two registers
  // above count against them, so a push never finds the queue full.
  for (genvar place = 0; place < REC_FIFO_DEPTH; place++) begin : gen_place
    clock_gate u_gate (
      .clk         (clk),
      .enable      (edge_valid && write_pointer == POINTER_W'(place)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[place])
    );

    logic [REC_W-1:0] stored;

    always_ff @(posedge entry_clk[place]) begin
      stored <= edge_data;
    end

    assign entries[place] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (edge_valid) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (send) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      level <= level + LEVEL_W'(edge_valid) - LEVEL_W'(send);
    end
  end

  // TEXEL CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_returned <= 1'b0;
      credits <= CREDIT_W'(TEXEL_CREDITS);
    end else begin
      credit_returned <= texel_credit;
      credits <= credits + CREDIT_W'(credit_returned) - CREDIT_W'(send);
    end
  end

  assign send = level != '0 && credits != '0;

  // EAST OUTPUT REGISTER
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    texel_data <= entries[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  assign texel_valid = out_valid;

  // RECORD CREDITS
  // Every record sent frees one place, so the credit to tex_desc is the output
  // valid delayed by one more register for the run along the spine.
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_credit <= 1'b0;
    end else begin
      rec_credit <= out_valid;
    end
  end

  assign empty = ~rec_valid & ~spine_valid & ~edge_valid & level == '0;

endmodule
