// Register-port front end on reg_clk: takes a four-phase access and passes it to the core.
module reg_frontend (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // CORE HANDSHAKE
  output logic        core_req,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata
);

  logic request_sync;
  logic ack_sync;
  logic busy_sync;
  logic take;
  logic complete;
  logic data_loaded;  // reg_rdata loaded, reg_ack rises at the next edge
  logic access_clk;
  logic rdata_clk;

  // SYNCHRONIZERS
  sync_2ff u_request_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (reg_req),
    .q   (request_sync)
  );

  // Acknowledge and busy reset to 1, so that after a reset the front end waits
  // for real samples of both before it takes an access.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (core_ack),
    .q   (ack_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // HANDSHAKE
  // reg_ack rises one edge after reg_rdata is loaded, because the master is asynchronous and may take
  // reg_rdata as soon as it sees reg_ack. The pins then hold the data a whole reg_clk period ahead.
  assign take = request_sync & ~core_req & ~data_loaded & ~reg_ack & ~ack_sync & ~busy_sync;
  assign complete = core_req & ack_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      core_req <= 1'b0;
      data_loaded <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        core_req <= 1'b1;
      end
      if (complete) begin
        core_req <= 1'b0;
      end
      data_loaded <= complete;
      if (data_loaded) begin
        reg_ack <= 1'b1;
      end
      if (reg_ack && !request_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // ACCESS CAPTURE
  // The enable has no reset term, because the core can still sample these flops
  // for a few clk cycles after a reset here has lowered core_req.
  clock_gate u_access_gate (
    .clk         (reg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // READ DATA
  // Taken for reads only, because the core loads its read-data register only for reads.
  clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      ((complete & ~access_write) | reg_rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
