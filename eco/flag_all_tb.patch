diff --git a/tb/sfc_core_pkg.sv b/tb/sfc_core_pkg.sv
index 7dad5e3..c7dd267 100644
--- a/tb/sfc_core_pkg.sv
+++ b/tb/sfc_core_pkg.sv
@@ -108,6 +108,7 @@ package sfc_core_pkg;
     bit        forwarded    [CAPACITY];
     bit        confirmed    [CAPACITY];
     bit        l1_miss      [CAPACITY];
+    int        flags_taken  [CAPACITY];
 
     int       head;
     int       retire_next;
@@ -141,6 +142,7 @@ package sfc_core_pkg;
     int stores_done;
     int stores_missed;
     int done_held_cycles;
+    int most_flags;         // on one load
 
     // workload measurement
     int window_start = -1;
@@ -247,6 +249,7 @@ package sfc_core_pkg;
       confirmed[i]    = 0;
       committed_at[i] = 32'h7FFF_FFFF;
       l1_miss[i]      = store && miss_odds > 0 && random.below(miss_odds) == 0;
+      flags_taken[i]  = 0;
       if (store) begin
         if (stores_generated == plant_count) dw = plant_dw;
         address[i] = {dw, 3'b000};
@@ -380,6 +383,8 @@ package sfc_core_pkg;
         end
         if (answer.flag) begin
           loads_flagged++;
+          flags_taken[i]++;
+          if (flags_taken[i] > most_flags) most_flags = flags_taken[i];
           if (((merged[i] ^ expected[i]) & byte_lanes(request_bytes(address[i][2:0], size[i]))) == 0) flags_on_right_data++;
           if (flagged < 0 || position < flagged) flagged = position;
         end else begin
diff --git a/tb/sfc_ref_pkg.sv b/tb/sfc_ref_pkg.sv
index 7935e9a..36ed60f 100644
--- a/tb/sfc_ref_pkg.sv
+++ b/tb/sfc_ref_pkg.sv
@@ -175,6 +175,7 @@ package sfc_ref_pkg;
     bit        control_unsettled;
     bit        forward_off_next;
     bit        partial_off_next;
+    bit        flag_all_next;
     response_t stage_two_other   [LOAD_PORTS];
     response_t stage_three_other [LOAD_PORTS];
     response_t response_choice   [LOAD_PORTS][4];
@@ -186,11 +187,15 @@ package sfc_ref_pkg;
     bit [15:0] filter_entry [HASHES];
     flag_t     flag_stage [LOAD_PORTS];
     flag_t     flag_out   [LOAD_PORTS];
+    bit        flag_span  [LOAD_PORTS];   // L differs from S, beside flag_stage
+    bit        flag_either [LOAD_PORTS];  // flag_out may also be the other value
+    int        flags_added;               // flags raised by FLAG_ALL alone
 
     // core-domain registers
     bit        forward_off;
     bit        count_off;
     bit        partial_off;
+    bit        flag_all;
     bit [2:0]  error_bits;
     bit [31:0] count_loads;
     bit [31:0] count_hits;
@@ -216,6 +221,7 @@ package sfc_ref_pkg;
       end
       for (int h = 0; h < HASHES; h++) filter_entry[h] = '0;
       partials_converted = 0;
+      flags_added        = 0;
       clear();
     endfunction
 
@@ -250,15 +256,19 @@ package sfc_ref_pkg;
         for (int c = 0; c < 4; c++) response_choice[k][c] = '0;
         flag_stage[k]  = '0;
         flag_out[k]    = '0;
+        flag_span[k]   = 0;
+        flag_either[k] = 0;
       end
       filter_pointer = '0;
       for (int h = 0; h < HASHES; h++) filter_valid[h] = 0;
       forward_off    = 0;
       count_off      = 0;
       partial_off    = 0;
+      flag_all       = 0;
       control_unsettled = 0;
       forward_off_next  = 0;
       partial_off_next  = 0;
+      flag_all_next     = 0;
       error_bits     = '0;
       count_loads    = '0;
       count_hits     = '0;
@@ -364,6 +374,13 @@ package sfc_ref_pkg;
       return 0;
     endfunction
 
+    // Keeps a flag the block gave while a CONTROL write leaves FLAG_ALL open.
+    function bit take_flag_choice(int k, flag_t flag);
+      if (!flag_either[k] || flag !== {1'b1, !flag_out[k].flag}) return 0;
+      flag_out[k] = flag;
+      return 1;
+    endfunction
+
     // One clock edge: inputs presented in this cycle, registers move on.
     function void step(core_inputs_t in);
       bit              in_reset = !ready;
@@ -382,6 +399,7 @@ package sfc_ref_pkg;
       bit [15:0]       next_pointer;
       bit [HASH_BITS-1:0] commit_hash;
       flag_t           next_flag [LOAD_PORTS];
+      bit              next_span [LOAD_PORTS];
       bit [2:0]        errors = '0;
 
       // LOAD L1 STAGE
@@ -453,6 +471,7 @@ package sfc_ref_pkg;
         bit [9:0]        next_seq = check.seq + 10'd1;
         bit              flag = 0;
         next_flag[k] = '0;
+        next_span[k] = 0;
         if (!(check.valid && accept)) continue;
         distance = filter_entry[hash] - source;
         // Any entry after S counts, because a squashed commit can leave a number after L that hides an older store.
@@ -463,6 +482,7 @@ package sfc_ref_pkg;
         if (seq_before(pointer_after[9:0], next_seq)) flag = 1;
         next_flag[k].valid = 1;
         next_flag[k].flag  = flag;
+        next_span[k]       = span != 0;
       end
 
       // EVENT COUNTERS
@@ -533,7 +553,17 @@ package sfc_ref_pkg;
         load_seq[k]    = request.seq;
         load_bytes[k]  = request_bytes(request.addr[2:0], request.size);
         flag_out[k]    = flag_stage[k];
+        flag_either[k] = 0;
+        // rule (e), with FLAG_ALL as it stands in the check's r+2
+        if (flag_stage[k].valid && flag_span[k] && !flag_stage[k].flag) begin
+          if (flag_all) begin
+            flag_out[k].flag = 1;
+            flags_added++;
+          end
+          flag_either[k] = control_unsettled && flag_all_next != flag_all;
+        end
         flag_stage[k]  = next_flag[k];
+        flag_span[k]   = next_span[k];
       end
 
       if (in_reset) clear();
@@ -559,7 +589,7 @@ package sfc_ref_pkg;
     function bit [31:0] read_register(bit [11:0] addr, output bit error);
       error = 0;
       case ({addr[11:2], 2'b00})
-        REG_CONTROL:  return {28'b0, partial_off, 1'b0, count_off, forward_off};
+        REG_CONTROL:  return {27'b0, flag_all, partial_off, 1'b0, count_off, forward_off};
         REG_STATUS:   return {29'b0, error_bits};
         REG_WINDOW:   return {6'b0, allocated, 6'b0, committed};
         REG_FILTER:   return {16'b0, filter_pointer};
@@ -582,6 +612,7 @@ package sfc_ref_pkg;
           forward_off = data[0];
           count_off   = data[1];
           partial_off = data[3];
+          flag_all    = data[4];
           if (data[2]) begin
             count_loads    = '0;
             count_hits     = '0;
diff --git a/tb/sfc_tb.sv b/tb/sfc_tb.sv
index 8206500..a924179 100644
--- a/tb/sfc_tb.sv
+++ b/tb/sfc_tb.sv
@@ -144,13 +144,16 @@ module sfc_tb;
   int           checks = 0;
   int           cycle_limit = 100000;
   int           either_answers = 0;
+  int           either_flags = 0;
+  int           pin_flags = 0;   // rex flags seen since the counters were last cleared
   bit           comparing = 0;
   bit           core_running = 0;
   bit           fill_junk = 0;
   bit           probing = 0;
+  bit           check_probing = 0;
   core_inputs_t next_in;
 
-  localparam int ERROR_LIMIT = 12;
+  int           error_limit = 12;   // +error_limit=N lets a failing run go on to its later checks
 
   // EXPECTATIONS
   localparam int EXPECT_RESPONSE = 0;
@@ -188,8 +191,8 @@ module sfc_tb;
 
   function automatic void fail(string text);
     errors++;
-    if (errors <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cyc, text);
-    if (errors >= ERROR_LIMIT) finish_bench();
+    if (errors <= error_limit) $display("ERROR cycle %0d: %s", cyc, text);
+    if (errors >= error_limit) finish_bench();
   endfunction
 
   function automatic void pass_check();
@@ -209,7 +212,21 @@ module sfc_tb;
         if (model.take_choice(k, seen.rsp[k])) either_answers++;
         else fail($sformatf("rsp%0d is %s, model %s", k, describe(seen.rsp[k]), describe(want.rsp[k])));
       end
-      if (seen.rex[k] !== want.rex[k]) fail($sformatf("rex%0d valid/flag is %b, model %b", k, seen.rex[k], want.rex[k]));
+      if (seen.rex[k] !== want.rex[k]) begin
+        if (model.take_flag_choice(k, seen.rex[k])) either_flags++;
+        else fail($sformatf("rex%0d valid/flag is %b, model %b", k, seen.rex[k], want.rex[k]));
+      end
+    end
+  endfunction
+
+  // FLAGS clears with the core state, which holds while sfc_ready is low.
+  function automatic void count_pin_flags();
+    if (seen.sfc_ready !== 1'b1) begin
+      pin_flags = 0;
+      return;
+    end
+    for (int k = 0; k < LOAD_PORTS; k++) begin
+      if (seen.rex[k] === 2'b11) pin_flags++;
     end
   endfunction
 
@@ -276,6 +293,7 @@ module sfc_tb;
         request.rst_core_n = next_in.rst_core_n;
       end
       if (probing) request = probe_loads(request);
+      if (check_probing) request = probe_checks(request);
       if (fill_junk) request = scramble(request);
       drive = request;
       follow_control();
@@ -294,6 +312,7 @@ module sfc_tb;
         check_expectations();
       end
       collect_probes();
+      count_pin_flags();
       tick_request = 0;
       -> tick_done;
     end
@@ -2312,6 +2331,7 @@ module sfc_tb;
       control_written        = apb_write_data;
       model.forward_off_next = apb_write_data[0];
       model.partial_off_next = apb_write_data[3];
+      model.flag_all_next    = apb_write_data[4];
     end
     if (!control_moving || core_edge_time < apb_setup_time - EDGE_MARGIN) return;
     if (apb_ready_end < 0.0 || core_edge_time <= apb_ready_end + EDGE_MARGIN) begin
@@ -2322,6 +2342,7 @@ module sfc_tb;
       model.forward_off = control_written[0];
       model.count_off   = control_written[1];
       model.partial_off = control_written[3];
+      model.flag_all    = control_written[4];
     end
     model.control_unsettled = 0;
     control_moving          = 0;
@@ -2342,8 +2363,8 @@ module sfc_tb;
   class control_window;
     real      start;
     real      finish;
-    bit [1:0] old_bits;      // {PARTIAL_OFF, FORWARD_OFF}
-    bit [1:0] new_bits;
+    bit [2:0] old_bits;      // {FLAG_ALL, PARTIAL_OFF, FORWARD_OFF}
+    bit [2:0] new_bits;
   endclass
 
   bit [45:0]     probe_address [LOAD_PORTS][4];
@@ -2353,8 +2374,8 @@ module sfc_tb;
   probe          probes [$];
   int            probe_next = 0;
   control_window windows [$];
-  bit [1:0]      probe_start_bits = 2'b00;
-  bit [1:0]      control_bits = 2'b00;
+  bit [2:0]      probe_start_bits = 3'b000;
+  bit [2:0]      control_bits = 3'b000;
 
   function automatic core_inputs_t probe_loads(core_inputs_t request);
     for (int k = 0; k < LOAD_PORTS; k++) begin
@@ -2380,6 +2401,73 @@ module sfc_tb;
       p.status   = seen.rsp[p.port].status;
       probe_next++;
     end
+    collect_checks();
+  endfunction
+
+  // CHECK PROBES
+  // While check_probing is set the cycle driver also puts a retire check on
+  // every port in every cycle. R and the filter must stay as they are, so no
+  // commit or squash is presented meanwhile.
+  class retire_probe;
+    int       cycle;
+    real      edge_time;
+    int       port;
+    bit [9:0] seq;
+    bit [9:0] src_seq;
+    bit       ruled;       // flagged by rules (a) to (d)
+    bit       answered;
+    logic     flag;
+  endclass
+
+  bit [45:0]   check_address [LOAD_PORTS][4];
+  bit [9:0]    check_seq     [LOAD_PORTS][4];
+  bit [9:0]    check_source  [LOAD_PORTS][4];
+  bit          check_ruled   [LOAD_PORTS][4];
+  int          check_kinds [LOAD_PORTS];
+  retire_probe retire_probes [$];
+  int          retire_probe_next = 0;
+
+  function automatic void check_kind(int k, int kind, bit [45:0] addr, bit [9:0] seq, bit [9:0] src_seq, bit ruled);
+    check_address[k][kind] = addr;
+    check_seq[k][kind]     = seq;
+    check_source[k][kind]  = src_seq;
+    check_ruled[k][kind]   = ruled;
+  endfunction
+
+  function automatic core_inputs_t probe_checks(core_inputs_t request);
+    for (int k = 0; k < LOAD_PORTS; k++) begin
+      retire_probe p = new();
+      int          kind = cyc % check_kinds[k];
+      request.ret[k].valid   = 1;
+      request.ret[k].addr    = check_address[k][kind][45:3];
+      request.ret[k].seq     = check_seq[k][kind];
+      request.ret[k].src_seq = check_source[k][kind];
+      p.cycle     = cyc;
+      p.edge_time = core_edge_time;
+      p.port      = k;
+      p.seq       = check_seq[k][kind];
+      p.src_seq   = check_source[k][kind];
+      p.ruled     = check_ruled[k][kind];
+      retire_probes.push_back(p);
+    end
+    return request;
+  endfunction
+
+  function automatic void collect_checks();
+    while (retire_probe_next < retire_probes.size() && retire_probes[retire_probe_next].cycle <= cyc - 3) begin
+      retire_probe p = retire_probes[retire_probe_next];
+      p.answered = seen.rex[p.port].valid === 1'b1;
+      p.flag     = seen.rex[p.port].flag;
+      retire_probe_next++;
+    end
+  endfunction
+
+  // FLAG_ALL acts in the check's flag stage, r+2.
+  function automatic bit retire_expected(retire_probe p, int chosen, real change, output bit flag);
+    bit [2:0] flag_bits;
+    if (!control_during(p.edge_time + 2.0 * core_period, chosen, change, flag_bits)) return 0;
+    flag = p.ruled || (flag_bits[2] && p.seq != p.src_seq);
+    return 1;
   endfunction
 
   task automatic write_in_traffic(bit [31:0] value);
@@ -2388,7 +2476,7 @@ module sfc_tb;
     apb_write(REG_CONTROL, value);
     w.start  = apb_setup_time;
     w.finish = apb_ready_end;
-    w.new_bits = {value[3], value[0]};
+    w.new_bits = {value[4], value[3], value[0]};
     control_bits = w.new_bits;
     windows.push_back(w);
   endtask
@@ -2400,7 +2488,7 @@ module sfc_tb;
   // CONTROL bits during the cycle that begins at moment, with the write of
   // window chosen acting at the edge change. Returns 0 when another window
   // leaves them open.
-  function automatic bit control_during(real moment, int chosen, real change, output bit [1:0] bits);
+  function automatic bit control_during(real moment, int chosen, real change, output bit [2:0] bits);
     bits = probe_start_bits;
     foreach (windows[i]) begin
       if (i == chosen) begin
@@ -2420,8 +2508,8 @@ module sfc_tb;
   // FORWARD_OFF acts at the load's decode in t+1 and PARTIAL_OFF at its status
   // stage in t+4.
   function automatic bit probe_expected(probe p, int chosen, real change, output logic [1:0] status);
-    bit [1:0] decode_bits;
-    bit [1:0] status_bits;
+    bit [2:0] decode_bits;
+    bit [2:0] status_bits;
     if (!control_during(p.edge_time + core_period, chosen, change, decode_bits)) return 0;
     if (!control_during(p.edge_time + 4.0 * core_period, chosen, change, status_bits)) return 0;
     if (decode_bits[0]) status = STATUS_MISS;
@@ -2444,7 +2532,9 @@ module sfc_tb;
   // each window one core edge inside it must explain every probe around it.
   function automatic void check_probes();
     int         exact = 0;
+    int         exact_checks = 0;
     logic [1:0] wanted;
+    bit         flag;
 
     foreach (probes[n]) begin
       probe p = probes[n];
@@ -2461,8 +2551,25 @@ module sfc_tb;
       end
     end
 
+    foreach (retire_probes[n]) begin
+      retire_probe p = retire_probes[n];
+      if (!p.answered) begin
+        fail($sformatf("probe check of cycle %0d on port %0d got no answer", p.cycle, p.port));
+        continue;
+      end
+      if (!retire_expected(p, -1, 0.0, flag)) continue;
+      if (p.flag !== flag) begin
+        fail($sformatf("check of cycle %0d on port %0d (L %0d, S %0d), outside every CONTROL write, flag %b, expected %0d",
+                       p.cycle, p.port, p.seq, p.src_seq, p.flag, flag));
+      end else begin
+        exact_checks++;
+      end
+    end
+
     foreach (windows[i]) begin
-      probe  around [$];
+      probe        around [$];
+      retire_probe around_checks [$];
+      int          at_edge [4] = '{0, 0, 0, 0};
       real   first_edge = probes[0].edge_time;
       int    low = $rtoi($ceil((windows[i].start - EDGE_MARGIN - first_edge) / core_period));
       int    high = $rtoi($floor((windows[i].finish + EDGE_MARGIN - first_edge) / core_period));
@@ -2475,6 +2582,10 @@ module sfc_tb;
           around.push_back(p);
         end
       end
+      foreach (retire_probes[n]) begin
+        retire_probe p = retire_probes[n];
+        if (p.answered && inside_window(p.edge_time + 2.0 * core_period, i)) around_checks.push_back(p);
+      end
       for (int j = low; j <= high && found < 0; j++) begin
         real change = first_edge + j * core_period;
         bit  fits = 1;
@@ -2484,6 +2595,10 @@ module sfc_tb;
             break;
           end
         end
+        foreach (around_checks[n]) begin
+          if (!fits) break;
+          if (retire_expected(around_checks[n], i, change, flag) && around_checks[n].flag !== flag) fits = 0;
+        end
         if (fits) found = j - low;
       end
       if (found < 0) begin
@@ -2498,6 +2613,17 @@ module sfc_tb;
           answers = {answers, $sformatf(" %0d %s", run, status_name(first_port[n].status))};
           run = 0;
         end
+        if (around_checks.size() > 0) begin
+          answers = {answers, ", retire port 0 gave"};
+          run = 0;
+          foreach (around_checks[n]) begin
+            if (around_checks[n].port != 0) continue;
+            run++;
+            if (n + LOAD_PORTS < around_checks.size() && around_checks[n + LOAD_PORTS].flag === around_checks[n].flag) continue;
+            answers = {answers, $sformatf(" %0d flag %b", run, around_checks[n].flag)};
+            run = 0;
+          end
+        end
         fail($sformatf("CONTROL write %0d (%b to %b): no single core edge explains the answers around it, port 0 gave%s",
                        i, windows[i].old_bits, windows[i].new_bits, answers));
       end else begin
@@ -2505,10 +2631,29 @@ module sfc_tb;
                  i, windows[i].old_bits, windows[i].new_bits, found, around.size());
         pass_check();
       end
+
+      // A check presented in r sees a FLAG_ALL write that acts at the edge
+      // ending r or r+1 and misses one that acts at r+2 or r+3.
+      if (found >= 0 && around_checks.size() > 0 && windows[i].old_bits[2] != windows[i].new_bits[2]) begin
+        real change = first_edge + (low + found) * core_period;
+        foreach (around_checks[n]) begin
+          int delay = $rtoi($floor((change - around_checks[n].edge_time) / core_period + 0.5)) - 1;
+          if (around_checks[n].ruled || around_checks[n].seq == around_checks[n].src_seq) continue;
+          if (delay >= 0 && delay < 4) at_edge[delay]++;
+        end
+        $display("CONTROL write %0d: %0d, %0d, %0d and %0d checks with FLAG_ALL acting at the edge ending r, r+1, r+2 and r+3",
+                 i, at_edge[0], at_edge[1], at_edge[2], at_edge[3]);
+        foreach (at_edge[delay]) begin
+          if (at_edge[delay] == 0) fail($sformatf("CONTROL write %0d: no check saw FLAG_ALL act at the edge ending r+%0d", i, delay));
+          else pass_check();
+        end
+      end
     end
 
     if (exact < 100) fail($sformatf("only %0d probe loads outside the CONTROL writes", exact));
     else pass_check();
+    if (retire_probes.size() > 0 && exact_checks < 100) fail($sformatf("only %0d probe checks outside the CONTROL writes", exact_checks));
+    else if (retire_probes.size() > 0) pass_check();
   endfunction
 
   // PARTIAL_OFF RUNS
@@ -2595,7 +2740,7 @@ module sfc_tb;
     bit [45:0] low, pair, whole, halves, exact, aliased, empty;
     bit [63:0] low_data, pair_data, whole_data, halves_data, exact_data;
     bit [31:0] written [8] = '{32'h0, 32'h8, 32'h9, 32'h1, 32'hFFFF_FFF3, 32'hFFFF_FFF8, 32'hC, 32'h0};
-    bit [31:0] readback [8] = '{32'h0, 32'h8, 32'h9, 32'h1, 32'h3, 32'h8, 32'h8, 32'h0};
+    bit [31:0] readback [8] = '{32'h0, 32'h8, 32'h9, 32'h1, 32'h13, 32'h18, 32'h8, 32'h0};
 
     // three stores done first, so that C - 1 is 2
     for (int n = 0; n < 3; n++) done_address[n] = make_address(TAG_A, 10'h140, 6'(1 + n));
@@ -2650,8 +2795,8 @@ module sfc_tb;
     scene_load(11, empty, 2'd3, STATUS_MISS, '0, '0, 0, "empty set");
     tally = '{0, 0, 0, 0};
 
-    // Writes with bits 31 to 4 set check that only bits 0, 1 and 3 are kept.
-    // CLEAR_COUNTERS is written beside PARTIAL_OFF once.
+    // Writes with bits 31 to 5 set check that only bits 0, 1, 3 and 4 are
+    // kept. CLEAR_COUNTERS is written beside PARTIAL_OFF once.
     for (int step = 0; step < 8; step++) begin
       string when = $sformatf("with CONTROL written %h", written[step]);
       apb_write(REG_CONTROL, written[step]);
@@ -3068,16 +3213,458 @@ module sfc_tb;
     apb_read_expect(REG_STATUS, 32'h0, "no sticky error");
   endtask
 
+  // FLAG_ALL RUNS
+  // Every such run first needs the bit itself, which the other products lack.
+  task automatic require_flag_all();
+    bit [31:0] value;
+    bit        error;
+    apb_access(1, REG_CONTROL, 32'h10, value, error);
+    apb_access(0, REG_CONTROL, '0, value, error);
+    if (error || value[4] !== 1'b1) fail($sformatf("CONTROL reads %h after a write of FLAG_ALL, so this RTL has no FLAG_ALL", value));
+    else pass_check();
+    apb_access(1, REG_CONTROL, 32'h0, value, error);
+  endtask
+
+  // The directed scenes rely on each address having a filter entry of its own.
+  function automatic void distinct_hashes(bit [45:0] addrs [$], string scene);
+    bit [7:0] hashes [$];
+    foreach (addrs[i]) begin
+      bit [7:0] hash = filter_hash(addrs[i][45:3]);
+      if (hash inside {hashes}) fail($sformatf("%s: address %h shares hash %h with another", scene, addrs[i], hash));
+      hashes.push_back(hash);
+    end
+  endfunction
+
+  // One retire check of each kind, with the flag that rules (a) to (d) give.
+  localparam int SCENE_CHECKS = 12;
+
+  bit [45:0] scene_check_address [SCENE_CHECKS];
+  bit [9:0]  scene_check_seq     [SCENE_CHECKS];
+  bit [9:0]  scene_check_source  [SCENE_CHECKS];
+  bit        scene_check_ruled   [SCENE_CHECKS];
+  string     scene_check_name    [SCENE_CHECKS];
+
+  function automatic void scene_check(int index, bit [45:0] addr, bit [9:0] seq, bit [9:0] src_seq, bit ruled, string name);
+    scene_check_address[index] = addr;
+    scene_check_seq[index]     = seq;
+    scene_check_source[index]  = src_seq;
+    scene_check_ruled[index]   = ruled;
+    scene_check_name[index]    = name;
+  endfunction
+
+  // Loads and checks under every combination of FLAG_ALL, PARTIAL_OFF and
+  // FORWARD_OFF, and the counters read with the ports idle.
+  task automatic test_flag_all();
+    bit [45:0] done_address [3];
+    bit [45:0] low, pair, whole, halves, exact, aliased, empty;
+    bit [63:0] low_data, pair_data, whole_data, halves_data, exact_data;
+    bit [31:0] written [12] = '{32'h0, 32'h10, 32'hFFFF_FFFB, 32'hFFFF_FFE8, 32'h18, 32'h11, 32'h19, 32'h14, 32'h8, 32'h1,
+                                32'h9, 32'h0};
+    bit [31:0] readback [12] = '{32'h0, 32'h10, 32'h1B, 32'h8, 32'h18, 32'h11, 32'h19, 32'h10, 32'h8, 32'h1, 32'h9, 32'h0};
+    int        flags_wanted = 0;
+    int        stores_wanted = 10;
+    bit [9:0]  younger = 10'd10;   // numbers of stores written beside the scene
+
+    // stores 0 to 2 done, so that C - 1 is 2
+    for (int n = 0; n < 3; n++) done_address[n] = make_address(TAG_A, 10'h1E0, 6'(1 + n));
+    put_store(0, done_address[0], 64'h20, 8'hFF, 10'd0);
+    put_store(1, done_address[1], 64'h21, 8'hFF, 10'd1);
+    tick();
+    put_store(0, done_address[2], 64'h22, 8'hFF, 10'd2);
+    tick();
+    for (int n = 0; n < 6; n++) begin
+      if (n < 3) put_commit(done_address[n], 10'(n));
+      else put_done(10'(n - 3));
+      tick();
+    end
+
+    // stores 3 to 9, committed and not done, so that R is 10
+    low         = make_address(TAG_A, 10'h1E1, 6'd21);
+    pair        = make_address(TAG_A, 10'h1E2, 6'd22);
+    whole       = make_address(TAG_A, 10'h1E3, 6'd23);
+    halves      = make_address(TAG_A, 10'h1E4, 6'd24);
+    exact       = make_address(TAG_A, 10'h1E5, 6'd25);
+    aliased     = make_address(TAG_B, 10'h1E5, 6'd25);
+    empty       = make_address(TAG_A, 10'h1E6, 6'd26);
+    low_data    = 64'h4747_4646_4545_4444;
+    pair_data   = 64'h0000_6565_0000_5454;
+    whole_data  = 64'h7171_7272_7373_7474;
+    halves_data = 64'h9898_9898_8787_8787;
+    exact_data  = 64'h0000_0000_A9A9_A9A9;
+    distinct_hashes('{done_address[0], done_address[1], done_address[2], low, pair, whole, halves, exact, empty},
+                    "FLAG_ALL scene");
+    put_store(0, low, low_data, 8'h0F, 10'd3);
+    put_store(1, pair, pair_data, 8'h03, 10'd4);
+    tick();
+    put_store(0, pair, pair_data, 8'h30, 10'd5);
+    put_store(1, whole, whole_data, 8'hFF, 10'd6);
+    tick();
+    put_store(0, halves, halves_data, 8'h0F, 10'd7);
+    put_store(1, halves, halves_data, 8'hF0, 10'd8);
+    tick();
+    put_store(0, exact, exact_data, 8'h0F, 10'd9);
+    tick();
+    put_commit(low, 10'd3);
+    tick();
+    for (int n = 4; n < 6; n++) begin
+      put_commit(pair, 10'(n));
+      tick();
+    end
+    put_commit(whole, 10'd6);
+    tick();
+    for (int n = 7; n < 9; n++) begin
+      put_commit(halves, 10'(n));
+      tick();
+    end
+    put_commit(exact, 10'd9);
+    tick();
+
+    last_store   = 10'd9;
+    older_source = 10'd2;
+    scene_load(0, low, 2'd3, STATUS_PARTIAL, low_data, 8'h0F, 0, "low word of a whole load");
+    scene_load(1, low | 46'd1, 2'd0, STATUS_HIT, low_data, 8'h02, 10'd3, "byte inside the stored word");
+    scene_load(2, low | 46'd3, 2'd1, STATUS_PARTIAL, low_data, 8'h08, 0, "halfword across the stored bytes");
+    scene_load(3, pair, 2'd3, STATUS_PARTIAL, pair_data, 8'h33, 0, "bytes from two stores, others missing");
+    scene_load(4, pair | 46'd4, 2'd1, STATUS_HIT, pair_data, 8'h30, 10'd5, "halfword of the younger store");
+    scene_load(5, whole, 2'd3, STATUS_HIT, whole_data, 8'hFF, 10'd6, "whole store");
+    scene_load(6, halves, 2'd3, STATUS_HIT, halves_data, 8'hFF, 10'd7, "two stores cover the doubleword");
+    scene_load(7, halves | 46'd4, 2'd2, STATUS_HIT, halves_data, 8'hF0, 10'd8, "upper word of the younger store");
+    scene_load(8, aliased, 2'd3, STATUS_REPLAY, '0, '0, 0, "remainder tag alias");
+    scene_load(9, exact, 2'd3, STATUS_PARTIAL, exact_data, 8'h0F, 0, "true address beside the alias");
+    scene_load(10, aliased | 46'd4, 2'd2, STATUS_MISS, '0, '0, 0, "alias on bytes no store writes");
+    scene_load(11, empty, 2'd3, STATUS_MISS, '0, '0, 0, "empty set");
+    scene_check(0, whole, 10'd9, 10'd9, 0, "hit on store 9's doubleword with S = L");
+    scene_check(1, whole, 10'd9, 10'd6, 0, "hit from store 6 with stores 7 to 9 after it");
+    scene_check(2, empty, 10'd9, 10'd2, 0, "miss with S = C - 1");
+    scene_check(3, low, 10'd9, 10'd2, 1, "entry 3 inside (S, L], rule (a)");
+    scene_check(4, halves, 10'd9, 10'd7, 1, "entry 8 inside (S, L], rule (a)");
+    scene_check(5, empty, 10'd11, 10'd11, 1, "store 10 not committed, rule (d), with S = L");
+    scene_check(6, empty, 10'd5, 10'd2, 1, "younger stores committed, rule (c)");
+    scene_check(7, empty, 10'd9, 10'd8, 0, "L - S = 1");
+    scene_check(8, empty, 10'd9, 10'd522, 0, "L - S = 511");
+    scene_check(9, empty, 10'd9, 10'd10, 0, "S after L, L - S = 1023");
+    scene_check(10, exact, 10'd9, 10'd9, 0, "S = L beside entry 9");
+    scene_check(11, low, 10'd2, 10'd2, 1, "S = L, rule (c)");
+    tally = '{0, 0, 0, 0};
+
+    // Writes with bits 31 to 5 set check that only bits 0, 1, 3 and 4 are
+    // kept. CLEAR_COUNTERS is written beside FLAG_ALL once.
+    for (int step = 0; step < 12; step++) begin
+      bit [2:0] bits = {written[step][4], written[step][3], written[step][0]};
+      string    when = $sformatf("with CONTROL written %h", written[step]);
+      apb_write(REG_CONTROL, written[step]);
+      apb_read_expect(REG_CONTROL, readback[step], {"CONTROL ", when});
+      if (written[step][31]) continue;
+      if (written[step][2]) begin
+        tally         = '{0, 0, 0, 0};
+        flags_wanted  = 0;
+        stores_wanted = 0;
+      end
+
+      // A store younger than every load, in a set of its own, counts in STORES only.
+      put_store(step % STORE_PORTS, make_address(TAG_B, 10'h1E7, 6'(40 + step)), 64'(step), 8'hFF, younger);
+      younger++;
+      stores_wanted++;
+      for (int i = 0; i < SCENE_CHECKS; i++) begin
+        bit flag = scene_check_ruled[i] || (bits[2] && scene_check_seq[i] != scene_check_source[i]);
+        load_under(bits[1:0], i % LOAD_PORTS, scene_address[i], scene_size[i], scene_status[i], scene_data[i], scene_bytes[i],
+                   scene_source[i], {scene_name[i], " ", when});
+        retire_expect(i % LOAD_PORTS, scene_check_address[i], scene_check_seq[i], scene_check_source[i], flag,
+                      {scene_check_name[i], " ", when});
+        if (flag) flags_wanted++;
+        if (i % LOAD_PORTS == LOAD_PORTS - 1) tick();
+      end
+      check_tallies(when);
+      apb_read_expect(REG_FLAGS, 32'(flags_wanted), {"FLAGS ", when});
+      apb_read_expect(REG_STORES, 32'(stores_wanted), {"STORES ", when});
+    end
+    apb_read_expect(REG_FILTER, 32'd10, "R unchanged by the checks");
+    apb_read_expect(REG_STATUS, 32'h0, "no sticky error");
+  endtask
+
+  // CONTROL written with a load and a retire check on every port in every
+  // cycle. Each write that changes FLAG_ALL also changes FORWARD_OFF or
+  // PARTIAL_OFF, whose answers fix the edge at which it acted, except four
+  // that change FLAG_ALL alone.
+  task automatic test_flag_all_write();
+    bit [45:0] low, pair, high, whole, empty;
+    bit [31:0] values [16] = '{32'h18, 32'h0, 32'h11, 32'h0, 32'h10, 32'h8, 32'h11, 32'h8, 32'h19, 32'h9, 32'h18, 32'h0,
+                               32'h10, 32'h1, 32'h10, 32'h0};
+    int        added = model.flags_added;
+
+    track_control = 1;
+
+    low   = make_address(TAG_A, 10'h1F1, 6'd49);
+    pair  = make_address(TAG_A, 10'h1F2, 6'd50);
+    high  = make_address(TAG_A, 10'h1F3, 6'd51);
+    whole = make_address(TAG_A, 10'h1F4, 6'd52);
+    empty = make_address(TAG_A, 10'h1F6, 6'd54);
+    distinct_hashes('{low, pair, high, whole, empty}, "FLAG_ALL write scene");
+    put_store(0, low, 64'h0000_0000_5151_5151, 8'h0F, 10'd0);
+    put_store(1, pair, 64'h0000_0000_0000_5252, 8'h03, 10'd1);
+    tick();
+    put_store(0, pair, 64'h0000_5353_0000_0000, 8'h30, 10'd2);
+    put_store(1, high, 64'h5454_5454_0000_0000, 8'hF0, 10'd3);
+    tick();
+    put_store(0, whole, 64'h5555_5555_5555_5555, 8'hFF, 10'd4);
+    tick();
+    put_commit(low, 10'd0);
+    tick();
+    put_commit(pair, 10'd1);
+    tick();
+    put_commit(pair, 10'd2);
+    tick();
+    put_commit(high, 10'd3);
+    tick();
+    put_commit(whole, 10'd4);
+    ticks(3);
+
+    // partial loads on every port, R 5 and no store done
+    probe_seq = 10'd4;
+    for (int k = 0; k < LOAD_PORTS; k++) begin
+      probe_address[k][0] = k == 0 ? low : (k == 1 ? pair : high);
+      probe_partial[k][0] = 1;
+      probe_kinds[k]      = 1;
+    end
+    check_kind(0, 0, empty, 10'd4, 10'd1023, 0);
+    check_kind(1, 0, pair, 10'd4, 10'd2, 0);
+    check_kind(2, 0, whole, 10'd4, 10'd4, 0);
+    check_kind(2, 1, high, 10'd4, 10'd1023, 1);
+    check_kind(2, 2, empty, 10'd6, 10'd6, 1);
+    check_kind(2, 3, empty, 10'd1, 10'd1, 1);
+    check_kinds[0]   = 1;
+    check_kinds[1]   = 1;
+    check_kinds[2]   = 4;
+    probe_start_bits = 3'b000;
+    control_bits     = 3'b000;
+    probing       = 1;
+    check_probing = 1;
+    ticks(20);
+
+    foreach (values[i]) begin
+      write_in_traffic(values[i]);
+      ticks(12 + junk.below(9));
+    end
+    probing       = 0;
+    check_probing = 0;
+    ticks(8);
+
+    added = model.flags_added - added;
+    $display("flag_all_write: %0d probe loads, %0d probe checks, %0d CONTROL writes, %0d answers and %0d flags taken from the open choices, %0d flags raised by FLAG_ALL alone",
+             probes.size(), retire_probes.size(), windows.size(), either_answers, either_flags, added);
+    check_probes();
+    if (added < 100) fail($sformatf("only %0d flags raised by FLAG_ALL alone", added));
+    else pass_check();
+    apb_read_expect(REG_FLAGS, 32'(pin_flags), "FLAGS after the writes in traffic");
+    apb_read_expect(REG_FILTER, 32'd5, "R unchanged by the probe checks");
+    apb_read_expect(REG_STATUS, 32'h0, "no sticky error");
+  endtask
+
+  // Each reset alone in traffic with FLAG_ALL set. FLAGS is held to the flags
+  // seen on the pins since the core reset.
+  task automatic test_flag_all_resets();
+    bit [45:0] x, y, z;
+    bit [63:0] x_data;
+    bit [31:0] window;
+    bit [9:0]  number;
+    bit [15:0] source;
+    bit [7:0]  hash;
+    int        added = model.flags_added;
+
+    track_control = 1;
+
+    // core reset
+    apb_write(REG_CONTROL, 32'h10);
+    core = new(64'(seed) + 64'd89, STYLE_RANDOM);
+    core.branch_permille = 3;
+    core.restart(cyc);
+    fill_junk = 1;
+    core_running = 1;
+    ticks(400);
+    write_in_traffic(32'h19);
+    apb_read_expect(REG_CONTROL, 32'h19, "CONTROL with bits 0, 3 and 4 in traffic");
+    ticks(100);
+    added = model.flags_added - added;
+    if (added < 10) fail($sformatf("only %0d flags raised by FLAG_ALL alone in traffic before the core reset", added));
+    else pass_check();
+    reset_in_traffic(3);
+    x      = make_address(TAG_A, 10'h1C1, 6'd57);
+    y      = make_address(TAG_A, 10'h1C2, 6'd58);
+    x_data = 64'h0000_0000_ABAB_ACAC;
+    distinct_hashes('{x, y}, "core reset scene");
+    put_store(0, x, x_data, 8'h0F, 10'd0);
+    load_expect(0, x, 2'd3, 10'd0, STATUS_PARTIAL, x_data, 8'h0F, 10'd1023,
+                "load in the first cycle with sfc_ready high is answered partial, PARTIAL_OFF cleared by the core reset");
+    retire_expect(0, y, 10'd1023, 10'd1022, 0, "check in the first cycle with sfc_ready high, FLAG_ALL cleared by the core reset");
+    retire_expect(1, y, 10'd1023, 10'd1023, 0, "check with S = L in the first ready cycle");
+    tick();
+    put_store(1, y, 64'h5E5E_5E5E_5E5E_5E5E, 8'hFF, 10'd1);
+    tick();
+    load_hit(2, x, 2'd2, 10'd1, x_data, 10'd0, "low word of store 0 with store 1 after it");
+    tick();
+    put_commit(x, 10'd0);
+    tick();
+    put_commit(y, 10'd1);
+    ticks(3);
+    retire_expect(0, x, 10'd1, 10'd0, 0, "hit from store 0 with store 1 committed, FLAG_ALL cleared by the core reset");
+    tick();
+    ticks(6);
+    apb_read_expect(REG_CONTROL, 32'h0, "CONTROL bits 0, 3 and 4 cleared by the core reset");
+    apb_read_expect(REG_FLAGS, 32'h0, "FLAGS cleared by the core reset");
+    apb_write(REG_CONTROL, 32'h10);
+    retire_expect(0, x, 10'd1, 10'd0, 1, "the same check once FLAG_ALL is written again");
+    tick();
+    put_done(10'd0);
+    tick();
+    put_done(10'd1);
+    ticks(6);
+    apb_read_expect(REG_FLAGS, 32'h1, "FLAGS counts the flag of FLAG_ALL after the core reset");
+    control_bits = 3'b100;
+
+    // APB reset
+    apb_write(REG_CONTROL, 32'h18);
+    core = new(64'(seed) + 64'd97, STYLE_RANDOM);
+    core.branch_permille = 3;
+    core.restart(cyc, 10'd2);
+    core_running = 1;
+    ticks(300);
+    added = model.flags_added;
+    apb_post(0, REG_FLAGS, '0, 15);
+    while (!apb_busy) tick();
+    ticks(12);
+    apb_reset_cycles = 5;
+    while (!apb_finished) tick();
+    if (!apb_aborted) fail("read in flight was not cut by the APB reset");
+    apb_post(0, REG_CONTROL, '0, 15);
+    while (!apb_finished) tick();
+    if (apb_error !== 1'b0) fail("first read of CONTROL after the APB reset got PSLVERR");
+    else check_value(apb_read_data, 32'h18, "first read of CONTROL after the APB reset keeps FLAG_ALL and PARTIAL_OFF");
+    ticks(300);
+    if (model.flags_added == added) fail("no flag raised by FLAG_ALL alone in traffic after the APB reset");
+    else pass_check();
+    drain_core(3000);
+
+    // A check that only rule (e) flags, on a hash whose entry lies outside (S, L].
+    apb_read(REG_WINDOW, window);
+    number = window[9:0];
+    source = model.filter_pointer - 16'd2;
+    for (int i = 0; i < 64; i++) begin
+      z    = make_address(TAG_B, 10'h1C3 + 10'(i), 6'd59);
+      hash = filter_hash(z[45:3]);
+      if (!model.filter_valid[hash] || !((model.filter_entry[hash] - source) inside {[16'd1 : 16'd1023]})) break;
+    end
+    retire_expect(0, z, number - 10'd1, number - 10'd2, 1, "check with L different from S after the APB reset, FLAG_ALL kept");
+    retire_expect(1, z, number - 10'd1, number - 10'd1, 0, "check with S = L after the APB reset");
+    tick();
+    ticks(6);
+    apb_read_expect(REG_FLAGS, 32'(pin_flags), "FLAGS across the APB reset");
+    if (core.loads_checked < 200) fail($sformatf("only %0d loads checked around the resets", core.loads_checked));
+    else pass_check();
+    apb_read_expect(REG_STATUS, 32'h0, "no sticky error after the resets");
+  endtask
+
+  // The workload's mix, first with FLAG_ALL at 0 and then at 1. With the bit
+  // set, a load that read a store in flight runs again until the stores
+  // before it are done, and the core must still retire loads and finish its
+  // stores.
+  localparam int PROGRESS_SLICE = 200;
+  localparam int FLAGS_PER_LOAD = 16;
+
+  task automatic test_flag_all_progress();
+    int        window = 3000;
+    real       loads_per_cycle [2];
+    real       commits_per_cycle [2];
+    bit [9:0]  next_number = 10'd0;
+    string     name [2] = '{"flag_all_off", "flag_all"};
+    int        least_loads [2] = '{2000, 500};
+
+    // Both passes and their drains add about 9,000 cycles to flag_all_all.
+    cycle_limit += 10_000;
+
+    for (int flag_all = 0; flag_all < 2; flag_all++) begin
+      int loads_before;
+      int dones_before;
+      apb_write(REG_CONTROL, flag_all ? 32'h14 : 32'h4);
+      core = new(64'(seed) + 64'd71, STYLE_WORKLOAD);
+      core.restart(cyc, next_number);
+      core.window_start = cyc + 200;
+      core.window_end   = cyc + 200 + window;
+      core_running = 1;
+      for (int t = 0; t < 200 + window; t += PROGRESS_SLICE) begin
+        loads_before = core.loads_checked;
+        dones_before = core.stores_done;
+        ticks(PROGRESS_SLICE);
+        if (core.loads_checked == loads_before || core.stores_done == dones_before) begin
+          fail($sformatf("%s: cycles %0d to %0d retired %0d loads and did %0d stores", name[flag_all], cyc - PROGRESS_SLICE, cyc,
+                         core.loads_checked - loads_before, core.stores_done - dones_before));
+        end
+      end
+      ticks(20);
+      drain_core(2000);
+      next_number = core.next_number;
+      loads_per_cycle[flag_all]   = real'(core.window_loads_retired) / window;
+      commits_per_cycle[flag_all] = real'(core.window_commits_confirmed) / window;
+      $display("%s: %0d loads retired and %0d commits confirmed in the window, %0d flags, %0d flag squashes, %0d loads checked, %0d L1 writes, at most %0d flags on one load",
+               name[flag_all], core.window_loads_retired, core.window_commits_confirmed, core.loads_flagged, core.flag_squashes,
+               core.loads_checked, core.stores_done, core.most_flags);
+      $display("FIGURE %s_loads_retired_per_cycle %.3f", name[flag_all], loads_per_cycle[flag_all]);
+      $display("FIGURE %s_commits_per_cycle %.3f", name[flag_all], commits_per_cycle[flag_all]);
+      apb_read_expect(REG_FLAGS, 32'(pin_flags), {"FLAGS in the mix, ", name[flag_all]});
+      if (flag_all == 0 && core.loads_flagged != 0) fail($sformatf("%0d loads flagged in the mix with FLAG_ALL at 0", core.loads_flagged));
+      else if (flag_all == 1 && core.loads_flagged == 0) fail("no load flagged in the mix with FLAG_ALL at 1");
+      else if (core.most_flags > FLAGS_PER_LOAD) fail($sformatf("%s: a load was flagged %0d times", name[flag_all], core.most_flags));
+      else if (core.loads_checked < least_loads[flag_all]) fail($sformatf("%s: only %0d loads checked", name[flag_all], core.loads_checked));
+      else pass_check();
+    end
+    apb_read_expect(REG_STATUS, 32'h0, "lawful traffic raises no sticky error");
+  endtask
+
+  // Random traffic with squashes, stalls and junk on idle fields while CONTROL
+  // steps through FLAG_ALL, PARTIAL_OFF and FORWARD_OFF, ending with FLAG_ALL
+  // set for the drain.
+  task automatic test_flag_all_random();
+    bit [31:0] values [12] = '{32'h10, 32'h18, 32'h19, 32'h11, 32'h0, 32'h10, 32'h8, 32'h18, 32'h1, 32'h11, 32'h0, 32'h10};
+    int        added = model.flags_added;
+
+    track_control = 1;
+    core = new(64'(seed) + 64'd83, STYLE_RANDOM);
+    core.restart(cyc);
+    fill_junk = 1;
+    core_running = 1;
+    foreach (values[i]) begin
+      ticks(500);
+      write_in_traffic(values[i]);
+    end
+    ticks(500);
+    drain_core(4000);
+    added = model.flags_added - added;
+    $display("flag_all_random: %0d loads checked, %0d flagged, %0d by FLAG_ALL alone, %0d flag squashes, %0d branch squashes, %0d replays, %0d L1 writes, at most %0d flags on one load",
+             core.loads_checked, core.loads_flagged, added, core.flag_squashes, core.branch_squashes, core.replays_seen,
+             core.stores_done, core.most_flags);
+    if (core.loads_checked < 1000 || core.flag_squashes < 10 || added < 100) begin
+      fail("random traffic did not reach enough loads, squashes and flags of FLAG_ALL");
+    end else if (core.most_flags > FLAGS_PER_LOAD) begin
+      fail($sformatf("a load was flagged %0d times in random traffic", core.most_flags));
+    end else begin
+      pass_check();
+    end
+    apb_read_expect(REG_FLAGS, 32'(pin_flags), "FLAGS after random traffic");
+    apb_read_expect(REG_STATUS, 32'h0, "lawful traffic raises no sticky error");
+  endtask
+
   // Sign-off takes twelve runs at most, so one run also holds every part
   // above, each from a core reset, and random traffic with the bit set.
   task automatic next_part();
     ticks(8);
     probing       = 0;
+    check_probing = 0;
     track_control = 0;
     fill_junk     = 0;
     core_running  = 0;
     probes.delete();
     probe_next = 0;
+    retire_probes.delete();
+    retire_probe_next = 0;
     windows.delete();
     core_reset(4);
     wait_ready();
@@ -3091,6 +3678,7 @@ module sfc_tb;
     string parts [$];
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($value$plusargs("error_limit=%d", error_limit));
     capacity_after = test_name == "random_capacity";
     if (capacity_after) test_name = "random";
     start_bench();
@@ -3098,12 +3686,17 @@ module sfc_tb;
     if (test_name == "partial_off_all") begin
       parts = '{"partial_off", "partial_off_wait", "partial_off_model", "partial_off_write", "partial_off_resets",
                 "partial_off_workload", "counter_width", "partial_off_random"};
+    end else if (test_name == "flag_all_all") begin
+      // The run takes the place of random in the metal-only ECO's twelve, so
+      // random traffic runs first as it would alone.
+      parts = '{"random", "flag_all", "flag_all_write", "flag_all_resets", "flag_all_progress", "flag_all_random"};
     end else begin
       parts = '{test_name};
     end
     foreach (parts[i]) begin
       if (i > 0) next_part();
       if (parts[i].substr(0, 10) == "partial_off" || parts[i] == "counter_width") require_partial_off();
+      if (parts[i].substr(0, 7) == "flag_all") require_flag_all();
       case (parts[i])
         "workload":       test_workload();
         "forward":        test_forward();
@@ -3123,6 +3716,11 @@ module sfc_tb;
         "partial_off_resets":   test_partial_off_resets();
         "partial_off_workload": test_partial_off_workload();
         "counter_width":        test_counter_width();
+        "flag_all":             test_flag_all();
+        "flag_all_write":       test_flag_all_write();
+        "flag_all_resets":      test_flag_all_resets();
+        "flag_all_progress":    test_flag_all_progress();
+        "flag_all_random":      test_flag_all_random();
         default:          fail($sformatf("unknown test %s", parts[i]));
       endcase
     end
