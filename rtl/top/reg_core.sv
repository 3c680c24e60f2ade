// Core register block: applies register accesses on clk and drains the pipeline for mode and table writes.
module reg_core
  import pavia_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // ACCESS FROM THE FRONT END
  input  logic                   core_req,
  input  logic                   access_write,
  input  logic [15:0]            access_addr,
  input  logic [31:0]            access_wdata,
  output logic                   core_ack,
  output logic                   core_busy,
  output logic [31:0]            core_rdata,

  // DRAIN
  output logic                   quad_hold,
  input  logic                   desc_idle,
  input  logic [SLICES-1:0]      slice_idle,
  input  logic                   north_empty,
  input  logic                   record_empty,

  // CONFIGURATION AND INVALIDATE
  output logic                   cfg_valid,
  output logic [1:0]             cfg_target,
  output logic [8:0]             cfg_index,
  output logic [31:0]            cfg_data,
  output logic                   inv,

  // COUNTERS
  output logic                   count_enable,
  output logic                   count_clear,
  input  logic [31:0]            count_quads,
  input  logic [31:0]            count_lines,
  input  logic [31:0]            count_hits,
  input  logic [31:0]            count_misses,
  input  logic [BANKS*32-1:0]    count_stall
);

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_INVALIDATE = 16'h000C;
  localparam logic [15:0] ADDR_COUNT_CLEAR = 16'h0010;
  localparam logic [15:0] ADDR_DESC_COMMIT = 16'h0040;
  localparam logic [15:0] ADDR_LAYER_LO = 16'h0044;
  localparam logic [15:0] ADDR_LAYER_HI = 16'h0048;
  localparam logic [15:0] ADDR_LAYER_COMMIT = 16'h004C;
  localparam logic [15:0] ADDR_COUNT_QUADS = 16'h0100;
  localparam logic [15:0] ADDR_COUNT_LINES = 16'h0104;
  localparam logic [15:0] ADDR_COUNT_HITS = 16'h0108;
  localparam logic [15:0] ADDR_COUNT_MISSES = 16'h010C;
  localparam logic [10:0] PAGE_DESC_WORD = 11'h001;      // 0x0020 to 0x003C
  localparam logic [9:0] PAGE_COUNT_STALL = 10'h005;     // 0x0140 to 0x017C
  localparam logic [31:0] ID_VALUE = {24'h505401, 8'(MISS_ENTRIES)};

  // A quad can still be accepted two edges after the hold rises when tex_desc
  // registers the hold before quad_ready. Its idle flag and the two idle registers
  // here add three edges, so six cycles cover that case with one to spare.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    DRAIN,
    APPLY,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request_sync;
  logic command_clk;
  logic command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic ctrl_enable;
  logic [2:0] settle;
  logic [SLICES+2:0] idle_flags;
  logic idle_all;
  logic idle_previous;
  logic drain_done;

  // REQUEST SYNCHRONIZER
  sync_2ff u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_req),
    .q   (request_sync)
  );

  // COMMAND CAPTURE
  // The front end holds the access stable while core_req is 1, so it is copied
  // only after the synchronized request has risen.
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (state == IDLE && request_sync),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= access_write;
    command_addr <= access_addr;
    command_wdata <= access_wdata;
  end

  // ADDRESS DECODE
  logic write_ctrl;
  logic write_invalidate;
  logic write_count_clear;
  logic write_desc_word;
  logic write_desc_commit;
  logic write_layer_word;
  logic write_layer_commit;
  logic write_drains;
  logic write_staging;
  logic stall_window;

  assign write_ctrl = command_write && command_addr == ADDR_CTRL;
  assign write_invalidate = command_write && command_addr == ADDR_INVALIDATE;
  assign write_count_clear = command_write && command_addr == ADDR_COUNT_CLEAR;
  assign write_desc_word = command_write && command_addr[15:5] == PAGE_DESC_WORD && command_addr[1:0] == 2'b00;
  assign write_desc_commit = command_write && command_addr == ADDR_DESC_COMMIT;
  assign write_layer_word = command_write && (command_addr == ADDR_LAYER_LO || command_addr == ADDR_LAYER_HI);
  assign write_layer_commit = command_write && command_addr == ADDR_LAYER_COMMIT;
  assign write_drains = write_ctrl | write_invalidate | write_desc_commit | write_layer_commit;
  assign write_staging = write_desc_word | write_layer_word;
  assign stall_window = command_addr[15:6] == PAGE_COUNT_STALL && command_addr[1:0] == 2'b00;

  // IDLE FLAGS
  // The top's own flags are one edge newer than the partitions' registered flags,
  // so a record or miss that moves from a partition into the top is never missed.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_flags <= '0;
      idle_all <= 1'b0;
      idle_previous <= 1'b0;
    end else begin
      idle_flags <= {desc_idle, slice_idle, north_empty, record_empty};
      idle_all <= &idle_flags;
      idle_previous <= idle_all;
    end
  end

  // Idle must hold on two consecutive cycles, because the partitions may derive
  // their idle flags one edge apart and a line in transit between them could be missed.
  assign drain_done = state == DRAIN && settle == 3'd0 && idle_all && idle_previous;

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      quad_hold <= 1'b0;
      settle <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= DECODE;
            core_busy <= 1'b1;
          end
        end
        DECODE: begin
          if (write_drains) begin
            state <= DRAIN;
            quad_hold <= 1'b1;
            settle <= SETTLE_CYCLES;
          end else begin
            state <= ACKNOWLEDGE;
            core_ack <= 1'b1;
          end
        end
        DRAIN: begin
          if (settle != 3'd0) begin
            settle <= settle - 3'd1;
          end
          if (drain_done) begin
            state <= APPLY;
          end
        end
        APPLY: begin
          state <= ACKNOWLEDGE;
          core_ack <= 1'b1;
          quad_hold <= ~ctrl_enable;
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state <= IDLE;
            core_ack <= 1'b0;
            core_busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b1;
      count_enable <= 1'b1;
    end else if (drain_done && write_ctrl) begin
      ctrl_enable <= command_wdata[0];
      count_enable <= command_wdata[1];
    end
  end

  // PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      inv <= 1'b0;
      count_clear <= 1'b0;
    end else begin
      cfg_valid <= (state == DECODE && write_staging) || (drain_done && (write_desc_commit || write_layer_commit));
      inv <= drain_done && write_invalidate;
      count_clear <= state == DECODE && write_count_clear;
    end
  end

  // CONFIGURATION WORD
  logic cfg_clk;
  logic [1:0] cfg_target_next;
  logic [8:0] cfg_index_next;
  logic [31:0] cfg_data_next;

  assign cfg_target_next = write_desc_commit ? CFG_DESC_COMMIT
                         : write_layer_word ? CFG_LAYER_WORD
                         : write_layer_commit ? CFG_LAYER_COMMIT
                         : CFG_DESC_WORD;
  assign cfg_index_next = write_desc_commit ? {2'd0, command_wdata[6:0]}
                        : write_layer_word ? {8'd0, command_addr[3]}
                        : write_layer_commit ? command_wdata[8:0]
                        : {6'd0, command_addr[4:2]};
  assign cfg_data_next = write_desc_commit ? {31'd0, command_wdata[8]} : command_wdata;

  // A commit word is loaded when the write is decoded and held through the drain,
  // so only cfg_valid waits for the drain to finish.
  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (state == DECODE && command_write),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_target <= cfg_target_next;
    cfg_index <= cfg_index_next;
    cfg_data <= cfg_data_next;
  end

  // READ DATA
  logic rdata_clk;
  logic [3:0] stall_index;
  logic [31:0] read_value;

  assign stall_index = command_addr[5:2];

  always_comb begin
    read_value = '0;
    case (command_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, count_enable, ctrl_enable};
      ADDR_STATUS: read_value = {31'd0, idle_all};
      ADDR_COUNT_QUADS: read_value = count_quads;
      ADDR_COUNT_LINES: read_value = count_lines;
      ADDR_COUNT_HITS: read_value = count_hits;
      ADDR_COUNT_MISSES: read_value = count_misses;
      default: read_value = '0;
    endcase
    if (stall_window) begin
      read_value = count_stall[{stall_index, 5'd0} +: 32];
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (state == DECODE && !command_write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= read_value;
  end

endmodule
