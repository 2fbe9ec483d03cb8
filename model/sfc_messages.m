-- Store-forwarding cache and core at the level of interface messages.

const
  SEQ_COUNT:   8;     -- 3-bit sequence numbers
  HALF:        4;
  MAX_STORES:  3;     -- stores in flight stay below half the number space
  SLOTS:       4;     -- core instruction window
  WAYS:        2;     -- one set
  ADDRESSES:   2;     -- one filter hash
  VALUES:      4;

  -- Set to true to let the core send cmt_done before the flags of older
  -- loads have returned (breaks the done rule on purpose).
  EARLY_DONE:  false;

  -- Set to false to check only entries in (S, L], the filter as first
  -- specified, which lets a squashed commit hide an older store.
  WIDE_ENTRY_CHECK: true;

type
  seq_t:     0..SEQ_COUNT-1;
  slot_t:    0..SLOTS-1;
  count_t:   0..SLOTS;
  way_t:     0..WAYS-1;
  address_t: 0..ADDRESSES-1;
  hash_t:    0..1;
  value_t:   0..VALUES-1;

  kind_t:  enum { LOAD, STORE };
  stage_t: enum { FETCHED, EXECUTED, RETIRED, CLEARED };

  -- A store is RETIRED once presented on cmt_. A load is RETIRED while its
  -- flag is on the way back and CLEARED once it returned clear.
  instruction_t: record
    kind:     kind_t;
    address:  address_t;
    stage:    stage_t;
    number:   seq_t;      -- store number, or L for a load
    value:    value_t;    -- store data
    source:   seq_t;      -- S of a load
    flag:     boolean;
    wrong:    boolean;    -- load received other data than program order gives
    dead_hit: boolean;    -- forwarded from a squashed or done store
  end;

  entry_t: record
    valid:   boolean;
    number:  seq_t;
    address: address_t;
    value:   value_t;
    dead:    boolean;
  end;

  filter_t: record
    valid:  boolean;
    number: seq_t;
  end;

var
  -- CORE
  window:    array [slot_t] of instruction_t;
  used:      count_t;
  next:      seq_t;

  -- STORE-FORWARDING CACHE
  table:     array [way_t] of entry_t;
  committed: seq_t;                           -- C
  allocated: seq_t;                           -- A
  filter_at: seq_t;                           -- R
  filter:    array [hash_t] of filter_t;

-- NUMBER ARITHMETIC

function distance(upper: seq_t; lower: seq_t): seq_t;
begin
  return (upper + SEQ_COUNT - lower) % SEQ_COUNT;
end;

function before(a: seq_t; b: seq_t): boolean;
var d: seq_t;
begin
  d := distance(b, a);
  return d >= 1 & d < HALF;
end;

function at_or_before(n: seq_t; l: seq_t): boolean;
begin
  return distance(l, n) < HALF;
end;

function live(n: seq_t): boolean;
begin
  return distance(n, committed) < distance(allocated, committed);
end;

-- Entry check of a retire. An entry after S is compared as a 3-bit number,
-- which stands in for the extended compare because forget_old keeps every
-- entry within three numbers after the lowest source still to be checked.
function entry_flags(e: seq_t; s: seq_t; l: seq_t): boolean;
begin
  if s = l then
    return false;
  elsif WIDE_ENTRY_CHECK then
    return before(s, e);
  else
    return distance(e, s) >= 1 & distance(e, s) <= distance(l, s);
  endif;
end;

function hash(a: address_t): hash_t;
begin
  if a = 2 then return 1; else return 0; endif;
end;

-- WINDOW TRACKER

procedure clear_stale();
begin
  for w: way_t do
    if table[w].valid & !live(table[w].number) then
      undefine table[w];
      table[w].valid := false;
    endif;
  endfor;
end;

procedure sfc_squash(sq: seq_t);
var old_allocated: seq_t;
begin
  assert !before(sq, committed) "squash covers a done store";
  old_allocated := allocated;
  if before(sq, allocated) then
    allocated := sq;
  endif;
  for w: way_t do
    if before(sq, old_allocated) & table[w].valid
       & distance(table[w].number, sq) < distance(old_allocated, sq) then
      table[w].dead := true;
    endif;
  endfor;
  if before(sq, filter_at) then
    filter_at := sq;
  endif;
  clear_stale();
end;

procedure sfc_reset();
begin
  for w: way_t do
    undefine table[w];
    table[w].valid := false;
  endfor;
  for h: hash_t do
    undefine filter[h];
    filter[h].valid := false;
  endfor;
  committed := 0;
  allocated := 0;
  filter_at := 0;
end;

-- Filter entries are kept as 3-bit numbers. An entry at or
-- before the lowest source number that a load can still be checked with
-- can never flag again, so it is dropped. This stands in for the wrap bits
-- of the extended numbers and keeps every kept number within half the
-- number space of R.
procedure forget_old();
var low: seq_t;
begin
  low := (committed + SEQ_COUNT - 1) % SEQ_COUNT;
  for i: slot_t do
    if i < used & window[i].kind = LOAD & window[i].stage = EXECUTED
       & before(window[i].source, low) then
      low := window[i].source;
    endif;
  endfor;
  for h: hash_t do
    if filter[h].valid & !before(low, filter[h].number) then
      undefine filter[h];
      filter[h].valid := false;
    endif;
  endfor;
end;

-- CORE HELPERS

-- Data is kept relative to the L1 cache, which then always holds 0. Every
-- value of the address moves down when a store to it is done, to avoid
-- carrying the cache contents in the state.
procedure rebase(a: address_t; v: value_t);
begin
  for i: slot_t do
    if i < used & window[i].kind = STORE & window[i].address = a then
      window[i].value := (window[i].value + VALUES - v) % VALUES;
    endif;
  endfor;
  for w: way_t do
    if table[w].valid & table[w].address = a then
      table[w].value := (table[w].value + VALUES - v) % VALUES;
    endif;
  endfor;
end;

procedure free_slot(i: slot_t);
begin
  undefine window[i];
end;

procedure truncate(first: count_t);
begin
  for i: slot_t do
    if i >= first & i < used then
      free_slot(i);
    endif;
  endfor;
  used := first;
end;

procedure drop_head();
begin
  for i: slot_t do
    if i + 1 < used then
      window[i] := window[i + 1];
    endif;
  endfor;
  free_slot(used - 1);
  used := used - 1;
end;

procedure drop_cleared();
begin
  while used > 0 & window[0].stage = CLEARED do
    drop_head();
  endwhile;
end;

function stores_in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if i < used & window[i].kind = STORE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Data of the youngest store before slot i to the address, or the L1 cache.
function program_value(i: count_t; a: address_t): value_t;
var v: value_t;
begin
  v := 0;
  for j: slot_t do
    if j < i & window[j].kind = STORE & window[j].address = a then
      v := window[j].value;
    endif;
  endfor;
  return v;
end;

function first_unretired(): count_t;
var f: count_t;
begin
  f := used;
  for i: slot_t do
    if i < used & f = used & (window[i].stage = FETCHED | window[i].stage = EXECUTED) then
      f := i;
    endif;
  endfor;
  return f;
end;

function first_pending_flag(): count_t;
var f: count_t;
begin
  f := used;
  for i: slot_t do
    if i < used & f = used & window[i].kind = LOAD & window[i].stage = RETIRED then
      f := i;
    endif;
  endfor;
  return f;
end;

-- FETCH

ruleset a: address_t do
  rule "fetch store"
    used < SLOTS & stores_in_flight() < MAX_STORES
  ==>
  begin
    window[used].kind    := STORE;
    window[used].address := a;
    window[used].stage   := FETCHED;
    window[used].number  := next;
    window[used].value   := (program_value(used, a) + 1) % VALUES;
    used := used + 1;
    next := (next + 1) % SEQ_COUNT;
  end;

  rule "fetch load"
    used < SLOTS
  ==>
  begin
    window[used].kind    := LOAD;
    window[used].address := a;
    window[used].stage   := FETCHED;
    window[used].number  := (next + SEQ_COUNT - 1) % SEQ_COUNT;
    used := used + 1;
  end;
endruleset;

-- STORE PRESENTED

ruleset i: slot_t do
  rule "store presented"
    i < used & window[i].kind = STORE & window[i].stage = FETCHED
  ==>
  var victim: way_t;
  var found: boolean;
  begin
    assert at_or_before(committed, window[i].number) "store already done";
    found := false;
    victim := 0;
    for w: way_t do
      if !found & !table[w].valid then
        victim := w;
        found := true;
      endif;
    endfor;
    if !found then
      victim := window[i].number % WAYS;   -- stands in for the round-robin pointer
    endif;
    table[victim].valid   := true;
    table[victim].number  := window[i].number;
    table[victim].address := window[i].address;
    table[victim].value   := window[i].value;
    table[victim].dead    := false;
    if distance(allocated, committed) <= distance(window[i].number, committed) then
      allocated := (window[i].number + 1) % SEQ_COUNT;
    endif;
    window[i].stage := EXECUTED;
  end;
endruleset;

-- LOAD EXECUTED

ruleset i: slot_t do
  rule "load executed"
    i < used & window[i].kind = LOAD & window[i].stage = FETCHED
  ==>
  var picked: boolean;
  var best: way_t;
  var l: seq_t;
  begin
    l := window[i].number;
    picked := false;
    best := 0;
    for w: way_t do
      if table[w].valid & live(table[w].number)
         & table[w].address = window[i].address
         & at_or_before(table[w].number, l) then
        if !picked | before(table[best].number, table[w].number) then
          best := w;
          picked := true;
        endif;
      endif;
    endfor;
    -- Older stores are fixed by now, so the data can be judged here.
    if picked then
      window[i].wrong    := table[best].value != program_value(i, window[i].address);
      window[i].source   := table[best].number;
      window[i].dead_hit := table[best].dead;
    else
      window[i].wrong    := program_value(i, window[i].address) != 0;
      window[i].source   := (committed + SEQ_COUNT - 1) % SEQ_COUNT;
      window[i].dead_hit := false;
    endif;
    window[i].stage := EXECUTED;
  end;
endruleset;

-- RETIRE (cmt_ and ret_)

rule "retire"
  first_unretired() < used & window[first_unretired()].stage = EXECUTED
==>
var i: slot_t;
var l: seq_t;
var h: hash_t;
begin
  i := first_unretired();
  h := hash(window[i].address);
  if window[i].kind = STORE then
    assert window[i].number = filter_at "commit out of order";
    filter[h].valid  := true;
    filter[h].number := filter_at;
    filter_at := (filter_at + 1) % SEQ_COUNT;
  else
    l := window[i].number;
    window[i].flag := filter_at != (l + 1) % SEQ_COUNT;
    if filter[h].valid & entry_flags(filter[h].number, window[i].source, l) then
      window[i].flag := true;
    endif;
    assert !(window[i].flag & window[i].source = l) "load with S = L flagged";
  endif;
  window[i].stage := RETIRED;
  forget_old();
end;

-- FLAG RETURNED (rex_)

rule "flag returned"
  first_pending_flag() < used
==>
var i: slot_t;
var sq: seq_t;
begin
  i := first_pending_flag();
  if !window[i].flag then
    assert !window[i].dead_hit "dead store forwarded to an unflagged load";
    assert !window[i].wrong "unflagged load has wrong data";
    window[i].stage := CLEARED;
    drop_cleared();
  else
    sq := (window[i].number + 1) % SEQ_COUNT;
    truncate(i + 1);
    window[i].stage := FETCHED;
    undefine window[i].source;
    undefine window[i].flag;
    undefine window[i].wrong;
    undefine window[i].dead_hit;
    next := sq;
    sfc_squash(sq);
  endif;
  forget_old();
end;

-- L1 WRITE DONE (cmt_done)

ruleset i: slot_t do
  rule "store done"
    i < used & window[i].kind = STORE & window[i].stage = RETIRED
    & (i = 0 | (EARLY_DONE & forall j: slot_t do j >= i | window[j].kind = LOAD endforall))
  ==>
  begin
    assert window[i].number = committed "done out of order";
    assert before(window[i].number, filter_at % SEQ_COUNT) "done before commit";
    rebase(window[i].address, window[i].value);
    committed := (window[i].number + 1) % SEQ_COUNT;
    if before(allocated, committed) then
      allocated := committed;
    endif;
    for w: way_t do
      if table[w].valid & table[w].number = window[i].number then
        table[w].dead := true;
      endif;
    endfor;
    clear_stale();
    if i = 0 then
      drop_head();
      drop_cleared();
    else
      window[i].stage := CLEARED;
    endif;
    forget_old();
  end;
endruleset;

-- SQUASH (branch and other causes)

ruleset i: slot_t do
  rule "squash"
    i < used & forall j: slot_t do
      j < i | j >= used | window[j].stage = FETCHED | window[j].stage = EXECUTED
    endforall
  ==>
  var sq: seq_t;
  begin
    if window[i].kind = STORE then
      sq := window[i].number;
    else
      sq := (window[i].number + 1) % SEQ_COUNT;
    endif;
    truncate(i);
    next := sq;
    sfc_squash(sq);
    forget_old();
  end;
endruleset;

-- CORE RESET

rule "core reset"
  true
==>
begin
  truncate(0);
  next := 0;
  sfc_reset();
end;

startstate
begin
  for i: slot_t do
    undefine window[i];
  endfor;
  used := 0;
  next := 0;
  sfc_reset();
end;

-- PROPERTIES

invariant "window below half the number space"
  distance(allocated, committed) < HALF;

invariant "allocated covers every presented store"
  forall i: slot_t do
    i >= used | window[i].kind = LOAD | window[i].stage = FETCHED
    | window[i].stage = CLEARED | live(window[i].number)
  endforall;

liveness "core drains"
  used = 0;
