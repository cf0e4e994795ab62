--- a/tb/boaster_atc_tb.sv
+++ b/tb/boaster_atc_tb.sv
@@ -335,6 +335,33 @@
     return page;
   endfunction
 
+  // revision C under an invalidation walk, in clk cycles
+
+  localparam int WALK_IDLE_LOW = 256;
+  localparam int WALK_BUSY_LOW = 511;
+  localparam int WALK_BUSY_HIGH = 766;
+  localparam int PORT_WAIT_ALONE = 2;
+  localparam int PORT_WAIT_ALL = 11;
+  localparam int PORT_GAP_ALL = 12;
+  localparam int FILL_WAIT = 2;
+  localparam int REPLAY_LATENCY = 8;
+
+  // An Invalidate Request moves from its slice into the unit one edge after
+  // its transfer, as a hit moves into its port buffer, and its first set read
+  // comes two cycles later. The completion is valid seven cycles after the
+  // last set read and transfers at the end of that cycle. Under steady hits
+  // it waits two cycles more, for the translated words in flight.
+  localparam int INV_TO_WALK = 1 + 2;
+  localparam int WALK_TO_ICPL = 7 + 1;
+  localparam int HIT_DRAIN = 2;
+
+  // A hit reaches its port buffer one edge after its acceptance and enters L1
+  // in the cycle that ends three edges before it leaves on xlt_.
+  localparam int ACCEPT_TO_HELD = 2;
+  localparam int LOOKUP_TO_XLT = 3;
+
+  localparam logic [51:0] ALL_PAGES = {1'b0, {51{1'b1}}};
+
   // random traffic
 
   typedef struct {
@@ -1931,7 +1958,7 @@
       page_t page;
       logic [23:0] tags[$];
 
-      expect_register(REG_ID, 32'h4154_4302, '1, "ID of revision B");
+      expect_register(REG_ID, 32'h4154_4303, '1, "ID of revision C");
       expect_register(REG_CTRL, 32'h0000_001f, '1, "CTRL after reset");
       apb_write(REG_CTRL, 32'h0000_003f);
       expect_register(REG_CTRL, 32'h0000_003f, '1, "CTRL with bit 5 written");
@@ -2191,6 +2218,462 @@
       set_check48(0);
     endtask
 
+    // revision C, lookups beside a walk
+
+    bit feeder_running = 0;
+    bit hit_feed[ENGINES];
+    logic [23:0] fed[ENGINES][$];
+
+    // hits on the chosen engines until stopped
+    task feed_hits(page_t hits[$]);
+      while (feeder_running) begin
+        for (int e = 0; e < ENGINES; e++)
+          while (hit_feed[e] && engine_queue[e].size() < 8)
+            fed[e].push_back(send(e, hits[random_below(hits.size())], ACCESS_READ));
+        step();
+      end
+    endtask
+
+    task start_feed(bit engines[ENGINES]);
+      for (int e = 0; e < ENGINES; e++) begin
+        hit_feed[e] = engines[e];
+        fed[e].delete();
+      end
+      feeder_running = 1;
+    endtask
+
+    // every page of one PASID, then the completion
+    task invalidate_pasid_and_wait(logic [19:0] pasid);
+      int done;
+      done = u_model.completed_invalidations.size();
+      invalidate(1'b1, pasid, 1'b0, 1'b1, ALL_PAGES);
+      for (int i = 0; i < 4000 && u_model.completed_invalidations.size() == done; i++) step();
+      if (u_model.completed_invalidations.size() == done)
+        report_error($sformatf("no Invalidate Completion for PASID %h within 4000 cycles", pasid));
+    endtask
+
+    task wait_invalidations(int count, int limit);
+      for (int i = 0; i < limit && u_model.completed_invalidations.size() < count; i++) step();
+      if (u_model.completed_invalidations.size() < count)
+        report_error($sformatf("%0d of %0d Invalidate Completions within %0d cycles",
+                               u_model.completed_invalidations.size(), count, limit));
+    endtask
+
+    // Only for a request that found the unit idle, since the time it waited
+    // in its slice is not seen.
+    function automatic int walk_length(int index, int drain);
+      return int'(u_model.completed_invalidations[index].icpl_edge - u_model.completed_invalidations[index].inv_edge)
+             - INV_TO_WALK - WALK_TO_ICPL - drain + 1;
+    endfunction
+
+    // The window's ends count as words, so a port that sends nothing in it
+    // shows the whole window as its gap.
+    function automatic int longest_gap(logic [23:0] tags[$], longint unsigned first, longint unsigned last,
+                                       output int words);
+      finished_t result;
+      longint unsigned edges[$];
+      int gap;
+      foreach (tags[i])
+        if (u_model.outcome(tags[i], result) && result.cause == CAUSE_NONE && result.leave_edge > first
+            && result.leave_edge < last)
+          edges.push_back(result.leave_edge);
+      words = edges.size();
+      edges.push_back(first);
+      edges.push_back(last);
+      edges.sort();
+      gap = 0;
+      for (int i = 1; i < edges.size(); i++)
+        if (int'(edges[i] - edges[i - 1]) > gap) gap = int'(edges[i] - edges[i - 1]);
+      return gap;
+    endfunction
+
+    // Cycles from the first cycle in which the port holds a hit to the cycle
+    // in which it enters L1, counted in edges at which those cycles end. The
+    // port holds a hit from the cycle after it reaches the port buffer, or
+    // from the cycle after the port's previous lookup if that is later. The
+    // tags must be one port's hits in the order of acceptance.
+    function automatic int longest_wait(logic [23:0] tags[$], longint unsigned first, longint unsigned last,
+                                        output longint unsigned worst_lookup);
+      finished_t result;
+      longint unsigned lookup;
+      longint unsigned held;
+      longint unsigned previous;
+      int longest;
+      longest = 0;
+      worst_lookup = 0;
+      previous = 0;
+      foreach (tags[i]) begin
+        if (!u_model.outcome(tags[i], result) || result.cause != CAUSE_NONE) continue;
+        lookup = result.leave_edge - LOOKUP_TO_XLT;
+        held = result.accept_edge + ACCEPT_TO_HELD;
+        if (previous + 1 > held) held = previous + 1;
+        previous = lookup;
+        if (result.leave_edge > first && result.leave_edge < last && int'(lookup - held) > longest) begin
+          longest = int'(lookup - held);
+          worst_lookup = lookup;
+        end
+      end
+      return longest;
+    endfunction
+
+    // Full-range invalidations under hits on four ports, then on one port
+    // alone. With xlt_ready held high a hit leaves a fixed number of cycles
+    // after its lookup, so the gaps between a port's translated words are the
+    // gaps between its lookups. Every set holds one page of PASID 0c0c1, so
+    // every clear of its walks writes a way.
+    task test_walk_traffic();
+      page_t hits[$];
+      page_t others[$];
+      logic privs[$];
+      bit engines[ENGINES];
+      int expected[3];
+      longint unsigned treqs;
+      longint unsigned first;
+      longint unsigned last;
+      longint unsigned worst_lookup;
+      int done;
+      int length;
+      int gap;
+      int longest;
+      int words;
+
+      set_endpoint(100, 100, 100, 20, 60);
+
+      // hits in sets 0 to 31, and a page of another PASID in every set for the clears
+      for (int i = 0; i < 32; i++) begin
+        hits.push_back(make_page(1'b1, 20'h0c0c0, 37'h7_0100 + 37'(i), 8'(i)));
+        privs.push_back(0);
+      end
+      check_misses(hits, privs, 32, "pages of the hits beside the walks");
+      privs.delete();
+      for (int i = 0; i < 256; i++) begin
+        others.push_back(make_page(1'b1, 20'h0c0c1, 37'h7_0200 + 37'(i), 8'(i)));
+        privs.push_back(0);
+      end
+      check_misses(others, privs, 256, "pages for the walks to clear");
+
+      // no engine request and nothing to clear
+      done = u_model.completed_invalidations.size();
+      invalidate_pasid_and_wait(20'h0c0c2);
+      wait_idle();
+      length = walk_length(done, 0);
+      $display("walk with no engine request and no clear: %0d cycles", length);
+      if (length != WALK_IDLE_LOW)
+        report_error($sformatf("a walk with no engine request and no clear took %0d cycles, %0d expected", length,
+                               WALK_IDLE_LOW));
+
+      // four ports, each request sent behind the last completion, then four in one queue
+      treqs = u_model.tally.treqs;
+      done = u_model.completed_invalidations.size();
+      engines = '{1, 1, 1, 1};
+      start_feed(engines);
+      fork
+        feed_hits(hits);
+        begin
+          step(60);
+          invalidate_pasid_and_wait(20'h0c0c1);
+          invalidate_pasid_and_wait(20'h0c0c1);
+          invalidate_pasid_and_wait(20'h0c0c2);
+          for (int n = 0; n < 4; n++) invalidate(1'b1, 20'h0c0c1 + 20'(n % 2), 1'b0, 1'b1, ALL_PAGES);
+          wait_invalidations(done + 7, 6000);
+          step(60);
+          feeder_running = 0;
+        end
+      join
+      wait_idle();
+      if (u_model.completed_invalidations.size() < done + 7) return;
+
+      // the first walk clears every set, the next two clear none
+      expected = '{WALK_BUSY_HIGH, WALK_BUSY_LOW, WALK_BUSY_LOW};
+      for (int i = 0; i < 3; i++) begin
+        length = walk_length(done + i, HIT_DRAIN);
+        $display("walk %0d under hits on four ports: %0d cycles", i, length);
+        if (length != expected[i])
+          report_error($sformatf("walk %0d under hits on four ports took %0d cycles, %0d expected", i, length,
+                                 expected[i]));
+      end
+      first = u_model.completed_invalidations[done].inv_edge;
+      last = u_model.completed_invalidations[done + 6].icpl_edge;
+      for (int e = 0; e < ENGINES; e++) begin
+        gap = longest_gap(fed[e], first, last, words);
+        longest = longest_wait(fed[e], first, last, worst_lookup);
+        $display("port %0d under seven walks: %0d translated words, longest gap %0d cycles, longest wait %0d cycles",
+                 e, words, gap, longest);
+        if (gap > PORT_GAP_ALL)
+          report_error($sformatf("port %0d went %0d cycles between lookups with all four ports busy, at most %0d",
+                                 e, gap, PORT_GAP_ALL));
+        if (longest > PORT_WAIT_ALL)
+          report_error($sformatf("port %0d held a request %0d cycles before its lookup with all four ports busy, at most %0d (lookup ending at edge %0d)",
+                                 e, longest, PORT_WAIT_ALL, worst_lookup));
+      end
+      if (u_model.tally.treqs != treqs) report_error("a page of the hits missed during the walks");
+
+      // One port alone, with the cleared pages cached again. The port holds
+      // its next request from the cycle after a lookup, so two lookups are at
+      // most one cycle plus its wait apart.
+      check_misses(others, privs, 256, "pages for the walk to clear, again");
+      treqs = u_model.tally.treqs;
+      done = u_model.completed_invalidations.size();
+      engines = '{0, 0, 1, 0};
+      start_feed(engines);
+      fork
+        feed_hits(hits);
+        begin
+          step(60);
+          invalidate_pasid_and_wait(20'h0c0c1);
+          step(60);
+          feeder_running = 0;
+        end
+      join
+      wait_idle();
+      if (u_model.completed_invalidations.size() <= done) return;
+      first = u_model.completed_invalidations[done].inv_edge;
+      last = u_model.completed_invalidations[done].icpl_edge;
+      gap = longest_gap(fed[2], first, last, words);
+      longest = longest_wait(fed[2], first, last, worst_lookup);
+      $display("port 2 alone under a walk of %0d cycles: %0d translated words, longest gap %0d cycles, longest wait %0d cycles",
+               walk_length(done, HIT_DRAIN), words, gap, longest);
+      if (gap > 1 + PORT_WAIT_ALONE)
+        report_error($sformatf("port 2 alone went %0d cycles between lookups, at most %0d", gap, 1 + PORT_WAIT_ALONE));
+      if (longest > PORT_WAIT_ALONE)
+        report_error($sformatf("port 2 alone held a request %0d cycles before its lookup, at most %0d (lookup ending at edge %0d)",
+                               longest, PORT_WAIT_ALONE, worst_lookup));
+      if (u_model.tally.treqs != treqs) report_error("a page of the hits missed during the walk");
+      check_counters(1, 1, 1, 0);
+    endtask
+
+    // The tracker full of one PASID's entries and every port cancelled, while
+    // full-range invalidations of another PASID walk back to back. The
+    // completions come one at a time, 16 cycles apart so that no sequence is
+    // still running, and each waiting port must get an entry during a walk.
+    task test_walk_fills();
+      page_t pages[$];
+      page_t others[$];
+      logic privs[$];
+      logic [23:0] tags[$];
+      int released[$];
+      longint unsigned starts[4];
+      longint unsigned stops[4];
+      int in_walk[4];
+      bit port_served[ENGINES];
+      longint unsigned baseline;
+      longint unsigned cpl_edge;
+      longint unsigned treq_edge;
+      finished_t result;
+      logic [31:0] value;
+      page_key_t key;
+      int done;
+      int quiet;
+      int pick;
+      int latency;
+      int latency_max;
+
+      set_endpoint(100, 100, 100, 20, 60);
+
+      // cached pages of the PASID to invalidate, so that the first walk clears
+      for (int i = 0; i < 64; i++) begin
+        others.push_back(make_page(1'b1, 20'h0d0d1, 37'h7_0400 + 37'(i), 8'h40 + 8'(i)));
+        privs.push_back(0);
+      end
+      check_misses(others, privs, 64, "pages of the PASID to invalidate");
+
+      // every entry waits and every port has misses behind
+      baseline = u_model.tally.treqs;
+      for (int i = 0; i < 160; i++) begin
+        pages.push_back(make_page(1'b1, 20'h0d0d0, 37'h7_0800 + 37'(i), 8'(i * 7 + 3)));
+        hold_key[page_key(pages[i])] = 1;
+        tags.push_back(send(i % ENGINES, pages[i], ACCESS_READ));
+      end
+      wait_treqs(baseline + TRACKER_DEPTH);
+      quiet = 0;
+      for (int i = 0; i < 400 && quiet < 16; i++) begin
+        quiet = (eng_req_ready == 4'd0) ? quiet + 1 : 0;
+        step();
+      end
+      if (quiet < 16) report_error("an engine port still takes requests with the tracker full");
+      for (int e = 0; e < ENGINES; e++)
+        if (engine_queue[e].size() == 0) report_error($sformatf("engine %0d has no request left to wait", e));
+      apb_read(REG_STATUS, value);
+      if (value[13:8] != 6'(TRACKER_DEPTH))
+        report_error($sformatf("%0d live entries where the tracker should be full", value[13:8]));
+      apb_read(REG_CANCEL_COUNT, value);
+      if (value == 0) report_error("no cancel counted with the tracker full");
+
+      // four walks back to back, completions released one at a time meanwhile
+      done = u_model.completed_invalidations.size();
+      for (int n = 0; n < 4; n++) invalidate(1'b1, 20'h0d0d1, 1'b0, 1'b1, ALL_PAGES);
+      for (int i = 0; i < 200 && u_model.unfinished_invalidations() == 0; i++) step();
+      step(INV_TO_WALK + 1);
+      for (int i = 0; i < 8000 && u_model.completed_invalidations.size() < done + 4; i++) begin
+        pick = -1;
+        for (int p = 0; p < pages.size(); p++) begin
+          key = page_key(pages[p]);
+          if (hold_key.exists(key) && u_model.open_treq_of_key.exists(key)) begin
+            pick = p;
+            break;
+          end
+        end
+        if (pick >= 0) begin
+          hold_key.delete(page_key(pages[pick]));
+          released.push_back(pick);
+          step(16);
+        end else begin
+          step();
+        end
+      end
+      hold_key.delete();
+      wait_idle();
+      if (u_model.completed_invalidations.size() < done + 4) begin
+        report_error("the four invalidations did not complete");
+        return;
+      end
+
+      // A request that waited in its slice is taken about when the completion
+      // before it leaves, so its window starts from that transfer, perhaps late.
+      for (int i = 0; i < 4; i++) begin
+        starts[i] = u_model.completed_invalidations[done + i].inv_edge;
+        if (i > 0 && stops[i - 1] + WALK_TO_ICPL > starts[i]) starts[i] = stops[i - 1] + WALK_TO_ICPL;
+        starts[i] += INV_TO_WALK;
+        stops[i] = u_model.completed_invalidations[done + i].icpl_edge - WALK_TO_ICPL;
+        in_walk[i] = 0;
+      end
+
+      latency_max = 0;
+      foreach (released[r]) begin
+        key = page_key(pages[released[r]]);
+        if (!u_model.completions_of.exists(key) || !u_model.outcome(tags[released[r]], result)) begin
+          report_error($sformatf("page %0d was released and its request has not left", released[r]));
+          continue;
+        end
+        cpl_edge = u_model.completions[u_model.completions_of[key][0]].cpl_edge;
+        latency = int'(result.leave_edge - cpl_edge);
+        if (latency > latency_max) latency_max = latency;
+        if (latency > REPLAY_LATENCY + FILL_WAIT)
+          report_error($sformatf("completion for page %0d taken at edge %0d, its request left %0d cycles later, at most %0d",
+                                 released[r], cpl_edge, latency, REPLAY_LATENCY + FILL_WAIT));
+        for (int i = 0; i < 4; i++)
+          if (cpl_edge >= starts[i] && cpl_edge <= stops[i]) in_walk[i]++;
+      end
+
+      foreach (pages[p]) begin
+        key = page_key(pages[p]);
+        if (!u_model.completions_of.exists(key)) continue;
+        treq_edge = u_model.completions[u_model.completions_of[key][0]].treq_edge;
+        for (int i = 0; i < 4; i++)
+          if (treq_edge >= starts[i] && treq_edge <= stops[i]) port_served[p % ENGINES] = 1;
+      end
+
+      $display("%0d completions released, %0d, %0d, %0d and %0d of them within the four walks, request %0d cycles behind at most",
+               released.size(), in_walk[0], in_walk[1], in_walk[2], in_walk[3], latency_max);
+      for (int i = 0; i < 4; i++) begin
+        $display("walk %0d from edge %0d to %0d", i, starts[i], stops[i]);
+        if (in_walk[i] < 4) report_error($sformatf("only %0d completions were taken within walk %0d", in_walk[i], i));
+      end
+      for (int e = 0; e < ENGINES; e++)
+        if (!port_served[e]) report_error($sformatf("port %0d got no entry while a walk ran", e));
+      check_counters(1, 1, 1, 0);
+    endtask
+
+    // Every entry waits for a page of one PASID when a full-range
+    // invalidation of that PASID marks it stale. The completions come after
+    // the walk in the first round and while it runs in the second, so a fill
+    // that wrote the cache would outlast the clears of its set.
+    task test_stale_entries();
+      page_t pages[$];
+      logic [23:0] tags[$];
+      int entries[$];
+      int treqs_before[$];
+      bit waiting[TRACKER_DEPTH];
+      logic [19:0] pasid;
+      page_key_t key;
+      finished_t result;
+      longint unsigned baseline;
+      longint unsigned icpl_edge;
+      logic [31:0] merges;
+      logic [31:0] value;
+      int done;
+      int requests;
+
+      for (int round = 0; round < 2; round++) begin
+        pasid = 20'h05e50 + 20'(round);
+        pages.delete();
+        tags.delete();
+        entries.delete();
+        treqs_before.delete();
+        foreach (waiting[e]) waiting[e] = 0;
+
+        // one miss for each entry
+        completion_hold = 1;
+        baseline = u_model.tally.treqs;
+        for (int i = 0; i < TRACKER_DEPTH; i++) begin
+          pages.push_back(make_page(1'b1, pasid, 37'h7_1000 + 37'(i), 8'(i * 5 + 3)));
+          tags.push_back(send(i % ENGINES, pages[i], ACCESS_READ));
+        end
+        wait_treqs(baseline + TRACKER_DEPTH);
+        foreach (pages[i]) begin
+          key = page_key(pages[i]);
+          entries.push_back(u_model.open_treq_of_key.exists(key) ? u_model.open_treq_of_key[key] : -1);
+          if (entries[i] >= 0 && entries[i] < TRACKER_DEPTH) waiting[entries[i]] = 1;
+        end
+        foreach (waiting[e])
+          if (!waiting[e]) report_error($sformatf("round %0d: entry %0d waits for no page of PASID %h", round, e, pasid));
+        apb_read(REG_STATUS, value);
+        if (value[13:8] != 6'(TRACKER_DEPTH))
+          report_error($sformatf("round %0d: STATUS shows %0d live entries", round, value[13:8]));
+
+        // new frames, then the invalidation
+        foreach (pages[i])
+          remap_page(pages[i].pasid_valid, pages[i].pasid, pages[i].va, 44'(random32()) ^ (44'(random32()) << 20),
+                     PERM_RWX);
+        done = u_model.completed_invalidations.size();
+        invalidate(1'b1, pasid, 1'b0, 1'b1, ALL_PAGES);
+        for (int i = 0; i < 200 && u_model.unfinished_invalidations() == 0; i++) step();
+        if (u_model.unfinished_invalidations() == 0) report_error("Invalidate Request not taken within 200 cycles");
+        step(INV_TO_WALK);
+        if (round == 0) step(2 * WALK_IDLE_LOW);
+
+        // a second read of every page joins its stale entry
+        apb_read(REG_MERGE_COUNT, merges);
+        foreach (pages[i]) tags.push_back(send((i + 1) % ENGINES, pages[i], ACCESS_READ));
+        value = merges;
+        for (int i = 0; i < 40 && value != merges + TRACKER_DEPTH; i++) apb_read(REG_MERGE_COUNT, value);
+        if (value != merges + TRACKER_DEPTH)
+          report_error($sformatf("round %0d: %0d of %0d reads merged behind stale entries", round, value - merges,
+                                 TRACKER_DEPTH));
+        if (u_model.tally.treqs != baseline + TRACKER_DEPTH)
+          report_error($sformatf("round %0d: %0d Translation Requests for %0d pages that each have a live entry",
+                                 round, u_model.tally.treqs - baseline, TRACKER_DEPTH));
+        if (u_model.completed_invalidations.size() != done)
+          report_error($sformatf("round %0d: Invalidate Completion sent while stale entries wait", round));
+
+        completion_hold = 0;
+        wait_invalidations(done + 1, 4000);
+        wait_idle();
+        if (u_model.completed_invalidations.size() <= done) return;
+        icpl_edge = u_model.completed_invalidations[done].icpl_edge;
+        foreach (tags[i]) begin
+          expect_cause(tags[i], CAUSE_NONE, $sformatf("round %0d: read of a stale entry's page", round));
+          if (u_model.outcome(tags[i], result) && result.leave_edge >= icpl_edge)
+            report_error($sformatf("round %0d: read %h of page %0d left at edge %0d, at or after the Invalidate Completion at edge %0d",
+                                   round, tags[i], i % TRACKER_DEPTH, result.leave_edge, icpl_edge));
+        end
+
+        // A word cached from a stale entry would hit here.
+        foreach (pages[i]) treqs_before.push_back(u_model.treq_count(page_key(pages[i])));
+        tags.delete();
+        foreach (pages[i]) tags.push_back(send(i % ENGINES, pages[i], ACCESS_READ));
+        wait_idle();
+        foreach (pages[i]) begin
+          requests = u_model.treq_count(page_key(pages[i])) - treqs_before[i];
+          if (requests != 1)
+            report_error($sformatf("round %0d: page %0d, stale in entry %0d, sent %0d Translation Requests when read after the Invalidate Completion, 1 expected",
+                                   round, i, entries[i], requests));
+          expect_cause(tags[i], CAUSE_NONE, $sformatf("round %0d: read after the Invalidate Completion", round));
+        end
+      end
+      check_counters(1, 0, 1, 0);
+    endtask
+
     // both resets together at their minimum lengths from the first edge,
     // then the test
     task run();
@@ -2229,6 +2712,9 @@
         "check48": test_check48();
         "park48": test_park48();
         "toggle48": test_toggle48();
+        "walk_traffic": test_walk_traffic();
+        "walk_fills": test_walk_fills();
+        "stale_entries": test_stale_entries();
         default: report_error($sformatf("unknown test %s", test_name));
       endcase
     endtask
