// The line scheduler behind a model of the coalescer's offer, with its counts and register copies checked.
module review_line_scheduler
  import pavia_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   s10_valid,
  input  logic [3:0]             s10_count,     // lines of the quad
  input  logic [SLOTS*4-1:0]     s10_bank,
  input  logic [QTAG_W-1:0]      s10_tag,
  input  logic [BANKS-1:0]       req_ready
);

  logic                   skid_valid;
  logic                   stall_next;
  logic                   offered_valid;
  logic                   accept;
  logic [3:0]             skid_count;
  logic [SLOTS*4-1:0]     skid_bank;
  logic [QTAG_W-1:0]      skid_tag;
  logic [3:0]             count;
  logic [SLOTS-1:0]       group_valid;
  logic [SLOTS*4-1:0]     group_bank;
  logic [QTAG_W-1:0]      group_tag;
  logic [BANKS-1:0]       req_valid;
  logic                   rec_valid;
  logic                   rec_credit;
  logic [4:0]             evt_lines;

  // OFFER
  // Quads of one to eight lines only, so every group is a first group. A group that is not accepted
  // stays on offer from the skid, as in line_coalescer.
  assign offered_valid = skid_valid | s10_valid;
  assign stall_next = offered_valid & ~accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= stall_next;
    end
    if (~skid_valid) begin
      skid_count <= s10_count;
      skid_bank <= s10_bank;
      skid_tag <= s10_tag;
    end
  end

  assign count = skid_valid ? skid_count : s10_count;
  assign group_bank = skid_valid ? skid_bank : s10_bank;
  assign group_tag = skid_valid ? skid_tag : s10_tag;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_valid
    assign group_valid[slot] = slot < count;
  end

  // RECORD QUEUE
  // Every record leaves the top's queue at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_credit <= 1'b0;
    end else begin
      rec_credit <= rec_valid;
    end
  end

  line_scheduler u_scheduler (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .stall_next     (stall_next),
    .stage_valid    (s10_valid),
    .offered_valid  (offered_valid),
    .offered_second (1'b0),
    .group_valid    (group_valid),
    .group_bank     (group_bank),
    .group_set      ('0),
    .group_line_tag ('0),
    .group_mask     ('0),
    .group_null     (1'b0),
    .group_tag      (group_tag),
    .record         ('0),
    .accept         (accept),
    .req_valid      (req_valid),
    .req_data       (),
    .req_ready      (req_ready),
    .rec_valid      (rec_valid),
    .rec_data       (),
    .rec_credit     (rec_credit),
    .busy           (),
    .evt_lines      (evt_lines),
    .evt_stall      ()
  );

  // RESET
  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
    if (s10_valid) begin
      assume (s10_count >= 4'd1 && s10_count <= 4'd8);
    end
  end

  // LINES SENT
  // A bank takes a request in every cycle in which its req_valid is 1.
  logic [4:0] sent;
  logic [4:0] sent_once;
  logic [4:0] sent_twice;

  always_comb begin
    sent = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      sent = sent + 5'(req_valid[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_once <= '0;
      sent_twice <= '0;
    end else begin
      sent_once <= sent;
      sent_twice <= sent_once;
    end
  end

  // A window grants at most one slot a bank, so the slots it grants must number its requests. Lines of
  // two groups in four windows can make 16 requests in one cycle, and evt_lines must carry all of them.
  logic [SLICES-1:0][2:0] window_sent;

  always_ff @(posedge clk) begin
    for (int window = 0; window < SLICES; window++) begin
      if (rst) begin
        window_sent[window] <= '0;
      end else begin
        window_sent[window] <= 3'(req_valid[4*window]) + 3'(req_valid[4*window+1]) + 3'(req_valid[4*window+2])
                               + 3'(req_valid[4*window+3]);
      end
    end
  end

  // The window counts its grants from req_valid, so the granted slots are counted here as well.
  logic [SLICES-1:0][SLOTS-1:0] granted;
  logic [SLICES-1:0][2:0]       granted_now;
  logic [SLICES-1:0][2:0]       window_granted;

  for (genvar window = 0; window < SLICES; window++) begin : g_granted
    assign granted[window] = u_scheduler.g_window[window].u_window.granted;

    always_comb begin
      granted_now[window] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        granted_now[window] = granted_now[window] + 3'(granted[window][slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_granted <= '0;
    end else begin
      window_granted <= granted_now;
    end
  end

  // REGISTER COPIES
  // The accept reads copies of each window's holding valid, slot valid and second-group registers. The
  // second-group flag has no reset and is read only while a slot is valid. Each window's stall copy
  // follows the skid, and the registered bank compare of two slots must match their banks while both
  // slots are valid.
  logic [SLICES-1:0] copies_equal;
  logic [SLICES-1:0] same_bank_equal;
  logic [SLICES-1:0] banks_one_hot;

  for (genvar window = 0; window < SLICES; window++) begin : g_copies
    assign copies_equal[window] =
        u_scheduler.g_window[window].u_window.hold_valid_copy == u_scheduler.g_window[window].u_window.hold_valid
        && u_scheduler.g_window[window].u_window.slot_valid_copy == u_scheduler.g_window[window].u_window.slot_valid
        && (u_scheduler.g_window[window].u_window.slot_valid == '0
            || u_scheduler.g_window[window].u_window.slot_second_copy
               == u_scheduler.g_window[window].u_window.slot_second)
        && u_scheduler.g_window[window].u_window.stall == skid_valid;

    // A valid slot, and a valid slot of a held group, has exactly one bank of the window.
    always_comb begin
      banks_one_hot[window] = 1'b1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (u_scheduler.g_window[window].u_window.slot_valid[slot]
            && $countones(u_scheduler.g_window[window].u_window.slot_bank[slot]) != 1) begin
          banks_one_hot[window] = 1'b0;
        end
        if (u_scheduler.g_window[window].u_window.hold_valid
            && u_scheduler.g_window[window].u_window.hold_slot_valid[slot]
            && $countones(u_scheduler.g_window[window].u_window.hold_word[slot][SET_W + TAG_W + MASK_W +: 4]) != 1) begin
          banks_one_hot[window] = 1'b0;
        end
      end
    end

    always_comb begin
      same_bank_equal[window] = 1'b1;
      for (int slot = 1; slot < SLOTS; slot++) begin
        for (int lower = 0; lower < slot; lower++) begin
          if (u_scheduler.g_window[window].u_window.slot_valid[lower]
              && u_scheduler.g_window[window].u_window.slot_valid[slot]
              && u_scheduler.g_window[window].u_window.same_bank[lower][slot]
                 != ((u_scheduler.g_window[window].u_window.slot_bank[lower]
                      & u_scheduler.g_window[window].u_window.slot_bank[slot]) != '0)) begin
            same_bank_equal[window] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    if (reset_seen) begin
`ifdef WRAP
      assert (evt_lines == sent_twice);
`elsif COPIES
      assert (copies_equal == '1);
      assert (same_bank_equal == '1);
`elsif GRANTS
      assert (copies_equal == '1);
      assert (same_bank_equal == '1);
      assert (banks_one_hot == '1);
      assert (window_granted == window_sent);
`endif
    end
  end

endmodule
