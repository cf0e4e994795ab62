--- a/model/atc_ref_pkg.sv
+++ b/model/atc_ref_pkg.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] REG_FAULT_COUNT = 12'h03c;
   localparam logic [11:0] REG_PARITY_COUNT = 12'h040;
   localparam logic [11:0] REG_CANCEL_COUNT = 12'h044;
-  localparam logic [31:0] ID_VALUE = 32'h4154_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4154_4303;
   localparam logic [31:0] CTRL_RESET = 32'h0000_001f;
   localparam logic [31:0] CTRL_CHECK48 = 32'h0000_0020;
 
--- a/model/atc_ref_model.sv
+++ b/model/atc_ref_model.sv
@@ -66,6 +66,12 @@
   } invalidation_t;
 
   typedef struct {
+    logic [127:0]    word;
+    longint unsigned inv_edge;
+    longint unsigned icpl_edge;
+  } completed_invalidation_t;
+
+  typedef struct {
     longint unsigned accepted;
     longint unsigned noncanonical;
     longint unsigned translated;
@@ -105,6 +111,7 @@
   int open_treq_of_key[page_key_t];
   int treqs_of_key[page_key_t];
   invalidation_t open_invalidations[$];
+  completed_invalidation_t completed_invalidations[$];
   longint unsigned last_translated[logic [68:0]];
   longint unsigned last_fault[logic [68:0]];
   longint unsigned order_number = 0;
@@ -139,6 +146,7 @@
     open_treq_of_key.delete();
     treqs_of_key.delete();
     open_invalidations.delete();
+    completed_invalidations.delete();
     last_translated.delete();
     last_fault.delete();
     clear_tally();
@@ -454,6 +462,7 @@
       return;
     end
     entry = open_invalidations.pop_front();
+    completed_invalidations.push_back('{entry.word, entry.inv_edge, edge_index});
     itag = entry.word[4:0];
     if (data[31:0] != (32'd1 << itag) || data[34:32] != 3'd1 || data[127:35] != '0)
       report_error($sformatf("Invalidate Completion %h where itag %0d is next", data, itag));
