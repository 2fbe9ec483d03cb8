diff --git a/rtl/sfc.sv b/rtl/sfc.sv
--- a/rtl/sfc.sv
+++ b/rtl/sfc.sv
@@ -290,6 +290,7 @@ module sfc
 
   // LOAD PIPELINES
   logic forward_off;
+  logic partial_off;
 
   for (genvar port = 0; port < LOAD_PORTS; port++) begin : g_load
     sfc_load_pipe #(
@@ -305,6 +306,7 @@ module sfc
       .accept            (accept),
       .committed         (committed),
       .forward_off       (forward_off),
+      .partial_off       (partial_off),
       .set_select        (load_set_select[port]),
       .way_valid         (load_way_valid[port]),
       .way_ptag          (load_way_ptag[port]),
@@ -394,7 +396,8 @@ module sfc
     .committed          (committed),
     .allocated          (allocated),
     .filter_pointer_ext (filter_pointer_ext),
-    .forward_off        (forward_off)
+    .forward_off        (forward_off),
+    .partial_off        (partial_off)
   );
 
   // SCAN
diff --git a/rtl/sfc_load_pipe.sv b/rtl/sfc_load_pipe.sv
--- a/rtl/sfc_load_pipe.sv
+++ b/rtl/sfc_load_pipe.sv
@@ -18,6 +18,7 @@ module sfc_load_pipe
   input  logic                                  accept,
   input  logic [SEQ_BITS-1:0]                   committed,
   input  logic                                  forward_off,
+  input  logic                                  partial_off,
 
   // PARTIAL-TAG ARRAY READ
   output logic [SETS-1:0]                       set_select,
@@ -366,6 +367,14 @@ module sfc_load_pipe
     end
   end
 
+  // L3 PARTIAL OFF
+  // A load that would be answered partial is answered replay instead. The
+  // sequence number is C - 1 for both, so only data, byte valids and
+  // status[1] change.
+  logic answer_replay;
+
+  assign answer_replay = replay | (partial_off & status == STATUS_PARTIAL);
+
   // L4 RESPONSE REGISTERS
   // Every field is zero while rsp_valid is low, so the gate also opens for
   // the cycle after a response and during reset to load the zeros.
@@ -396,9 +405,9 @@ module sfc_load_pipe
       rsp_status     <= STATUS_MISS;
       rsp_seq        <= '0;
     end else begin
-      rsp_data       <= replay ? '0 : l3_data;
-      rsp_byte_valid <= replay ? '0 : l3_forwarded;
-      rsp_status     <= status;
+      rsp_data       <= answer_replay ? '0 : l3_data;
+      rsp_byte_valid <= answer_replay ? '0 : l3_forwarded;
+      rsp_status     <= answer_replay ? STATUS_REPLAY : status;
       rsp_seq        <= (status == STATUS_HIT) ? l3_oldest : l3_source;
     end
   end
diff --git a/rtl/sfc_regs.sv b/rtl/sfc_regs.sv
--- a/rtl/sfc_regs.sv
+++ b/rtl/sfc_regs.sv
@@ -29,7 +29,8 @@ module sfc_regs
   input  logic [9:0]       allocated,
   input  logic [15:0]      filter_pointer_ext,
 
-  output logic             forward_off
+  output logic             forward_off,
+  output logic             partial_off
 );
 
   // REGISTER MAP
@@ -113,7 +114,11 @@ module sfc_regs
   always_comb begin
     register_value = '0;
     case (held_address)
-      WORD_CONTROL:  register_value[1:0]   = {count_off, forward_off};
+      WORD_CONTROL: begin
+        register_value[0]     = forward_off;
+        register_value[1]     = count_off;
+        register_value[3]     = partial_off;
+      end
       WORD_STATUS:   register_value[2:0]   = status;
       WORD_WINDOW: begin
         register_value[9:0]   = committed;
@@ -180,9 +185,11 @@ module sfc_regs
     if (!rst_n) begin
       forward_off <= 1'b0;
       count_off   <= 1'b0;
+      partial_off <= 1'b0;
     end else if (write_control) begin
       forward_off <= held_write_data[0];
       count_off   <= held_write_data[1];
+      partial_off <= held_write_data[3];
     end
   end
 
