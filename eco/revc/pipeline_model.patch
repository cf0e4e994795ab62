--- a/model/murphi/atc_pipeline.m
+++ b/model/murphi/atc_pipeline.m
@@ -3,7 +3,6 @@
   REQUEST_COUNT: 3;
   TOTAL_REQUESTS: 3;
   PAGE_COUNT: 2;
-  WAY_COUNT: 2;
   ENTRY_COUNT: 2;
   SLOT_COUNT: 4;
   UPDATE_LIMIT: 1;
@@ -14,7 +13,7 @@
   RequestCount: 0..REQUEST_COUNT;
   TotalCount: 0..TOTAL_REQUESTS;
   Page: scalarset(PAGE_COUNT);
-  Way: 0..WAY_COUNT - 1;
+  SetCount: 0..PAGE_COUNT;
   EntryIndex: 0..ENTRY_COUNT - 1;
   Slot: 0..SLOT_COUNT - 1;
   SlotCount: 0..SLOT_COUNT;
@@ -56,14 +55,12 @@
     hit_write: boolean;
     hit_version: Version;
     noncanonical: boolean;
-    way_known: boolean;
-    way: Way;
-    match: array [Way] of boolean;
+    bank_set: Page;
+    match: boolean;
   end;
 
   BankWord: record
     valid: boolean;
-    page: Page;
     write: boolean;
     version: Version;
   end;
@@ -96,7 +93,7 @@
     page: Page;
   end;
 
-  InvalidatePhase: enum { IDLE, CLEAR_WAIT, CLEAR_BUSY, SETTLE, STALE_WAIT, DRAIN, COMPLETE };
+  InvalidatePhase: enum { IDLE, WALK, SETTLE, STALE_WAIT, DRAIN, COMPLETE };
 
   HostRequest: record
     valid: boolean;
@@ -151,7 +148,8 @@
   stage2: Op;
   stage3: Op;
 
-  bank: array [Way] of BankWord;
+  -- one way in each of two sets, and page p in set p
+  bank: array [Page] of BankWord;
   park: array [Slot] of ParkWord;
   free: array [Slot] of boolean;
   entry: array [EntryIndex] of Entry;
@@ -173,6 +171,9 @@
 
   invalidate_phase: InvalidatePhase;
   invalidate_scope: Scope;
+  walk_set: Page;
+  walk_left: SetCount;
+  walk_turn: boolean;
   drain_pending: boolean;
   store_valid: boolean;
   store: Scope;
@@ -221,9 +222,14 @@
   op.kind := BUBBLE;
 end;
 
-function IsBankWriter(op: Op): boolean;
+function OtherPage(page: Page): Page;
 begin
-  return op.kind = FILL_OP | op.kind = CLEAR_OP;
+  for other: Page do
+    if other != page then
+      return other;
+    end;
+  end;
+  error "no other page";
 end;
 
 function ReplayOf(op: Op; index: EntryIndex): boolean;
@@ -315,9 +321,9 @@
   end;
   MakeBubble(stage2);
   MakeBubble(stage3);
-  for way: Way do
-    undefine bank[way];
-    bank[way].valid := false;
+  for page: Page do
+    undefine bank[page];
+    bank[page].valid := false;
   end;
   undefine park;
   for slot: Slot do
@@ -337,6 +343,9 @@
   undefine tcpl;
   invalidate_phase := IDLE;
   undefine invalidate_scope;
+  undefine walk_set;
+  walk_left := 0;
+  walk_turn := false;
   drain_pending := false;
   store_valid := false;
   undefine store;
@@ -495,9 +504,12 @@
   end;
 end;
 
-ruleset page: Page; whole: boolean; present: boolean; writable: boolean do
+-- the page of a whole-range invalidation is the set that its walk reads first, which stands
+-- for either page being in the lower set
+ruleset page: Page; whole: boolean; present: boolean; writable: boolean; first: Page do
   rule "host changes a page and invalidates"
     update_count < UPDATE_LIMIT & !store_valid & !host_invalidation_valid & (present | !writable)
+    & (whole | first = page)
   ==>
   begin
     page_table[page].version := page_table[page].version + 1;
@@ -506,9 +518,7 @@
     update_count := update_count + 1;
     store_valid := true;
     store.whole := whole;
-    if !whole then
-      store.page := page;
-    end;
+    store.page := first;
     host_invalidation_valid := true;
     host_invalidation.scope := store;
     for other: Page do
@@ -524,6 +534,8 @@
   assert host_invalidation_valid "Invalidate Completion with no request outstanding";
   for page: Page do
     if InScope(host_invalidation.scope, page) then
+      assert !bank[page].valid | bank[page].version >= host_invalidation.version[page]
+        "old translation cached at the Invalidate Completion";
       floor[page] := host_invalidation.version[page];
     end;
   end;
@@ -545,6 +557,9 @@
   old_fault: array [Engine] of boolean;
   old_xlt_valid: boolean;
   winner: Op;
+  other: Op;
+  write_at_l3: boolean;
+  set_read_ready: boolean;
   hold: boolean;
   take: boolean;
   stall: boolean;
@@ -577,9 +592,15 @@
             FillOf(old2, index) | FillOf(old3, index) | old_entry[index].state = REPLAY
           end;
 
-  -- L1 arbitration in priority order
+  -- a read slot is a cycle with no bank write at L3 and no stall
+  write_at_l3 := (old3.kind = FILL_OP & old_entry[old3.entry].success & !old_entry[old3.entry].stale)
+                 | (old3.kind = CLEAR_OP & old3.match);
+
+  -- L1 arbitration: replay, set read, fill, ports
   MakeBubble(winner);
-  if !IsBankWriter(old3) then
+  MakeBubble(other);
+  set_read_ready := false;
+  if !write_at_l3 then
     for index: EntryIndex do
       if winner.kind = BUBBLE & old_entry[index].state = REPLAY
          & old_entry[index].head != old_entry[index].tail then
@@ -588,34 +609,42 @@
         winner.slot := old_entry[index].head;
       end;
     end;
+
     for index: EntryIndex do
-      if winner.kind = BUBBLE & !take & old_entry[index].state = FILL
+      if other.kind = BUBBLE & !take & old_entry[index].state = FILL
          & !FillOf(old2, index) & !FillOf(old3, index) then
-        winner.kind := FILL_OP;
-        winner.entry := index;
+        other.kind := FILL_OP;
+        other.entry := index;
       end;
     end;
-    if winner.kind = BUBBLE & invalidate_phase = CLEAR_WAIT & !IsBankWriter(old2) then
-      winner.kind := CLEAR_OP;
-    end;
-    if winner.kind = BUBBLE & !hold then
+    if other.kind = BUBBLE & !hold then
       for engine: Engine do
-        if winner.kind = BUBBLE & engine != last_grant & port[engine].state = RUNNING
+        if other.kind = BUBBLE & engine != last_grant & port[engine].state = RUNNING
            & port[engine].next_send < port[engine].presented then
-          winner.kind := LOOKUP;
-          winner.id.engine := engine;
-          winner.id.index := port[engine].next_send;
+          other.kind := LOOKUP;
+          other.id.engine := engine;
+          other.id.index := port[engine].next_send;
         end;
       end;
       for engine: Engine do
-        if winner.kind = BUBBLE & port[engine].state = RUNNING
+        if other.kind = BUBBLE & port[engine].state = RUNNING
            & port[engine].next_send < port[engine].presented then
-          winner.kind := LOOKUP;
-          winner.id.engine := engine;
-          winner.id.index := port[engine].next_send;
+          other.kind := LOOKUP;
+          other.id.engine := engine;
+          other.id.index := port[engine].next_send;
         end;
       end;
     end;
+
+    -- with the walk turn set, a waiting fill or port takes the slot and the set is read later
+    set_read_ready := winner.kind = BUBBLE & invalidate_phase = WALK & walk_left > 0
+                      & old2.kind != FILL_OP & old3.kind != FILL_OP;
+    if set_read_ready & !(walk_turn & other.kind != BUBBLE) then
+      winner.kind := CLEAR_OP;
+      winner.bank_set := walk_set;
+    elsif winner.kind = BUBBLE then
+      winner := other;
+    end;
   end;
 
   -- L3 decision
@@ -775,26 +804,23 @@
     alias e: entry[old3.entry] do
       assert e.state = FILL "fill of an entry not in fill";
       if e.success & !e.stale then
-        -- with two pages in two ways a way is always found
-        assert old3.way_known "fill found no way";
-        bank[old3.way].valid := true;
-        bank[old3.way].page := e.page;
-        bank[old3.way].write := e.result_write;
-        bank[old3.way].version := e.version;
+        bank[e.page].valid := true;
+        bank[e.page].write := e.result_write;
+        bank[e.page].version := e.version;
         bank_write := true;
       end;
       e.state := REPLAY;
     end;
 
   case CLEAR_OP:
-    for way: Way do
-      if old3.match[way] then
-        undefine bank[way];
-        bank[way].valid := false;
-        bank_write := true;
-      end;
+    if old3.match then
+      undefine bank[old3.bank_set];
+      bank[old3.bank_set].valid := false;
+      bank_write := true;
+    end;
+    if walk_left = 0 & old2.kind != CLEAR_OP then
+      invalidate_phase := SETTLE;
     end;
-    invalidate_phase := SETTLE;
   end;
 
   -- pipeline advance, squashes and the L1 reads
@@ -828,6 +854,19 @@
       assert !bank_write "bank read and written in one cycle";
     end;
 
+    -- walk turn and walk position
+    if !write_at_l3 then
+      walk_turn := winner.kind = CLEAR_OP;
+    end;
+    if winner.kind = CLEAR_OP then
+      walk_left := walk_left - 1;
+      if walk_left = 0 then
+        undefine walk_set;
+      else
+        walk_set := OtherPage(walk_set);
+      end;
+    end;
+
     switch winner.kind
     case LOOKUP:
       last_grant := winner.id.engine;
@@ -836,33 +875,16 @@
       end;
       winner.hit := false;
       alias r: request[winner.id.engine][winner.id.index] do
-        for way: Way do
-          if r.kind != NONCANONICAL & bank[way].valid & bank[way].page = r.page then
+        if r.kind != NONCANONICAL then
+          if bank[r.page].valid then
             winner.hit := true;
-            winner.hit_write := bank[way].write;
-            winner.hit_version := bank[way].version;
+            winner.hit_write := bank[r.page].write;
+            winner.hit_version := bank[r.page].version;
           end;
         end;
       end;
-    case FILL_OP:
-      winner.way_known := false;
-      for way: Way do
-        if bank[way].valid & bank[way].page = entry[winner.entry].page then
-          winner.way_known := true;
-          winner.way := way;
-        end;
-      end;
-      for way: Way do
-        if !winner.way_known & !bank[way].valid then
-          winner.way_known := true;
-          winner.way := way;
-        end;
-      end;
     case CLEAR_OP:
-      invalidate_phase := CLEAR_BUSY;
-      for way: Way do
-        winner.match[way] := bank[way].valid & InScope(invalidate_scope, bank[way].page);
-      end;
+      winner.match := bank[winner.bank_set].valid & InScope(invalidate_scope, winner.bank_set);
     end;
 
     stage2 := winner;
@@ -903,7 +925,9 @@
         end;
       end;
     end;
-    invalidate_phase := CLEAR_WAIT;
+    walk_set := invalidate_scope.page;
+    walk_left := invalidate_scope.whole ? 2 : 1;
+    invalidate_phase := WALK;
   elsif invalidate_phase = SETTLE & old3.kind != CLEAR_OP & !stall then
     -- the lookup that read the set just before the clear has now left L3
     invalidate_phase := STALE_WAIT;
@@ -995,11 +1019,6 @@
     first = second | !Live(first) | !Live(second) | entry[first].page != entry[second].page
   end end;
 
-invariant "one way per page"
-  forall first: Way do forall second: Way do
-    first = second | !bank[first].valid | !bank[second].valid | bank[first].page != bank[second].page
-  end end;
-
 invariant "one operation per request in flight"
   !(stage2.kind = LOOKUP & stage3.kind = LOOKUP & stage2.id = stage3.id);
 
@@ -1089,3 +1108,17 @@
   check_48 & exists index: EntryIndex do
     entry[index].state = REPLAY & !entry[index].serial & !entry[index].success & above_48[entry[index].page]
   end;
+
+cover "lookup enters L1 between two set reads of a walk"
+  invalidate_phase = WALK & invalidate_scope.whole & walk_left = 1 & stage2.kind = LOOKUP;
+
+cover "fill enters L1 between two set reads of a walk"
+  invalidate_phase = WALK & invalidate_scope.whole & walk_left = 1 & stage2.kind = FILL_OP;
+
+cover "fill that writes enters L1 between two set reads of a walk"
+  invalidate_phase = WALK & invalidate_scope.whole & walk_left = 1 & stage2.kind = FILL_OP
+  & entry[stage2.entry].success & !entry[stage2.entry].stale;
+
+cover "lookup between two set reads hits the old word"
+  invalidate_phase = WALK & invalidate_scope.whole & walk_left = 1 & stage2.kind = LOOKUP
+  & stage2.hit & stage2.hit_version < page_table[request[stage2.id.engine][stage2.id.index].page].version;
