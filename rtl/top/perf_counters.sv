// Performance counters: quads, lines, hits, misses and stall cycles a bank.
module perf_counters
  import pavia_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   count_enable,
  input  logic                   clear,

  // EVENTS FROM THE PARTITIONS
  input  logic                   evt_quad,
  input  logic [4:0]             evt_lines,
  input  logic [BANKS-1:0]       evt_hit,
  input  logic [BANKS-1:0]       evt_miss,
  input  logic [BANKS-1:0]       evt_stall,

  // COUNTS
  output logic [31:0]            count_quads,
  output logic [31:0]            count_lines,
  output logic [31:0]            count_hits,
  output logic [31:0]            count_misses,
  output logic [BANKS*32-1:0]    count_stall
);

  localparam int SUM_W = $clog2(BANKS + 1);

  logic quad_event;
  logic [4:0] line_event;
  logic [BANKS-1:0] hit_event;
  logic [BANKS-1:0] miss_event;
  logic [BANKS-1:0] stall_event;
  logic [SUM_W-1:0] hit_sum;
  logic [SUM_W-1:0] miss_sum;
  logic [SUM_W-1:0] hit_total;
  logic [SUM_W-1:0] miss_total;

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      quad_event <= 1'b0;
      line_event <= '0;
      hit_event <= '0;
      miss_event <= '0;
      stall_event <= '0;
    end else begin
      quad_event <= evt_quad & count_enable;
      line_event <= evt_lines & {5{count_enable}};
      hit_event <= evt_hit & {BANKS{count_enable}};
      miss_event <= evt_miss & {BANKS{count_enable}};
      stall_event <= evt_stall & {BANKS{count_enable}};
    end
  end

  // HIT AND MISS SUMS
  always_comb begin
    hit_total = '0;
    miss_total = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      hit_total = hit_total + SUM_W'(hit_event[bank]);
      miss_total = miss_total + SUM_W'(miss_event[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_sum <= '0;
      miss_sum <= '0;
    end else begin
      hit_sum <= hit_total;
      miss_sum <= miss_total;
    end
  end

  // COUNTERS
  perf_event_counter u_quads (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (quad_event),
    .count     (count_quads)
  );

  perf_event_counter #(
    .INCREMENT_W (5)
  ) u_lines (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (line_event),
    .count     (count_lines)
  );

  perf_event_counter #(
    .INCREMENT_W (SUM_W)
  ) u_hits (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (hit_sum),
    .count     (count_hits)
  );

  perf_event_counter #(
    .INCREMENT_W (SUM_W)
  ) u_misses (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (miss_sum),
    .count     (count_misses)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_stall
    perf_event_counter u_stall (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .clear     (clear),
      .increment (stall_event[bank]),
      .count     (count_stall[bank*32 +: 32])
    );
  end

endmodule
