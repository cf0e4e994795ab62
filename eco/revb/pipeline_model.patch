--- a/model/murphi/atc_pipeline.m
+++ b/model/murphi/atc_pipeline.m
@@ -55,6 +55,7 @@
     hit: boolean;
     hit_write: boolean;
     hit_version: Version;
+    noncanonical: boolean;
     way_known: boolean;
     way: Way;
     match: array [Way] of boolean;
@@ -122,6 +123,7 @@
     kind: Kind;
     write: boolean;
     version: Version;
+    passed: boolean;
   end;
 
   PageTableEntry: record
@@ -138,6 +140,7 @@
   Pending: record
     list: array [ParkIndex] of RequestId;
     count: TotalCount;
+    passed: TotalCount;
   end;
 
 var
@@ -182,6 +185,9 @@
   floor: array [Page] of Version;
   pending: array [Page] of Pending;
 
+  check_48: boolean;
+  above_48: array [Page] of boolean;
+
 -- helpers
 
 function InScope(scope: Scope; page: Page): boolean;
@@ -268,6 +274,9 @@
   end;
   pending[page].count := pending[page].count - 1;
   undefine pending[page].list[pending[page].count];
+  if pending[page].passed > 0 then
+    pending[page].passed := pending[page].passed - 1;
+  end;
 end;
 
 -- registered choice of space for the next cycle
@@ -338,7 +347,10 @@
     floor[page] := 0;
     undefine pending[page];
     pending[page].count := 0;
+    pending[page].passed := 0;
   end;
+  check_48 := false;
+  undefine above_48;
   host_invalidation_valid := false;
   undefine host_invalidation;
   update_count := 0;
@@ -382,6 +394,29 @@
   drain_pending := false;
 end;
 
+-- register writes
+-- a set uses up the run's one page change, which keeps the state count near that of
+-- revision A. Nothing reads the page class while CTRL[5] is clear, so it is chosen at the set.
+ruleset high_page: Page do
+  rule "CTRL[5] set"
+    !check_48 & update_count < UPDATE_LIMIT
+  ==>
+  begin
+    check_48 := true;
+    update_count := update_count + 1;
+    for page: Page do
+      above_48[page] := page = high_page;
+    end;
+  end;
+end;
+
+rule "CTRL[5] cleared"
+  check_48
+==>
+begin
+  check_48 := false;
+end;
+
 ruleset engine: Engine do
   rule "fault accepted"
     fault_valid[engine]
@@ -428,6 +463,20 @@
     end;
   end;
 
+  -- with CTRL[5] set the host has 48-bit tables
+  rule "host refuses a page above 48 bits"
+    host_request[tag].valid & !host_request[tag].served
+    & check_48 & above_48[host_request[tag].page]
+  ==>
+  begin
+    alias h: host_request[tag] do
+      h.served := true;
+      h.success := false;
+      h.result_write := false;
+      h.version := page_table[h.page].version;
+    end;
+  end;
+
   rule "completion delivered"
     host_request[tag].valid & host_request[tag].served & !tcpl_valid
   ==>
@@ -493,6 +542,8 @@
   old2: Op;
   old3: Op;
   old_entry: array [EntryIndex] of Entry;
+  old_fault: array [Engine] of boolean;
+  old_xlt_valid: boolean;
   winner: Op;
   hold: boolean;
   take: boolean;
@@ -511,6 +562,8 @@
   old2 := stage2;
   old3 := stage3;
   old_entry := entry;
+  old_fault := fault_valid;
+  old_xlt_valid := xlt_valid;
   stall := false;
   cancel := false;
   upgrade := false;
@@ -571,13 +624,17 @@
     id := old3.id;
     alias r: request[id.engine][id.index] do
       assert r.state = ACTIVE "request passes L3 twice";
-      if r.kind = NONCANONICAL then
+      if old3.noncanonical then
         if fault_valid[id.engine] then
           cancel := true;
           port[id.engine].state := FAULT_FULL;
         else
           fault_valid[id.engine] := true;
           r.state := DONE;
+          -- parked requests that it passes
+          if r.kind != NONCANONICAL then
+            pending[r.page].passed := pending[r.page].count;
+          end;
         end;
       else
         found := false;
@@ -613,6 +670,7 @@
             xlt.kind := r.kind;
             xlt.write := old3.hit_write;
             xlt.version := old3.hit_version;
+            xlt.passed := false;
             r.state := DONE;
           end;
         elsif !found then
@@ -646,6 +704,18 @@
         port[id.engine].next_send := id.index;
         cancel_engine := id.engine;
       end;
+
+      -- a noncanonical request faults at once and joins no entry
+      if r.state = PARKED then
+        assert !old3.noncanonical "noncanonical request waits behind an entry";
+      elsif r.state = DONE then
+        assert (fault_valid[id.engine] & !old_fault[id.engine]) = old3.noncanonical
+          "L3 outcome disagrees with the noncanonical flag";
+        if r.kind != NONCANONICAL then
+          assert pending[r.page].count = 0 | old3.noncanonical
+            "request leaves ahead of a parked request to its page";
+        end;
+      end;
     end;
 
   case REPLAY_OP:
@@ -662,6 +732,7 @@
           xlt.kind := r.kind;
           xlt.write := e.result_write;
           xlt.version := e.version;
+          xlt.passed := pending[r.page].passed > 0;
         end;
       elsif !e.success | e.sent_write then
         assert !e.success | e.asked_write "fault on a permission that was never requested";
@@ -692,6 +763,11 @@
           FreeSlot(e.tail);
           FreeEntry(old3.entry);
         end;
+
+        -- replays never read CTRL[5], so the completion alone decides
+        assert (xlt_valid & !old_xlt_valid)
+               = (old_entry[old3.entry].success & Covers(old_entry[old3.entry].result_write, r.kind))
+          "replay outcome differs from its completion";
       end;
     end;
 
@@ -724,6 +800,15 @@
   -- pipeline advance, squashes and the L1 reads
   if !stall then
     stage3 := old2;
+    if old2.kind = LOOKUP then
+      -- the 48-bit check reads CTRL[5] as the lookup moves into L3
+      alias r: request[old2.id.engine][old2.id.index] do
+        stage3.noncanonical := r.kind = NONCANONICAL;
+        if r.kind != NONCANONICAL then
+          stage3.noncanonical := check_48 & above_48[r.page];
+        end;
+      end;
+    end;
     if cancel & old2.kind = LOOKUP then
       if old2.id.engine = cancel_engine then
         MakeBubble(stage3);
@@ -977,3 +1062,30 @@
   exists engine: Engine do
     port[engine].state != RUNNING & port[engine].next_send + 1 < port[engine].presented
   end;
+
+cover "canonical lookup above 48 bits in L3 after CTRL[5] is set"
+  stage3.kind = LOOKUP & !stage3.noncanonical & check_48
+  & above_48[request[stage3.id.engine][stage3.id.index].page];
+
+cover "noncanonical lookup above 48 bits in L3 after CTRL[5] is cleared"
+  stage3.kind = LOOKUP & stage3.noncanonical & !check_48
+  & request[stage3.id.engine][stage3.id.index].kind != NONCANONICAL;
+
+cover "noncanonical fault of a cached page"
+  stage3.kind = LOOKUP & stage3.noncanonical & stage3.hit;
+
+cover "noncanonical fault leaves ahead of requests parked for its page"
+  exists page: Page do pending[page].passed > 0 end;
+
+cover "request passed by a noncanonical fault leaves translated"
+  xlt_valid & xlt.passed;
+
+cover "entry above 48 bits requests again with CTRL[5] set"
+  check_48 & exists index: EntryIndex do
+    entry[index].state = SEND & !entry[index].loaded & entry[index].serial & above_48[entry[index].page]
+  end;
+
+cover "entry above 48 bits refused after requesting again"
+  check_48 & exists index: EntryIndex do
+    entry[index].state = REPLAY & !entry[index].serial & !entry[index].success & above_48[entry[index].page]
+  end;
