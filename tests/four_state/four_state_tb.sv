`timescale 1ns/1ps
// Four-state check that no control output of pavia_tex is unknown once its resets have acted.
module four_state_tb;
  import pavia_pkg::*;

  logic                    clk = 1'b0;
  logic                    reg_clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    reg_rst_n = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_out;
  logic                    quad_ready;
  logic                    miss_valid;
  logic [MISS_W-1:0]       miss_data;
  logic                    fill_ready;
  logic [BANKS-1:0]        bank_valid;
  logic [BANKS*BANK_W-1:0] bank_data;
  logic                    texel_valid;
  logic [REC_W-1:0]        texel_data;
  logic                    reg_req = 1'b0;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  int                      failures = 0;

  pavia_tex dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .scan_en      (1'b0),
    .scan_in      ({SCAN_CHAINS{1'b0}}),
    .scan_out     (scan_out),
    .quad_valid   (1'b0),
    .quad_ready   (quad_ready),
    .quad_u       ({4*COORD_W{1'b0}}),
    .quad_v       ({4*COORD_W{1'b0}}),
    .quad_level   (4'd0),
    .quad_desc    (7'd0),
    .quad_layer   (11'd0),
    .quad_view    (2'd0),
    .quad_tag     (8'd0),
    .quad_mask    (4'd0),
    .miss_valid   (miss_valid),
    .miss_ready   (1'b1),
    .miss_data    (miss_data),
    .fill_valid   (1'b0),
    .fill_ready   (fill_ready),
    .fill_bank    (4'd0),
    .fill_entry   (5'd0),
    .bank_valid   (bank_valid),
    .bank_data    (bank_data),
    .bank_credit  (16'd0),
    .texel_valid  (texel_valid),
    .texel_data   (texel_data),
    .texel_credit (1'b0),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (1'b0),
    .reg_addr     (16'h0000),
    .reg_wdata    (32'd0),
    .reg_rdata    (reg_rdata)
  );

  always #0.4715 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // CONTROL OUTPUTS
  task automatic check(string when);
    if ($isunknown({quad_ready, miss_valid, fill_ready, bank_valid, texel_valid, reg_ack})) begin
      failures++;
      if (failures <= 5) begin
        $display("unknown control output %s: quad_ready %b miss_valid %b fill_ready %b bank_valid %b texel_valid %b reg_ack %b",
                 when, quad_ready, miss_valid, fill_ready, bank_valid, texel_valid, reg_ack);
      end
    end
  endtask

  // RESETS AT THEIR MINIMUM LENGTH, THEN IDLE AND ONE REGISTER READ
  initial begin
    // rst_n for 16 clk plus 4 reg_clk periods, reg_rst_n for 8 reg_clk plus 4 clk periods
    fork
      #35.088 rst_n = 1'b1;
      #43.772 reg_rst_n = 1'b1;
    join
    repeat (5) @(posedge clk);
    repeat (200) begin
      @(posedge clk);
      check("after reset");
    end

    @(negedge reg_clk);
    reg_req = 1'b1;
    fork : access
      begin
        wait (reg_ack === 1'b1);
        disable access;
      end
      begin
        repeat (2000) @(posedge clk);
        failures++;
        $display("reg_ack did not rise within 2000 cycles");
        disable access;
      end
    join
    if (reg_ack === 1'b1 && reg_rdata !== 32'h5054010C) begin
      failures++;
      $display("ID reads %h", reg_rdata);
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (200) begin
      @(posedge clk);
      check("after a register read");
    end

    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL %0d", failures);
    end
    $finish;
  end

endmodule
