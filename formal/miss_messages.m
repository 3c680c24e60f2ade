-- Miss protocol of one tag bank as messages between the bank, the memory system and the data bank.

const
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  PLACES: 3;                          -- wait-buffer places
  CREDITS: 2;                         -- data-bank queue depth

type
  line_t: 1..LINES;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  place_t: 0..PLACES-1;
  place_count_t: 0..PLACES;
  credit_t: 0..CREDITS;
  slot_t: 0..CREDITS-1;

  kind_t: enum { HIT, FILL };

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
  end;

  place_rec_t: record
    entry: entry_t;
    line: line_t;
  end;

  credit_rec_t: record
    fill: boolean;
    entry: entry_t;
  end;

var
  -- REQUEST CHANNEL
  lookup_valid: boolean;
  lookup_line: line_t;

  -- TAG BANK
  tag: array [way_t] of line_t;
  valid: array [way_t] of boolean;
  pending: array [way_t] of boolean;
  lru: way_t;
  entries: array [entry_t] of entry_rec_t;
  places: array [place_t] of place_rec_t;     -- oldest first
  place_count: place_count_t;
  credits: credit_t;
  credit_queue: array [slot_t] of credit_rec_t;
  credit_count: credit_t;

  -- MISS AND FILL CHANNELS
  miss_message: array [entry_t] of boolean;
  miss_line: array [entry_t] of line_t;
  fill_message: array [entry_t] of boolean;

  -- MEMORY SYSTEM
  memory_busy: array [entry_t] of boolean;
  memory_line: array [entry_t] of line_t;
  fill_buffer: array [entry_t] of line_t;

  -- DATA BANK
  bank_queue: array [slot_t] of bank_request_t;
  bank_count: credit_t;
  way_data: array [way_t] of line_t;
  credit_messages: credit_t;

-- FUNCTIONS

function other(w: way_t): way_t;
begin
  if w = 0 then return 1; else return 0; end;
end;

function waiters(e: entry_t): boolean;
begin
  for p: place_t do
    if p < place_count & places[p].entry = e then return true; end;
  end;
  return false;
end;

function matching_way(l: line_t): 0..WAYS;
begin
  for w: way_t do
    if (valid[w] | pending[w]) & !isundefined(tag[w]) then
      if tag[w] = l then return w; end;
    end;
  end;
  return WAYS;
end;

function hit_way(l: line_t): 0..WAYS;
var w: 0..WAYS;
begin
  w := matching_way(l);
  if w < WAYS then
    if valid[w] then return w; end;
  end;
  return WAYS;
end;

function pending_way(l: line_t): 0..WAYS;
var w: 0..WAYS;
begin
  w := matching_way(l);
  if w < WAYS then
    if !valid[w] then return w; end;
  end;
  return WAYS;
end;

function free_way(): 0..WAYS;
begin
  if !pending[lru] then return lru; end;
  if !pending[other(lru)] then return other(lru); end;
  return WAYS;
end;

function entry_in_credit_queue(e: entry_t): boolean;
begin
  for s: slot_t do
    if s < credit_count then
      if credit_queue[s].fill & credit_queue[s].entry = e then return true; end;
    end;
  end;
  return false;
end;

procedure send_to_bank(kind: kind_t; w: way_t; e: entry_t; l: line_t);
begin
  assert credits > 0 "request sent without a credit";
  assert bank_count < CREDITS "data-bank queue overrun";
  bank_queue[bank_count].kind := kind;
  bank_queue[bank_count].way := w;
  if kind = FILL then
    bank_queue[bank_count].entry := e;
  end;
  bank_queue[bank_count].line := l;
  bank_count := bank_count + 1;
  credit_queue[credit_count].fill := kind = FILL;
  if kind = FILL then
    credit_queue[credit_count].entry := e;
  end;
  credit_count := credit_count + 1;
  credits := credits - 1;
end;

procedure park(e: entry_t; l: line_t);
begin
  assert place_count < PLACES "wait-buffer overrun";
  places[place_count].entry := e;
  places[place_count].line := l;
  place_count := place_count + 1;
end;

-- START

startstate "reset"
begin
  lookup_valid := false;
  undefine lookup_line;
  undefine tag;
  for w: way_t do
    valid[w] := false;
    pending[w] := false;
  end;
  lru := 0;
  for e: entry_t do
    undefine entries[e];
    entries[e].busy := false;
    miss_message[e] := false;
    undefine miss_line[e];
    fill_message[e] := false;
    memory_busy[e] := false;
    undefine memory_line[e];
    undefine fill_buffer[e];
  end;
  undefine places;
  place_count := 0;
  credits := CREDITS;
  undefine credit_queue;
  credit_count := 0;
  undefine bank_queue;
  bank_count := 0;
  undefine way_data;
  credit_messages := 0;
end;

-- SOURCE

ruleset l: line_t do
  rule "source sends a lookup"
    !lookup_valid
  ==>
  begin
    lookup_valid := true;
    lookup_line := l;
  end;
end;

-- LOOKUP

rule "lookup hits"
  lookup_valid & hit_way(lookup_line) < WAYS & credits > 0
==>
var w: way_t;
begin
  w := hit_way(lookup_line);
  send_to_bank(HIT, w, 0, lookup_line);
  lru := other(w);
  lookup_valid := false;
  undefine lookup_line;
end;

rule "lookup parks a secondary miss"
  lookup_valid & pending_way(lookup_line) < WAYS & place_count < PLACES
==>
var w: way_t;
begin
  w := pending_way(lookup_line);
  assert pending[w] "matching way neither valid nor pending";
  for e: entry_t do
    if entries[e].busy & entries[e].way = w then
      assert entries[e].line = lookup_line "entry of a pending way holds another line";
      park(e, lookup_line);
    end;
  end;
  lookup_valid := false;
  undefine lookup_line;
end;

ruleset e: entry_t do
  rule "lookup allocates a primary miss"
    lookup_valid & matching_way(lookup_line) = WAYS & !entries[e].busy
    & place_count < PLACES & free_way() < WAYS
  ==>
  var w: way_t;
  begin
    w := free_way();
    assert !pending[w] "pending way replaced";
    assert !entry_in_credit_queue(e) "entry reused while its fill is queued";
    tag[w] := lookup_line;
    valid[w] := false;
    pending[w] := true;
    lru := other(w);
    entries[e].busy := true;
    entries[e].way := w;
    entries[e].line := lookup_line;
    entries[e].sent := false;
    entries[e].filled := false;
    entries[e].fill_sent := false;
    entries[e].fill_credit := false;
    park(e, lookup_line);
    lookup_valid := false;
    undefine lookup_line;
  end;
end;

-- MISSES AND FILLS

ruleset e: entry_t do
  rule "bank sends a miss"
    entries[e].busy & !entries[e].sent
  ==>
  begin
    assert !miss_message[e] "second miss message for one entry";
    miss_message[e] := true;
    miss_line[e] := entries[e].line;
    entries[e].sent := true;
  end;

  rule "memory takes a miss"
    miss_message[e]
  ==>
  begin
    if memory_busy[e] then
      error "miss for an entry whose miss is outstanding";
    end;
    memory_busy[e] := true;
    memory_line[e] := miss_line[e];
    miss_message[e] := false;
    undefine miss_line[e];
  end;

  rule "memory returns a fill"
    memory_busy[e] & !fill_message[e]
  ==>
  begin
    fill_buffer[e] := memory_line[e];
    fill_message[e] := true;
    memory_busy[e] := false;
    undefine memory_line[e];
  end;

  rule "bank takes a fill return"
    fill_message[e]
  ==>
  begin
    if !entries[e].busy then
      error "fill return for a free entry";
    elsif !entries[e].sent | entries[e].filled then
      error "fill return for an entry that expects none";
    end;
    entries[e].filled := true;
    fill_message[e] := false;
  end;

  rule "bank sends a fill request"
    entries[e].busy & entries[e].filled & !entries[e].fill_sent & credits > 0
  ==>
  begin
    send_to_bank(FILL, entries[e].way, e, entries[e].line);
    valid[entries[e].way] := true;
    entries[e].fill_sent := true;
  end;

  rule "bank releases a waiter"
    entries[e].busy & entries[e].fill_sent & waiters(e) & credits > 0
  ==>
  var found: boolean;
  begin
    found := false;
    for p: place_t do
      if !found & p < place_count then
        if places[p].entry = e then
          found := true;
          send_to_bank(HIT, entries[e].way, 0, places[p].line);
          for q: place_t do
            if q >= p & q + 1 < place_count then
              places[q] := places[q + 1];
            end;
          end;
          place_count := place_count - 1;
          undefine places[place_count];
        end;
      end;
    end;
  end;

  rule "bank frees an entry"
    entries[e].busy & entries[e].fill_credit & !waiters(e)
  ==>
  begin
    pending[entries[e].way] := false;
    undefine entries[e];
    entries[e].busy := false;
  end;
end;

-- DATA BANK

rule "data bank processes a request"
  bank_count > 0
==>
var head: bank_request_t;
begin
  head := bank_queue[0];
  if head.kind = HIT then
    if isundefined(way_data[head.way]) then
      error "hit reads a way that was never filled";
    end;
    assert way_data[head.way] = head.line "hit reads another line";
  else
    if isundefined(fill_buffer[head.entry]) then
      error "fill reads an empty fill buffer";
    end;
    assert fill_buffer[head.entry] = head.line "fill writes the data of another miss";
    way_data[head.way] := fill_buffer[head.entry];
  end;
  for s: slot_t do
    if s + 1 < bank_count then
      bank_queue[s] := bank_queue[s + 1];
    end;
  end;
  bank_count := bank_count - 1;
  undefine bank_queue[bank_count];
  credit_messages := credit_messages + 1;
end;

rule "bank takes a credit"
  credit_messages > 0
==>
var head: credit_rec_t;
begin
  if credit_count = 0 then
    error "credit with no request in the data bank";
  end;
  head := credit_queue[0];
  if head.fill then
    assert entries[head.entry].busy & entries[head.entry].fill_sent
      & !entries[head.entry].fill_credit "fill credit for an entry that expects none";
    entries[head.entry].fill_credit := true;
  end;
  for s: slot_t do
    if s + 1 < credit_count then
      credit_queue[s] := credit_queue[s + 1];
    end;
  end;
  credit_count := credit_count - 1;
  undefine credit_queue[credit_count];
  credit_messages := credit_messages - 1;
  assert credits < CREDITS "credit counter overflow";
  credits := credits + 1;
end;

-- OWNERSHIP

invariant "every pending way has exactly one entry"
  forall w: way_t do
    pending[w] = (exists e: entry_t do entries[e].busy & entries[e].way = w end)
  end;

invariant "no two entries own one way"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].busy & entries[f].busy) -> entries[e].way != entries[f].way
  end end;

invariant "an entry owns the tag of its way"
  forall e: entry_t do
    entries[e].busy -> (pending[entries[e].way] & tag[entries[e].way] = entries[e].line)
  end;

invariant "a queued fill belongs to a busy entry"
  forall s: slot_t do
    (s < bank_count & bank_queue[s].kind = FILL)
    -> (entries[bank_queue[s].entry].busy & entries[bank_queue[s].entry].fill_sent
        & entries[bank_queue[s].entry].line = bank_queue[s].line)
  end;

invariant "waiters only under busy entries"
  forall p: place_t do
    p < place_count -> entries[places[p].entry].busy
  end;

invariant "credits balance"
  credits + credit_count = CREDITS & credit_count = bank_count + credit_messages;

-- DEADLOCK

liveness "the bank can always drain"
  !lookup_valid & place_count = 0 & bank_count = 0 & credit_messages = 0
  & forall e: entry_t do !entries[e].busy end;

-- REACHABLE CASES

cover "zero credits held across a fill"
  credits = 0 & exists e: entry_t do
    entries[e].busy & entries[e].filled & !entries[e].fill_sent
  end;

cover "fill returned while an older fill of the other entry waits for its credit"
  exists e: entry_t do exists f: entry_t do
    e != f & entries[e].busy & entries[f].busy
    & entries[e].fill_sent & !entries[e].fill_credit & entries[f].filled
  end end;

cover "both ways pending"
  pending[0] & pending[1];

cover "wait buffer full"
  place_count = PLACES;

cover "filled line still has waiters"
  exists e: entry_t do entries[e].busy & entries[e].fill_sent & waiters(e) end;
