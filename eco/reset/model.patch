--- a/model/atc_ref_pkg.sv
+++ b/model/atc_ref_pkg.sv
@@ -353,6 +353,10 @@
   bit fixed_completion_order = 0;
   bit hold_key[page_key_t];
 
+  // Engines and endpoint keep their words offered while rst_n is low, as
+  // sources that the block's reset does not reach.
+  bit offer_through_reset = 0;
+
   typedef struct {
     logic [3:0]      cause;
     int              engine;
@@ -463,6 +467,7 @@
     grant_all_percent = 0;
     completion_hold = 0;
     fixed_completion_order = 0;
+    offer_through_reset = 0;
     hold_key.delete();
     unexpected_queue.delete();
     invalidation_queue.delete();
--- a/model/atc_ref_engine.sv
+++ b/model/atc_ref_engine.sv
@@ -26,7 +26,7 @@
   // Inputs change at the falling edge and hold until the next one, so the
   // design samples them with half a period of setup and hold.
   always @(negedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n && !offer_through_reset) begin
       engine_queue[ENGINE].delete();
       holding = 0;
       taken = 0;
--- a/model/atc_ref_endpoint.sv
+++ b/model/atc_ref_endpoint.sv
@@ -31,6 +31,7 @@
   bit tcpl_taken = 0;
   bit inv_holding = 0;
   bit inv_taken = 0;
+  bit offered_in_reset = 0;
 
   initial begin
     xlt_ready = 0;
@@ -84,7 +85,7 @@
     longint unsigned edge_index;
     int pick;
     edge_index = clk_edges + 1;
-    if (!rst_n) begin
+    if (!rst_n && !offer_through_reset) begin
       scheduled.delete();
       unexpected_queue.delete();
       invalidation_queue.delete();
@@ -99,10 +100,24 @@
       inv_valid = 0;
       icpl_ready = 0;
     end else begin
+      // Requests taken in the reset get no answer. Once it ends, the ATS
+      // state is cleared, a completion still offered counts as unexpected
+      // and the itags of abandoned invalidations are free again.
+      if (!rst_n) begin
+        offered_in_reset = 1;
+      end else if (offered_in_reset) begin
+        offered_in_reset = 0;
+        scheduled.delete();
+        tcpl_meta.unexpected = 1;
+        foreach (itag_busy[i]) itag_busy[i] = 0;
+        if (inv_holding && !inv_taken) itag_busy[inv_data[4:0]] = 1;
+        foreach (invalidation_queue[i]) itag_busy[invalidation_queue[i][4:0]] = 1;
+      end
+
       xlt_ready = chance(xlt_ready_percent);
       icpl_ready = chance(icpl_ready_percent);
       treq_ready = chance(treq_ready_percent);
-      if (treq_valid && treq_ready) answer(treq_data, edge_index);
+      if (treq_valid && treq_ready && rst_n) answer(treq_data, edge_index);
 
       // completions
       if (tcpl_taken) tcpl_holding = 0;
