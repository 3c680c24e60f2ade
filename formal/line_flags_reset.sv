// The line flags beside a copy in which a reset edge lets a fill request set its valid bit, on the same inputs.
module line_flags_reset
  import pavia_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             inv,
  input  logic [SET_W-1:0] lookup_set,
  input  logic             touch,
  input  logic             allocate,
  input  logic             touch_way,
  input  logic             fill,
  input  logic [SET_W-1:0] fill_set,
  input  logic             fill_way,
  input  logic             retire,
  input  logic [SET_W-1:0] retire_set,
  input  logic             retire_way
);

  logic [1:0] built_valid;
  logic [1:0] built_pending;
  logic       built_lru;
  logic [1:0] changed_valid;
  logic [1:0] changed_pending;
  logic       changed_lru;

  line_flags u_built (
    .clk (clk), .rst (rst), .inv (inv), .lookup_set (lookup_set),
    .lookup_valid (built_valid), .lookup_pending (built_pending), .lookup_lru (built_lru),
    .touch (touch), .allocate (allocate), .touch_way (touch_way),
    .fill (fill), .fill_set (fill_set), .fill_way (fill_way),
    .retire (retire), .retire_set (retire_set), .retire_way (retire_way)
  );

  line_flags_changed u_changed (
    .clk (clk), .rst (rst), .inv (inv), .lookup_set (lookup_set),
    .lookup_valid (changed_valid), .lookup_pending (changed_pending), .lookup_lru (changed_lru),
    .touch (touch), .allocate (allocate), .touch_way (touch_way),
    .fill (fill), .fill_set (fill_set), .fill_way (fill_way),
    .retire (retire), .retire_set (retire_set), .retire_way (retire_way)
  );

  // RESET
  // A reset lasts at least two edges; the interface note asks for far more. Every rule is judged from
  // the second edge of the first reset on. After a reset edge no fill request leaves, which
  // tag_bank_reset shows for the bank.
  logic       first = 1'b1;
  logic       reset_done = 1'b0;
  logic [1:0] rst_before = 2'b00;
  logic       after_first_edge;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    rst_before <= {rst_before[0], rst};
    if (rst && rst_before[0]) begin
      reset_done <= 1'b1;
    end
  end

  assign after_first_edge = rst_before[0] && !rst_before[1];

  always_comb begin
    if (first || after_first_edge) begin
      assume (rst);
    end
    if (rst_before[0]) begin
      assume (!fill);
    end
  end

  // FLAGS
  // The copy may differ from the flags as built only between the first and the second edge of a reset.
  logic same_state;
  logic same_output;

  always_comb begin
    same_state = u_changed.update_valid == u_built.update_valid && u_changed.update_allocate == u_built.update_allocate
              && u_changed.update_set == u_built.update_set && u_changed.update_way == u_built.update_way;
    for (int s = 0; s < SETS; s++) begin
      same_state = same_state && u_changed.valid[s] == u_built.valid[s] && u_changed.pending[s] == u_built.pending[s]
                && u_changed.lru[s] == u_built.lru[s];
    end
    same_output = changed_valid == built_valid && changed_pending == built_pending && changed_lru == built_lru;
  end

  always_comb begin
    if (reset_done) begin
      assert (same_state || after_first_edge);
      assert (same_output || after_first_edge);
    end
  end

endmodule
