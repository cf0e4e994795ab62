--- a/tb/boaster_atc_tb.sv
+++ b/tb/boaster_atc_tb.sv
@@ -43,6 +43,9 @@
   logic [7:0]   scan_out;
 
   string test_name = "workload";
+  string then_name = "";
+  bit then_check48 = 0;
+  logic [31:0] check48_bits = 32'h0;
   int unsigned seed = 1;
   real apb_period_ns = 10.0;
   real apb_phase_ns = 0.0;
@@ -176,6 +179,19 @@
     .pslverr (apb_pslverr)
   );
 
+  atc_ref_control u_control (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .pclk    (apb_pclk),
+    .presetn (apb_presetn),
+    .psel    (apb_psel),
+    .pwrite  (apb_pwrite),
+    .paddr   (apb_paddr),
+    .pwdata  (apb_pwdata),
+    .pready  (apb_pready),
+    .pslverr (apb_pslverr)
+  );
+
   // The master takes an unknown PSLVERR as OKAY, so the APB outputs are
   // checked here, from the first end of apb_presetn on.
   bit apb_reset_seen = 0;
@@ -290,6 +306,35 @@
     return {page.pasid_valid, page.pasid, priv, page.va[56:12]};
   endfunction
 
+  // pages at the 48-bit boundary
+
+  typedef struct {
+    logic [63:0] va;
+    bit          check48;
+    logic [3:0]  cause;
+  } boundary_t;
+
+  function automatic boundary_t boundary(logic [63:0] va, bit check48, logic [3:0] cause);
+    boundary_t row;
+    row.va = va;
+    row.check48 = check48;
+    row.cause = cause;
+    return row;
+  endfunction
+
+  // Pages just below and above 2^47 at both ends of the address space, and
+  // pages canonical in 57 bits but not in 48, a sixth each.
+  function automatic page_t boundary_page(int index);
+    logic [63:0] bases[6];
+    page_t page;
+    bases = '{64'h0000_7fff_ff00_0000, 64'h0000_8000_0000_0000, 64'hffff_8000_0000_0000,
+              64'hffff_7fff_ff00_0000, 64'h00ff_ffff_ff00_0000, 64'hff00_0000_0000_0000};
+    page.pasid_valid = 1'(index % 5 != 0);
+    page.pasid = 20'h48100 + 20'(index % 3);
+    page.va = bases[index % 6] + (64'(index / 6) << 12) + (64'(index % 4) << 20);
+    return page;
+  endfunction
+
   // random traffic
 
   typedef struct {
@@ -1670,7 +1715,7 @@
             break;
           end
         end
-        apb_write(REG_CTRL, CTRL_RESET);
+        apb_write(REG_CTRL, CTRL_RESET | check48_bits);
         set_all_engines(0, 100);
         set_endpoint(100, 100, 100, 20, 60);
         wait_idle();
@@ -1762,8 +1807,8 @@
         begin
           for (int cycle = 0; cycle <= length; cycle++) begin
             for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
-              value = (repeat_count == 0) ? 32'h0000_0017 : 32'h0000_000e;
-              apb_write(REG_CTRL, CTRL_RESET);
+              value = ((repeat_count == 0) ? 32'h0000_0017 : 32'h0000_000e) | check48_bits;
+              apb_write(REG_CTRL, CTRL_RESET | check48_bits);
               fork
                 u_apb.transfer(1, REG_CTRL, value, data, error, completed);
                 begin
@@ -1774,13 +1819,13 @@
               u_apb.transfer(0, REG_CTRL, 32'h0, data, error, completed);
               if (!completed || error)
                 report_error($sformatf("the first access after apb_presetn at cycle %0d failed", cycle));
-              else if (data != CTRL_RESET && data != value)
+              else if (data != (CTRL_RESET | check48_bits) && data != value)
                 report_error($sformatf("CTRL reads %h after a write of %h cut by apb_presetn", data, value));
-              apb_write(REG_CTRL, 32'h0000_0015);
-              expect_register(REG_CTRL, 32'h0000_0015, '1, "CTRL written after apb_presetn");
+              apb_write(REG_CTRL, 32'h0000_0015 | check48_bits);
+              expect_register(REG_CTRL, 32'h0000_0015 | check48_bits, '1, "CTRL written after apb_presetn");
             end
           end
-          apb_write(REG_CTRL, CTRL_RESET);
+          apb_write(REG_CTRL, CTRL_RESET | check48_bits);
         end
       join
       wait_idle();
@@ -1821,6 +1866,7 @@
           end
         join
         if (phase == 3) wait_walk();
+        if (phase == 3 && check48_bits != 0) restore_check48();
       end
       set_all_engines(0, 100);
       set_endpoint(100, 100, 100, 20, 60);
@@ -1830,6 +1876,321 @@
       check_counters(0, 1, 0, 0);
     endtask
 
+    // the 48-bit address check of revision B
+
+    task set_check48(bit on);
+      apb_write(REG_CTRL, on ? (CTRL_RESET | CTRL_CHECK48) : CTRL_RESET);
+    endtask
+
+    // An access just after the walk can still be refused, so the write is
+    // repeated until it is taken.
+    task restore_check48();
+      bit error;
+      for (int i = 0; i < 60; i++) begin
+        u_apb.write(REG_CTRL, CTRL_RESET | check48_bits, error);
+        if (!error) return;
+      end
+      report_error("CTRL writes still refused long after the clk reset");
+    endtask
+
+    // Both resets low and the knobs as at the start, with the tags running
+    // on, so that run() can start the next test.
+    task restart(string name, bit check48);
+      int unsigned sequences[ENGINES];
+      @(negedge clk);
+      #(clk_period_ns / 8.0);
+      rst_n = 0;
+      apb_presetn = 0;
+      sequences = engine_sequence;
+      reset_knobs();
+      engine_sequence = sequences;
+      pool.delete();
+      test_name = name;
+      check48_bits = check48 ? CTRL_CHECK48 : 32'h0;
+    endtask
+
+    // Sends a read alone and checks its cause and that a fault sent no
+    // Translation Request.
+    task expect_alone(int engine, page_t page, logic [3:0] cause, string what);
+      logic [23:0] tag;
+      finished_t result;
+      longint unsigned baseline;
+      baseline = u_model.tally.treqs;
+      tag = send_request(engine, page.va, page.pasid_valid, page.pasid, 1'b0, ACCESS_READ);
+      wait_outcome(tag, 400, result);
+      wait_idle();
+      expect_cause(tag, cause, what);
+      if (cause != CAUSE_NONE && u_model.tally.treqs != baseline)
+        report_error($sformatf("%s: a fault with cause %0d sent a Translation Request", what, cause));
+    endtask
+
+    // registers, the boundary with outcomes typed in, a cached page above 48 bits
+
+    task test_check48();
+      boundary_t rows[$];
+      page_t page;
+      logic [23:0] tags[$];
+
+      expect_register(REG_ID, 32'h4154_4302, '1, "ID of revision B");
+      expect_register(REG_CTRL, 32'h0000_001f, '1, "CTRL after reset");
+      apb_write(REG_CTRL, 32'h0000_003f);
+      expect_register(REG_CTRL, 32'h0000_003f, '1, "CTRL with bit 5 written");
+      apb_write(REG_CTRL, 32'hffff_ffff);
+      expect_register(REG_CTRL, 32'h0000_003f, '1, "CTRL written with all ones");
+      apb_write(REG_CTRL, 32'h0000_0020);
+      expect_register(REG_CTRL, 32'h0000_0020, '1, "CTRL with bit 5 alone");
+      apb_write(REG_CTRL, 32'hffff_ffdf);
+      expect_register(REG_CTRL, 32'h0000_001f, '1, "CTRL written with all ones but bit 5");
+      apb_write(REG_CTRL, 32'h0000_003f);
+      pulse_apb_presetn();
+      expect_register(REG_CTRL, 32'h0000_003f, '1, "CTRL after apb_presetn alone");
+      pulse_rst_n();
+      wait_walk();
+      read_back_after_walk("CTRL with bit 5 set before the clk reset");
+      apb_step(6);
+
+      rows.push_back(boundary(64'hffff_8000_0000_0000, 1, CAUSE_NONE));
+      rows.push_back(boundary(64'h0000_7fff_ffff_f000, 1, CAUSE_NONE));
+      rows.push_back(boundary(64'hffff_ffff_ffff_f000, 1, CAUSE_NONE));
+      rows.push_back(boundary(64'h0000_0000_0000_0000, 1, CAUSE_NONE));
+      rows.push_back(boundary(64'h0000_8000_0000_0000, 1, CAUSE_NONCANONICAL));
+      rows.push_back(boundary(64'hffff_0000_0000_0000, 1, CAUSE_NONCANONICAL));
+      rows.push_back(boundary(64'h0001_0000_0000_0000, 1, CAUSE_NONCANONICAL));
+      rows.push_back(boundary(64'hffff_7fff_ffff_f000, 1, CAUSE_NONCANONICAL));
+      rows.push_back(boundary(64'h8000_0000_0000_0000, 1, CAUSE_NONCANONICAL));
+      rows.push_back(boundary(64'h7fff_8000_0000_0000, 1, CAUSE_NONCANONICAL));
+      rows.push_back(boundary(64'hff00_0000_0000_0000, 1, CAUSE_NONCANONICAL));
+      rows.push_back(boundary(64'h0100_0000_0000_0000, 1, CAUSE_NONCANONICAL));
+      rows.push_back(boundary(64'h00ff_ffff_ffff_f000, 1, CAUSE_NONCANONICAL));
+      rows.push_back(boundary(64'hff00_0000_0000_0000, 0, CAUSE_NONE));
+      rows.push_back(boundary(64'h00ff_ffff_ffff_f000, 0, CAUSE_NONE));
+      rows.push_back(boundary(64'h0000_8000_0000_0000, 0, CAUSE_NONE));
+      rows.push_back(boundary(64'hffff_0000_0000_0000, 0, CAUSE_NONE));
+      rows.push_back(boundary(64'h0001_0000_0000_0000, 0, CAUSE_NONE));
+      rows.push_back(boundary(64'hffff_7fff_ffff_f000, 0, CAUSE_NONE));
+      rows.push_back(boundary(64'h0100_0000_0000_0000, 0, CAUSE_NONCANONICAL));
+      rows.push_back(boundary(64'hfe00_0000_0000_0000, 0, CAUSE_NONCANONICAL));
+      rows.push_back(boundary(64'h8000_0000_0000_0000, 0, CAUSE_NONCANONICAL));
+      rows.push_back(boundary(64'h7fff_8000_0000_0000, 0, CAUSE_NONCANONICAL));
+
+      // each row a page of its own, so every translation is a miss
+      set_check48(1);
+      foreach (rows[i]) begin
+        if (i > 0 && rows[i].check48 != rows[i - 1].check48) set_check48(rows[i].check48);
+        page.pasid_valid = 1;
+        page.pasid = 20'h48000 + 20'(i);
+        page.va = rows[i].va;
+        expect_alone(i % ENGINES, page, rows[i].cause, $sformatf("va %h with CTRL[5] %0d", rows[i].va, rows[i].check48));
+      end
+      check_counters(1, 0, 0, 0);
+
+      // a page above 48 bits, cached while CTRL[5] is clear
+      clear_counters();
+      page.pasid_valid = 1;
+      page.pasid = 20'h480ff;
+      page.va = 64'h0000_9abc_def0_0000;
+      expect_alone(0, page, CAUSE_NONE, "page above 48 bits with CTRL[5] clear");
+      for (int e = 0; e < ENGINES; e++) tags.push_back(send(e, page, ACCESS_READ));
+      wait_idle();
+      foreach (tags[i]) expect_cause(tags[i], CAUSE_NONE, "cached page above 48 bits with CTRL[5] clear");
+      set_check48(1);
+      tags.delete();
+      for (int e = 0; e < ENGINES; e++) tags.push_back(send(e, page, random_access(30, 20, 20)));
+      wait_idle();
+      foreach (tags[i]) expect_cause(tags[i], CAUSE_NONCANONICAL, "cached page above 48 bits with CTRL[5] set");
+      set_check48(0);
+      tags.delete();
+      for (int e = 0; e < ENGINES; e++) tags.push_back(send(e, page, ACCESS_READ));
+      wait_idle();
+      foreach (tags[i]) expect_cause(tags[i], CAUSE_NONE, "cached page above 48 bits with CTRL[5] clear again");
+      expect_register(REG_TREQ_COUNT, 32'd1, '1, "TREQ_COUNT for the cached page above 48 bits");
+      expect_register(REG_HIT_COUNT, 32'd8, '1, "HIT_COUNT for the cached page above 48 bits");
+      expect_register(REG_ALLOC_COUNT, 32'd1, '1, "ALLOC_COUNT for the cached page above 48 bits");
+      expect_register(REG_MERGE_COUNT, 32'd0, '1, "MERGE_COUNT for the cached page above 48 bits");
+      expect_register(REG_FAULT_COUNT, 32'd4, '1, "FAULT_COUNT for the cached page above 48 bits");
+      check_counters(1, 0, 0, 0);
+    endtask
+
+    // Requests parked behind an entry above 48 bits when CTRL[5] is set. A
+    // write that its completion does not cover requests the page again, and
+    // the endpoint answers that with success or with Unsupported Request.
+    // Later requests to the page fault at once, ahead of the parked ones.
+    task test_park48();
+      page_t page;
+      logic [23:0] read_tag;
+      logic [23:0] write_tag;
+      logic [23:0] fast_tags[$];
+      finished_t result;
+      finished_t parked;
+      longint unsigned baseline;
+
+      for (int variant = 0; variant < 2; variant++) begin
+        page.pasid_valid = 1;
+        page.pasid = 20'h48200 + 20'(variant);
+        page.va = 64'h0000_8765_4321_0000 + (64'(variant) << 12);
+        map_region(page.pasid_valid, page.pasid, page.va, 0, 44'(random32()), PERM_RWX, 0, 3'd0, 2'b11);
+        clear_counters();
+        baseline = u_model.tally.treqs;
+        hold_key[page_key(page)] = 1;
+        read_tag = send(0, page, ACCESS_READ);
+        wait_treqs(baseline + 1);
+        write_tag = send(1, page, ACCESS_WRITE);
+        wait_accepted(write_tag);
+        step(10);
+        set_check48(1);
+        if (variant == 1)
+          map_region(page.pasid_valid, page.pasid, page.va, 0, 44'(random32()), PERM_RWX, 0, 3'd1, 2'b11, 1);
+
+        fast_tags.delete();
+        for (int e = 1; e < ENGINES; e++) begin
+          fast_tags.push_back(send(e, page, (e == 1) ? ACCESS_READ : ACCESS_WRITE));
+          wait_outcome(fast_tags[e - 1], 200, result);
+        end
+        foreach (fast_tags[i]) expect_cause(fast_tags[i], CAUSE_NONCANONICAL, "request behind a live entry above 48 bits");
+        if (u_model.finished.exists(read_tag) || u_model.finished.exists(write_tag))
+          report_error("a request parked above 48 bits left before its completion");
+        expect_register(REG_MERGE_COUNT, 32'd1, '1, "MERGE_COUNT with CTRL[5] set behind a live entry");
+        expect_register(REG_ALLOC_COUNT, 32'd1, '1, "ALLOC_COUNT with CTRL[5] set behind a live entry");
+        expect_register(REG_FAULT_COUNT, 32'd3, '1, "FAULT_COUNT with CTRL[5] set behind a live entry");
+
+        hold_key.delete(page_key(page));
+        wait_idle();
+        expect_cause(read_tag, CAUSE_NONE, "read parked above 48 bits");
+        expect_cause(write_tag, variant ? CAUSE_UNSUPPORTED : CAUSE_NONE, "write parked above 48 bits");
+        if (u_model.tally.treqs - baseline != 2)
+          report_error($sformatf("%0d Translation Requests for a read and a parked write above 48 bits, 2 expected",
+                                 u_model.tally.treqs - baseline));
+        if (u_model.outcome(fast_tags[0], result) && u_model.outcome(write_tag, parked)
+            && result.leave_edge >= parked.leave_edge)
+          report_error("the fault of a later request of engine 1 did not leave ahead of its parked write");
+        check_counters(1, 0, 0, 0);
+        set_check48(0);
+      end
+    endtask
+
+    // CTRL[5] toggled under traffic on all four ports, with the tracker or
+    // the park buffer full
+    task test_toggle48();
+      page_t held[$];
+      int probes[4];
+      traffic_t mix;
+      logic [31:0] cancels;
+      bit running;
+      bit check48;
+      int writes;
+      int cuts;
+      logic [31:0] value;
+      logic [31:0] data;
+      bit error;
+      bit completed;
+
+      pool.delete();
+      for (int i = 0; i < 120; i++) begin
+        pool.push_back(boundary_page(i));
+        case (i % 16)
+          3: map_region(pool[i].pasid_valid, pool[i].pasid, pool[i].va, 0, 44'(random32()), PERM_R, 0, 3'd0, 2'b11);
+          7: map_region(pool[i].pasid_valid, pool[i].pasid, pool[i].va, 0, 44'(random32()), PERM_RWX, 1, 3'd0, 2'b11);
+          9: map_region(pool[i].pasid_valid, pool[i].pasid, pool[i].va, 0, 44'(random32()), PERM_RWX, 0, 3'd1, 2'b11);
+          default: ;
+        endcase
+      end
+      held.push_back(boundary_page(1002));
+      held.push_back(boundary_page(1004));
+      held.push_back(boundary_page(1005));
+      probes = '{1, 4, 5, 10};
+      mix = profile(0, 15, 2);
+      clear_counters();
+
+      running = 1;
+      check48 = 0;
+      writes = 0;
+      cuts = 0;
+      fork
+        while (running) begin
+          step(random_range(80, 500));
+          if (running) begin
+            check48 = chance(80) ? !check48 : check48;
+            set_check48(check48);
+            writes++;
+          end
+        end
+        begin
+          set_endpoint(100, 100, 100, 20, 80);
+          traffic(1500, mix);
+
+          // every entry waits, and misses cancel while hits go on
+          invalidate_everything();
+          step(300);
+          completion_hold = 1;
+          traffic(1200, mix);
+          apb_read(REG_STATUS, value);
+          if (value[13:8] != 6'(TRACKER_DEPTH))
+            report_error($sformatf("%0d live entries after the completions were held", value[13:8]));
+          completion_hold = 0;
+          traffic(300, mix);
+
+          // three pages hold their lists until the park buffer is full
+          apb_read(REG_CANCEL_COUNT, cancels);
+          foreach (held[i]) hold_key[page_key(held[i])] = 1;
+          for (int n = 0; n < 200; n++)
+            for (int e = 0; e < 2; e++) void'(send(e, held[(n + e) % 3], ACCESS_READ));
+          value = cancels;
+          for (int n = 0; n < 40 && value == cancels; n++) begin
+            traffic(100, mix);
+            apb_read(REG_CANCEL_COUNT, value);
+          end
+          if (value == cancels) report_error("no port cancel counted while three lists filled the park buffer");
+          traffic(200, mix);
+          hold_key.delete();
+
+          set_all_engines(30, 60);
+          set_endpoint(60, 50, 50, 10, 150);
+          traffic(1500, mix);
+          set_all_engines(0, 100);
+          set_endpoint(100, 100, 100, 20, 60);
+          wait_idle();
+          running = 0;
+        end
+      join
+      wait_idle();
+
+      // A request every cycle across each write, so that the first ones
+      // accepted after PREADY are decided at once. Pool pages 1, 4, 5 and
+      // 10 are above 48 bits and keep the endpoint's default answer. Every
+      // fourth write is cut by apb_presetn, and it may or may not take effect.
+      for (int n = 0; n < 16; n++) begin
+        check48 = !check48;
+        writes++;
+        fork
+          if (n % 4 == 3) begin
+            cuts++;
+            fork
+              u_apb.transfer(1, REG_CTRL, check48 ? (CTRL_RESET | CTRL_CHECK48) : CTRL_RESET, data, error, completed);
+              begin
+                hold_until_cycle(random_range(0, 5), random_range(0, 7));
+                pulse_apb_presetn();
+              end
+            join
+          end else begin
+            set_check48(check48);
+          end
+          for (int i = 0; i < 120; i++) begin
+            void'(send(i % ENGINES, pool[probes[i % 4]], ACCESS_READ));
+            step();
+          end
+        join
+        wait_idle();
+      end
+      $display("%0d CTRL writes, %0d of them cut; above 48 bits %0d faults and %0d other outcomes judged exactly, %0d in a window",
+               writes, cuts, u_model.tally.check48_faults, u_model.tally.check48_passes, u_model.tally.check48_either);
+      if (u_model.tally.check48_faults == 0 || u_model.tally.check48_passes == 0 || u_model.tally.check48_either == 0)
+        report_error("the toggles left a kind of judgement above 48 bits untried");
+      apb_read(REG_CANCEL_COUNT, cancels);
+      if (cancels == 0) report_error("no port cancel counted while CTRL[5] toggled");
+      check_counters(0, 1, 0, 0);
+      set_check48(0);
+    endtask
+
     // both resets together at their minimum lengths from the first edge,
     // then the test
     task run();
@@ -1851,6 +2212,7 @@
       $display("reset walk: first port ready %0d cycles after rst_n rose", walk_cycles);
       apb_step(6);
       step();
+      if (check48_bits != 0) apb_write(REG_CTRL, CTRL_RESET | check48_bits);
       case (test_name)
         "workload": test_workload();
         "miss_merge": test_miss_merge();
@@ -1864,6 +2226,9 @@
         "reset_clk": test_reset_clk();
         "reset_apb": test_reset_apb();
         "random": test_random();
+        "check48": test_check48();
+        "park48": test_park48();
+        "toggle48": test_toggle48();
         default: report_error($sformatf("unknown test %s", test_name));
       endcase
     endtask
@@ -1878,6 +2243,8 @@
     if ($value$plusargs("period_ns=%f", clk_period_ns)) begin end
     if ($value$plusargs("test=%s", test_name)) begin end
     if ($value$plusargs("seed=%d", seed)) begin end
+    if ($value$plusargs("then=%s", then_name)) begin end
+    if ($value$plusargs("then48=%s", then_name)) then_check48 = 1;
     seed_random(seed);
     reset_knobs();
     apb_period_ns = 10.0 + (real'(random_below(81)) - 40.0) / 1000.0;
@@ -1905,6 +2272,11 @@
     join_none
     runner = new;
     runner.run();
+    if (then_name != "") begin
+      $display("then test %s, CTRL[5] %0d", then_name, then_check48);
+      runner.restart(then_name, then_check48);
+      runner.run();
+    end
     $display("%0d requests checked over %0d cycles", u_model.finished.size(), clk_edges);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL with %0d errors", error_count);
