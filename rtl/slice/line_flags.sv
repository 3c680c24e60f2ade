// Valid, pending and LRU flops of the 64 sets of one tag bank.
module line_flags
  import pavia_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             inv,

  // STAGE 2 SET
  input  logic [SET_W-1:0] lookup_set,
  output logic [1:0]       lookup_valid,
  output logic [1:0]       lookup_pending,
  output logic             lookup_lru,        // way to replace next
  input  logic             touch,             // a hit or an allocation uses a way
  input  logic             allocate,
  input  logic             touch_way,

  // FILL REQUEST
  input  logic             fill,
  input  logic [SET_W-1:0] fill_set,
  input  logic             fill_way,

  // ENTRY RETIRED
  input  logic             retire,
  input  logic [SET_W-1:0] retire_set,
  input  logic             retire_way
);

  logic [1:0] valid [SETS];
  logic [1:0] pending [SETS];
  logic       lru [SETS];

  // DEFERRED UPDATE
  // Stage 2 decides late in its cycle, so its update is registered and written one edge later.
  // Until then it is merged into the read of its set.
  logic             update_valid;
  logic             update_allocate;
  logic [SET_W-1:0] update_set;
  logic             update_way;
  logic             same_set;
  logic [1:0]       update_ways;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= touch;
    end
    update_allocate <= allocate;
    update_set <= lookup_set;
    update_way <= touch_way;
  end

  assign same_set = update_valid & (update_set == lookup_set);
  assign update_ways = {update_way, ~update_way} & {2{update_valid & update_allocate}};

  assign lookup_valid = valid[lookup_set] & ~({2{same_set}} & update_ways);
  assign lookup_pending = pending[lookup_set] | ({2{same_set}} & update_ways);
  assign lookup_lru = same_set ? ~update_way : lru[lookup_set];

  // UPDATE
  // An allocation never meets a fill or a retirement on the same way, because it takes a way
  // that is not pending and the other two act only on pending ways.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < 2; w++) begin
        if (rst) begin
          valid[s][w] <= 1'b0;
          pending[s][w] <= 1'b0;
        end else begin
          if (inv) begin
            valid[s][w] <= 1'b0;
          end else if (update_ways[w] && update_set == SET_W'(s)) begin
            valid[s][w] <= 1'b0;
          end else if (fill && fill_set == SET_W'(s) && fill_way == w[0]) begin
            valid[s][w] <= 1'b1;
          end

          if (update_ways[w] && update_set == SET_W'(s)) begin
            pending[s][w] <= 1'b1;
          end else if (retire && retire_set == SET_W'(s) && retire_way == w[0]) begin
            pending[s][w] <= 1'b0;
          end
        end
      end

      if (rst || inv) begin
        lru[s] <= 1'b0;
      end else if (update_valid && update_set == SET_W'(s)) begin
        lru[s] <= ~update_way;
      end
    end
  end

endmodule
