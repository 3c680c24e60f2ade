-- Tag-bank pipeline of one bank, one clock cycle a rule, with its data bank and memory system.

const
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  PLACES: 2;                          -- wait-buffer places
  CREDITS: 2;                         -- data-bank queue depth
  SKID: 2;

type
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  entry_t: 0..ENTRIES-1;
  place_t: 0..PLACES-1;
  place_count_t: 0..PLACES;
  credit_t: 0..CREDITS;
  slot_t: 0..CREDITS-1;
  skid_t: 0..SKID-1;
  skid_count_t: 0..SKID;
  flight_t: -1..SKID+PLACES+CREDITS+3;

  kind_t: enum { HIT, FILL };
  action_t: enum { NONE, PASS, PARK, ALLOCATE };

  -- line is the requested line of a hit and the line of the miss of a fill
  bank_request_t: record
    kind: kind_t;
    way: way_t;
    entry: entry_t;
    line: line_t;
  end;

  entry_rec_t: record
    busy: boolean;
    way: way_t;
    line: line_t;
    sent: boolean;
    filled: boolean;
    fill_sent: boolean;
    fill_credit: boolean;
    has_waiters: boolean;
    head: place_t;
    tail: place_t;
  end;

  place_rec_t: record
    busy: boolean;
    line: line_t;
    next: place_t;
  end;

  credit_rec_t: record
    fill: boolean;
    entry: entry_t;
  end;

  order_t: record
    places: array [place_t] of place_t;
    count: place_count_t;
  end;

var
  -- INPUT REGISTER AND SKID
  in_valid: boolean;
  in_request: line_t;
  skid: array [skid_t] of line_t;
  skid_count: skid_count_t;
  req_ready: boolean;

  -- TAG ARRAY, READ REGISTER AND BYPASS
  tag: array [way_t] of line_t;
  read_tag: array [way_t] of line_t;
  bypass_valid: boolean;
  bypass_way: way_t;
  bypass_match: boolean;

  -- STAGE 2
  s2_valid: boolean;
  s2_request: line_t;
  s2_fresh: boolean;
  s2_match: array [way_t] of boolean;

  -- LINE FLAGS AND THEIR DEFERRED UPDATE
  valid: array [way_t] of boolean;
  pending: array [way_t] of boolean;
  lru: way_t;
  update_valid: boolean;
  update_allocate: boolean;
  update_way: way_t;

  -- MISS ENTRIES AND WAIT BUFFER
  entries: array [entry_t] of entry_rec_t;
  places: array [place_t] of place_rec_t;

  -- OUTPUT CHOICES, MADE ONE CYCLE AHEAD
  release_request: boolean;
  release_entry: entry_t;
  release_place: place_t;
  release_is_last: boolean;
  fill_request: boolean;
  fill_entry: entry_t;

  -- CREDITS
  credits: credit_t;
  credit_in: boolean;
  credit_queue: array [slot_t] of credit_rec_t;
  credit_count: credit_t;

  -- MISS CHOICE, MADE ONE CYCLE AHEAD, AND MISS OUTPUT REGISTER
  miss_chosen: boolean;
  miss_choice: entry_t;
  miss_valid: boolean;
  miss_entry: entry_t;
  miss_line: line_t;

  -- MEMORY SYSTEM
  memory_busy: array [entry_t] of boolean;
  memory_line: array [entry_t] of line_t;
  fill_buffer: array [entry_t] of line_t;

  -- DATA BANK
  bank_queue: array [slot_t] of bank_request_t;
  bank_count: credit_t;
  way_data: array [way_t] of line_t;

  -- GHOSTS
  in_flight: array [line_t] of flight_t;        -- accepted minus processed
  order: array [entry_t] of order_t;            -- park order of each entry's waiters

-- FUNCTIONS

function other(w: way_t): way_t;
begin
  for v: way_t do
    if v != w then return v; end;
  end;
  error "one way only";
end;

function free_place(): 0..PLACES;
begin
  for p: place_t do
    if !places[p].busy then return p; end;
  end;
  return PLACES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if !entries[e].busy then return e; end;
  end;
  return ENTRIES;
end;

-- flags as stage 2 sees them, with the registered update merged in
function merged_valid(w: way_t): boolean;
begin
  if update_valid then
    if update_allocate & update_way = w then return false; end;
  end;
  return valid[w];
end;

function merged_pending(w: way_t): boolean;
begin
  if update_valid then
    if update_allocate & update_way = w then return true; end;
  end;
  return pending[w];
end;

function merged_lru(): way_t;
begin
  if update_valid then return other(update_way); end;
  return lru;
end;

function entry_of_way(w: way_t): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].busy then
      if entries[e].way = w then return e; end;
    end;
  end;
  return ENTRIES;
end;

function release_choice(skip: 0..ENTRIES): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].busy & e != skip then
      if entries[e].fill_sent & entries[e].has_waiters then return e; end;
    end;
  end;
  return ENTRIES;
end;

function fill_choice(skip: 0..ENTRIES): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].busy & e != skip then
      if entries[e].filled & !entries[e].fill_sent then return e; end;
    end;
  end;
  return ENTRIES;
end;

function unsent_entry(skip: 0..ENTRIES): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].busy & e != skip then
      if !entries[e].sent then return e; end;
    end;
  end;
  return ENTRIES;
end;

procedure send_to_bank(kind: kind_t; w: way_t; e: entry_t; l: line_t);
begin
  assert credits > 0 | credit_in "request sent without a credit";
  assert bank_count < CREDITS "data-bank queue overrun";
  bank_queue[bank_count].kind := kind;
  bank_queue[bank_count].way := w;
  bank_queue[bank_count].line := l;
  if kind = FILL then
    bank_queue[bank_count].entry := e;
  end;
  bank_count := bank_count + 1;
  credit_queue[credit_count].fill := kind = FILL;
  if kind = FILL then
    credit_queue[credit_count].entry := e;
  end;
  credit_count := credit_count + 1;
end;

procedure park(e: entry_t; p: place_t; l: line_t);
begin
  assert !places[p].busy "wait place taken twice";
  places[p].busy := true;
  places[p].line := l;
  if entries[e].has_waiters then
    places[entries[e].tail].next := p;
  else
    entries[e].head := p;
    entries[e].has_waiters := true;
  end;
  entries[e].tail := p;
  order[e].places[order[e].count] := p;
  order[e].count := order[e].count + 1;
end;

-- One clock cycle. The inputs are a request (present, line), a fill return, a data-bank step that
-- processes the queue head and returns its credit, and miss_ready.
procedure clock(present: boolean; var line: line_t; fill: 0..ENTRIES; bank_step: boolean; miss_ready: boolean);
var
  credit_ok: boolean;
  release_send: boolean;
  release_last: boolean;
  fill_send: boolean;
  next_release: 0..ENTRIES;
  next_release_place: place_t;
  next_release_last: boolean;
  next_fill: 0..ENTRIES;
  s2_output: boolean;
  raw_match: array [way_t] of boolean;
  set_valid: array [way_t] of boolean;
  set_pending: array [way_t] of boolean;
  set_lru: way_t;
  hit: boolean;
  hit_way: way_t;
  parked: boolean;
  pending_way: way_t;
  action: action_t;
  done: boolean;
  head_valid: boolean;
  head: line_t;
  take: boolean;
  victim_ok: boolean;
  victim: way_t;
  owner: 0..ENTRIES;
  write_tag: boolean;
  old_has_waiters: array [entry_t] of boolean;
  old_fill_credit: array [entry_t] of boolean;
  old_tag: array [way_t] of line_t;
  new_place: 0..PLACES;
  new_entry: 0..ENTRIES;
  unsent: 0..ENTRIES;
  miss_taken: boolean;
  spent: boolean;
  retired: boolean;
  p: place_t;
  r: bank_request_t;
  c: credit_rec_t;
  next_skid: array [skid_t] of line_t;
  next_count: skid_count_t;
begin
  old_tag := tag;
  for w: way_t do
    set_valid[w] := merged_valid(w);
    set_pending[w] := merged_pending(w);
  end;
  set_lru := merged_lru();
  new_place := free_place();
  new_entry := free_entry();
  if miss_chosen then
    unsent := unsent_entry(miss_choice);
  else
    unsent := unsent_entry(ENTRIES);
  end;
  for e: entry_t do
    if entries[e].busy then
      old_has_waiters[e] := entries[e].has_waiters;
      old_fill_credit[e] := entries[e].fill_credit;
    else
      old_has_waiters[e] := false;
      old_fill_credit[e] := false;
    end;
  end;

  -- OUTPUT ARBITRATION
  credit_ok := credits > 0 | credit_in;
  release_send := credit_ok & release_request;
  fill_send := credit_ok & !release_request & fill_request;
  s2_output := credit_ok & !release_request & !fill_request;
  release_last := false;
  if release_request then
    release_last := release_is_last;
    assert release_last = (entries[release_entry].tail = release_place) "tail of a chosen list moved";
  end;

  -- NEXT CHOICES, FROM THE STATE BEFORE THIS EDGE
  next_release := ENTRIES;
  undefine next_release_place;
  undefine next_release_last;
  if release_send & !release_last then
    next_release := release_entry;
    next_release_place := places[release_place].next;
    next_release_last := next_release_place = entries[release_entry].tail;
  elsif !release_request | release_send then
    if release_send then
      next_release := release_choice(release_entry);
    else
      next_release := release_choice(ENTRIES);
    end;
    if next_release < ENTRIES then
      next_release_place := entries[next_release].head;
      next_release_last := entries[next_release].head = entries[next_release].tail;
    end;
  else
    next_release := release_entry;
    next_release_place := release_place;
    next_release_last := release_is_last;
  end;
  if fill_request & !fill_send then
    next_fill := fill_entry;
  elsif fill_send then
    next_fill := fill_choice(fill_entry);
  else
    next_fill := fill_choice(ENTRIES);
  end;

  -- STAGE 2 DECISION
  action := NONE;
  done := false;
  hit := false;
  parked := false;
  undefine hit_way;
  undefine pending_way;
  undefine victim;
  victim_ok := false;
  if s2_valid then
    for w: way_t do
      if s2_fresh then
        if bypass_valid & bypass_way = w then
          raw_match[w] := bypass_match;
        elsif isundefined(read_tag[w]) then
          raw_match[w] := false;
        else
          raw_match[w] := read_tag[w] = s2_request;
        end;
      else
        raw_match[w] := s2_match[w];
      end;
      if raw_match[w] & set_valid[w] then
        hit := true;
        hit_way := w;
      elsif raw_match[w] & set_pending[w] then
        parked := true;
        pending_way := w;
      end;
    end;
    if hit then
      action := PASS;
      done := s2_output;
    elsif parked then
      action := PARK;
      done := new_place < PLACES;
    else
      action := ALLOCATE;
      if !set_pending[set_lru] then
        victim := set_lru;
        victim_ok := true;
      elsif !set_pending[other(set_lru)] then
        victim := other(set_lru);
        victim_ok := true;
      end;
      done := new_place < PLACES & new_entry < ENTRIES & victim_ok;
    end;
  end;

  -- STAGE 1 HEAD
  head_valid := skid_count > 0 | in_valid;
  if skid_count > 0 then
    head := skid[0];
  elsif in_valid then
    head := in_request;
  else
    undefine head;
  end;
  take := head_valid & (!s2_valid | done);

  -- CREDIT RETURN
  if credit_in then
    if credit_count = 0 then
      error "credit with no request in the data bank";
    end;
    c := credit_queue[0];
    if c.fill then
      assert entries[c.entry].busy & entries[c.entry].fill_sent
        & !entries[c.entry].fill_credit "fill credit for an entry that expects none";
      entries[c.entry].fill_credit := true;
    end;
    for s: slot_t do
      if s + 1 < credit_count then
        credit_queue[s] := credit_queue[s + 1];
      end;
    end;
    credit_count := credit_count - 1;
    undefine credit_queue[credit_count];
  end;

  -- OUTPUT REGISTER
  spent := false;
  if release_send then
    p := release_place;
    assert order[release_entry].count > 0 & order[release_entry].places[0] = p "waiter released out of order";
    send_to_bank(HIT, entries[release_entry].way, 0, places[p].line);
    if release_last then
      entries[release_entry].has_waiters := false;
      undefine entries[release_entry].head;
      undefine entries[release_entry].tail;
    end;
    undefine places[p];
    places[p].busy := false;
    for i: place_t do
      if i + 1 < order[release_entry].count then
        order[release_entry].places[i] := order[release_entry].places[i + 1];
      end;
    end;
    order[release_entry].count := order[release_entry].count - 1;
    undefine order[release_entry].places[order[release_entry].count];
    spent := true;
  elsif fill_send then
    send_to_bank(FILL, entries[fill_entry].way, fill_entry, entries[fill_entry].line);
    valid[entries[fill_entry].way] := true;
    entries[fill_entry].fill_sent := true;
    spent := true;
  elsif done & action = PASS then
    send_to_bank(HIT, hit_way, 0, s2_request);
    spent := true;
  end;

  -- STAGE 2 PARK AND ALLOCATION
  write_tag := false;
  if done & action = PARK then
    owner := entry_of_way(pending_way);
    assert owner < ENTRIES "pending way without an entry";
    assert entries[owner].line = s2_request "secondary miss parked under another line";
    park(owner, new_place, s2_request);
  elsif done & action = ALLOCATE then
    assert !set_pending[victim] "pending way replaced";
    for s: slot_t do
      if s < credit_count then
        assert !(credit_queue[s].fill & credit_queue[s].entry = new_entry)
          "entry reused while its fill is queued";
      end;
    end;
    tag[victim] := s2_request;
    write_tag := true;
    entries[new_entry].busy := true;
    entries[new_entry].way := victim;
    entries[new_entry].line := s2_request;
    entries[new_entry].sent := false;
    entries[new_entry].filled := false;
    entries[new_entry].fill_sent := false;
    entries[new_entry].fill_credit := false;
    entries[new_entry].has_waiters := false;
    park(new_entry, new_place, s2_request);
  end;

  -- STAGE 1 READ AND BYPASS
  -- The read returns the array as it was before this edge, so a tag written at this edge is bypassed.
  if take then
    read_tag := old_tag;
    bypass_valid := write_tag;
    if write_tag then
      bypass_way := victim;
      bypass_match := s2_request = head;
    else
      undefine bypass_way;
      undefine bypass_match;
    end;
  else
    undefine read_tag;
    bypass_valid := false;
    undefine bypass_way;
    undefine bypass_match;
  end;

  -- STAGE 2 REGISTER
  if take then
    s2_valid := true;
    s2_request := head;
    s2_fresh := true;
    undefine s2_match;
  elsif s2_valid & !done then
    s2_fresh := false;
    s2_match := raw_match;
  else
    s2_valid := false;
    undefine s2_request;
    undefine s2_fresh;
    undefine s2_match;
  end;

  -- SKID AND INPUT REGISTER
  next_skid := skid;
  next_count := skid_count;
  if take & skid_count > 0 then
    for i: skid_t do
      if i + 1 < skid_count then
        next_skid[i] := skid[i + 1];
      end;
    end;
    next_count := skid_count - 1;
    undefine next_skid[next_count];
  end;
  if in_valid & !(take & skid_count = 0) then
    assert next_count < SKID "skid overrun";
    next_skid[next_count] := in_request;
    next_count := next_count + 1;
  end;
  skid := next_skid;
  skid_count := next_count;
  if present then
    assert req_ready "request while req_ready is 0";
    in_valid := true;
    in_request := line;
    in_flight[line] := in_flight[line] + 1;
  else
    in_valid := false;
    undefine in_request;
  end;
  req_ready := skid_count = 0;

  -- FILL RETURN
  if fill < ENTRIES then
    if !entries[fill].busy then
      error "fill return for a free entry";
    elsif !entries[fill].sent | entries[fill].filled then
      error "fill return for an entry that expects none";
    end;
    entries[fill].filled := true;
    fill_buffer[fill] := memory_line[fill];
    memory_busy[fill] := false;
    undefine memory_line[fill];
  end;

  -- MISS OUTPUT REGISTER AND MISS CHOICE
  if miss_valid & miss_ready then
    if memory_busy[miss_entry] then
      error "miss for an entry whose miss is outstanding";
    end;
    memory_busy[miss_entry] := true;
    memory_line[miss_entry] := miss_line;
  end;
  miss_taken := false;
  if !miss_valid | miss_ready then
    if miss_chosen then
      miss_valid := true;
      miss_entry := miss_choice;
      miss_line := entries[miss_choice].line;
      entries[miss_choice].sent := true;
      miss_taken := true;
    else
      miss_valid := false;
      undefine miss_entry;
      undefine miss_line;
    end;
  end;
  if !miss_chosen | miss_taken then
    if unsent < ENTRIES then
      miss_chosen := true;
      miss_choice := unsent;
    else
      miss_chosen := false;
      undefine miss_choice;
    end;
  end;

  -- LINE FLAG UPDATE
  -- The update decided in the previous cycle is written now and this cycle's is registered.
  if update_valid then
    lru := other(update_way);
    if update_allocate then
      valid[update_way] := false;
      pending[update_way] := true;
    end;
  end;
  if done & (action = PASS | action = ALLOCATE) then
    update_valid := true;
    update_allocate := action = ALLOCATE;
    if action = ALLOCATE then
      update_way := victim;
    else
      update_way := hit_way;
    end;
  else
    update_valid := false;
    undefine update_allocate;
    undefine update_way;
  end;

  -- OUTPUT CHOICE REGISTERS
  if next_release < ENTRIES then
    release_request := true;
    release_entry := next_release;
    release_place := next_release_place;
    release_is_last := next_release_last;
  else
    release_request := false;
    undefine release_entry;
    undefine release_place;
    undefine release_is_last;
  end;
  if next_fill < ENTRIES then
    fill_request := true;
    fill_entry := next_fill;
  else
    fill_request := false;
    undefine fill_entry;
  end;

  -- CREDIT COUNTER
  if credit_in & !spent then
    assert credits < CREDITS "credit counter overflow";
    credits := credits + 1;
  elsif spent & !credit_in then
    credits := credits - 1;
  end;

  -- ENTRY RETIREMENT, ONE A CYCLE
  retired := false;
  for e: entry_t do
    if !retired & entries[e].busy & old_fill_credit[e] & !old_has_waiters[e] then
      retired := true;
      pending[entries[e].way] := false;
      undefine entries[e];
      entries[e].busy := false;
    end;
  end;

  -- DATA BANK
  if bank_step then
    r := bank_queue[0];
    if r.kind = HIT then
      if isundefined(way_data[r.way]) then
        error "hit reads a way that was never filled";
      end;
      assert way_data[r.way] = r.line "hit reads another line";
      in_flight[r.line] := in_flight[r.line] - 1;
      assert in_flight[r.line] >= 0 "request sent twice";
    else
      if isundefined(fill_buffer[r.entry]) then
        error "fill reads an empty fill buffer";
      end;
      assert fill_buffer[r.entry] = r.line "fill writes the data of another miss";
      way_data[r.way] := fill_buffer[r.entry];
    end;
    for s: slot_t do
      if s + 1 < bank_count then
        bank_queue[s] := bank_queue[s + 1];
      end;
    end;
    bank_count := bank_count - 1;
    undefine bank_queue[bank_count];
  end;
  credit_in := bank_step;
end;

-- START

ruleset w: way_t do
  startstate "reset"
  begin
    in_valid := false;
    undefine in_request;
    undefine skid;
    skid_count := 0;
    req_ready := true;
    undefine tag;
    undefine read_tag;
    bypass_valid := false;
    undefine bypass_way;
    undefine bypass_match;
    s2_valid := false;
    undefine s2_request;
    undefine s2_fresh;
    undefine s2_match;
    for v: way_t do
      valid[v] := false;
      pending[v] := false;
    end;
    lru := w;
    release_request := false;
    undefine release_entry;
    undefine release_place;
    undefine release_is_last;
    fill_request := false;
    undefine fill_entry;
    update_valid := false;
    undefine update_allocate;
    undefine update_way;
    for e: entry_t do
      undefine entries[e];
      entries[e].busy := false;
      memory_busy[e] := false;
      undefine memory_line[e];
      undefine fill_buffer[e];
      undefine order[e];
      order[e].count := 0;
    end;
    for p: place_t do
      undefine places[p];
      places[p].busy := false;
    end;
    credits := CREDITS;
    credit_in := false;
    undefine credit_queue;
    credit_count := 0;
    miss_chosen := false;
    undefine miss_choice;
    miss_valid := false;
    undefine miss_entry;
    undefine miss_line;
    undefine bank_queue;
    bank_count := 0;
    undefine way_data;
    for l: line_t do
      in_flight[l] := 0;
    end;
  end;
end;

-- CLOCK

ruleset l: line_t; fill: 0..ENTRIES; bank_step: boolean; miss_ready: boolean do
  rule "clock edge with a request"
    req_ready & (fill = ENTRIES | memory_busy[fill]) & (!bank_step | bank_count > 0) & (!miss_ready | miss_valid)
  ==>
  var line: line_t;
  begin
    line := l;
    clock(true, line, fill, bank_step, miss_ready);
  end;
end;

ruleset fill: 0..ENTRIES; bank_step: boolean; miss_ready: boolean do
  rule "clock edge without a request"
    (fill = ENTRIES | memory_busy[fill]) & (!bank_step | bank_count > 0) & (!miss_ready | miss_valid)
  ==>
  var line: line_t;
  begin
    clock(false, line, fill, bank_step, miss_ready);
  end;
end;

-- OWNERSHIP

invariant "every pending way has exactly one entry"
  forall w: way_t do
    merged_pending(w) = (exists e: entry_t do entries[e].busy & entries[e].way = w end)
  end;

invariant "an entry owns the tag of its way"
  forall e: entry_t do
    entries[e].busy -> (merged_pending(entries[e].way) & tag[entries[e].way] = entries[e].line)
  end;

invariant "a queued fill belongs to a busy entry"
  forall s: slot_t do
    (s < bank_count & bank_queue[s].kind = FILL)
    -> (entries[bank_queue[s].entry].busy & entries[bank_queue[s].entry].fill_sent
        & entries[bank_queue[s].entry].line = bank_queue[s].line)
  end;

invariant "the miss choice is an unsent entry"
  miss_chosen -> (entries[miss_choice].busy & !entries[miss_choice].sent);

invariant "credits balance"
  credits + credit_count = CREDITS;

-- NO REQUEST LOST

invariant "a drained bank holds no request"
  (!in_valid & skid_count = 0 & !s2_valid & bank_count = 0
   & forall p: place_t do !places[p].busy end)
  -> forall l: line_t do in_flight[l] = 0 end;

-- DEADLOCK

liveness "the bank can always drain"
  !in_valid & skid_count = 0 & !s2_valid & bank_count = 0 & !credit_in & !miss_valid
  & forall e: entry_t do !entries[e].busy end;

-- REACHABLE CASES

cover "zero credits held across a fill"
  credits = 0 & !credit_in & exists e: entry_t do
    entries[e].busy & entries[e].filled & !entries[e].fill_sent
  end;

cover "stage 2 held with a full skid"
  s2_valid & !s2_fresh & skid_count = SKID;

cover "bypassed tag read"
  bypass_valid & s2_valid & s2_fresh;

cover "secondary miss in the cycle its fill request leaves"
  s2_valid & (credits > 0 | credit_in) & fill_request & !release_request
  & exists w: way_t do
    merged_pending(w) & !merged_valid(w) & tag[w] = s2_request & entries[fill_entry].way = w
  end;

cover "both ways pending"
  forall w: way_t do merged_pending(w) end;

cover "stage 2 reads a set whose update is not yet written"
  s2_valid & update_valid;

cover "release walks a list past its first waiter"
  release_request & entries[release_entry].head != release_place;

cover "wait buffer full"
  forall p: place_t do places[p].busy end;
