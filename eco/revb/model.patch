--- a/model/atc_ref_pkg.sv
+++ b/model/atc_ref_pkg.sv
@@ -24,8 +24,9 @@
   localparam logic [11:0] REG_FAULT_COUNT = 12'h03c;
   localparam logic [11:0] REG_PARITY_COUNT = 12'h040;
   localparam logic [11:0] REG_CANCEL_COUNT = 12'h044;
-  localparam logic [31:0] ID_VALUE = 32'h4154_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4154_4302;
   localparam logic [31:0] CTRL_RESET = 32'h0000_001f;
+  localparam logic [31:0] CTRL_CHECK48 = 32'h0000_0020;
 
   // fault causes, 0 standing for a translated request
   localparam logic [3:0] CAUSE_NONE = 4'd0;
@@ -89,6 +90,10 @@
     return va[63:57] == {7{va[56]}};
   endfunction
 
+  function automatic bit canonical48(logic [63:0] va);
+    return va[63:48] == {16{va[47]}};
+  endfunction
+
   function automatic perms_t needed_perms(logic [1:0] access);
     case (access)
       ACCESS_READ: return PERM_R;
@@ -367,6 +372,33 @@
   logic [127:0] invalidation_queue[$];
   bit itag_busy[ITAGS];
 
+  // CTRL[5] writes as the ports show them. A request that left at or before
+  // old_until is judged by the value before the write, and one accepted at or
+  // after new_from by the value written. A write cut by apb_presetn keeps
+  // new_from open until a later write completes.
+  typedef struct {
+    longint unsigned old_until;
+    longint unsigned new_from;
+    logic            value;
+  } ctrl_write_t;
+
+  ctrl_write_t check48_writes[$];
+
+  // the values of CTRL[5] that may judge a request, as {1, 0}
+  function automatic logic [1:0] check48_values(longint unsigned accepted, longint unsigned left);
+    logic [1:0] values;
+    logic standing;
+    standing = 0;
+    foreach (check48_writes[i])
+      if (check48_writes[i].new_from <= accepted) standing = check48_writes[i].value;
+    values = 2'b00;
+    values[standing] = 1;
+    foreach (check48_writes[i])
+      if (check48_writes[i].new_from > accepted && check48_writes[i].old_until < left)
+        values[check48_writes[i].value] = 1;
+    return values;
+  endfunction
+
   function automatic request_t make_request(int engine, logic [63:0] va, logic pasid_valid, logic [19:0] pasid,
                                             logic priv, logic [1:0] access);
     request_t request;
--- a/model/atc_ref_model.sv
+++ b/model/atc_ref_model.sv
@@ -37,6 +37,7 @@
     page_key_t       key;
     perms_t          needs;
     bit              is_canonical;
+    bit              is_canonical48;
   } pending_t;
 
   typedef struct {
@@ -74,6 +75,9 @@
     longint unsigned completions;
     longint unsigned unexpected;
     longint unsigned icpls;
+    longint unsigned check48_faults;
+    longint unsigned check48_passes;
+    longint unsigned check48_either;
     bit              fault_logged;
     bit              more_faults;
     logic [3:0]      first_cause;
@@ -157,6 +161,7 @@
     entry.key = request_key(entry.word);
     entry.needs = needed_perms(entry.word.access);
     entry.is_canonical = canonical(entry.word.va);
+    entry.is_canonical48 = canonical48(entry.word.va);
     pending[entry.word.tag] = entry;
     key_tags[entry.key].push_back(entry.word.tag);
     if (entry.is_canonical) key_needs[entry.key] = key_needs.exists(entry.key) ? key_needs[entry.key] | entry.needs
@@ -196,6 +201,19 @@
     return 0;
   endfunction
 
+  // Whether the 48-bit check faults the request, as {must, may}. A request
+  // that it cannot reach gives {0, 0}.
+  function automatic logic [1:0] check48_outcome(pending_t entry, longint unsigned leave_edge);
+    logic [1:0] values;
+    if (!entry.is_canonical || entry.is_canonical48) return 2'b00;
+    values = check48_values(entry.accept_edge, leave_edge);
+    if (values == 2'b11) begin
+      tally.check48_either++;
+      return 2'b01;
+    end
+    return values[1] ? 2'b11 : 2'b00;
+  endfunction
+
   // Requests of one engine to one page leave in acceptance order, on xlt_
   // and on the fault port each. A cancel keeps that order, since the port
   // sends its cancelled requests again in order. Between engines the order
@@ -203,7 +221,7 @@
   // change, so it is not judged here.
   function automatic void check_order(pending_t entry, logic [3:0] cause);
     logic [68:0] order_key;
-    if (!entry.is_canonical) return;
+    if (!entry.is_canonical || cause == CAUSE_NONCANONICAL) return;
     order_key = {2'(entry.engine), entry.key};
     if (cause == CAUSE_NONE) begin
       if (last_translated.exists(order_key) && last_translated[order_key] > entry.order_number)
@@ -236,6 +254,7 @@
       tally.translated++;
     end else begin
       tally.faults++;
+      if (cause == CAUSE_NONCANONICAL && entry.is_canonical) tally.noncanonical++;
       if (cause == CAUSE_UNTRANSLATED) tally.untranslated_faults++;
       if (tally.fault_logged) begin
         tally.more_faults = 1;
@@ -254,6 +273,7 @@
     pending_t entry;
     translation_t page;
     logic [3:0] expected;
+    logic [1:0] check48;
     word = data;
     if (!pending.exists(word.tag)) begin
       report_error($sformatf("translated request with tag %h, which is not outstanding", word.tag));
@@ -264,9 +284,13 @@
         || word.pasid_valid != entry.word.pasid_valid || word.priv != entry.word.priv
         || word.access != entry.word.access)
       report_error($sformatf("translated word %h does not carry the fields of %s", data, describe(entry)));
+    check48 = check48_outcome(entry, edge_index);
     if (!entry.is_canonical) begin
       report_error($sformatf("noncanonical %s was translated", describe(entry)));
+    end else if (check48[1]) begin
+      report_error($sformatf("%s was translated where CTRL[5] was set for all of its stay", describe(entry)));
     end else begin
+      if (!entry.is_canonical48 && !check48[0]) tally.check48_passes++;
       if (!justified(entry, CAUSE_NONE, word.pa[55:12], edge_index))
         report_error($sformatf("frame %h for %s comes from no completion in force", word.pa[55:12],
                                describe(entry)));
@@ -289,6 +313,7 @@
     fault_t word;
     pending_t entry;
     logic [3:0] expected;
+    logic [1:0] check48;
     word = data;
     if (!pending.exists(word.tag)) begin
       report_error($sformatf("fault with tag %h on engine %0d, which is not outstanding", word.tag, engine));
@@ -297,13 +322,20 @@
     entry = pending[word.tag];
     if (entry.engine != engine)
       report_error($sformatf("fault of %s left on engine port %0d", describe(entry), engine));
+    check48 = check48_outcome(entry, edge_index);
     if (word.cause == CAUSE_NONCANONICAL) begin
-      if (entry.is_canonical) report_error($sformatf("canonical %s faulted as noncanonical", describe(entry)));
+      if (entry.is_canonical && !check48[0])
+        report_error($sformatf("canonical %s faulted as noncanonical", describe(entry)));
+      else if (check48[1]) tally.check48_faults++;
     end else if (!entry.is_canonical) begin
       report_error($sformatf("noncanonical %s faulted with cause %0d", describe(entry), word.cause));
+    end else if (check48[1]) begin
+      report_error($sformatf("%s faulted with cause %0d where CTRL[5] was set for all of its stay", describe(entry),
+                             word.cause));
     end else if (word.cause < CAUSE_DENIED || word.cause > CAUSE_ERROR) begin
       report_error($sformatf("%s faulted with unknown cause %0d", describe(entry), word.cause));
     end else begin
+      if (!entry.is_canonical48 && !check48[0]) tally.check48_passes++;
       if (!justified(entry, word.cause, '0, edge_index))
         report_error($sformatf("fault cause %0d for %s comes from no completion in force", word.cause,
                                describe(entry)));
@@ -320,6 +352,13 @@
 
   // endpoint streams
 
+  // Only a request that passed the noncanonical check, with CTRL[5] clear
+  // at some point of its stay, can ask for a translation.
+  function automatic bit may_request(pending_t entry, longint unsigned edge_index);
+    if (!entry.is_canonical) return 0;
+    return entry.is_canonical48 || check48_values(entry.accept_edge, edge_index)[0];
+  endfunction
+
   function automatic void check_treq(logic [127:0] data, longint unsigned edge_index);
     int tag;
     page_key_t key;
@@ -341,7 +380,8 @@
     covers_one = 0;
     if (key_tags.exists(key))
       for (int i = 0; i < key_tags[key].size(); i++)
-        if ((pending[key_tags[key][i]].needs & ~requested) == 3'd0) covers_one = 1;
+        if ((pending[key_tags[key][i]].needs & ~requested) == 3'd0 && may_request(pending[key_tags[key][i]], edge_index))
+          covers_one = 1;
     allowed = PERM_R;
     if (key_needs.exists(key)) allowed |= key_needs[key];
     if (key_granted.exists(key)) allowed |= key_granted[key];
--- /dev/null
+++ b/model/atc_ref_control.sv
@@ -0,0 +1,95 @@
+module atc_ref_control (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        pclk,
+  input logic        presetn,
+  input logic        psel,
+  input logic        pwrite,
+  input logic [11:0] paddr,
+  input logic [31:0] pwdata,
+  input logic        pready,
+  input logic        pslverr
+);
+
+  import atc_ref_pkg::*;
+
+  localparam longint unsigned NEVER = 64'hffff_ffff_ffff_ffff;
+
+  // clk edges, numbered as the checker numbers them
+  longint unsigned edges = 0;
+  realtime edge_time = 0.0;
+
+  // APB side
+  bit in_access = 0;
+  int open_write = -1;
+  int cut_writes[$];
+  longint unsigned before_cycle = 0;
+
+  // the write whose PREADY cycle has ended, waiting for the next clk edge
+  int done_write = -1;
+  realtime done_time = 0.0;
+
+  // Both sides compare times rather than order within a time step, so an
+  // edge of the other clock at the same instant is neither before nor after.
+  always @(posedge clk) begin
+    edges++;
+    edge_time = $realtime;
+    if (done_write >= 0 && $realtime > done_time) begin
+      check48_writes[done_write].new_from = edges;
+      foreach (cut_writes[i]) check48_writes[cut_writes[i]].new_from = edges;
+      cut_writes.delete();
+      done_write = -1;
+    end
+  end
+
+  // A clk reset returns CTRL to its reset value, and a write that started
+  // before it is either refused or overwritten.
+  always @(negedge clk) begin
+    if (!rst_n) begin
+      check48_writes.delete();
+      cut_writes.delete();
+      open_write = -1;
+      done_write = -1;
+    end
+  end
+
+  always @(posedge pclk) begin
+    longint unsigned before_edge;
+    ctrl_write_t write;
+    before_edge = (edge_time < $realtime) ? edges : edges - 1;
+
+    // PSEL rose in the cycle that began at the previous pclk edge. The slave
+    // sees apb_presetn through a synchronizer, so it can still take an access
+    // whose PSEL meets the reset.
+    if (!in_access && psel) begin
+      in_access = 1;
+      if (pwrite && paddr == REG_CTRL) begin
+        write.old_until = before_cycle;
+        write.new_from = NEVER;
+        write.value = pwdata[5];
+        check48_writes.push_back(write);
+        open_write = check48_writes.size() - 1;
+      end
+    end
+
+    if (!presetn) begin
+      if (open_write >= 0) cut_writes.push_back(open_write);
+      open_write = -1;
+      in_access = 0;
+    end else if (in_access && psel && pready) begin
+      in_access = 0;
+      if (open_write >= 0) begin
+        // a refused write has no effect, and it is the last one listed
+        if (pslverr) begin
+          check48_writes.delete(open_write);
+        end else begin
+          done_write = open_write;
+          done_time = $realtime;
+        end
+      end
+      open_write = -1;
+    end
+    before_cycle = before_edge;
+  end
+
+endmodule
