// Self-checking testbench of pavia_tex, driven by vectors that the reference model wrote.
module pavia_tb;
  import pavia_pkg::*;
  import pavia_tb_pkg::*;

  // CLOCKS, RESETS AND DUT PORTS
  logic                    clk;
  logic                    reg_clk;
  logic                    rst_n;
  logic                    reg_rst_n;
  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;
  logic                    quad_valid;
  logic                    quad_ready;
  logic [4*COORD_W-1:0]    quad_u;
  logic [4*COORD_W-1:0]    quad_v;
  logic [3:0]              quad_level;
  logic [6:0]              quad_desc;
  logic [10:0]             quad_layer;
  logic [1:0]              quad_view;
  logic [QTAG_W-1:0]       quad_tag;
  logic [3:0]              quad_mask;
  logic                    miss_valid;
  logic                    miss_ready;
  logic [MISS_W-1:0]       miss_data;
  logic                    fill_valid;
  logic                    fill_ready;
  logic [3:0]              fill_bank;
  logic [ENTRY_W-1:0]      fill_entry;
  logic [BANKS-1:0]        bank_valid;
  logic [BANKS*BANK_W-1:0] bank_data;
  logic [BANKS-1:0]        bank_credit;
  logic                    texel_valid;
  logic [REC_W-1:0]        texel_data;
  logic                    texel_credit;
  logic                    reg_req;
  logic                    reg_ack;
  logic                    reg_write;
  logic [15:0]             reg_addr;
  logic [31:0]             reg_wdata;
  logic [31:0]             reg_rdata;

  pavia_tex dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .quad_valid   (quad_valid),
    .quad_ready   (quad_ready),
    .quad_u       (quad_u),
    .quad_v       (quad_v),
    .quad_level   (quad_level),
    .quad_desc    (quad_desc),
    .quad_layer   (quad_layer),
    .quad_view    (quad_view),
    .quad_tag     (quad_tag),
    .quad_mask    (quad_mask),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_data    (miss_data),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_bank    (fill_bank),
    .fill_entry   (fill_entry),
    .bank_valid   (bank_valid),
    .bank_data    (bank_data),
    .bank_credit  (bank_credit),
    .texel_valid  (texel_valid),
    .texel_data   (texel_data),
    .texel_credit (texel_credit),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  // VECTORS
  logic [255:0] quad_mem [MAX_QUADS];
  logic [263:0] record_mem [MAX_QUADS];
  logic [63:0]  line_mem [MAX_LINES];
  logic [95:0]  command_mem [MAX_COMMANDS];
  int           line_base [MAX_QUADS];
  int           quad_total;
  string        case_name;

  // RUN STATE
  longint cycle;
  int     errors;
  string  first_error;
  longint last_progress;
  bit     finishing;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
    if (errors == 1) begin
      first_error = text;
    end
  endfunction

  function automatic logic [7:0] quad_field_tag(int index);
    return quad_mem[index][223:216];
  endfunction

  function automatic bit expected_null(int index);
    return record_mem[index][8];
  endfunction

  function automatic int expected_count(int index);
    return int'(record_mem[index][20:16]);
  endfunction

  // CORE RESET EDGES (interface note, Resets)
  // An edge is idle before the first reset, discarded at R1 to R3, quiet from R4 to R3' and live from R4' on.
  localparam int EDGE_IDLE = 0;
  localparam int EDGE_DISCARD = 1;
  localparam int EDGE_QUIET = 2;
  localparam int EDGE_LIVE = 3;
  int low_edges;
  int high_edges;
  bit powered;
  int edge_kind;
  int core_resets;

  // KNOBS
  int      fill_min;
  int      fill_max;
  int      miss_ready_percent;
  int      credit_min;
  int      credit_max;
  logic [15:0] pause_mask;
  logic [15:0] hold_mask;
  longint  fill_hold_until;
  bit      newest_first;                 // fills leave newest miss first
  int      texel_delay;
  bit      texel_hold;
  int      gap_percent;
  bit      hit_latency_on;

  // QUAD SOURCE
  int      source_index;
  int      release_limit;
  int      gap_left;
  int      gap_index;
  bit      presenting;
  bit      port_closed;

  // SCOREBOARD BY QUAD TAG
  bit      tag_busy [256];
  int      tag_quad [256];
  bit      tag_record_done [256];
  logic [15:0] tag_lines_seen [256];
  bit      tag_null_seen [256];
  int      tag_arrived [256];
  bit      tag_sent [256];              // record and every request have left the block
  int      tag_epoch [256];
  longint  tag_accept_cycle [256];
  bit      tag_latency_armed [256];
  int      busy_tags;
  int      quads_inside;
  longint  last_empty;                   // last edge with no quad and no miss entry inside the block
  int      line_refs [logic [32:0]];

  // DATA BANKS
  logic [BANK_W-1:0] bank_queue [16][16];
  int      queue_head [16];
  int      queue_count [16];
  int      outstanding [16];
  longint  credit_due [16][16];
  bit      credit_fill [16][16];
  int      credit_entry [16][16];
  int      credit_head [16];
  int      credit_count [16];
  longint  credit_last [16];
  bit      credit_sent [16];
  bit      credit_sent_fill [16];
  int      credit_sent_entry [16];
  bit      step_request [16];
  bit      step_done [16];
  bit      step_armed [16];
  longint  step_cycle [16];
  bit      way_valid [16][64][2];
  logic [32:0] way_line [16][64][2];
  int      way_epoch [16][64][2];
  int      epoch;
  bit      invalidate_pending;

  // MEMORY
  localparam int ENTRY_FREE = 0;
  localparam int ENTRY_MISSED = 1;
  localparam int ENTRY_FILLED = 2;
  localparam int ENTRY_WRITTEN = 3;
  int      entry_state [256];
  logic [32:0] entry_line [256];
  longint  entry_due [256];
  int      entries_missed;
  longint  miss_number;
  longint  entry_miss_number [256];
  int      entries_busy;
  bit      fill_offered;
  int      fill_slot;
  bit      miss_waiting;
  logic [MISS_W-1:0] miss_held;

  // TEXEL FILTER
  int      record_outstanding;
  longint  texel_due [16];
  int      texel_head;
  int      texel_count;
  longint  texel_last;

  // TALLIES AND FIGURES
  bit      count_enable;
  int      tally_misses;
  int      tally_lookups;
  bit      figure_on [2];
  bit      figure_has [2];
  int      figure_count [2];
  longint  figure_first [2];
  longint  figure_last [2];
  real     figure_value [2];
  longint  workload_cycles;
  int      hit_latency_max;
  bit      hit_latency_seen;
  int      credit_latency_max;
  bit      credit_latency_seen;
  int      quads_done;

  // RANDOM CHOICES
  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(0, 99)) < percent;
  endfunction

  // FLUSH AT R1
  // The quad source, data banks, memory and filter share rst_n, so every transfer in flight is dropped together.
  function automatic void flush();
    source_index = release_limit;
    presenting = 1'b0;
    port_closed = 1'b0;
    busy_tags = 0;
    quads_inside = 0;
    for (int tag = 0; tag < 256; tag++) begin
      tag_busy[tag] = 1'b0;
      tag_latency_armed[tag] = 1'b0;
    end
    line_refs.delete();
    for (int bank = 0; bank < 16; bank++) begin
      queue_head[bank] = 0;
      queue_count[bank] = 0;
      outstanding[bank] = 0;
      credit_head[bank] = 0;
      credit_count[bank] = 0;
      credit_last[bank] = 0;
      credit_sent[bank] = 1'b0;
      step_armed[bank] = 1'b0;
      for (int set = 0; set < 64; set++) begin
        way_valid[bank][set][0] = 1'b0;
        way_valid[bank][set][1] = 1'b0;
      end
    end
    for (int slot = 0; slot < 256; slot++) begin
      entry_state[slot] = ENTRY_FREE;
    end
    entries_missed = 0;
    entries_busy = 0;
    fill_offered = 1'b0;
    miss_waiting = 1'b0;
    miss_number = 0;
    record_outstanding = 0;
    texel_head = 0;
    texel_count = 0;
    texel_last = 0;
    count_enable = 1'b1;
    tally_misses = 0;
    tally_lookups = 0;
  endfunction

  // QUAD ACCEPTANCE
  function automatic void accept_quad(int index);
    logic [7:0] tag;
    tag = quad_field_tag(index);
    // Interface note, Drain: no quad is accepted once a write of CTRL.enable = 0 has been acknowledged
    if (port_closed) begin
      fail($sformatf("quad %0d accepted while CTRL.enable is 0", index));
    end
    if (tag_busy[tag]) begin
      fail($sformatf("quad %0d reuses tag %0d of a quad in flight", index, tag));
    end
    tag_busy[tag] = 1'b1;
    busy_tags++;
    tag_quad[tag] = index;
    tag_record_done[tag] = 1'b0;
    tag_lines_seen[tag] = '0;
    tag_null_seen[tag] = 1'b0;
    tag_arrived[tag] = 0;
    tag_sent[tag] = 1'b0;
    quads_inside++;
    tag_epoch[tag] = epoch;
    tag_accept_cycle[tag] = cycle;
    tag_latency_armed[tag] = hit_latency_on;
    if (!expected_null(index)) begin
      for (int number = 0; number < expected_count(index); number++) begin
        logic [32:0] line;
        line = line_mem[line_base[index] + number][48:16];
        if (line_refs.exists(line)) begin
          line_refs[line] = line_refs[line] + 1;
        end else begin
          line_refs[line] = 1;
        end
      end
    end
    for (int figure = 0; figure < 2; figure++) begin
      if (figure_on[figure]) begin
        if (figure_count[figure] == 0) begin
          figure_first[figure] = cycle;
        end
        figure_last[figure] = cycle;
        figure_count[figure]++;
      end
    end
    last_progress = cycle;
  endfunction

  function automatic void note_sent(logic [7:0] tag);
    int needed;
    needed = expected_null(tag_quad[tag]) ? 1 : expected_count(tag_quad[tag]);
    if (!tag_sent[tag] && tag_record_done[tag] && tag_arrived[tag] >= needed) begin
      tag_sent[tag] = 1'b1;
      quads_inside--;
    end
  endfunction

  function automatic void finish_if_done(logic [7:0] tag);
    int index;
    bit done;
    index = tag_quad[tag];
    if (expected_null(index)) begin
      done = tag_record_done[tag] && tag_null_seen[tag];
    end else begin
      done = tag_record_done[tag] && tag_lines_seen[tag] == 16'((32'd1 << expected_count(index)) - 1);
    end
    if (!done) begin
      return;
    end
    tag_busy[tag] = 1'b0;
    tag_latency_armed[tag] = 1'b0;
    busy_tags--;
    quads_done++;
    if (!expected_null(index)) begin
      for (int number = 0; number < expected_count(index); number++) begin
        logic [32:0] line;
        line = line_mem[line_base[index] + number][48:16];
        line_refs[line] = line_refs[line] - 1;
        if (line_refs[line] == 0) begin
          line_refs.delete(line);
        end
      end
    end
  endfunction

  // TEXEL RECORDS (interface note, Texel record)
  function automatic string record_difference(logic [REC_W-1:0] seen, logic [REC_W-1:0] expected);
    if (seen[7:0] != expected[7:0]) return $sformatf("quad tag %0d, expected %0d", seen[7:0], expected[7:0]);
    if (seen[8] != expected[8]) return $sformatf("null %0d, expected %0d", seen[8], expected[8]);
    if (seen[12:9] != expected[12:9]) return $sformatf("pixels %h, expected %h", seen[12:9], expected[12:9]);
    if (seen[15:13] != expected[15:13]) return $sformatf("texel size %0d, expected %0d", seen[15:13], expected[15:13]);
    if (seen[20:16] != expected[20:16]) return $sformatf("line count %0d, expected %0d", seen[20:16], expected[20:16]);
    for (int texel = 0; texel < 16; texel++) begin
      if (seen[21+11*texel +: 11] != expected[21+11*texel +: 11]) begin
        return $sformatf("texel %0d line %0d offset %0d, expected line %0d offset %0d", texel,
                         seen[28+11*texel +: 4], seen[21+11*texel +: 7], expected[28+11*texel +: 4], expected[21+11*texel +: 7]);
      end
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (seen[197+16*pixel +: 16] != expected[197+16*pixel +: 16]) begin
        return $sformatf("pixel %0d fractions u %0d v %0d, expected u %0d v %0d", pixel,
                         seen[197+16*pixel +: 8], seen[205+16*pixel +: 8], expected[197+16*pixel +: 8], expected[205+16*pixel +: 8]);
      end
    end
    return "no difference";
  endfunction

  function automatic void take_record(logic [REC_W-1:0] data);
    logic [7:0] tag;
    int index;
    tag = data[7:0];
    record_outstanding++;
    if (record_outstanding > TEXEL_CREDITS) begin
      fail("texel record sent without a texel-record credit");
    end
    if (texel_count < 16) begin
      texel_due[(texel_head + texel_count) % 16] = (cycle + texel_delay > texel_last) ? cycle + texel_delay : texel_last + 1;
      texel_last = texel_due[(texel_head + texel_count) % 16];
      texel_count++;
    end
    last_progress = cycle;
    if (!tag_busy[tag]) begin
      fail($sformatf("texel record for tag %0d, which has no quad in flight", tag));
      return;
    end
    index = tag_quad[tag];
    if (tag_record_done[tag]) begin
      fail($sformatf("second texel record for quad %0d (tag %0d)", index, tag));
      return;
    end
    tag_record_done[tag] = 1'b1;
    note_sent(tag);
    if (data != record_mem[index][REC_W-1:0]) begin
      fail($sformatf("quad %0d (tag %0d) texel record: %s", index, tag, record_difference(data, record_mem[index][REC_W-1:0])));
    end
    finish_if_done(tag);
  endfunction

  // DATA-BANK REQUESTS (interface note, Data-bank requests)
  function automatic void take_request(int bank, logic [BANK_W-1:0] word);
    logic [7:0] tag;
    outstanding[bank]++;
    if (outstanding[bank] > CREDITS) begin
      fail($sformatf("bank %0d request sent without a credit", bank));
    end
    if (queue_count[bank] < 16) begin
      bank_queue[bank][(queue_head[bank] + queue_count[bank]) % 16] = word;
      queue_count[bank]++;
    end
    last_progress = cycle;
    tag = word[BANK_QTAG +: 8];
    if (!word[BANK_FILL] && tag_busy[tag]) begin
      tag_arrived[tag]++;
      note_sent(tag);
    end
    if (!word[BANK_FILL] && tag_busy[tag] && tag_latency_armed[tag]) begin
      int latency;
      latency = int'(cycle - 1 - tag_accept_cycle[tag]);
      tag_latency_armed[tag] = 1'b0;
      if (!hit_latency_seen || latency > hit_latency_max) begin
        hit_latency_max = latency;
      end
      hit_latency_seen = 1'b1;
    end
    if (step_armed[bank] && cycle > step_cycle[bank]) begin
      int latency;
      latency = int'(cycle - step_cycle[bank]);
      step_armed[bank] = 1'b0;
      if (!credit_latency_seen || latency > credit_latency_max) begin
        credit_latency_max = latency;
      end
      credit_latency_seen = 1'b1;
    end
  endfunction

  function automatic void process_request(int bank, logic [BANK_W-1:0] word);
    bit null_request;
    bit fill;
    logic [5:0] set;
    logic way;
    logic [4:0] entry;
    logic [7:0] tag;
    logic [3:0] number;
    logic [15:0] mask;
    int index;
    int slot;
    logic [32:0] line;
    null_request = word[BANK_NULL];
    fill = word[BANK_FILL];
    set = word[BANK_SET +: 6];
    way = word[BANK_WAY];
    entry = word[BANK_ENTRY +: 5];
    tag = word[BANK_QTAG +: 8];
    number = word[BANK_LINE +: 4];
    mask = word[BANK_MASK +: 16];
    slot = bank * 16 + int'(entry);

    if (null_request && fill) begin
      fail($sformatf("bank %0d request marked both null and fill", bank));
      return;
    end

    // Fill: write the data that the memory returned for (bank, entry) into (set, way)
    if (fill) begin
      if (tag != 0 || number != 0 || mask != 0) begin
        fail($sformatf("bank %0d fill request with nonzero quad fields: %h", bank, word));
      end
      if (entry >= MISS_ENTRIES || entry_state[slot] != ENTRY_FILLED) begin
        fail($sformatf("bank %0d fill request for entry %0d, whose line has not been returned", bank, entry));
        return;
      end
      line = entry_line[slot];
      if (line_bank(line) != 4'(bank) || line_set(line) != set) begin
        fail($sformatf("bank %0d fill request for line %h into set %0d; the line belongs to bank %0d set %0d",
                       bank, line, set, line_bank(line), line_set(line)));
      end
      way_valid[bank][set][way] = 1'b1;
      way_line[bank][set][way] = line;
      way_epoch[bank][set][way] = invalidate_pending ? -1 : epoch;
      entry_state[slot] = ENTRY_WRITTEN;
      return;
    end

    if (!tag_busy[tag]) begin
      fail($sformatf("bank %0d request for tag %0d, which has no quad in flight", bank, tag));
      return;
    end
    index = tag_quad[tag];

    // Null request
    if (null_request) begin
      if (set != 0 || way != 0 || entry != 0 || number != 0 || mask != 0) begin
        fail($sformatf("quad %0d null request with nonzero fields: %h", index, word));
      end
      if (bank != int'(tag[3:0])) begin
        fail($sformatf("quad %0d (tag %0d) null request on bank %0d, expected bank %0d", index, tag, bank, tag[3:0]));
      end
      if (!expected_null(index)) begin
        fail($sformatf("quad %0d got a null request but is not a null quad", index));
      end else if (tag_null_seen[tag]) begin
        fail($sformatf("quad %0d got a second null request", index));
      end
      tag_null_seen[tag] = 1'b1;
      finish_if_done(tag);
      return;
    end

    // Hit: (set, way) must hold exactly the line that this line number needs
    tally_lookups += int'(count_enable);
    if (expected_null(index)) begin
      fail($sformatf("quad %0d is a null quad but got a line request on bank %0d", index, bank));
      return;
    end
    if (int'(number) >= expected_count(index)) begin
      fail($sformatf("quad %0d request for line number %0d of %0d", index, number, expected_count(index)));
      return;
    end
    if (tag_lines_seen[tag][number]) begin
      fail($sformatf("quad %0d line %0d requested twice", index, number));
      return;
    end
    tag_lines_seen[tag][number] = 1'b1;
    line = line_mem[line_base[index] + int'(number)][48:16];
    if (entry != 0) begin
      fail($sformatf("quad %0d line %0d hit with entry %0d", index, number, entry));
    end
    if (line_bank(line) != 4'(bank) || line_set(line) != set) begin
      fail($sformatf("quad %0d line %0d (line %h) sent to bank %0d set %0d, expected bank %0d set %0d",
                     index, number, line, bank, set, line_bank(line), line_set(line)));
    end else if (mask != line_mem[line_base[index] + int'(number)][15:0]) begin
      fail($sformatf("quad %0d line %0d texel mask %h, expected %h", index, number, mask, line_mem[line_base[index] + int'(number)][15:0]));
    end else if (!way_valid[bank][set][way]) begin
      fail($sformatf("quad %0d line %0d (line %h) reads bank %0d set %0d way %0d, which no fill has written",
                     index, number, line, bank, set, way));
    end else if (way_line[bank][set][way] != line) begin
      fail($sformatf("quad %0d line %0d reads bank %0d set %0d way %0d holding line %h, expected line %h",
                     index, number, bank, set, way, way_line[bank][set][way], line));
    end else if (way_epoch[bank][set][way] >= 0 && way_epoch[bank][set][way] < tag_epoch[tag]) begin
      fail($sformatf("quad %0d line %0d hits line %h filled before the last INVALIDATE", index, number, line));
    end
    finish_if_done(tag);
  endfunction

  // MISSES AND FILLS (interface note, Misses and fills)
  function automatic void take_miss(logic [MISS_W-1:0] data);
    logic [32:0] line;
    logic [3:0] bank;
    logic [4:0] entry;
    int slot;
    line = data[MISS_ADDR +: 33];
    bank = data[MISS_BANK +: 4];
    entry = data[MISS_ENTRY +: 5];
    last_progress = cycle;
    if (data[47:42] != 0) begin
      fail($sformatf("miss with nonzero upper bits: %h", data));
    end
    if (bank != line_bank(line)) begin
      fail($sformatf("miss for line %h names bank %0d, the line belongs to bank %0d", line, bank, line_bank(line)));
      return;
    end
    if (entry >= MISS_ENTRIES) begin
      fail($sformatf("miss names entry %0d of bank %0d; the bank has %0d", entry, bank, MISS_ENTRIES));
      return;
    end
    if (!line_refs.exists(line)) begin
      fail($sformatf("miss for line %h, which no quad in flight touches", line));
    end
    slot = int'(bank) * 16 + int'(entry);
    if (entry_state[slot] != ENTRY_FREE) begin
      fail($sformatf("miss reuses entry %0d of bank %0d before its fill credit has returned", entry, bank));
      return;
    end
    entry_state[slot] = ENTRY_MISSED;
    entry_miss_number[slot] = miss_number;
    miss_number++;
    entry_line[slot] = line;
    entry_due[slot] = cycle + longint'(pick(fill_min, fill_max));
    entries_missed++;
    entries_busy++;
    tally_misses += int'(count_enable);
  endfunction

  // EDGE OF clk
  always @(posedge clk) begin
    logic [15:0] next_credit;
    cycle++;

    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      edge_kind = low_edges <= 3 ? EDGE_DISCARD : EDGE_QUIET;
    end else if (!powered) begin
      edge_kind = EDGE_IDLE;
    end else begin
      low_edges = 0;
      high_edges++;
      edge_kind = high_edges <= 3 ? EDGE_QUIET : EDGE_LIVE;
    end

    // A quad taken at R1 to R3 is discarded with the rest
    if (edge_kind == EDGE_DISCARD && quad_valid && quad_ready) begin
      source_index++;
      presenting = 1'b0;
    end
    if (!rst_n && low_edges == 1) begin
      powered = 1'b1;
      core_resets++;
      flush();
    end

    // Interface note, Resets: no transfer from the output of R3 to the output of R3'
    if (edge_kind == EDGE_QUIET) begin
      if (quad_ready || fill_ready || miss_valid || texel_valid || bank_valid != 0) begin
        fail($sformatf("port active in reset: quad_ready %0d fill_ready %0d miss_valid %0d texel_valid %0d bank_valid %h",
                       quad_ready, fill_ready, miss_valid, texel_valid, bank_valid));
      end
    end

    if (edge_kind == EDGE_LIVE) begin
      // Quad port
      if (quad_valid && quad_ready) begin
        accept_quad(source_index);
        source_index++;
        presenting = 1'b0;
      end

      // Texel records and credits
      if (texel_valid) begin
        take_record(texel_data);
      end
      if (texel_credit) begin
        record_outstanding--;
      end

      // Data-bank requests, then the credits that this edge returns
      for (int bank = 0; bank < 16; bank++) begin
        if (bank_valid[bank]) begin
          take_request(bank, bank_data[bank*BANK_W +: BANK_W]);
        end
      end
      for (int bank = 0; bank < 16; bank++) begin
        if (bank_credit[bank]) begin
          outstanding[bank]--;
          if (credit_sent[bank] && credit_sent_fill[bank]) begin
            entry_state[credit_sent_entry[bank]] = ENTRY_FREE;
            entries_busy--;
          end
        end
      end

      // Misses, held until taken
      if (miss_waiting && !(miss_valid && miss_data == miss_held)) begin
        fail($sformatf("miss %h withdrawn or changed before miss_ready", miss_held));
      end
      miss_waiting = miss_valid && !miss_ready;
      miss_held = miss_data;
      if (miss_valid && miss_ready) begin
        take_miss(miss_data);
      end

      // Fills (interface note, Misses and fills: fill_ready is 1 except in reset)
      if (!fill_ready) begin
        fail("fill_ready is 0 outside reset");
      end
      if (fill_valid && fill_ready) begin
        entry_state[fill_slot] = ENTRY_FILLED;
        entries_missed--;
        fill_offered = 1'b0;
        last_progress = cycle;
      end

      // Each data bank processes one request a cycle in arrival order
      for (int bank = 0; bank < 16; bank++) begin
        if (!pause_mask[bank] && queue_count[bank] > 0) begin
          logic [BANK_W-1:0] word;
          int place;
          word = bank_queue[bank][queue_head[bank]];
          queue_head[bank] = (queue_head[bank] + 1) % 16;
          queue_count[bank]--;
          process_request(bank, word);
          place = (credit_head[bank] + credit_count[bank]) % 16;
          credit_due[bank][place] = cycle + longint'(pick(credit_min, credit_max));
          if (credit_due[bank][place] <= credit_last[bank]) begin
            credit_due[bank][place] = credit_last[bank] + 1;
          end
          credit_last[bank] = credit_due[bank][place];
          credit_fill[bank][place] = word[BANK_FILL];
          credit_entry[bank][place] = bank * 16 + int'(word[BANK_ENTRY +: 5]);
          credit_count[bank]++;
        end
      end
    end

    // DRIVE THE NEXT CYCLE
    for (int bank = 0; bank < 16; bank++) begin
      next_credit[bank] = 1'b0;
      credit_sent[bank] = 1'b0;
      if (edge_kind == EDGE_LIVE && credit_count[bank] > 0) begin
        if (step_request[bank] || (!hold_mask[bank] && credit_due[bank][credit_head[bank]] <= cycle + 1)) begin
          next_credit[bank] = 1'b1;
          credit_sent[bank] = 1'b1;
          credit_sent_fill[bank] = credit_fill[bank][credit_head[bank]];
          credit_sent_entry[bank] = credit_entry[bank][credit_head[bank]];
          credit_head[bank] = (credit_head[bank] + 1) % 16;
          credit_count[bank]--;
          if (step_request[bank]) begin
            step_request[bank] = 1'b0;
            step_done[bank] = 1'b1;
            step_armed[bank] = 1'b1;
            step_cycle[bank] = cycle + 1;
          end
        end
      end
    end
    bank_credit <= next_credit;

    if (edge_kind == EDGE_LIVE && texel_count > 0 && !texel_hold && texel_due[texel_head] <= cycle + 1) begin
      texel_credit <= 1'b1;
      texel_head = (texel_head + 1) % 16;
      texel_count--;
    end else begin
      texel_credit <= 1'b0;
    end

    if (edge_kind == EDGE_LIVE && !fill_offered && cycle >= fill_hold_until && entries_missed > 0) begin
      longint best;
      longint newest;
      best = cycle + 2;
      newest = -1;
      for (int slot = 0; slot < 256; slot++) begin
        if (entry_state[slot] == ENTRY_MISSED && entry_due[slot] < best && !newest_first) begin
          best = entry_due[slot];
          fill_slot = slot;
        end
        if (entry_state[slot] == ENTRY_MISSED && entry_due[slot] <= cycle + 1 && newest_first && entry_miss_number[slot] > newest) begin
          newest = entry_miss_number[slot];
          fill_slot = slot;
        end
      end
      fill_offered = newest_first ? newest >= 0 : best <= cycle + 1;
    end
    fill_valid <= fill_offered && edge_kind == EDGE_LIVE;
    fill_bank <= 4'(fill_slot / 16);
    fill_entry <= 5'(fill_slot % 16);
    miss_ready <= chance(miss_ready_percent);

    // Quad source: a released quad whose tag is free, after its gap
    if (rst_n && powered && !presenting && source_index < release_limit) begin
      if (gap_index != source_index) begin
        gap_index = source_index;
        gap_left = int'(quad_mem[source_index][239:228]);
      end
      if (gap_left > 0) begin
        gap_left--;
      end else if (!chance(gap_percent) && !tag_busy[quad_field_tag(source_index)]) begin
        presenting = 1'b1;
        quad_u <= quad_mem[source_index][95:0];
        quad_v <= quad_mem[source_index][191:96];
        quad_level <= quad_mem[source_index][195:192];
        quad_desc <= quad_mem[source_index][202:196];
        quad_layer <= quad_mem[source_index][213:203];
        quad_view <= quad_mem[source_index][215:214];
        quad_tag <= quad_mem[source_index][223:216];
        quad_mask <= quad_mem[source_index][227:224];
      end
    end
    quad_valid <= presenting;

    // Block contents seen at the ports
    if (edge_kind != EDGE_LIVE || (quads_inside == 0 && entries_busy == 0)) begin
      last_empty = cycle;
    end

    // Watchdog
    if (!finishing && powered && cycle - last_progress > 30000) begin
      fail($sformatf("no progress for 30000 cycles: quad %0d of %0d released, %0d quads in flight, %0d misses unanswered",
                     source_index, release_limit, busy_tags, entries_missed));
      finish_run();
    end
    if (!finishing && errors >= 10) begin
      finish_run();
    end
  end

  // REGISTER PORT MONITORS (interface note, Register port)
  logic reg_reset_active;
  bit   reg_powered;
  bit   access_active;
  int   ack_count;

  always @(posedge reg_ack) begin
    if (reg_powered && !reg_reset_active) begin
      if (!reg_req) begin
        fail("reg_ack rose while reg_req was 0");
      end else begin
        ack_count++;
        if (ack_count > 1) begin
          fail("reg_ack rose twice for one access");
        end
      end
    end
  end

  always @(negedge reg_ack) begin
    if (reg_powered && !reg_reset_active && reg_req) begin
      fail("reg_ack fell while reg_req was 1");
    end
  end

  // A master may sample reg_rdata as soon as it sees reg_ack at 1, so the data must not change at the
  // edge that raises reg_ack. The values ahead of each edge are taken at the edge and compared half a
  // period later.
  logic        ack_before_edge;
  logic [31:0] rdata_before_edge;

  always @(posedge reg_clk) begin
    ack_before_edge = reg_ack;
    rdata_before_edge = reg_rdata;
  end

  always @(negedge reg_clk) begin
    if (reg_powered && !reg_reset_active && ack_before_edge === 1'b0 && reg_ack === 1'b1
        && reg_rdata !== rdata_before_edge) begin
      fail($sformatf("reg_rdata changed from %h to %h at the reg_clk edge that raised reg_ack",
                     rdata_before_edge, reg_rdata));
    end
  end

  task automatic wait_ps(int low, int high);
    int delay;
    delay = pick(low, high);
    #(delay * 1ps);
  endtask

  // RESETS
  bit reset_busy;
  int post_quads;

  // Interface note, Resets: rst_n low for 16 clk plus 4 reg_clk periods, reg_rst_n for 8 reg_clk plus 4 clk periods.
  localparam int REG_PERIOD_PS = 5000;
  int clk_period_ps;

  function automatic int core_reset_ps();
    return 16 * clk_period_ps + 4 * REG_PERIOD_PS;
  endfunction

  function automatic int register_reset_ps();
    return 8 * REG_PERIOD_PS + 4 * clk_period_ps;
  endfunction

  // The pulses are exactly at their minimum, so the assertion is placed where neither edge of rst_n
  // lands within 40 ps of a rising edge of clk, which would make the length depend on event order.
  function automatic bit near_rise(int phase);
    int offset;
    offset = phase % clk_period_ps - clk_period_ps / 2;
    return offset > -40 && offset < 40;
  endfunction

  task automatic reset_phase();
    int start;
    @(negedge clk);
    do begin
      start = pick(20, clk_period_ps / 2 - 40);
    end while (near_rise(start + core_reset_ps()));
    #(start * 1ps);
  endtask

  task automatic do_reset(int kind, int post);
    reset_busy = 1'b1;
    reset_phase();
    if (kind != RESET_REG) begin
      rst_n = 1'b0;
    end
    if (kind != RESET_CORE) begin
      reg_rst_n = 1'b0;
      reg_reset_active = 1'b1;
      reg_req = 1'b0;
    end
    fork
      if (kind != RESET_REG) begin
        #(core_reset_ps() * 1ps);
        rst_n = 1'b1;
        release_limit = release_limit + post;
      end
      if (kind != RESET_CORE) begin
        fork
          #(register_reset_ps() * 1ps);
          begin
            // reg_ack falls within three reg_clk edges and stays 0 while the front end is in reset
            repeat (3) @(posedge reg_clk);
            #0.1ns;
            while (!reg_rst_n) begin
              if (reg_ack) begin
                fail("reg_ack is 1 three reg_clk edges after reg_rst_n fell");
              end
              @(posedge reg_clk);
            end
          end
        join_any
        reg_rst_n = 1'b1;
        reg_reset_active = 1'b0;
        reg_powered = 1'b1;
        if (kind == RESET_REG) begin
          release_limit = release_limit + post;
        end
      end
    join
    reset_busy = 1'b0;
  endtask

  // REGISTER MASTER
  // A reg_rst_n abandons the access in progress, because the port's master is reset with the front end.
  int   armed_kind;
  int   armed_post;
  int   armed_fraction;
  real  last_duration;

  task automatic fire_armed();
    int kind;
    int post;
    real delay;
    kind = armed_kind;
    post = armed_post;
    delay = last_duration * real'(armed_fraction) / 256.0;
    armed_kind = 0;
    reset_busy = 1'b1;
    fork
      begin
        #(delay * 1ns);
        do_reset(kind, post);
      end
    join_none
  endtask

  // Interface note, Drain: a draining write is applied only once the quads and misses before it have left
  function automatic void check_drained(logic [15:0] address, longint started, longint misses_before);
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_busy[tag] && tag_accept_cycle[tag] <= started) begin
        int needed;
        needed = expected_null(tag_quad[tag]) ? 1 : expected_count(tag_quad[tag]);
        if (tag_arrived[tag] != needed) begin
          fail($sformatf("write of %h acknowledged while quad %0d, accepted before it, has sent %0d of %0d requests",
                         address, tag_quad[tag], tag_arrived[tag], needed));
        end
      end
    end
    for (int slot = 0; slot < 256; slot++) begin
      if (entry_state[slot] != ENTRY_FREE && entry_miss_number[slot] < misses_before) begin
        fail($sformatf("write of %h acknowledged while entry %0d of bank %0d, taken before it, is still in use",
                       address, slot % 16, slot / 16));
      end
    end
  endfunction

  // STATUS may follow the block a few cycles late, so a STATUS read must show it busy only when a quad
  // or a miss entry was inside from STATUS_LAG cycles before reg_req rose until reg_ack rose.
  localparam int STATUS_LAG = 4;

  function automatic bit draining(logic [15:0] address);
    return address == REG_CTRL || address == REG_INVALIDATE || address == 16'h0040 || address == 16'h004C;
  endfunction

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit aborted);
    realtime start;
    logic [31:0] second;
    longint started;
    longint misses_before;
    int resets_before;
    bit status_busy;
    aborted = 1'b0;
    read_data = '0;
    // The master starts only outside its own reset, a reg_clk cycle after it has seen reg_ack at 0
    forever begin
      @(posedge reg_clk);
      wait_ps(200, 1800);
      if (reg_reset_active) begin
        continue;
      end
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      #0.3ns;
      if (!reg_reset_active) begin
        break;
      end
    end
    ack_count = 0;
    access_active = 1'b1;
    reg_req = 1'b1;
    start = $realtime;
    started = cycle;
    misses_before = miss_number;
    resets_before = core_resets;
    if (write && address == REG_CTRL && data[0]) begin
      port_closed = 1'b0;
    end
    if (write && address == REG_INVALIDATE) begin
      invalidate_pending = 1'b1;
    end
    if (armed_kind != 0) begin
      fire_armed();
    end

    wait (reg_ack || reg_reset_active);
    if (reg_reset_active) begin
      aborted = 1'b1;
      access_active = 1'b0;
      reg_req = 1'b0;
      wait (!reg_reset_active);
      return;
    end
    last_progress = cycle;
    if (write && draining(address) && core_resets == resets_before) begin
      check_drained(address, started, misses_before);
    end
    status_busy = !write && address == REG_STATUS && last_empty < started - STATUS_LAG && core_resets == resets_before;

    // The access has been applied when reg_ack rises
    if (write && address == REG_CTRL) begin
      port_closed = !data[0];
      count_enable = data[1];
    end
    if (write && address == REG_INVALIDATE) begin
      epoch++;
      invalidate_pending = 1'b0;
    end
    if (write && address == REG_COUNT_CLEAR) begin
      tally_misses = 0;
      tally_lookups = 0;
    end

    wait_ps(50, 400);
    read_data = reg_rdata;
    if (status_busy && read_data[0]) begin
      fail($sformatf("STATUS reads idle, but a quad or a miss entry has been inside the block since cycle %0d", started - STATUS_LAG));
    end
    @(posedge reg_clk);
    wait_ps(200, 1800);
    second = reg_rdata;
    if (!write && second != read_data && !reg_reset_active) begin
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack was 1", read_data, second));
    end
    reg_req = 1'b0;
    wait (!reg_ack || reg_reset_active);
    access_active = 1'b0;
    if (reg_reset_active) begin
      wait (!reg_reset_active);
    end
    last_duration = ($realtime - start) / 1ns;
  endtask

  // SEQUENCER
  function automatic bit environment_idle();
    bit idle;
    idle = source_index >= release_limit && !presenting && busy_tags == 0 && entries_busy == 0;
    idle = idle && record_outstanding == 0 && !fill_offered;
    for (int bank = 0; bank < 16; bank++) begin
      idle = idle && outstanding[bank] == 0;
    end
    return idle;
  endfunction

  task automatic finish_run();
    finishing = 1'b1;
    if (figure_has[FIGURE_WORKLOAD]) begin
      $display("FIGURE quads_per_cycle %0.3f", figure_value[FIGURE_WORKLOAD]);
      $display("FIGURE cycles %0d", workload_cycles);
    end
    if (figure_has[FIGURE_PEAK]) begin
      $display("FIGURE peak_quads_per_cycle %0.3f", figure_value[FIGURE_PEAK]);
    end
    if (hit_latency_seen) begin
      $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    end
    if (credit_latency_seen) begin
      $display("FIGURE credit_latency_cycles %0d", credit_latency_max);
    end
    $display("case %s: %0d quads checked in %0d cycles", case_name, quads_done, cycle);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic run_command(logic [95:0] command);
    logic [7:0] op;
    logic [15:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] read_data;
    bit aborted;
    op = command[7:0];
    a = command[31:16];
    b = command[63:32];
    c = command[95:64];
    case (op)
      OP_SIZE: begin
        quad_total = int'(b);
        line_base[0] = 0;
        for (int index = 1; index < quad_total; index++) begin
          line_base[index] = line_base[index-1] + (expected_null(index - 1) ? 0 : expected_count(index - 1));
        end
      end
      OP_RELEASE: begin
        release_limit = int'(b);
      end
      OP_WAIT_ACCEPTED: begin
        wait (source_index >= int'(b));
      end
      OP_WAIT_IDLE: begin
        repeat (4) @(posedge clk);
        while (!environment_idle() || reset_busy) begin
          @(posedge clk);
        end
      end
      OP_WAIT_CYCLES: begin
        repeat (int'(b)) @(posedge clk);
      end
      OP_WRITE: begin
        reg_access(1'b1, a, b, read_data, aborted);
      end
      OP_READ: begin
        reg_access(1'b0, a, '0, read_data, aborted);
        if (!aborted && (read_data & c) != (b & c)) begin
          fail($sformatf("read of %h returned %h, expected %h under mask %h", a, read_data, b, c));
        end
      end
      OP_READ_TALLY: begin
        reg_access(1'b0, a, '0, read_data, aborted);
        if (!aborted) begin
          case (int'(b))
            TALLY_MISSES: begin
              if (read_data != 32'(tally_misses)) begin
                fail($sformatf("COUNT_MISSES reads %0d, the memory saw %0d misses", read_data, tally_misses));
              end
            end
            TALLY_HITS: begin
              if (longint'(read_data) + longint'(tally_misses) > longint'(tally_lookups)) begin
                fail($sformatf("COUNT_HITS reads %0d with %0d misses, more than the %0d lookups", read_data, tally_misses, tally_lookups));
              end
            end
            default: begin
              if (read_data == 0) begin
                fail($sformatf("counter %h reads 0", a));
              end
            end
          endcase
        end
      end
      OP_READ_RANGE: begin
        reg_access(1'b0, a, '0, read_data, aborted);
        if (!aborted && (read_data < b || read_data > c)) begin
          fail($sformatf("read of %h returned %0d, expected %0d to %0d", a, read_data, b, c));
        end
      end
      OP_SET: begin
        case (int'(a))
          KNOB_FILL_MIN: fill_min = int'(b);
          KNOB_FILL_MAX: fill_max = int'(b);
          KNOB_MISS_READY: miss_ready_percent = int'(b);
          KNOB_CREDIT_MIN: credit_min = int'(b);
          KNOB_CREDIT_MAX: credit_max = int'(b);
          KNOB_PAUSE: pause_mask = b[15:0];
          KNOB_HOLD: hold_mask = b[15:0];
          KNOB_FILL_HOLD: fill_hold_until = cycle + longint'(b);
          KNOB_TEXEL_CREDIT: texel_delay = int'(b);
          KNOB_TEXEL_HOLD: texel_hold = b[0];
          KNOB_GAP: gap_percent = int'(b);
          KNOB_HIT_LATENCY: hit_latency_on = b[0];
          KNOB_FILL_ORDER: newest_first = b[0];
          default: fail($sformatf("unknown knob %0d", a));
        endcase
      end
      OP_RESET: begin
        do_reset(int'(a), int'(b));
      end
      OP_ARM_RESET: begin
        armed_kind = int'(a);
        armed_post = int'(b);
        armed_fraction = int'(c);
      end
      OP_FIGURE_START: begin
        figure_on[a] = 1'b1;
        figure_count[a] = 0;
      end
      OP_FIGURE_STOP: begin
        real value;
        figure_on[a] = 1'b0;
        if (figure_count[a] > 0) begin
          value = real'(figure_count[a]) / real'(figure_last[a] - figure_first[a] + 1);
          if (!figure_has[a] || value < figure_value[a]) begin
            figure_value[a] = value;
          end
          figure_has[a] = 1'b1;
          if (int'(a) == FIGURE_WORKLOAD) begin
            workload_cycles = figure_last[a] - figure_first[a] + 1;
          end
        end
      end
      OP_CREDIT_STEP: begin
        step_done[a] = 1'b0;
        step_request[a] = 1'b1;
        wait (step_done[a]);
        repeat (64) begin
          @(posedge clk);
          if (!step_armed[a]) begin
            break;
          end
        end
        if (step_armed[a]) begin
          fail($sformatf("no request left bank %0d within 64 cycles of a returned credit", a));
          step_armed[a] = 1'b0;
        end
      end
      default: begin
        fail($sformatf("unknown command %h", op));
      end
    endcase
    // A reset fired during an access runs to its end before the next command
    while (reset_busy) begin
      @(posedge clk);
    end
    last_progress = cycle;
  endtask

  // START
  // The halves are whole picoseconds, so the period is exact and the reset pulses can be placed against it.
  initial begin : clock_core
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.943;
    end
    clk_period_ps = int'(period * 1000.0);
    clk = 1'b0;
    forever begin
      #((clk_period_ps / 2) * 1ps);
      clk = 1'b1;
      #((clk_period_ps - clk_period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // reg_clk runs at 5.0 ns with a small symmetric jitter and an odd phase, so that every crossing phase occurs.
  initial begin : clock_register
    int half;
    reg_clk = 1'b0;
    #1.37ns;
    forever begin
      half = 2480 + int'($urandom_range(0, 40));
      #(half * 1ps);
      reg_clk = ~reg_clk;
    end
  end

  // Power-up reset of both domains at the minimum length
  initial begin : power_up_core
    #1ps;
    #(core_reset_ps() * 1ps - 1ps);
    rst_n = 1'b1;
  end

  initial begin : power_up_register
    #1ps;
    #(register_reset_ps() * 1ps - 1ps);
    reg_rst_n = 1'b1;
    reg_reset_active = 1'b0;
    reg_powered = 1'b1;
  end

  initial begin : sequencer
    int seed;
    int pc;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end

    // Environment at time 0, before any reset has acted
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_reset_active = 1'b1;
    reg_powered = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    quad_valid = 1'b0;
    quad_u = '0;
    quad_v = '0;
    quad_level = '0;
    quad_desc = '0;
    quad_layer = '0;
    quad_view = '0;
    quad_tag = '0;
    quad_mask = '0;
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_bank = '0;
    fill_entry = '0;
    bank_credit = '0;
    texel_credit = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    cycle = 0;
    errors = 0;
    first_error = "";
    last_progress = 0;
    finishing = 1'b0;
    low_edges = 0;
    high_edges = 0;
    powered = 1'b0;
    core_resets = 0;
    edge_kind = EDGE_IDLE;
    fill_min = 200;
    fill_max = 200;
    miss_ready_percent = 100;
    credit_min = 8;
    credit_max = 8;
    pause_mask = '0;
    hold_mask = '0;
    fill_hold_until = 0;
    newest_first = 1'b0;
    texel_delay = 8;
    texel_hold = 1'b0;
    gap_percent = 0;
    hit_latency_on = 1'b0;
    release_limit = 0;
    gap_index = -1;
    gap_left = 0;
    fill_slot = 0;
    epoch = 0;
    invalidate_pending = 1'b0;
    access_active = 1'b0;
    ack_count = 0;
    reset_busy = 1'b0;
    armed_kind = 0;
    last_duration = 40.0;
    quads_done = 0;
    hit_latency_seen = 1'b0;
    credit_latency_seen = 1'b0;
    hit_latency_max = 0;
    credit_latency_max = 0;
    for (int figure = 0; figure < 2; figure++) begin
      figure_on[figure] = 1'b0;
      figure_has[figure] = 1'b0;
      figure_count[figure] = 0;
    end
    for (int bank = 0; bank < 16; bank++) begin
      step_request[bank] = 1'b0;
      step_done[bank] = 1'b0;
    end
    flush();

    $readmemh({"tests/cases/", case_name, ".quad.hex"}, quad_mem);
    $readmemh({"tests/cases/", case_name, ".record.hex"}, record_mem);
    $readmemh({"tests/cases/", case_name, ".line.hex"}, line_mem);
    $readmemh({"tests/cases/", case_name, ".command.hex"}, command_mem);
    if (command_mem[0][7:0] != OP_SIZE) begin
      fail($sformatf("tests/cases/%s.command.hex does not begin with its size", case_name));
      finish_run();
    end

    wait (rst_n && reg_rst_n);

    pc = 0;
    while (command_mem[pc][7:0] != OP_END) begin
      run_command(command_mem[pc]);
      pc++;
    end

    // Every released quad is accepted and finished
    repeat (16) @(posedge clk);
    if (source_index < release_limit || busy_tags != 0) begin
      fail($sformatf("run ended with %0d quads not accepted and %0d unfinished", release_limit - source_index, busy_tags));
    end
    finish_run();
  end

endmodule
