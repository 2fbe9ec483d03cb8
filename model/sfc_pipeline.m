-- Store-forwarding cache pipeline, one clock cycle per rule.

const
  SEQ_COUNT:   8;     -- 3-bit sequence numbers
  HALF:        4;
  MAX_STORES:  3;
  WAYS:        2;     -- the ways of one store port in one set
  BYTES:       2;

  -- The full pipeline runs past five minutes, so a run checks one part:
  -- 1 drives loads against the table, 2 drives retire checks against the
  -- filter. Both parts see stores, commits, dones and squashes.
  PART:        1;
  STORE_LAST:  (PART = 1) ? 2 : 1;    -- part 2 needs no byte masks
  LOAD_LAST:   (PART = 1) ? 2 : 0;
  EAST_LAST:   (PART = 1) ? 1 : 13;

  -- Mutations. Each must make the check below it fail.
  LIVE_CHECK:       true;   -- array read qualified by live(n)
  FILTER_BYPASS:    true;   -- same-cycle commit compared in the filter check
  WIDE_ENTRY_CHECK: true;   -- macro entry flags when after S, not only in (S, L]
  MACRO_READ_FIRST: true;   -- macro read and write of one row return the old word

type
  seq_t:     0..SEQ_COUNT-1;
  way_t:     0..WAYS-1;
  byte_t:    0..BYTES-1;
  mask_t:    1..3;    -- stores write byte 0 or both bytes
  distance_t: 0..HALF-1;

  entry_t: record
    valid:   boolean;
    number:  seq_t;
    mask:    mask_t;
    dead:    0..2;      -- cycles since squashed or done, saturating
  end;

  store_t: record
    valid:   boolean;
    number:  seq_t;
    mask:    mask_t;
  end;

  load_t: record
    valid:   boolean;
    number:  seq_t;                     -- L
    doomed:  boolean;                   -- covered by a later squash
  end;

  commit_t: record
    valid:  boolean;
    number: seq_t;
  end;

  retire_t: record
    valid:    boolean;
    number:   seq_t;
    source:   seq_t;
    expected: boolean;    -- flag from the commits before the retire cycle and in it
  end;

var
  -- PARTIAL-TAG ARRAY
  table:       array [way_t] of entry_t;
  victim:      way_t;                   -- round-robin pointer

  -- WINDOW TRACKER
  committed:   seq_t;                   -- C
  allocated:   seq_t;                   -- A
  squash:      commit_t;                -- registered squash
  done:        commit_t;                -- registered cmt_done

  -- STORE PORT
  store:       store_t;                 -- S1

  -- LOAD PIPE
  decode:      load_t;                  -- L0 register, decoded during the next cycle
  lookup:      load_t;                  -- L1 register, reads the array

  -- COMMIT FILTER
  filter_at:   seq_t;                   -- R
  filter:      commit_t;                -- macro entry of the one hash
  commit:      commit_t;                -- registered commit, written next edge
  retire:      retire_t;                -- registered retire check

  -- CORE
  next:        seq_t;                   -- next store number to present
  core_done:   seq_t;                   -- next store number to be done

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

function has_byte(m: mask_t; b: byte_t): boolean;
begin
  return (m / (b + 1)) % 2 = 1 | (b = 0 & m % 2 = 1);
end;

function in_range(e: seq_t; s: seq_t; l: seq_t): boolean;
begin
  return distance(e, s) >= 1 & distance(e, s) <= distance(l, s);
end;

-- The macro entry flags any number after S. The same-cycle commit keeps
-- the window (S, L], because a younger store committed with the retire is
-- lawful.
function entry_flags(e: seq_t; s: seq_t; l: seq_t): boolean;
begin
  return s != l & before(s, e);
end;

procedure clear_load(var l: load_t);
begin
  undefine l;
  l.valid := false;
end;

function covers(sq: seq_t; n: seq_t): boolean;
begin
  return distance(n, sq) < HALF;
end;

-- EAST-EDGE PIN CHOICES
-- 0 idle, 1 commit, 2..5 retire check, 6..13 commit and retire check in one
-- cycle. The retire check has L - S = gap - 1 and L = R - 1 + late.

function commits(east: 0..13): boolean;
begin
  return east = 1 | east >= 6;
end;

function retire_gap(east: 0..13): 0..4;
begin
  if east >= 6 then return (east - 6) % 4 + 1;
  elsif east >= 2 then return east - 1;
  else return 0;
  endif;
end;

function retire_late(east: 0..13): 0..1;
begin
  if east >= 6 then return (east - 6) / 4; else return 0; endif;
end;

function lawful(st: 0..2; ld: 0..2; east: 0..13; kill: 0..5): boolean;
begin
  return
  (st = 0 | distance(next, core_done) < MAX_STORES)
  & (ld <= 1 | distance((next + 1) % SEQ_COUNT, core_done) < HALF)
  & (!commits(east) | before(filter_at, (next + (st > 0 ? 1 : 0)) % SEQ_COUNT))
  & (kill != 1 | before(core_done, filter_at))
  & (retire_gap(east) = 0
     | retire_gap(east) - 1 <= distance((filter_at + retire_late(east) + SEQ_COUNT - 1) % SEQ_COUNT,
                                        (core_done + SEQ_COUNT - 1) % SEQ_COUNT) + 1)
  & (kill <= 1 |
       (distance((core_done + kill - 2) % SEQ_COUNT, core_done)
          <= distance((next + (st > 0 ? 1 : 0)) % SEQ_COUNT, core_done)
        & (!commits(east) | before(filter_at, (core_done + kill - 2) % SEQ_COUNT))
        & (retire_gap(east) = 0
           | at_or_before((filter_at + retire_late(east)) % SEQ_COUNT, (core_done + kill - 2) % SEQ_COUNT))));
end;

-- ONE CLOCK CYCLE
-- The rule parameters are the pins of this cycle. The body reads the
-- registers as they were during the cycle and updates them at its closing
-- edge. The core side obeys the interface rules: stores are presented in
-- program order, commits and dones in order, a load carries L within the
-- window, a retire check obeys the order rule and a squash never covers a
-- done store. The kill pins are 0 idle, 1 cmt_done, 2..5 a squash.

ruleset st: 0..STORE_LAST; ld: 0..LOAD_LAST; east: 0..EAST_LAST; kill: 0..5 do
rule "cycle"
  lawful(st, ld, east, kill)
==>
var hit:      array [byte_t] of boolean;
var pick:     array [byte_t] of way_t;
var used:     array [way_t] of boolean;
var written:  array [way_t] of boolean;
var number:   seq_t;
var flag:     boolean;
var write:    boolean;
var found:    boolean;
var way:      way_t;
var after:    array [way_t] of entry_t;
var sq:       seq_t;
var new_c:    seq_t;
var new_a:    seq_t;
var next_in:  seq_t;
var l:        seq_t;
var last:     commit_t;
var cm:       boolean;
var dn:       boolean;
var sqp:      0..4;
var rt:       0..4;
var rl:       0..1;
begin
  cm  := commits(east);
  rt  := retire_gap(east);
  rl  := retire_late(east);
  dn  := kill = 1;
  sqp := (kill >= 2 ? kill - 1 : 0);
  sq  := (core_done + sqp + SEQ_COUNT - 1) % SEQ_COUNT;
  next_in := (next + (st > 0 ? 1 : 0)) % SEQ_COUNT;

  -- STORE S1
  write := store.valid & !(squash.valid & covers(squash.number, store.number));
  way := 0;
  if write then
    found := false;
    for w: way_t do
      if !found & !(table[w].valid & live(table[w].number)) then
        way := w;
        found := true;
      endif;
    endfor;
    if !found then
      way := victim;
    endif;
  endif;
  for w: way_t do
    written[w] := write & way = w;
  endfor;

  -- LOAD L1
  if lookup.valid then
    for w: way_t do
      used[w] := false;
    endfor;
    for b: byte_t do
      hit[b] := false;
      pick[b] := 0;
      for w: way_t do
        if table[w].valid & (live(table[w].number) | !LIVE_CHECK)
           & at_or_before(table[w].number, lookup.number) & has_byte(table[w].mask, b) then
          if !hit[b] | before(table[pick[b]].number, table[w].number) then
            pick[b] := w;
            hit[b] := true;
          endif;
        endif;
      endfor;
      if hit[b] then
        used[pick[b]] := true;
      endif;
    endfor;

    -- The data and tag macros hold what the array entry was written with.
    -- Only a write at the read edge can make them differ.
    for b: byte_t do
      if hit[b] then
        number := table[pick[b]].number;
        if !MACRO_READ_FIRST & written[pick[b]] & has_byte(store.mask, b) then
          number := store.number;
        endif;
        assert number = table[pick[b]].number "macro data differs from the array entry read";
      endif;
    endfor;

    -- A load reads the array two cycles after it is presented, so a store
    -- killed two or more cycles ago was already dead when the load came.
    if !lookup.doomed then
      for w: way_t do
        assert !(used[w] & table[w].dead = 2) "dead store forwarded";
      endfor;
    endif;
  endif;

  -- FILTER CHECK
  if retire.valid then
    if WIDE_ENTRY_CHECK then
      flag := filter.valid & entry_flags(filter.number, retire.source, retire.number);
    else
      flag := filter.valid & in_range(filter.number, retire.source, retire.number);
    endif;
    if FILTER_BYPASS & commit.valid & in_range(commit.number, retire.source, retire.number) then
      flag := true;
    endif;
    assert flag = retire.expected "filter flag differs from the commit order";
  endif;

  -- ARRAY UPDATE
  for w: way_t do
    after[w] := table[w];
    if table[w].valid & !live(table[w].number) then
      undefine after[w];
      after[w].valid := false;
    endif;
    if written[w] then
      after[w].valid   := true;
      after[w].number  := store.number;
      after[w].mask    := store.mask;
      after[w].dead    := 0;
    endif;
  endfor;
  if write & way = victim then
    victim := (victim + 1) % WAYS;
  endif;

  -- WINDOW POINTERS
  new_a := allocated;
  if squash.valid & before(squash.number, new_a) then
    new_a := squash.number;
  endif;
  if write & distance((store.number + 1) % SEQ_COUNT, committed) > distance(new_a, committed) then
    new_a := (store.number + 1) % SEQ_COUNT;
  endif;
  new_c := committed;
  if done.valid then
    new_c := (done.number + 1) % SEQ_COUNT;
  endif;
  if before(new_a, new_c) then
    new_a := new_c;
  endif;
  committed := new_c;
  allocated := new_a;

  -- FILTER MACRO WRITE
  last := filter;
  if commit.valid then
    filter := commit;
    last := commit;
  endif;

  -- DEAD STORES
  for w: way_t do
    if after[w].valid & after[w].dead = 1 & !written[w] then
      after[w].dead := 2;
    endif;
    if after[w].valid & after[w].dead = 0
       & ((sqp > 0 & distance(after[w].number, sq) < distance(next_in, sq))
          | (dn & after[w].number = core_done)) then
      after[w].dead := 1;
    endif;
  endfor;
  table := after;

  -- LOAD PIPE ADVANCE
  lookup := decode;
  if lookup.valid then
    if sqp > 0 & covers(sq, lookup.number) then
      lookup.doomed := true;
    endif;
  endif;
  if ld > 0 then
    l := (next + SEQ_COUNT - 2 + ld) % SEQ_COUNT;
    decode.valid   := true;
    decode.number  := l;
    decode.doomed  := sqp > 0 & covers(sq, l);
  else
    clear_load(decode);
  endif;

  -- PIN CAPTURE
  if st > 0 then
    store.valid   := true;
    store.number  := next;
    store.mask    := (st = 1 ? 1 : 3);
  else
    undefine store;
    store.valid := false;
  endif;

  if dn then
    done.valid  := true;
    done.number := core_done;
    core_done   := (core_done + 1) % SEQ_COUNT;
  else
    undefine done;
    done.valid := false;
  endif;

  if rt > 0 then
    retire.valid  := true;
    retire.number := (filter_at + rl + SEQ_COUNT - 1) % SEQ_COUNT;
    retire.source := (retire.number + SEQ_COUNT - (rt - 1)) % SEQ_COUNT;
    retire.expected := (last.valid & entry_flags(last.number, retire.source, retire.number))
                       | (cm & in_range(filter_at, retire.source, retire.number));
  else
    undefine retire;
    retire.valid := false;
  endif;

  if cm then
    commit.valid  := true;
    commit.number := filter_at;
    filter_at := (filter_at + 1) % SEQ_COUNT;
  else
    undefine commit;
    commit.valid := false;
  endif;

  next := next_in;
  if sqp > 0 then
    squash.valid  := true;
    squash.number := sq;
    next := sq;
    if before(sq, filter_at) then
      filter_at := sq;
    endif;
  else
    undefine squash;
    squash.valid := false;
  endif;
end;
endruleset;

startstate
begin
  for w: way_t do
    undefine table[w];
    table[w].valid := false;
  endfor;
  victim := 0;
  committed := 0;
  allocated := 0;
  undefine squash;
  squash.valid := false;
  undefine done;
  done.valid := false;
  undefine store;
  store.valid := false;
  clear_load(decode);
  clear_load(lookup);
  filter_at := 0;
  undefine filter;
  filter.valid := false;
  undefine commit;
  commit.valid := false;
  undefine retire;
  retire.valid := false;
  next := 0;
  core_done := 0;
end;

-- PROPERTIES

invariant "window below half the number space"
  distance(allocated, committed) < HALF;

invariant "one live entry per number"
  forall v: way_t do forall w: way_t do
    v = w | !table[v].valid | !table[w].valid | !live(table[v].number)
    | !live(table[w].number) | table[v].number != table[w].number
  endforall endforall;

invariant "a live entry holds a store that is neither squashed nor done"
  forall w: way_t do
    !table[w].valid | !live(table[w].number) | table[w].dead = 0
    | squash.valid | done.valid
  endforall;
