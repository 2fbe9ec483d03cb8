--- a/rtl/sfc.sv
+++ b/rtl/sfc.sv
@@ -291,6 +291,7 @@
   // LOAD PIPELINES
   logic forward_off;
   logic partial_off;
+  logic flag_all;
 
   for (genvar port = 0; port < LOAD_PORTS; port++) begin : g_load
     sfc_load_pipe #(
@@ -340,6 +341,7 @@
     .accept             (accept),
     .squash_valid       (squash_valid),
     .squash_seq         (squash_seq),
+    .flag_all           (flag_all),
     .rex_valid          (rex_valid),
     .rex_flag           (rex_flag),
     .filter_pointer_ext (filter_pointer_ext),
@@ -397,7 +399,8 @@
     .allocated          (allocated),
     .filter_pointer_ext (filter_pointer_ext),
     .forward_off        (forward_off),
-    .partial_off        (partial_off)
+    .partial_off        (partial_off),
+    .flag_all           (flag_all)
   );
 
   // SCAN
--- a/rtl/sfc_commit_filter.sv
+++ b/rtl/sfc_commit_filter.sv
@@ -17,6 +17,7 @@
   input  logic             accept,
   input  logic             squash_valid,
   input  logic [9:0]       squash_seq,
+  input  logic             flag_all,
 
   // RE-EXECUTE FLAGS
   output logic [2:0]       rex_valid,
@@ -228,8 +229,10 @@
                  && check_commit_entry[15:10] == check_source_wrap_next[port]
                  && check_wrap[port] && check_commit_entry[9:0] <= check_load[port];
 
+      // Rule (e) never takes a load with S = L, so the oldest load retires.
       flagged[port] = check_valid[port]
-                   && (check_order[port] || entry_hit || (check_bypass[port] && (bypass_low || bypass_high)));
+                   && (check_order[port] || entry_hit || (check_bypass[port] && (bypass_low || bypass_high))
+                       || (flag_all && check_span[port]));
     end
   end
 
--- a/rtl/sfc_regs.sv
+++ b/rtl/sfc_regs.sv
@@ -30,7 +30,8 @@
   input  logic [15:0]      filter_pointer_ext,
 
   output logic             forward_off,
-  output logic             partial_off
+  output logic             partial_off,
+  output logic             flag_all
 );
 
   // REGISTER MAP
@@ -118,6 +119,7 @@
         register_value[0]     = forward_off;
         register_value[1]     = count_off;
         register_value[3]     = partial_off;
+        register_value[4]     = flag_all;
       end
       WORD_STATUS:   register_value[2:0]   = status;
       WORD_WINDOW: begin
@@ -186,10 +188,12 @@
       forward_off <= 1'b0;
       count_off   <= 1'b0;
       partial_off <= 1'b0;
+      flag_all    <= 1'b0;
     end else if (write_control) begin
       forward_off <= held_write_data[0];
       count_off   <= held_write_data[1];
       partial_off <= held_write_data[3];
+      flag_all    <= held_write_data[4];
     end
   end
 
