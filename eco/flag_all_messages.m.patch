--- a/model/sfc_messages.m
+++ b/model/sfc_messages.m
@@ -17,6 +17,10 @@
   -- specified, which lets a squashed commit hide an older store.
   WIDE_ENTRY_CHECK: true;
 
+  -- Set to false to let FLAG_ALL flag a load with S = L as well, which
+  -- runs the oldest load again without end.
+  FLAG_ALL_SOURCE_CHECK: true;
+
 type
   seq_t:     0..SEQ_COUNT-1;
   slot_t:    0..SLOTS-1;
@@ -28,6 +32,7 @@
 
   kind_t:  enum { LOAD, STORE };
   stage_t: enum { FETCHED, EXECUTED, RETIRED, CLEARED };
+  steady_t: enum { FREE, FLAG_ALL_LOW, FLAG_ALL_HIGH };
 
   -- A store is RETIRED once presented on cmt_. A load is RETIRED while its
   -- flag is on the way back and CLEARED once it returned clear.
@@ -61,6 +66,7 @@
   window:    array [slot_t] of instruction_t;
   used:      count_t;
   next:      seq_t;
+  steady:    steady_t;                        -- FLAG_ALL held, no squash or reset
 
   -- STORE-FORWARDING CACHE
   table:     array [way_t] of entry_t;
@@ -383,8 +389,10 @@
 
 -- RETIRE (cmt_ and ret_)
 
+ruleset flag_all: boolean do
 rule "retire"
   first_unretired() < used & window[first_unretired()].stage = EXECUTED
+  & (steady = FREE | flag_all = (steady = FLAG_ALL_HIGH))
 ==>
 var i: slot_t;
 var l: seq_t;
@@ -403,11 +411,16 @@
     if filter[h].valid & entry_flags(filter[h].number, window[i].source, l) then
       window[i].flag := true;
     endif;
+    if flag_all & (window[i].source != l | !FLAG_ALL_SOURCE_CHECK) then
+      window[i].flag := true;
+    endif;
     assert !(window[i].flag & window[i].source = l) "load with S = L flagged";
+    undefine window[i].source;
   endif;
   window[i].stage := RETIRED;
   forget_old();
 end;
+endruleset;
 
 -- FLAG RETURNED (rex_)
 
@@ -421,6 +434,8 @@
   if !window[i].flag then
     assert !window[i].dead_hit "dead store forwarded to an unflagged load";
     assert !window[i].wrong "unflagged load has wrong data";
+    undefine window[i];
+    window[i].kind := LOAD;
     window[i].stage := CLEARED;
     drop_cleared();
   else
@@ -472,7 +487,7 @@
 
 ruleset i: slot_t do
   rule "squash"
-    i < used & forall j: slot_t do
+    steady = FREE & i < used & forall j: slot_t do
       j < i | j >= used | window[j].stage = FETCHED | window[j].stage = EXECUTED
     endforall
   ==>
@@ -490,10 +505,32 @@
   end;
 endruleset;
 
+-- STEADY CORE
+-- A core reset or a squash empties the window from any state, so the
+-- liveness below would hold for any flag rule. From an empty window the
+-- core may therefore run steady, with FLAG_ALL held and without either,
+-- until its window has drained again.
+
+ruleset held: boolean do
+  rule "core steady"
+    steady = FREE & used = 0
+  ==>
+  begin
+    steady := (held ? FLAG_ALL_HIGH : FLAG_ALL_LOW);
+  end;
+endruleset;
+
+rule "core free"
+  steady != FREE & used = 0
+==>
+begin
+  steady := FREE;
+end;
+
 -- CORE RESET
 
 rule "core reset"
-  true
+  steady = FREE
 ==>
 begin
   truncate(0);
@@ -508,6 +545,7 @@
   endfor;
   used := 0;
   next := 0;
+  steady := FREE;
   sfc_reset();
 end;
 
