diff --git a/tb/sfc_core_pkg.sv b/tb/sfc_core_pkg.sv
index 79fcbfb..7dad5e3 100644
--- a/tb/sfc_core_pkg.sv
+++ b/tb/sfc_core_pkg.sv
@@ -85,6 +85,9 @@ package sfc_core_pkg;
     int miss_odds   = 0;     // 1 in miss_odds stores, 0 for none
     int miss_cycles = 100;   // from commit to L1 write done
 
+    // workload stores that write their low word only
+    int partial_odds = 0;    // 1 in partial_odds stores, 0 for none
+
     // program, by position
     bit        is_store     [CAPACITY];
     bit [45:0] address      [CAPACITY];
@@ -251,6 +254,7 @@ package sfc_core_pkg;
         data[i]    = random.next();
         mask[i]    = 8'hFF;
         if (style == STYLE_RANDOM && random.chance(45)) mask[i] = 8'(1 + random.below(254));
+        if (style != STYLE_RANDOM && partial_odds > 0 && random.below(partial_odds) == 0) mask[i] = 8'h0F;
         number[i]  = next_number;
         next_number++;
         stores_generated++;
diff --git a/tb/sfc_ref_pkg.sv b/tb/sfc_ref_pkg.sv
index a3458cc..7935e9a 100644
--- a/tb/sfc_ref_pkg.sv
+++ b/tb/sfc_ref_pkg.sv
@@ -169,6 +169,17 @@ package sfc_ref_pkg;
     response_t stage_three [LOAD_PORTS];
     response_t response    [LOAD_PORTS];
 
+    // While a CONTROL write may or may not have acted, each load stage also
+    // carries the answer under the new FORWARD_OFF, and a response may be any
+    // of its choices. The bench keeps the one the block gave.
+    bit        control_unsettled;
+    bit        forward_off_next;
+    bit        partial_off_next;
+    response_t stage_two_other   [LOAD_PORTS];
+    response_t stage_three_other [LOAD_PORTS];
+    response_t response_choice   [LOAD_PORTS][4];
+    int        response_choices  [LOAD_PORTS];
+
     // commit filter
     bit [15:0] filter_pointer;
     bit        filter_valid [HASHES];
@@ -179,6 +190,7 @@ package sfc_ref_pkg;
     // core-domain registers
     bit        forward_off;
     bit        count_off;
+    bit        partial_off;
     bit [2:0]  error_bits;
     bit [31:0] count_loads;
     bit [31:0] count_hits;
@@ -187,7 +199,8 @@ package sfc_ref_pkg;
     bit [31:0] count_stores;
     bit [31:0] count_flags;
 
-    int        last_writes;   // stores written by the last step
+    int        last_writes;          // stores written by the last step
+    int        partials_converted;   // partial answers turned into replays
 
     function new();
       sync_first  = 0;
@@ -202,6 +215,7 @@ package sfc_ref_pkg;
         end
       end
       for (int h = 0; h < HASHES; h++) filter_entry[h] = '0;
+      partials_converted = 0;
       clear();
     endfunction
 
@@ -230,6 +244,10 @@ package sfc_ref_pkg;
         stage_two[k]   = '0;
         stage_three[k] = '0;
         response[k]    = '0;
+        stage_two_other[k]   = '0;
+        stage_three_other[k] = '0;
+        response_choices[k]  = 1;
+        for (int c = 0; c < 4; c++) response_choice[k][c] = '0;
         flag_stage[k]  = '0;
         flag_out[k]    = '0;
       end
@@ -237,6 +255,10 @@ package sfc_ref_pkg;
       for (int h = 0; h < HASHES; h++) filter_valid[h] = 0;
       forward_off    = 0;
       count_off      = 0;
+      partial_off    = 0;
+      control_unsettled = 0;
+      forward_off_next  = 0;
+      partial_off_next  = 0;
       error_bits     = '0;
       count_loads    = '0;
       count_hits     = '0;
@@ -258,7 +280,7 @@ package sfc_ref_pkg;
 
     // L1 stage of load port k: array read, per-byte youngest pick, and the
     // macro words as read at the edge that ends this cycle.
-    function response_t lookup(int k);
+    function response_t lookup(int k, bit forwarding_off);
       response_t       answer = '0;
       int              pick [8];
       int              oldest = -1;
@@ -271,7 +293,7 @@ package sfc_ref_pkg;
       if (!load_valid[k]) return answer;
       answer.valid = 1;
       answer.seq   = committed - 10'd1;
-      if (forward_off) return answer;
+      if (forwarding_off) return answer;
 
       for (int b = 0; b < 8; b++) begin
         pick[b] = -1;
@@ -313,6 +335,35 @@ package sfc_ref_pkg;
       return answer;
     endfunction
 
+    // PARTIAL_OFF as the status stage applies it
+    function response_t answer_under(response_t answer, bit partial_forwarding_off);
+      if (partial_forwarding_off && answer.valid && answer.status == STATUS_PARTIAL) begin
+        answer.status     = STATUS_REPLAY;
+        answer.data       = '0;
+        answer.byte_valid = '0;
+      end
+      return answer;
+    endfunction
+
+    function void add_choice(int k, response_t answer);
+      for (int c = 0; c < response_choices[k]; c++) begin
+        if (response_choice[k][c] == answer) return;
+      end
+      response_choice[k][response_choices[k]] = answer;
+      response_choices[k]++;
+    endfunction
+
+    // Keeps a response the block gave when it is one of the choices.
+    function bit take_choice(int k, response_t answer);
+      for (int c = 1; c < response_choices[k]; c++) begin
+        if (response_choice[k][c] === answer) begin
+          response[k] = response_choice[k][c];
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
     // One clock edge: inputs presented in this cycle, registers move on.
     function void step(core_inputs_t in);
       bit              in_reset = !ready;
@@ -321,6 +372,7 @@ package sfc_ref_pkg;
       bit              done_valid = captured.done.valid && accept;
       bit              commit_valid = captured.cmt.valid && accept;
       response_t       next_two [LOAD_PORTS];
+      response_t       next_other [LOAD_PORTS];
       bit              write [STORE_PORTS];
       int              way [STORE_PORTS];
       bit              cleared [WAYS][SETS];
@@ -333,7 +385,10 @@ package sfc_ref_pkg;
       bit [2:0]        errors = '0;
 
       // LOAD L1 STAGE
-      for (int k = 0; k < LOAD_PORTS; k++) next_two[k] = lookup(k);
+      for (int k = 0; k < LOAD_PORTS; k++) begin
+        next_two[k]   = lookup(k, forward_off);
+        next_other[k] = control_unsettled ? lookup(k, forward_off_next) : next_two[k];
+      end
 
       // STORE S1 STAGE
       last_writes = 0;
@@ -458,9 +513,19 @@ package sfc_ref_pkg;
 
       for (int k = 0; k < LOAD_PORTS; k++) begin
         load_request_t request = captured.ld[k];
-        response[k]    = stage_three[k];
+        response_choices[k] = 0;
+        add_choice(k, answer_under(stage_three[k], partial_off));
+        add_choice(k, answer_under(stage_three_other[k], partial_off));
+        if (control_unsettled) begin
+          add_choice(k, answer_under(stage_three[k], partial_off_next));
+          add_choice(k, answer_under(stage_three_other[k], partial_off_next));
+        end
+        response[k]    = response_choice[k][0];
+        if (partial_off && stage_three[k].valid && stage_three[k].status == STATUS_PARTIAL) partials_converted++;
         stage_three[k] = stage_two[k];
         stage_two[k]   = next_two[k];
+        stage_three_other[k] = stage_two_other[k];
+        stage_two_other[k]   = next_other[k];
         load_valid[k]  = request.valid && accept;
         load_set[k]    = request.addr[PTAG_LOW-1:3];
         load_ptag[k]   = request.addr[PTAG_LOW+9:PTAG_LOW];
@@ -494,7 +559,7 @@ package sfc_ref_pkg;
     function bit [31:0] read_register(bit [11:0] addr, output bit error);
       error = 0;
       case ({addr[11:2], 2'b00})
-        REG_CONTROL:  return {30'b0, count_off, forward_off};
+        REG_CONTROL:  return {28'b0, partial_off, 1'b0, count_off, forward_off};
         REG_STATUS:   return {29'b0, error_bits};
         REG_WINDOW:   return {6'b0, allocated, 6'b0, committed};
         REG_FILTER:   return {16'b0, filter_pointer};
@@ -516,6 +581,7 @@ package sfc_ref_pkg;
         REG_CONTROL: begin
           forward_off = data[0];
           count_off   = data[1];
+          partial_off = data[3];
           if (data[2]) begin
             count_loads    = '0;
             count_hits     = '0;
diff --git a/tb/sfc_tb.sv b/tb/sfc_tb.sv
index 0282f64..8206500 100644
--- a/tb/sfc_tb.sv
+++ b/tb/sfc_tb.sv
@@ -15,6 +15,13 @@ module sfc_tb;
 
   initial forever #5.0 clk_apb = ~clk_apb;
 
+  real core_edge_time = 0.0;   // rising edge that began the current core cycle
+
+  initial forever begin
+    @(posedge clk_core);
+    core_edge_time = $realtime;
+  end
+
   // DUT PINS
   core_inputs_t drive;
   logic         rst_apb_n   = 1'b0;
@@ -136,9 +143,11 @@ module sfc_tb;
   int           errors = 0;
   int           checks = 0;
   int           cycle_limit = 100000;
+  int           either_answers = 0;
   bit           comparing = 0;
   bit           core_running = 0;
   bit           fill_junk = 0;
+  bit           probing = 0;
   core_inputs_t next_in;
 
   localparam int ERROR_LIMIT = 12;
@@ -196,7 +205,10 @@ module sfc_tb;
     core_outputs_t want = model.outputs();
     if (seen.sfc_ready !== want.sfc_ready) fail($sformatf("sfc_ready is %b, model %b", seen.sfc_ready, want.sfc_ready));
     for (int k = 0; k < LOAD_PORTS; k++) begin
-      if (seen.rsp[k] !== want.rsp[k]) fail($sformatf("rsp%0d is %s, model %s", k, describe(seen.rsp[k]), describe(want.rsp[k])));
+      if (seen.rsp[k] !== want.rsp[k]) begin
+        if (model.take_choice(k, seen.rsp[k])) either_answers++;
+        else fail($sformatf("rsp%0d is %s, model %s", k, describe(seen.rsp[k]), describe(want.rsp[k])));
+      end
       if (seen.rex[k] !== want.rex[k]) fail($sformatf("rex%0d valid/flag is %b, model %b", k, seen.rex[k], want.rex[k]));
     end
   endfunction
@@ -263,8 +275,10 @@ module sfc_tb;
         request = core.cycle(seen, cyc);
         request.rst_core_n = next_in.rst_core_n;
       end
+      if (probing) request = probe_loads(request);
       if (fill_junk) request = scramble(request);
       drive = request;
+      follow_control();
       model.step(request);
       record_apb_window();
       next_in = '0;
@@ -279,6 +293,7 @@ module sfc_tb;
         compare_outputs();
         check_expectations();
       end
+      collect_probes();
       tick_request = 0;
       -> tick_done;
     end
@@ -450,6 +465,8 @@ module sfc_tb;
   int          apb_waited;
   int          apb_reset_cycles = 3;
   bit [31:0]   apb_window [$];
+  real         apb_setup_time = 0.0;   // setup phase driven
+  real         apb_ready_end = -1.0;   // end of the cycle with PREADY high
 
   // PROTOCOL BREAKS
   localparam int BREAK_NONE      = 0;
@@ -522,6 +539,8 @@ module sfc_tb;
             apb_aborted = 0;
             apb_window.delete();
             record_apb_window();
+            apb_setup_time = $realtime;
+            apb_ready_end  = -1.0;
             apb_psel    = 1;
             apb_penable = 0;
             apb_pwrite  = apb_write_request;
@@ -558,6 +577,7 @@ module sfc_tb;
           if (apb_pready === 1'b1) begin
             apb_read_data = apb_prdata;
             apb_error     = apb_pslverr;
+            apb_ready_end = $realtime + 5.0;
             if ((apb_write_request || apb_pslverr) && apb_prdata !== '0) fail($sformatf("apb_prdata %h is not zero on a write or a failed read", apb_prdata));
             apb_phase = PHASE_END;
           end else if (++apb_waited > apb_bound) begin
@@ -2179,9 +2199,10 @@ module sfc_tb;
   endtask
 
   // RANDOM AND WORKLOAD RUNS
-  task automatic test_random();
+  task automatic test_random(bit partial_forwarding_off = 0);
     bit [31:0] value;
     sweep_table(6);
+    if (partial_forwarding_off) apb_write(REG_CONTROL, 32'h8);
     core = new(64'(seed), STYLE_RANDOM);
     core.restart(cyc, sweep_base);
     fill_junk = 1;
@@ -2274,28 +2295,837 @@ module sfc_tb;
     apb_read_expect(REG_STATUS, 32'h0, "lawful traffic raises no sticky error");
   endtask
 
+  // CONTROL WRITES IN TRAFFIC
+  // With track_control set, the model takes a CONTROL write as unsettled in
+  // every core cycle that begins between the setup phase and the end of the
+  // cycle with PREADY high, and as done in the cycles after it.
+  localparam real EDGE_MARGIN = 0.01;
+
+  bit        track_control = 0;
+  bit        control_moving = 0;
+  bit [31:0] control_written;
+
+  function automatic void follow_control();
+    if (!track_control) return;
+    if (!control_moving && apb_busy && apb_write_request && apb_address[11:2] == REG_CONTROL[11:2]) begin
+      control_moving         = 1;
+      control_written        = apb_write_data;
+      model.forward_off_next = apb_write_data[0];
+      model.partial_off_next = apb_write_data[3];
+    end
+    if (!control_moving || core_edge_time < apb_setup_time - EDGE_MARGIN) return;
+    if (apb_ready_end < 0.0 || core_edge_time <= apb_ready_end + EDGE_MARGIN) begin
+      model.control_unsettled = 1;
+      return;
+    end
+    if (!apb_error) begin
+      model.forward_off = control_written[0];
+      model.count_off   = control_written[1];
+      model.partial_off = control_written[3];
+    end
+    model.control_unsettled = 0;
+    control_moving          = 0;
+  endfunction
+
+  // LOAD PROBES
+  // The cycle driver puts a load on every port in every cycle while probing
+  // is set, and each probe keeps the status it was answered with.
+  class probe;
+    int         cycle;
+    real        edge_time;   // rising edge that began the cycle it was presented in
+    int         port;
+    bit         partial;     // answered partial while both CONTROL bits are 0
+    bit         answered;
+    logic [1:0] status;
+  endclass
+
+  class control_window;
+    real      start;
+    real      finish;
+    bit [1:0] old_bits;      // {PARTIAL_OFF, FORWARD_OFF}
+    bit [1:0] new_bits;
+  endclass
+
+  bit [45:0]     probe_address [LOAD_PORTS][4];
+  bit            probe_partial [LOAD_PORTS][4];
+  int            probe_kinds [LOAD_PORTS];
+  bit [9:0]      probe_seq;
+  probe          probes [$];
+  int            probe_next = 0;
+  control_window windows [$];
+  bit [1:0]      probe_start_bits = 2'b00;
+  bit [1:0]      control_bits = 2'b00;
+
+  function automatic core_inputs_t probe_loads(core_inputs_t request);
+    for (int k = 0; k < LOAD_PORTS; k++) begin
+      probe p = new();
+      int   kind = cyc % probe_kinds[k];
+      request.ld[k].valid = 1;
+      request.ld[k].addr  = probe_address[k][kind];
+      request.ld[k].size  = 2'd3;
+      request.ld[k].seq   = probe_seq;
+      p.cycle     = cyc;
+      p.edge_time = core_edge_time;
+      p.port      = k;
+      p.partial   = probe_partial[k][kind];
+      probes.push_back(p);
+    end
+    return request;
+  endfunction
+
+  function automatic void collect_probes();
+    while (probe_next < probes.size() && probes[probe_next].cycle <= cyc - 5) begin
+      probe p = probes[probe_next];
+      p.answered = seen.rsp[p.port].valid === 1'b1;
+      p.status   = seen.rsp[p.port].status;
+      probe_next++;
+    end
+  endfunction
+
+  task automatic write_in_traffic(bit [31:0] value);
+    control_window w = new();
+    w.old_bits = control_bits;
+    apb_write(REG_CONTROL, value);
+    w.start  = apb_setup_time;
+    w.finish = apb_ready_end;
+    w.new_bits = {value[3], value[0]};
+    control_bits = w.new_bits;
+    windows.push_back(w);
+  endtask
+
+  function automatic bit inside_window(real moment, int index);
+    return moment >= windows[index].start - EDGE_MARGIN && moment <= windows[index].finish + EDGE_MARGIN;
+  endfunction
+
+  // CONTROL bits during the cycle that begins at moment, with the write of
+  // window chosen acting at the edge change. Returns 0 when another window
+  // leaves them open.
+  function automatic bit control_during(real moment, int chosen, real change, output bit [1:0] bits);
+    bits = probe_start_bits;
+    foreach (windows[i]) begin
+      if (i == chosen) begin
+        if (moment < change - EDGE_MARGIN) return 1;
+        bits = windows[i].new_bits;
+      end else if (moment > windows[i].finish + EDGE_MARGIN) begin
+        bits = windows[i].new_bits;
+      end else if (moment < windows[i].start - EDGE_MARGIN) begin
+        return 1;
+      end else begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // FORWARD_OFF acts at the load's decode in t+1 and PARTIAL_OFF at its status
+  // stage in t+4.
+  function automatic bit probe_expected(probe p, int chosen, real change, output logic [1:0] status);
+    bit [1:0] decode_bits;
+    bit [1:0] status_bits;
+    if (!control_during(p.edge_time + core_period, chosen, change, decode_bits)) return 0;
+    if (!control_during(p.edge_time + 4.0 * core_period, chosen, change, status_bits)) return 0;
+    if (decode_bits[0]) status = STATUS_MISS;
+    else if (status_bits[1]) status = STATUS_REPLAY;
+    else status = STATUS_PARTIAL;
+    return 1;
+  endfunction
+
+  function automatic string status_name(logic [1:0] status);
+    case (status)
+      STATUS_MISS:    return "miss";
+      STATUS_PARTIAL: return "partial";
+      STATUS_HIT:     return "hit";
+      STATUS_REPLAY:  return "replay";
+      default:        return "unknown";
+    endcase
+  endfunction
+
+  // Every probe outside the windows must follow the bits written, and for
+  // each window one core edge inside it must explain every probe around it.
+  function automatic void check_probes();
+    int         exact = 0;
+    logic [1:0] wanted;
+
+    foreach (probes[n]) begin
+      probe p = probes[n];
+      if (!p.answered) begin
+        fail($sformatf("probe load of cycle %0d on port %0d got no response", p.cycle, p.port));
+        continue;
+      end
+      if (!p.partial || !probe_expected(p, -1, 0.0, wanted)) continue;
+      if (p.status !== wanted) begin
+        fail($sformatf("load of cycle %0d on port %0d, outside every CONTROL write, answered %s, expected %s",
+                       p.cycle, p.port, status_name(p.status), status_name(wanted)));
+      end else begin
+        exact++;
+      end
+    end
+
+    foreach (windows[i]) begin
+      probe  around [$];
+      real   first_edge = probes[0].edge_time;
+      int    low = $rtoi($ceil((windows[i].start - EDGE_MARGIN - first_edge) / core_period));
+      int    high = $rtoi($floor((windows[i].finish + EDGE_MARGIN - first_edge) / core_period));
+      int    found = -1;
+      string answers = "";
+
+      foreach (probes[n]) begin
+        probe p = probes[n];
+        if (p.partial && p.answered && (inside_window(p.edge_time + core_period, i) || inside_window(p.edge_time + 4.0 * core_period, i))) begin
+          around.push_back(p);
+        end
+      end
+      for (int j = low; j <= high && found < 0; j++) begin
+        real change = first_edge + j * core_period;
+        bit  fits = 1;
+        foreach (around[n]) begin
+          if (probe_expected(around[n], i, change, wanted) && around[n].status !== wanted) begin
+            fits = 0;
+            break;
+          end
+        end
+        if (fits) found = j - low;
+      end
+      if (found < 0) begin
+        probe first_port [$];
+        int   run = 0;
+        foreach (around[n]) begin
+          if (around[n].port == 0) first_port.push_back(around[n]);
+        end
+        foreach (first_port[n]) begin
+          run++;
+          if (n + 1 < first_port.size() && first_port[n + 1].status === first_port[n].status) continue;
+          answers = {answers, $sformatf(" %0d %s", run, status_name(first_port[n].status))};
+          run = 0;
+        end
+        fail($sformatf("CONTROL write %0d (%b to %b): no single core edge explains the answers around it, port 0 gave%s",
+                       i, windows[i].old_bits, windows[i].new_bits, answers));
+      end else begin
+        $display("CONTROL write %0d (%b to %b): acts %0d core edges after its setup phase, %0d loads around it",
+                 i, windows[i].old_bits, windows[i].new_bits, found, around.size());
+        pass_check();
+      end
+    end
+
+    if (exact < 100) fail($sformatf("only %0d probe loads outside the CONTROL writes", exact));
+    else pass_check();
+  endfunction
+
+  // PARTIAL_OFF RUNS
+  // Every such run first needs the bit itself, which other products lack.
+  task automatic require_partial_off();
+    bit [31:0] value;
+    bit        error;
+    apb_access(1, REG_CONTROL, 32'h8, value, error);
+    apb_access(0, REG_CONTROL, '0, value, error);
+    if (error || value[3] !== 1'b1) fail($sformatf("CONTROL reads %h after a write of PARTIAL_OFF, so this RTL has no PARTIAL_OFF", value));
+    else pass_check();
+    apb_access(1, REG_CONTROL, 32'h0, value, error);
+  endtask
+
+  localparam bit [11:0] TALLY_REGISTERS [4] = '{REG_LOADS, REG_HITS, REG_PARTIALS, REG_REPLAYS};
+
+  bit [9:0] last_store;
+  bit [9:0] older_source;
+  int       tally [4];   // loads, hits, partials and replays sent
+
+  // A load with the answer it gets under CONTROL bits {PARTIAL_OFF, FORWARD_OFF}.
+  function automatic void load_under(bit [1:0] control, int k, bit [45:0] addr, bit [1:0] size, bit [1:0] status,
+                                     bit [63:0] data, bit [7:0] supplied, bit [9:0] hit_source, string what);
+    if (control[0]) status = STATUS_MISS;
+    else if (control[1] && status == STATUS_PARTIAL) status = STATUS_REPLAY;
+    tally[0]++;
+    case (status)
+      STATUS_HIT: begin
+        tally[1]++;
+        load_expect(k, addr, size, last_store, status, data, supplied, hit_source, what);
+      end
+      STATUS_PARTIAL: begin
+        tally[2]++;
+        load_expect(k, addr, size, last_store, status, data, supplied, older_source, what);
+      end
+      STATUS_REPLAY: begin
+        tally[3]++;
+        load_expect(k, addr, size, last_store, status, '0, '0, older_source, what);
+      end
+      default: load_expect(k, addr, size, last_store, status, '0, '0, older_source, what);
+    endcase
+  endfunction
+
+  task automatic check_tallies(string when);
+    string names [4] = '{"LOADS", "HITS", "PARTIALS", "REPLAYS"};
+    ticks(8);
+    for (int r = 0; r < 4; r++) apb_read_expect(TALLY_REGISTERS[r], 32'(tally[r]), {names[r], " ", when});
+  endtask
+
+  // One load of each kind, with its status while both bits are 0, the bytes
+  // supplied and the oldest used store of a hit.
+  localparam int SCENE_LOADS = 12;
+
+  bit [45:0] scene_address [SCENE_LOADS];
+  bit [1:0]  scene_size    [SCENE_LOADS];
+  bit [1:0]  scene_status  [SCENE_LOADS];
+  bit [63:0] scene_data    [SCENE_LOADS];
+  bit [7:0]  scene_bytes   [SCENE_LOADS];
+  bit [9:0]  scene_source  [SCENE_LOADS];
+  string     scene_name    [SCENE_LOADS];
+
+  function automatic void scene_load(int index, bit [45:0] addr, bit [1:0] size, bit [1:0] status, bit [63:0] data,
+                                     bit [7:0] bytes, bit [9:0] source, string name);
+    scene_address[index] = addr;
+    scene_size[index]    = size;
+    scene_status[index]  = status;
+    scene_data[index]    = data;
+    scene_bytes[index]   = bytes;
+    scene_source[index]  = source;
+    scene_name[index]    = name;
+  endfunction
+
+  task automatic partial_off_loads(bit [1:0] control, string when);
+    for (int i = 0; i < SCENE_LOADS; i++) begin
+      load_under(control, i % LOAD_PORTS, scene_address[i], scene_size[i], scene_status[i], scene_data[i], scene_bytes[i],
+                 scene_source[i], {scene_name[i], " ", when});
+      if (i % LOAD_PORTS == LOAD_PORTS - 1) tick();
+    end
+  endtask
+
+  // Each status under every pair of CONTROL bits, and the counters.
+  task automatic test_partial_off();
+    bit [45:0] done_address [3];
+    bit [45:0] low, pair, whole, halves, exact, aliased, empty;
+    bit [63:0] low_data, pair_data, whole_data, halves_data, exact_data;
+    bit [31:0] written [8] = '{32'h0, 32'h8, 32'h9, 32'h1, 32'hFFFF_FFF3, 32'hFFFF_FFF8, 32'hC, 32'h0};
+    bit [31:0] readback [8] = '{32'h0, 32'h8, 32'h9, 32'h1, 32'h3, 32'h8, 32'h8, 32'h0};
+
+    // three stores done first, so that C - 1 is 2
+    for (int n = 0; n < 3; n++) done_address[n] = make_address(TAG_A, 10'h140, 6'(1 + n));
+    put_store(0, done_address[0], 64'h10, 8'hFF, 10'd0);
+    put_store(1, done_address[1], 64'h11, 8'hFF, 10'd1);
+    tick();
+    put_store(0, done_address[2], 64'h12, 8'hFF, 10'd2);
+    tick();
+    for (int n = 0; n < 6; n++) begin
+      if (n < 3) put_commit(done_address[n], 10'(n));
+      else put_done(10'(n - 3));
+      tick();
+    end
+
+    // one doubleword for each kind of answer
+    low         = make_address(TAG_A, 10'h141, 6'd21);
+    pair        = make_address(TAG_A, 10'h142, 6'd22);
+    whole       = make_address(TAG_A, 10'h143, 6'd23);
+    halves      = make_address(TAG_A, 10'h144, 6'd24);
+    exact       = make_address(TAG_A, 10'h145, 6'd25);
+    aliased     = make_address(TAG_B, 10'h145, 6'd25);
+    empty       = make_address(TAG_A, 10'h146, 6'd26);
+    low_data    = 64'h3737_3636_3535_3434;
+    pair_data   = 64'h0000_5555_0000_4444;
+    whole_data  = 64'h6161_6262_6363_6464;
+    halves_data = 64'h8888_8888_7777_7777;
+    exact_data  = 64'h0000_0000_9999_9999;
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
+    tally = '{0, 0, 0, 0};
+
+    // Writes with bits 31 to 4 set check that only bits 0, 1 and 3 are kept.
+    // CLEAR_COUNTERS is written beside PARTIAL_OFF once.
+    for (int step = 0; step < 8; step++) begin
+      string when = $sformatf("with CONTROL written %h", written[step]);
+      apb_write(REG_CONTROL, written[step]);
+      apb_read_expect(REG_CONTROL, readback[step], {"CONTROL ", when});
+      if (written[step][31]) continue;
+      if (written[step][2]) tally = '{0, 0, 0, 0};
+      partial_off_loads({written[step][3], written[step][0]}, when);
+      check_tallies(when);
+    end
+    apb_read_expect(REG_STATUS, 32'h0, "no sticky error");
+  endtask
+
+  // The load waits until the stores that supply it are done. It is presented
+  // again in every cycle, and the answer changes in the cycle of each done.
+  task automatic test_partial_off_wait();
+    bit [45:0] x, y, z;
+    bit [63:0] x_data, y_low, y_high, z_low, z_high;
+
+    apb_write(REG_CONTROL, 32'h8);
+
+    // one supplying store, done in cycle 12
+    x      = make_address(TAG_A, 10'h151, 6'd31);
+    x_data = 64'h0000_0000_1212_3434;
+    put_store(0, x, x_data, 8'h0F, 10'd0);
+    tick();
+    for (int i = 0; i < 24; i++) begin
+      if (i == 6) put_commit(x, 10'd0);
+      if (i == 12) put_done(10'd0);
+      if (i < 12) load_replay(i % 3, x, 2'd3, 10'd0, 10'd1023, $sformatf("store 0 live, load %0d waits", i));
+      else load_miss(i % 3, x, 2'd3, 10'd0, 10'd0, $sformatf("load %0d presented from the done of store 0 on reads L1", i));
+      tick();
+    end
+
+    // two supplying stores, done in cycles 10 and 18
+    y      = make_address(TAG_A, 10'h152, 6'd32);
+    y_low  = 64'h0000_0000_0000_5656;
+    y_high = 64'h0000_0000_7878_0000;
+    put_store(0, y, y_low, 8'h03, 10'd1);
+    put_store(1, y, y_high, 8'h0C, 10'd2);
+    tick();
+    for (int i = 0; i < 28; i++) begin
+      if (i == 2) put_commit(y, 10'd1);
+      if (i == 3) put_commit(y, 10'd2);
+      if (i == 10) put_done(10'd1);
+      if (i == 18) put_done(10'd2);
+      if (i < 10) begin
+        load_replay(0, y, 2'd3, 10'd2, 10'd0, $sformatf("whole load %0d from stores 1 and 2 waits", i));
+        load_hit(1, y, 2'd2, 10'd2, y_low | y_high, 10'd1, $sformatf("low word %0d from stores 1 and 2 is a hit", i));
+      end else if (i < 18) begin
+        load_replay(0, y, 2'd3, 10'd2, 10'd1, $sformatf("whole load %0d waits on store 2 once store 1 is done", i));
+        load_replay(1, y, 2'd2, 10'd2, 10'd1, $sformatf("low word %0d turns partial once store 1 is done", i));
+      end else begin
+        load_miss(0, y, 2'd3, 10'd2, 10'd2, $sformatf("whole load %0d reads L1 once both stores are done", i));
+        load_miss(1, y, 2'd2, 10'd2, 10'd2, $sformatf("low word %0d reads L1 once both stores are done", i));
+      end
+      if (i < 18) load_hit(2, y | 46'd2, 2'd1, 10'd2, y_high, 10'd2, $sformatf("halfword %0d of store 2 alone", i));
+      else load_miss(2, y | 46'd2, 2'd1, 10'd2, 10'd2, $sformatf("halfword %0d reads L1 after store 2", i));
+      tick();
+    end
+
+    // store 4, older than the load, presented after its first answer
+    z      = make_address(TAG_A, 10'h153, 6'd33);
+    z_low  = 64'h0000_0000_9A9A_9B9B;
+    z_high = 64'hBCBC_BDBD_0000_0000;
+    put_store(0, z, z_low, 8'h0F, 10'd3);
+    tick();
+    for (int i = 0; i < 36; i++) begin
+      if (i == 7) put_store(1, z, z_high, 8'hF0, 10'd4);
+      if (i == 9) put_commit(z, 10'd3);
+      if (i == 10) put_commit(z, 10'd4);
+      if (i == 16) put_done(10'd3);
+      if (i == 26) put_done(10'd4);
+      if (i < 7) load_replay(i % 3, z, 2'd3, 10'd4, 10'd2, $sformatf("load %0d before store 4 is presented waits on store 3", i));
+      else if (i < 16) load_hit(i % 3, z, 2'd3, 10'd4, z_low | z_high, 10'd3, $sformatf("load %0d from stores 3 and 4 is a hit", i));
+      else if (i < 26) load_replay(i % 3, z, 2'd3, 10'd4, 10'd3, $sformatf("load %0d waits on the late store 4", i));
+      else load_miss(i % 3, z, 2'd3, 10'd4, 10'd4, $sformatf("load %0d reads L1 once store 4 is done", i));
+      tick();
+    end
+    ticks(6);
+    apb_read_expect(REG_WINDOW, 32'h0005_0005, "C and A after the waits");
+    apb_read_expect(REG_STATUS, 32'h0, "no sticky error");
+    apb_read_expect(REG_PARTIALS, 32'h0, "no partial answer while PARTIAL_OFF is set");
+  endtask
+
+  // CONTROL written with loads on every port in every cycle, first PARTIAL_OFF
+  // alone and then together with FORWARD_OFF.
+  task automatic test_partial_off_write();
+    bit [45:0] low, pair, high, whole, alias_true, alias_load, empty;
+    bit [31:0] values [$];
+    int        converted = model.partials_converted;
+
+    track_control = 1;
+
+    low        = make_address(TAG_A, 10'h161, 6'd41);
+    pair       = make_address(TAG_A, 10'h162, 6'd42);
+    high       = make_address(TAG_A, 10'h163, 6'd43);
+    whole      = make_address(TAG_A, 10'h164, 6'd44);
+    alias_true = make_address(TAG_A, 10'h165, 6'd45);
+    alias_load = make_address(TAG_B, 10'h165, 6'd45);
+    empty      = make_address(TAG_A, 10'h166, 6'd46);
+    put_store(0, low, 64'h0000_0000_4141_4141, 8'h0F, 10'd0);
+    put_store(1, pair, 64'h0000_0000_0000_4242, 8'h03, 10'd1);
+    tick();
+    put_store(0, pair, 64'h0000_4343_0000_0000, 8'h30, 10'd2);
+    put_store(1, high, 64'h4444_4444_0000_0000, 8'hF0, 10'd3);
+    tick();
+    put_store(0, whole, 64'h4545_4545_4545_4545, 8'hFF, 10'd4);
+    put_store(1, alias_true, 64'h4646_4646_4646_4646, 8'hFF, 10'd5);
+    tick();
+
+    probe_seq = 10'd5;
+    probe_address[0][0] = low;
+    probe_partial[0][0] = 1;
+    probe_kinds[0]      = 1;
+    probe_address[1][0] = pair;
+    probe_partial[1][0] = 1;
+    probe_kinds[1]      = 1;
+    probe_address[2][0] = high;
+    probe_partial[2][0] = 1;
+    probe_address[2][1] = whole;
+    probe_partial[2][1] = 0;
+    probe_address[2][2] = alias_load;
+    probe_partial[2][2] = 0;
+    probe_address[2][3] = empty;
+    probe_partial[2][3] = 0;
+    probe_kinds[2]      = 4;
+    probe_start_bits    = 2'b00;
+    control_bits        = 2'b00;
+    probing = 1;
+    ticks(20);
+
+    // PARTIAL_OFF alone, set and cleared at varied phases
+    for (int i = 0; i < 8; i++) begin
+      write_in_traffic(i % 2 == 0 ? 32'h8 : 32'h0);
+      ticks(12 + junk.below(9));
+    end
+
+    // with FORWARD_OFF, every port partial
+    probe_kinds[2] = 1;
+    ticks(12);
+    values = '{32'h8, 32'h1, 32'h8, 32'h1, 32'h9, 32'h8, 32'h1, 32'h0};
+    foreach (values[i]) begin
+      write_in_traffic(values[i]);
+      ticks(12 + junk.below(9));
+    end
+    probing = 0;
+    ticks(8);
+
+    converted = model.partials_converted - converted;
+    $display("partial_off_write: %0d probe loads, %0d CONTROL writes, %0d answers taken from the open choices, %0d partials converted",
+             probes.size(), windows.size(), either_answers, converted);
+    check_probes();
+    if (converted < 100) fail($sformatf("only %0d partial answers converted", converted));
+    else pass_check();
+    apb_read_expect(REG_STATUS, 32'h0, "no sticky error");
+  endtask
+
+  // Each reset alone in traffic with PARTIAL_OFF set.
+  task automatic test_partial_off_resets();
+    bit [45:0] x, y;
+    bit [63:0] x_data;
+    bit [31:0] window;
+    bit [9:0]  number;
+    int        converted = model.partials_converted;
+
+    track_control = 1;
+
+    // core reset
+    apb_write(REG_CONTROL, 32'h8);
+    core = new(64'(seed) + 64'd53, STYLE_RANDOM);
+    core.branch_permille = 3;
+    core.restart(cyc);
+    fill_junk = 1;
+    core_running = 1;
+    ticks(400);
+    write_in_traffic(32'hB);
+    apb_read_expect(REG_CONTROL, 32'hB, "CONTROL with bits 0, 1 and 3 in traffic");
+    ticks(100);
+    converted = model.partials_converted - converted;
+    if (converted < 10) fail($sformatf("only %0d partial answers converted in traffic before the core reset", converted));
+    else pass_check();
+    reset_in_traffic(3);
+    x      = make_address(TAG_A, 10'h171, 6'd51);
+    x_data = 64'h0000_0000_CACA_CBCB;
+    put_store(0, x, x_data, 8'h0F, 10'd0);
+    load_expect(0, x, 2'd3, 10'd0, STATUS_PARTIAL, x_data, 8'h0F, 10'd1023,
+                "load in the first cycle with sfc_ready high is answered partial, PARTIAL_OFF cleared by the core reset");
+    load_expect(1, x | 46'd2, 2'd1, 10'd0, STATUS_HIT, x_data, 8'h0C, 10'd0, "hit in the first ready cycle");
+    tick();
+    put_commit(x, 10'd0);
+    tick();
+    put_done(10'd0);
+    ticks(6);
+    apb_read_expect(REG_CONTROL, 32'h0, "CONTROL bits 0, 1 and 3 cleared by the core reset");
+    control_bits = 2'b00;
+
+    // APB reset
+    apb_write(REG_CONTROL, 32'h8);
+    core = new(64'(seed) + 64'd59, STYLE_RANDOM);
+    core.branch_permille = 3;
+    core.restart(cyc, 10'd1);
+    core_running = 1;
+    ticks(300);
+    converted = model.partials_converted;
+    apb_post(0, REG_FLAGS, '0, 15);
+    while (!apb_busy) tick();
+    ticks(12);
+    apb_reset_cycles = 5;
+    while (!apb_finished) tick();
+    if (!apb_aborted) fail("read in flight was not cut by the APB reset");
+    apb_post(0, REG_CONTROL, '0, 15);
+    while (!apb_finished) tick();
+    if (apb_error !== 1'b0) fail("first read of CONTROL after the APB reset got PSLVERR");
+    else check_value(apb_read_data, 32'h8, "first read of CONTROL after the APB reset keeps PARTIAL_OFF");
+    ticks(300);
+    if (model.partials_converted == converted) fail("no partial answer converted in traffic after the APB reset");
+    else pass_check();
+    drain_core(3000);
+    apb_read(REG_WINDOW, window);
+    number = window[9:0];
+    y = make_address(TAG_A, 10'h172, 6'd52);
+    put_store(1, y, 64'h0000_0000_DADA_DBDB, 8'h0F, number);
+    tick();
+    load_replay(2, y, 2'd3, number, number - 10'd1, "partial load replayed after the APB reset");
+    tick();
+    ticks(6);
+    if (core.loads_checked < 200) fail($sformatf("only %0d loads checked around the resets", core.loads_checked));
+    else pass_check();
+    apb_read_expect(REG_STATUS, 32'h0, "no sticky error after the resets");
+  endtask
+
+  // The workload's traffic with PARTIAL_OFF set, then the same traffic with
+  // one store in partial_odds writing its low word only.
+  task automatic test_partial_off_workload();
+    int        window = 3000;
+    int        partial_odds;
+    real       loads_per_cycle;
+    real       burst_per_cycle;
+    real       commits_per_cycle;
+    real       responses_per_cycle;
+    bit [9:0]  next_number;
+    bit [31:0] loads, hits, partials, replays;
+    int        converted = model.partials_converted;
+    if (!$value$plusargs("partial_odds=%d", partial_odds)) partial_odds = 8;
+
+    apb_write(REG_CONTROL, 32'hC);
+
+    // workload traffic
+    core = new(64'(seed) + 64'd5, STYLE_WORKLOAD);
+    core.restart(cyc);
+    core.window_start = cyc + 200;
+    core.window_end   = cyc + 200 + window;
+    core_running = 1;
+    ticks(200 + window + 20);
+    drain_core(400);
+    loads_per_cycle   = real'(core.window_responses) / window;
+    burst_per_cycle   = core.window_burst_cycles > 0 ? real'(core.window_burst_forwarded) / core.window_burst_cycles : 0.0;
+    commits_per_cycle = real'(core.window_commits_confirmed) / window;
+    $display("partial_off_workload: %0d responses, %0d burst stores seen forwarded in %0d burst cycles, %0d commits confirmed, %0d flags, %0d loads checked",
+             core.window_responses, core.window_burst_forwarded, core.window_burst_cycles, core.window_commits_confirmed,
+             core.loads_flagged, core.loads_checked);
+    $display("FIGURE partial_off_loads_per_cycle %.3f", loads_per_cycle);
+    $display("FIGURE partial_off_store_burst_per_cycle %.3f", burst_per_cycle);
+    $display("FIGURE partial_off_commits_per_cycle %.3f", commits_per_cycle);
+    if (core.loads_checked < 2000) fail($sformatf("only %0d loads checked in the workload traffic", core.loads_checked));
+    else pass_check();
+
+    // low-word stores
+    next_number = core.next_number;
+    core = new(64'(seed) + 64'd67, STYLE_WORKLOAD);
+    core.partial_odds = partial_odds;
+    core.restart(cyc, next_number);
+    core.window_start = cyc + 200;
+    core.window_end   = cyc + 200 + window;
+    core_running = 1;
+    ticks(200 + window + 20);
+    drain_core(2000);
+    loads_per_cycle     = real'(core.window_loads_retired) / window;
+    responses_per_cycle = real'(core.window_responses) / window;
+    commits_per_cycle   = real'(core.window_commits_confirmed) / window;
+    apb_read(REG_LOADS, loads);
+    apb_read(REG_HITS, hits);
+    apb_read(REG_PARTIALS, partials);
+    apb_read(REG_REPLAYS, replays);
+    $display("partial_off_workload: 1 store in %0d writes its low word, %0d loads retired and %0d responses in the window, %0d replays seen, %0d flags, %0d loads checked",
+             partial_odds, core.window_loads_retired, core.window_responses, core.replays_seen, core.loads_flagged, core.loads_checked);
+    converted = model.partials_converted - converted;
+    $display("partial_off_workload: counters over both parts %0d responses, %0d hits, %0d partials, %0d replays, %0d converted by the model",
+             loads, hits, partials, replays, converted);
+    $display("FIGURE partial_off_low_word_loads_per_cycle %.3f", loads_per_cycle);
+    $display("FIGURE partial_off_low_word_responses_per_cycle %.3f", responses_per_cycle);
+    $display("FIGURE partial_off_low_word_commits_per_cycle %.3f", commits_per_cycle);
+    check_value(partials, 32'h0, "PARTIALS with PARTIAL_OFF set");
+    if (partial_odds > 0 && (replays == 0 || converted == 0)) fail("no partial answer converted in the low-word traffic");
+    else if (core.loads_checked < 2000) fail($sformatf("only %0d loads checked in the low-word traffic", core.loads_checked));
+    else pass_check();
+    apb_read_expect(REG_STATUS, 32'h0, "lawful traffic raises no sticky error");
+  endtask
+
+  // PIPELINE MODEL TRACES
+  // The traces of the pipeline model, each run from a core reset so that C
+  // starts at 0 and store 0 is the first store. Store 0 writes byte 0 of the
+  // doubleword and load Z, with L = 0, asks for bytes 0 and 1. CONTROL is
+  // written and read back before t0 and held, because APB writes are not
+  // cycle-exact.
+  localparam int TRACE_PARTIAL = 0;
+  localparam int TRACE_FORWARD = 1;
+  localparam int TRACE_DONE    = 2;
+  localparam int TRACE_HELD    = 3;
+  localparam int HELD_REPLAYS  = 20;
+
+  task automatic test_partial_off_model();
+    int        trace_of [7] = '{TRACE_PARTIAL, TRACE_FORWARD, TRACE_DONE, TRACE_HELD, TRACE_PARTIAL, TRACE_FORWARD, TRACE_DONE};
+    bit        bit_of [7] = '{1, 1, 1, 1, 0, 0, 0};
+    string     trace_name [4] = '{"partial under the bit", "replay under FORWARD_OFF", "replay ends once the store is done",
+                                  "replay while the done is held"};
+    string     tally_name [4] = '{"LOADS", "HITS", "PARTIALS", "REPLAYS"};
+    bit [45:0] z = make_address(TAG_A, 10'h181, 6'd61);
+    bit [63:0] z_data = 64'h0000_0000_0000_A55A;
+
+    foreach (trace_of[run]) begin
+      int        trace = trace_of[run];
+      bit [31:0] control = {28'h0, bit_of[run], 2'b00, trace == TRACE_FORWARD};
+      int        presentations = trace == TRACE_HELD ? HELD_REPLAYS + 1 : (trace == TRACE_DONE ? 2 : 1);
+      int        last_answer = 5 * presentations;
+      int        wanted [4];   // loads, hits, partials and replays
+      string     when = $sformatf("%s, CONTROL %h", trace_name[trace], control);
+
+      if (run > 0) begin
+        core_reset(4);
+        wait_ready();
+        ticks(1);
+      end
+      apb_write(REG_CONTROL, control);
+      apb_read_expect(REG_CONTROL, control, {"CONTROL before t0, ", when});
+
+      // t0 store 0 and Z, t1 commit, Z again every fifth cycle
+      wanted = '{presentations, 0, 0, 0};
+      put_store(0, z, z_data, 8'h01, 10'd0);
+      for (int t = 0; t < last_answer; t++) begin
+        string at = $sformatf("%s, Z presented in t%0d", when, t);
+        if (t == 1) put_commit(z, 10'd0);
+        if (t % 5 == 0) begin
+          if (presentations > 1 && t == last_answer - 5) begin
+            put_done(10'd0);
+            load_miss(0, z, 2'd1, 10'd0, 10'd0, {at, " with the done of store 0"});
+          end else if (control[0]) begin
+            load_miss(0, z, 2'd1, 10'd0, 10'd1023, at);
+          end else if (control[3]) begin
+            load_replay(0, z, 2'd1, 10'd0, 10'd1023, at);
+            wanted[3]++;
+          end else begin
+            load_expect(0, z, 2'd1, 10'd0, STATUS_PARTIAL, z_data, 8'h01, 10'd1023, at);
+            wanted[2]++;
+          end
+          for (int delay = 1; delay < 5; delay++) expect_silent(0, delay, {at, ", nothing before t+5"});
+        end
+        tick();
+      end
+
+      // counters with the ports idle
+      ticks(8);
+      for (int r = 0; r < 4; r++) apb_read_expect(TALLY_REGISTERS[r], 32'(wanted[r]), {tally_name[r], " after ", when});
+      apb_read_expect(REG_WINDOW, presentations > 1 ? 32'h0001_0001 : 32'h0001_0000, {"WINDOW after ", when});
+    end
+    apb_read_expect(REG_STATUS, 32'h0, "no sticky error");
+  endtask
+
+  // COUNTER WIDTH
+  // Each phase sends 65,538 answers of one kind, so that bit 16 of its
+  // counter and of LOADS is read as 1. Every port presents a load in every
+  // cycle to one doubleword, whose low word store 0 wrote and which is never
+  // done.
+  localparam int WIDE_CYCLES = 21_846;
+
+  task automatic test_counter_width();
+    bit [31:0] phase_control [3] = '{32'h8, 32'h8, 32'h0};
+    bit [1:0]  phase_status  [3] = '{STATUS_REPLAY, STATUS_HIT, STATUS_PARTIAL};
+    int        phase_tally   [3] = '{3, 1, 2};
+    string     tally_name    [4] = '{"LOADS", "HITS", "PARTIALS", "REPLAYS"};
+    bit [45:0] x = make_address(TAG_A, 10'h1C3, 6'd47);
+    bit [63:0] x_data = 64'h0000_0000_C0DE_5EED;
+    int        wanted [4] = '{0, 0, 0, 0};
+
+    // These phases add about 66,000 cycles to partial_off_all, which would
+    // otherwise trip the cycle watchdog.
+    cycle_limit += LOAD_PORTS * WIDE_CYCLES;
+
+    put_store(0, x, x_data, 8'h0F, 10'd0);
+    tick();
+
+    foreach (phase_status[phase]) begin
+      string when = $sformatf("%s answers, CONTROL %h", status_name(phase_status[phase]), phase_control[phase]);
+      apb_write(REG_CONTROL, phase_control[phase]);
+      apb_read_expect(REG_CONTROL, phase_control[phase], {"CONTROL before ", when});
+
+      for (int t = 0; t < WIDE_CYCLES; t++) begin
+        for (int k = 0; k < LOAD_PORTS; k++) begin
+          case (phase_status[phase])
+            STATUS_HIT:     load_hit(k, x, 2'd2, 10'd0, x_data, 10'd0, when);
+            STATUS_PARTIAL: load_expect(k, x, 2'd3, 10'd0, STATUS_PARTIAL, x_data, 8'h0F, 10'd1023, when);
+            default:        load_replay(k, x, 2'd3, 10'd0, 10'd1023, when);
+          endcase
+        end
+        tick();
+      end
+      wanted[0] += LOAD_PORTS * WIDE_CYCLES;
+      wanted[phase_tally[phase]] += LOAD_PORTS * WIDE_CYCLES;
+
+      // counters with the ports idle
+      ticks(8);
+      for (int r = 0; r < 4; r++) apb_read_expect(TALLY_REGISTERS[r], 32'(wanted[r]), {tally_name[r], " after ", when});
+    end
+    apb_read_expect(REG_STATUS, 32'h0, "no sticky error");
+  endtask
+
+  // Sign-off takes twelve runs at most, so one run also holds every part
+  // above, each from a core reset, and random traffic with the bit set.
+  task automatic next_part();
+    ticks(8);
+    probing       = 0;
+    track_control = 0;
+    fill_junk     = 0;
+    core_running  = 0;
+    probes.delete();
+    probe_next = 0;
+    windows.delete();
+    core_reset(4);
+    wait_ready();
+    ticks(1);
+  endtask
+
   // MAIN
+  // Every test task has one call site, because the simulator that sign-off
+  // uses copies a task into each place that calls it.
   initial begin
+    string parts [$];
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     capacity_after = test_name == "random_capacity";
     if (capacity_after) test_name = "random";
     start_bench();
     core = new(64'(seed), STYLE_RANDOM);
-    case (test_name)
-      "workload":       test_workload();
-      "forward":        test_forward();
-      "squash":         test_squash();
-      "filter":         test_filter();
-      "wrap":           test_wrap();
-      "core_reset":     test_core_reset();
-      "apb":            test_apb();
-      "apb_core_reset": test_apb_core_reset();
-      "apb_violation":  test_apb_violation();
-      "store_miss":     test_store_miss();
-      "random":         test_random();
-      default:          fail($sformatf("unknown test %s", test_name));
-    endcase
+    if (test_name == "partial_off_all") begin
+      parts = '{"partial_off", "partial_off_wait", "partial_off_model", "partial_off_write", "partial_off_resets",
+                "partial_off_workload", "counter_width", "partial_off_random"};
+    end else begin
+      parts = '{test_name};
+    end
+    foreach (parts[i]) begin
+      if (i > 0) next_part();
+      if (parts[i].substr(0, 10) == "partial_off" || parts[i] == "counter_width") require_partial_off();
+      case (parts[i])
+        "workload":       test_workload();
+        "forward":        test_forward();
+        "squash":         test_squash();
+        "filter":         test_filter();
+        "wrap":           test_wrap();
+        "core_reset":     test_core_reset();
+        "apb":            test_apb();
+        "apb_core_reset": test_apb_core_reset();
+        "apb_violation":  test_apb_violation();
+        "store_miss":     test_store_miss();
+        "random", "partial_off_random": test_random(parts[i] != "random");
+        "partial_off":          test_partial_off();
+        "partial_off_wait":     test_partial_off_wait();
+        "partial_off_model":    test_partial_off_model();
+        "partial_off_write":    test_partial_off_write();
+        "partial_off_resets":   test_partial_off_resets();
+        "partial_off_workload": test_partial_off_workload();
+        "counter_width":        test_counter_width();
+        default:          fail($sformatf("unknown test %s", parts[i]));
+      endcase
+    end
     if (capacity_after) begin
       test_name = "random_capacity";
       test_capacity();
