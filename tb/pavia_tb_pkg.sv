// Command codes, knobs and field helpers shared by the Pavia-TEX testbench and its vector generator.
package pavia_tb_pkg;

  // SIZES OF THE VECTOR MEMORIES
  localparam int MAX_QUADS = 8192;
  localparam int MAX_LINES = 32768;
  localparam int MAX_COMMANDS = 4096;

  // COMMANDS
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SIZE = 8'h01;            // b quads, c lines
  localparam logic [7:0] OP_RELEASE = 8'h02;         // b: quads below this index may be presented
  localparam logic [7:0] OP_WAIT_ACCEPTED = 8'h03;   // b: quads below this index are accepted or flushed
  localparam logic [7:0] OP_WAIT_IDLE = 8'h04;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h05;     // b cycles of clk
  localparam logic [7:0] OP_WRITE = 8'h06;           // a address, b data
  localparam logic [7:0] OP_READ = 8'h07;            // a address, b expected, c mask
  localparam logic [7:0] OP_READ_TALLY = 8'h08;      // a address, b tally kind
  localparam logic [7:0] OP_SET = 8'h09;             // a knob, b value
  localparam logic [7:0] OP_RESET = 8'h0A;           // a kind, b quads released when rst_n rises
  localparam logic [7:0] OP_ARM_RESET = 8'h0B;       // a kind, b quads released when rst_n rises, c delay in 1/256 of the last access
  localparam logic [7:0] OP_FIGURE_START = 8'h0C;    // a figure
  localparam logic [7:0] OP_FIGURE_STOP = 8'h0D;     // a figure
  localparam logic [7:0] OP_CREDIT_STEP = 8'h0E;     // a bank
  localparam logic [7:0] OP_READ_RANGE = 8'h0F;      // a address, b lowest, c highest

  // RESET KINDS
  localparam int RESET_CORE = 1;
  localparam int RESET_REG = 2;
  localparam int RESET_BOTH = 3;

  // KNOBS
  localparam int KNOB_FILL_MIN = 0;
  localparam int KNOB_FILL_MAX = 1;
  localparam int KNOB_MISS_READY = 2;                // percent of cycles with miss_ready at 1
  localparam int KNOB_CREDIT_MIN = 3;
  localparam int KNOB_CREDIT_MAX = 4;
  localparam int KNOB_PAUSE = 5;                     // data banks that process nothing
  localparam int KNOB_HOLD = 6;                      // data banks that keep their credits
  localparam int KNOB_FILL_HOLD = 7;
  localparam int KNOB_TEXEL_CREDIT = 8;
  localparam int KNOB_TEXEL_HOLD = 9;
  localparam int KNOB_GAP = 10;                      // percent of cycles in which the source idles
  localparam int KNOB_HIT_LATENCY = 11;
  localparam int KNOB_FILL_ORDER = 12;               // 1: fills leave newest miss first

  // TALLIES
  localparam int TALLY_MISSES = 1;
  localparam int TALLY_HITS = 2;
  localparam int TALLY_NONZERO = 3;

  // FIGURES
  localparam int FIGURE_WORKLOAD = 0;
  localparam int FIGURE_PEAK = 1;

  // REGISTERS
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_INVALIDATE = 16'h000C;
  localparam logic [15:0] REG_COUNT_CLEAR = 16'h0010;

  function automatic logic [3:0] line_bank(logic [32:0] line);
    return line[3:0] ^ line[7:4];
  endfunction

  function automatic logic [5:0] line_set(logic [32:0] line);
    return line[9:4];
  endfunction

endpackage
