--- a/model/sfc_pipeline.m
+++ b/model/sfc_pipeline.m
@@ -9,17 +9,23 @@
 
   -- The full pipeline runs past five minutes, so a run checks one part:
   -- 1 drives loads against the table, 2 drives retire checks against the
-  -- filter. Both parts see stores, commits, dones and squashes.
+  -- filter. Both parts see stores, commits, dones and squashes. Part 3
+  -- drives one load at a time through L0 to L3 with the CONTROL bits, and
+  -- takes each store as committed when it is presented.
   PART:        1;
-  STORE_LAST:  (PART = 1) ? 2 : 1;    -- part 2 needs no byte masks
-  LOAD_LAST:   (PART = 1) ? 2 : 0;
-  EAST_LAST:   (PART = 1) ? 1 : 13;
+  STORE_LAST:  (PART = 2) ? 1 : 2;    -- part 2 needs no byte masks
+  LOAD_LAST:   (PART = 1) ? 2 : ((PART = 3) ? 3 : 0);
+  EAST_LAST:   (PART = 1) ? 1 : ((PART = 3) ? 0 : 13);
 
   -- Mutations. Each must make the check below it fail.
   LIVE_CHECK:       true;   -- array read qualified by live(n)
   FILTER_BYPASS:    true;   -- same-cycle commit compared in the filter check
   WIDE_ENTRY_CHECK: true;   -- macro entry flags when after S, not only in (S, L]
   MACRO_READ_FIRST: true;   -- macro read and write of one row return the old word
+  PARTIAL_OFF_TERM: true;   -- partial answered replay while PARTIAL_OFF is set
+  PARTIAL_OFF_LATE: true;   -- PARTIAL_OFF read at L3, not at the array read
+  AFTER_FORWARD_OFF: true;  -- partial taken from the bytes left by FORWARD_OFF
+  DONE_FREE:        true;   -- cmt_done does not wait for a replayed load
 
 type
   seq_t:     0..SEQ_COUNT-1;
@@ -27,6 +33,8 @@
   byte_t:    0..BYTES-1;
   mask_t:    1..3;    -- stores write byte 0 or both bytes
   distance_t: 0..HALF-1;
+  count_t:   0..BYTES;
+  answer_t:  enum { MISS, PARTIAL, HIT, REPLAY };
 
   entry_t: record
     valid:   boolean;
@@ -42,9 +50,20 @@
   end;
 
   load_t: record
+    valid:     boolean;
+    number:    seq_t;                   -- L
+    doomed:    boolean;                 -- covered by a later squash
+    forward:   boolean;                 -- FORWARD_OFF low at the L1 capture
+    forwarded: count_t;                 -- bytes picked at the array read
+    supplied:  boolean;                 -- a live store held one of its bytes
+    early_off: boolean;                 -- PARTIAL_OFF at the array read
+    candidate: count_t;                 -- bytes picked without FORWARD_OFF
+  end;
+
+  follow_t: record
     valid:   boolean;
     number:  seq_t;                     -- L
-    doomed:  boolean;                   -- covered by a later squash
+    waiting: boolean;                   -- answered replay, not yet presented again
   end;
 
   commit_t: record
@@ -76,6 +95,9 @@
   -- LOAD PIPE
   decode:      load_t;                  -- L0 register, decoded during the next cycle
   lookup:      load_t;                  -- L1 register, reads the array
+  order:       load_t;                  -- L2 register, picks and compares
+  status:      load_t;                  -- L3 register, decodes the status
+  followed:    follow_t;                -- load presented until not replayed
 
   -- COMMIT FILTER
   filter_at:   seq_t;                   -- R
@@ -129,6 +151,11 @@
   return s != l & before(s, e);
 end;
 
+function shifted(n: seq_t; base: seq_t): seq_t;
+begin
+  return (n + SEQ_COUNT - base) % SEQ_COUNT;
+end;
+
 procedure clear_load(var l: load_t);
 begin
   undefine l;
@@ -140,6 +167,21 @@
   return distance(n, sq) < HALF;
 end;
 
+function pipe_empty(): boolean;
+begin
+  return !decode.valid & !lookup.valid & !order.valid & !status.valid;
+end;
+
+-- Status decode of release 1.0. Loads ask for every byte, and the remainder
+-- tag is not modelled, so the decode never gives replay.
+function release_answer(l: load_t): answer_t;
+begin
+  if l.forwarded = BYTES then return HIT;
+  elsif l.forwarded > 0 then return PARTIAL;
+  else return MISS;
+  endif;
+end;
+
 -- EAST-EDGE PIN CHOICES
 -- 0 idle, 1 commit, 2..5 retire check, 6..13 commit and retire check in one
 -- cycle. The retire check has L - S = gap - 1 and L = R - 1 + late.
@@ -162,13 +204,33 @@
   if east >= 6 then return (east - 6) / 4; else return 0; endif;
 end;
 
-function lawful(st: 0..2; ld: 0..2; east: 0..13; kill: 0..5): boolean;
+function followed_number(ld: 0..3): seq_t;
+begin
+  if followed.valid then
+    return followed.number;
+  else
+    return (next + SEQ_COUNT - 2 + ld) % SEQ_COUNT;
+  endif;
+end;
+
+function lawful(st: 0..2; ld: 0..3; east: 0..13; kill: 0..5;
+                partial_off: boolean; forward_off: boolean; follow: boolean): boolean;
 begin
   return
   (st = 0 | distance(next, core_done) < MAX_STORES)
-  & (ld <= 1 | distance((next + 1) % SEQ_COUNT, core_done) < HALF)
+  & (ld != 2 | distance((next + 1) % SEQ_COUNT, core_done) < HALF)
   & (!commits(east) | before(filter_at, (next + (st > 0 ? 1 : 0)) % SEQ_COUNT))
-  & (kill != 1 | before(core_done, filter_at))
+  & (kill != 1 | before(core_done, (PART = 3) ? next : filter_at))
+  & (PART = 3 | (!partial_off & !forward_off & !follow))
+  & (PART != 3 | ld = 0 | pipe_empty())
+  & (ld != 3 | (followed.valid & followed.waiting))
+  & (!partial_off | status.valid | (!PARTIAL_OFF_LATE & lookup.valid))
+  & (!forward_off | decode.valid)
+  & (!follow | ((ld = 1 | ld = 2) & !followed.valid))
+  & (!(followed.valid | follow) |
+       ((!status.valid | partial_off) & !forward_off
+        & (kill <= 1 | !covers((core_done + kill - 2) % SEQ_COUNT, followed_number(ld)))
+        & (kill != 1 | (DONE_FREE & at_or_before(core_done, followed_number(ld))))))
   & (retire_gap(east) = 0
      | retire_gap(east) - 1 <= distance((filter_at + retire_late(east) + SEQ_COUNT - 1) % SEQ_COUNT,
                                         (core_done + SEQ_COUNT - 1) % SEQ_COUNT) + 1)
@@ -187,10 +249,17 @@
 -- program order, commits and dones in order, a load carries L within the
 -- window, a retire check obeys the order rule and a squash never covers a
 -- done store. The kill pins are 0 idle, 1 cmt_done, 2..5 a squash.
+--
+-- In part 3 the CONTROL bits are driven only in the cycles that read them.
+-- follow marks the load presented in this cycle, and ld 3 presents it again
+-- after a replay. Until it is answered other than replay, the bits stay at
+-- PARTIAL_OFF 1 and FORWARD_OFF 0, no squash covers it, and only stores at
+-- or before its L are done, because younger ones cannot retire before it.
 
-ruleset st: 0..STORE_LAST; ld: 0..LOAD_LAST; east: 0..EAST_LAST; kill: 0..5 do
+ruleset st: 0..STORE_LAST; ld: 0..LOAD_LAST; east: 0..EAST_LAST; kill: 0..5;
+        partial_off: boolean; forward_off: boolean; follow: boolean do
 rule "cycle"
-  lawful(st, ld, east, kill)
+  lawful(st, ld, east, kill, partial_off, forward_off, follow)
 ==>
 var hit:      array [byte_t] of boolean;
 var pick:     array [byte_t] of way_t;
@@ -213,6 +282,11 @@
 var sqp:      0..4;
 var rt:       0..4;
 var rl:       0..1;
+var seen:     array [byte_t] of boolean;
+var result:   load_t;
+var answer:   answer_t;
+var off:      boolean;
+var partial:  boolean;
 begin
   cm  := commits(east);
   rt  := retire_gap(east);
@@ -248,11 +322,13 @@
     endfor;
     for b: byte_t do
       hit[b] := false;
+      seen[b] := false;
       pick[b] := 0;
       for w: way_t do
         if table[w].valid & (live(table[w].number) | !LIVE_CHECK)
            & at_or_before(table[w].number, lookup.number) & has_byte(table[w].mask, b) then
-          if !hit[b] | before(table[pick[b]].number, table[w].number) then
+          seen[b] := true;
+          if lookup.forward & (!hit[b] | before(table[pick[b]].number, table[w].number)) then
             pick[b] := w;
             hit[b] := true;
           endif;
@@ -282,6 +358,73 @@
         assert !(used[w] & table[w].dead = 2) "dead store forwarded";
       endfor;
     endif;
+
+    -- L1 RESULT
+    clear_load(result);
+    result.valid := true;
+    result.forward := lookup.forward;
+    result.forwarded := 0;
+    for b: byte_t do
+      if hit[b] then
+        result.forwarded := result.forwarded + 1;
+      endif;
+    endfor;
+    if !AFTER_FORWARD_OFF then
+      result.candidate := 0;
+      for b: byte_t do
+        if seen[b] then
+          result.candidate := result.candidate + 1;
+        endif;
+      endfor;
+    endif;
+    if !PARTIAL_OFF_LATE then
+      result.early_off := partial_off;
+    endif;
+
+    -- Supplier by the interface rules, kept apart from the pick above so
+    -- that a fault in the pick or in the FORWARD_OFF gate shows up.
+    result.supplied := false;
+    for w: way_t do
+      for b: byte_t do
+        if lookup.forward & table[w].valid & live(table[w].number)
+           & at_or_before(table[w].number, lookup.number) & has_byte(table[w].mask, b) then
+          result.supplied := true;
+        endif;
+      endfor;
+    endfor;
+  else
+    clear_load(result);
+  endif;
+
+  -- LOAD L3
+  if status.valid then
+    answer := release_answer(status);
+    off := partial_off;
+    if !PARTIAL_OFF_LATE then
+      off := status.early_off;
+    endif;
+    partial := answer = PARTIAL;
+    if !AFTER_FORWARD_OFF then
+      partial := status.candidate > 0 & status.candidate < BYTES;
+    endif;
+    if PARTIAL_OFF_TERM & off & partial then
+      answer := REPLAY;
+    endif;
+
+    assert !(partial_off & answer = PARTIAL) "partial answered while PARTIAL_OFF is set";
+    assert answer != REPLAY | status.supplied "replay without a live store at the array read";
+    assert status.forward | answer = MISS "answer other than miss under FORWARD_OFF";
+    assert answer = release_answer(status) | (partial_off & answer = REPLAY)
+      "answer changed other than partial to replay";
+
+    if followed.valid & !followed.waiting then
+      if answer = REPLAY then
+        followed.waiting := true;
+      else
+        undefine followed;
+        followed.valid := false;
+      endif;
+    endif;
   endif;
 
   -- FILTER CHECK
@@ -354,17 +497,30 @@
   table := after;
 
   -- LOAD PIPE ADVANCE
+  status := order;
+  order := result;
   lookup := decode;
   if lookup.valid then
+    lookup.forward := !forward_off;
     if sqp > 0 & covers(sq, lookup.number) then
       lookup.doomed := true;
     endif;
   endif;
   if ld > 0 then
-    l := (next + SEQ_COUNT - 2 + ld) % SEQ_COUNT;
+    if ld = 3 then
+      l := followed.number;
+      followed.waiting := false;
+    else
+      l := (next + SEQ_COUNT - 2 + ld) % SEQ_COUNT;
+    endif;
     decode.valid   := true;
     decode.number  := l;
     decode.doomed  := sqp > 0 & covers(sq, l);
+    if follow then
+      followed.valid   := true;
+      followed.number  := l;
+      followed.waiting := false;
+    endif;
   else
     clear_load(decode);
   endif;
@@ -420,6 +576,42 @@
     undefine squash;
     squash.valid := false;
   endif;
+
+  -- NUMBER ROTATION
+  -- Part 3 compares numbers only with each other, so every number is moved
+  -- down by the next number to be done. This folds the eight rotations of a
+  -- state into one.
+  if PART = 3 then
+    sq := core_done;
+    for w: way_t do
+      if table[w].valid then
+        table[w].number := shifted(table[w].number, sq);
+      endif;
+    endfor;
+    committed := shifted(committed, sq);
+    allocated := shifted(allocated, sq);
+    if squash.valid then
+      squash.number := shifted(squash.number, sq);
+    endif;
+    if done.valid then
+      done.number := shifted(done.number, sq);
+    endif;
+    if store.valid then
+      store.number := shifted(store.number, sq);
+    endif;
+    if decode.valid then
+      decode.number := shifted(decode.number, sq);
+    endif;
+    if lookup.valid then
+      lookup.number := shifted(lookup.number, sq);
+    endif;
+    if followed.valid then
+      followed.number := shifted(followed.number, sq);
+    endif;
+    filter_at := shifted(filter_at, sq);
+    next := shifted(next, sq);
+    core_done := 0;
+  endif;
 end;
 endruleset;
 
@@ -440,6 +632,10 @@
   store.valid := false;
   clear_load(decode);
   clear_load(lookup);
+  clear_load(order);
+  clear_load(status);
+  undefine followed;
+  followed.valid := false;
   filter_at := 0;
   undefine filter;
   filter.valid := false;
@@ -467,3 +663,6 @@
     !table[w].valid | !live(table[w].number) | table[w].dead = 0
     | squash.valid | done.valid
   endforall;
+
+liveness "followed load answered"
+  !followed.valid;
