--- a/model/sfc_pipeline.m
+++ b/model/sfc_pipeline.m
@@ -9,7 +9,8 @@
 
   -- The full pipeline runs past five minutes, so a run checks one part:
   -- 1 drives loads against the table, 2 drives retire checks against the
-  -- filter. Both parts see stores, commits, dones and squashes. Part 3
+  -- filter, and the flag stage with FLAG_ALL after it. Both parts see
+  -- stores, commits, dones and squashes. Part 3
   -- drives one load at a time through L0 to L3 with the CONTROL bits, and
   -- takes each store as committed when it is presented.
   PART:        1;
@@ -26,6 +27,10 @@
   PARTIAL_OFF_LATE: true;   -- PARTIAL_OFF read at L3, not at the array read
   AFTER_FORWARD_OFF: true;  -- partial taken from the bytes left by FORWARD_OFF
   DONE_FREE:        true;   -- cmt_done does not wait for a replayed load
+  FLAG_ALL_TERM:    true;   -- rule (e) in the flag stage
+  FLAG_ALL_SOURCE_CHECK: true;  -- rule (e) only when L differs from S
+  FLAG_ALL_STAGE:   2;      -- FLAG_ALL read in r+2, the flag stage
+  EXTRA_FLAG_STAGE: false;  -- flag leaves through one more register
 
 type
   seq_t:     0..SEQ_COUNT-1;
@@ -78,6 +83,26 @@
     expected: boolean;    -- flag from the commits before the retire cycle and in it
   end;
 
+  verdict_t: record
+    valid:    boolean;
+    flag:     boolean;    -- rules (a) and (b)
+    spread:   boolean;    -- L differs from S
+    sample:   boolean;    -- FLAG_ALL read with the check
+  end;
+
+  rex_t: record
+    valid:    boolean;
+    flag:     boolean;
+    spread:   boolean;
+  end;
+
+  sample_t: record
+    valid:    boolean;
+    expected: boolean;    -- rules (a) and (b)
+    spread:   boolean;
+    flag_all: boolean;    -- FLAG_ALL in r+2
+  end;
+
 var
   -- PARTIAL-TAG ARRAY
   table:       array [way_t] of entry_t;
@@ -104,10 +129,14 @@
   filter:      commit_t;                -- macro entry of the one hash
   commit:      commit_t;                -- registered commit, written next edge
   retire:      retire_t;                -- registered retire check
+  verdict:     verdict_t;               -- R2 register, flag stage
+  rex:         rex_t;                   -- R3 register, rexK_valid and rexK_flag
+  late:        rex_t;                   -- one more register, EXTRA_FLAG_STAGE only
 
   -- CORE
   next:        seq_t;                   -- next store number to present
   core_done:   seq_t;                   -- next store number to be done
+  checks:      array [0..2] of sample_t;  -- checks presented one to three cycles ago
 
 -- NUMBER ARITHMETIC
 
@@ -214,9 +243,12 @@
 end;
 
 function lawful(st: 0..2; ld: 0..3; east: 0..13; kill: 0..5;
-                partial_off: boolean; forward_off: boolean; follow: boolean): boolean;
+                partial_off: boolean; forward_off: boolean; follow: boolean;
+                flag_all: boolean): boolean;
 begin
   return
+  (PART = 2 | !flag_all) &
+  (retire_gap(east) = 0 | PART != 2 | (!retire.valid & !verdict.valid & !rex.valid)) &
   (st = 0 | distance(next, core_done) < MAX_STORES)
   & (ld != 2 | distance((next + 1) % SEQ_COUNT, core_done) < HALF)
   & (!commits(east) | before(filter_at, (next + (st > 0 ? 1 : 0)) % SEQ_COUNT))
@@ -257,9 +289,10 @@
 -- or before its L are done, because younger ones cannot retire before it.
 
 ruleset st: 0..STORE_LAST; ld: 0..LOAD_LAST; east: 0..EAST_LAST; kill: 0..5;
-        partial_off: boolean; forward_off: boolean; follow: boolean do
+        partial_off: boolean; forward_off: boolean; follow: boolean;
+        flag_all: boolean do
 rule "cycle"
-  lawful(st, ld, east, kill, partial_off, forward_off, follow)
+  lawful(st, ld, east, kill, partial_off, forward_off, follow, flag_all)
 ==>
 var hit:      array [byte_t] of boolean;
 var pick:     array [byte_t] of way_t;
@@ -287,6 +320,10 @@
 var answer:   answer_t;
 var off:      boolean;
 var partial:  boolean;
+var judged:   verdict_t;
+var answered: rex_t;
+var out:      rex_t;
+var sample:   boolean;
 begin
   cm  := commits(east);
   rt  := retire_gap(east);
@@ -440,6 +477,53 @@
     assert flag = retire.expected "filter flag differs from the commit order";
   endif;
 
+  -- FLAG OUTPUT
+  -- checks[2] is the core's own copy of the check presented in r, now in
+  -- r+3, with FLAG_ALL as it was in r+2.
+  out := rex;
+  if EXTRA_FLAG_STAGE then
+    out := late;
+  endif;
+  assert out.valid = checks[2].valid "rexK_valid not in r+3";
+  if out.valid & checks[2].valid then
+    if FLAG_ALL_STAGE = 3 & FLAG_ALL_TERM & flag_all & (out.spread | !FLAG_ALL_SOURCE_CHECK) then
+      out.flag := true;
+    endif;
+    assert !out.flag | checks[2].spread | checks[2].expected "check with S = L flagged by FLAG_ALL";
+    assert out.flag | !checks[2].spread | !checks[2].flag_all "check with L != S not flagged under FLAG_ALL";
+    assert out.flag = (checks[2].expected | (checks[2].flag_all & checks[2].spread))
+      "flag differs from rules (a), (b) and (e)";
+  endif;
+
+  -- FLAG STAGE
+  undefine answered;
+  answered.valid := false;
+  if verdict.valid then
+    answered.valid := true;
+    answered.flag := verdict.flag;
+    sample := flag_all;
+    if FLAG_ALL_STAGE = 1 then
+      sample := verdict.sample;
+    endif;
+    if FLAG_ALL_STAGE <= 2 & FLAG_ALL_TERM & sample & (verdict.spread | !FLAG_ALL_SOURCE_CHECK) then
+      answered.flag := true;
+    endif;
+    if FLAG_ALL_STAGE = 3 then
+      answered.spread := verdict.spread;
+    endif;
+  endif;
+
+  undefine judged;
+  judged.valid := false;
+  if retire.valid then
+    judged.valid := true;
+    judged.flag := flag;
+    judged.spread := retire.source != retire.number;
+    if FLAG_ALL_STAGE = 1 then
+      judged.sample := flag_all;
+    endif;
+  endif;
+
   -- ARRAY UPDATE
   for w: way_t do
     after[w] := table[w];
@@ -525,6 +609,18 @@
     clear_load(decode);
   endif;
 
+  -- FLAG PIPE ADVANCE
+  if EXTRA_FLAG_STAGE then
+    late := rex;
+  endif;
+  rex := answered;
+  verdict := judged;
+  checks[2] := checks[1];
+  if checks[2].valid then
+    checks[2].flag_all := flag_all;
+  endif;
+  checks[1] := checks[0];
+
   -- PIN CAPTURE
   if st > 0 then
     store.valid   := true;
@@ -550,9 +646,15 @@
     retire.source := (retire.number + SEQ_COUNT - (rt - 1)) % SEQ_COUNT;
     retire.expected := (last.valid & entry_flags(last.number, retire.source, retire.number))
                        | (cm & in_range(filter_at, retire.source, retire.number));
+    undefine checks[0];
+    checks[0].valid    := true;
+    checks[0].expected := retire.expected;
+    checks[0].spread   := rt > 1;
   else
     undefine retire;
     retire.valid := false;
+    undefine checks[0];
+    checks[0].valid := false;
   endif;
 
   if cm then
@@ -643,6 +745,16 @@
   commit.valid := false;
   undefine retire;
   retire.valid := false;
+  undefine verdict;
+  verdict.valid := false;
+  undefine rex;
+  rex.valid := false;
+  undefine late;
+  late.valid := false;
+  for i: 0..2 do
+    undefine checks[i];
+    checks[i].valid := false;
+  endfor;
   next := 0;
   core_done := 0;
 end;
