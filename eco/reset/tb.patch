--- a/tb/boaster_atc_tb.sv
+++ b/tb/boaster_atc_tb.sv
@@ -362,6 +362,183 @@
 
   localparam logic [51:0] ALL_PAGES = {1'b0, {51{1'b1}}};
 
+  // ports across a clk reset
+
+  localparam int OUTPUT_PORTS = 7;
+  localparam int INPUT_PORTS = 6;
+  localparam int PORT_CHECKS = 5;
+
+  // Input ports are ready again on the 259th edge after the one before the
+  // rise of rst_n: two in the synchronizer, the walk, and one to load the
+  // ready registers.
+  localparam int READY_AFTER_RISE = WALK_CYCLES + 3;
+  localparam longint unsigned NO_RISE = 64'hffff_ffff_ffff_ffff;
+
+  typedef struct {
+    logic         valid;
+    logic         ready;
+    logic [127:0] data;
+  } port_state_t;
+
+  typedef struct {
+    int port;
+    int reset;
+    int offset;
+  } dropped_t;
+
+  string output_names[OUTPUT_PORTS] = '{"xlt", "ep_treq", "ep_icpl", "eng0_flt", "eng1_flt", "eng2_flt", "eng3_flt"};
+  string input_names[INPUT_PORTS] = '{"eng0_req", "eng1_req", "eng2_req", "eng3_req", "ep_tcpl", "ep_inv"};
+
+  bit ports_watched = 0;
+  bit ports_sampled = 0;
+  int resets_done = 0;
+  longint unsigned reset_fall_edge = 0;
+  longint unsigned reset_ready_edge = NO_RISE;
+  port_state_t outputs_before[OUTPUT_PORTS];
+  bit port_reported[OUTPUT_PORTS + INPUT_PORTS][PORT_CHECKS];
+  dropped_t dropped_requests[logic [23:0]];
+  page_key_t dropped_pages[$];
+  int dropped_page_offsets[$];
+  int invalidations_dropped = 0;
+  int invalidations_after = 0;
+  int icpls_after = 0;
+  int words_waiting[OUTPUT_PORTS];
+  int words_sent[OUTPUT_PORTS];
+  int words_dropped[INPUT_PORTS];
+  int completions_dropped = 0;
+
+  function automatic void note_fall();
+    resets_done++;
+    reset_fall_edge = clk_edges;
+    reset_ready_edge = NO_RISE;
+    dropped_pages.delete();
+    dropped_page_offsets.delete();
+    invalidations_dropped = 0;
+    invalidations_after = 0;
+    icpls_after = 0;
+    foreach (port_reported[i, j]) port_reported[i][j] = 0;
+  endfunction
+
+  function automatic string edge_name(longint unsigned edge_index);
+    if (resets_done == 0) return $sformatf("edge %0d before the first reset", edge_index);
+    return $sformatf("edge E+%0d of reset %0d", edge_index - reset_fall_edge, resets_done);
+  endfunction
+
+  // one report for each port and check in a reset
+  function automatic void port_error(int slot, int check, string message);
+    if (port_reported[slot][check]) return;
+    port_reported[slot][check] = 1;
+    report_error(message);
+  endfunction
+
+  function automatic void sample_ports(output port_state_t outputs[OUTPUT_PORTS],
+                                       output port_state_t inputs[INPUT_PORTS]);
+    outputs[0] = '{xlt_valid, xlt_ready, {24'd0, xlt_data}};
+    outputs[1] = '{treq_valid, treq_ready, treq_data};
+    outputs[2] = '{icpl_valid, icpl_ready, icpl_data};
+    for (int e = 0; e < ENGINES; e++) begin
+      outputs[3 + e] = '{eng_flt_valid[e], eng_flt_ready[e], {100'd0, eng_flt_data[e]}};
+      inputs[e] = '{eng_req_valid[e], eng_req_ready[e], {16'd0, eng_req_data[e]}};
+    end
+    inputs[4] = '{tcpl_valid, tcpl_ready, tcpl_data};
+    inputs[5] = '{inv_valid, inv_ready, inv_data};
+  endfunction
+
+  // outputs at an edge, earlier holding the values that the edge samples
+  function automatic void check_output_edge(longint unsigned edge_index, port_state_t later[OUTPUT_PORTS]);
+    port_state_t earlier;
+    longint offset;
+    bit watched;
+    offset = longint'(edge_index) - longint'(reset_fall_edge);
+    watched = resets_done > 0 && offset >= 1 && edge_index <= reset_ready_edge;
+    for (int p = 0; p < OUTPUT_PORTS; p++) begin
+      earlier = outputs_before[p];
+      if (watched && offset <= 3) begin
+        if (earlier.valid && earlier.ready) words_sent[p]++;
+        if (offset == 3 && earlier.valid && !earlier.ready) words_waiting[p]++;
+        if (earlier.valid && !earlier.ready && !later[p].valid)
+          port_error(p, 0, $sformatf("%s_valid fell without a transfer on %s", output_names[p], edge_name(edge_index)));
+        else if (earlier.valid && !earlier.ready && later[p].data !== earlier.data)
+          port_error(p, 1, $sformatf("%s_data changed on %s while its word waited to be taken (%h to %h)",
+                                     output_names[p], edge_name(edge_index), earlier.data, later[p].data));
+      end
+      if (watched && offset >= 4 && later[p].valid)
+        port_error(p, 2, $sformatf("%s_valid is high after %s, between the reset edge E+4 and the end of the walk",
+                                   output_names[p], edge_name(edge_index)));
+      if (!later[p].valid && later[p].data !== earlier.data)
+        port_error(p, 3, $sformatf("%s_data changed on %s, after which %s_valid is low (%h to %h)", output_names[p],
+                                   edge_name(edge_index), output_names[p], earlier.data, later[p].data));
+    end
+  endfunction
+
+  function automatic void check_leaving(string port, logic [23:0] tag, longint unsigned edge_index);
+    dropped_t word;
+    if (!dropped_requests.exists(tag)) return;
+    word = dropped_requests[tag];
+    report_error($sformatf("%s word %h, taken on edge E+%0d of reset %0d, came out on %s at %s", input_names[word.port],
+                           tag, word.offset, word.reset, port, edge_name(edge_index)));
+  endfunction
+
+  function automatic void check_output_words(longint unsigned edge_index, port_state_t outputs[OUTPUT_PORTS]);
+    if (outputs[0].valid && outputs[0].ready) check_leaving("xlt", outputs[0].data[103:80], edge_index);
+    for (int e = 0; e < ENGINES; e++)
+      if (outputs[3 + e].valid && outputs[3 + e].ready)
+        check_leaving(output_names[3 + e], outputs[3 + e].data[23:0], edge_index);
+    if (resets_done > 0 && edge_index > reset_ready_edge && outputs[2].valid && outputs[2].ready) begin
+      if (icpls_after >= invalidations_after)
+        port_error(2, 4, $sformatf("ep_icpl sent Invalidate Completion %h on %s, with no Invalidate Request taken since the walk (%0d taken on E+1 to E+3)",
+                                   outputs[2].data[34:0], edge_name(edge_index), invalidations_dropped));
+      icpls_after++;
+    end
+  endfunction
+
+  // inputs at an edge
+  function automatic void check_input_edge(longint unsigned edge_index, port_state_t inputs[INPUT_PORTS]);
+    longint offset;
+    request_t request;
+    offset = longint'(edge_index) - longint'(reset_fall_edge);
+    for (int p = 0; p < INPUT_PORTS; p++) begin
+      if (resets_done == 0) break;
+      if (offset == 1 && !inputs[p].valid)
+        port_error(OUTPUT_PORTS + p, 0, $sformatf("%s_valid is low on %s, so the reset meets no word there",
+                                                  input_names[p], edge_name(edge_index)));
+      if (offset >= 4 && edge_index <= reset_ready_edge && inputs[p].ready)
+        port_error(OUTPUT_PORTS + p, 1, $sformatf("%s_ready is high on %s, between the reset edge E+4 and the end of the walk%s",
+                                                  input_names[p], edge_name(edge_index),
+                                                  inputs[p].valid ? ", and a word was taken" : ""));
+      if (inputs[p].valid && inputs[p].ready && offset >= 1 && edge_index <= reset_ready_edge) begin
+        if (offset <= 3) words_dropped[p]++;
+        if (p < ENGINES) begin
+          request = inputs[p].data[111:0];
+          dropped_requests[request.tag] = '{p, resets_done, int'(offset)};
+        end else if (p == 4 && !tcpl_meta.unexpected) begin
+          if (offset <= 3) completions_dropped++;
+          dropped_pages.push_back(tcpl_meta.key);
+          dropped_page_offsets.push_back(int'(offset));
+        end else if (p == 5) begin
+          invalidations_dropped++;
+        end
+      end
+      if (p == 5 && inputs[p].valid && inputs[p].ready && edge_index > reset_ready_edge) invalidations_after++;
+    end
+  endfunction
+
+  // Sampled just before each rising edge, after every model and test step
+  // of the cycle, since rst_n may fall as late as 15/16 of it.
+  always @(negedge clk) begin
+    port_state_t outputs[OUTPUT_PORTS];
+    port_state_t inputs[INPUT_PORTS];
+    #(clk_period_ns * 15.0 / 32.0);
+    if (ports_watched && test_name == "reset_ports") begin
+      sample_ports(outputs, inputs);
+      if (ports_sampled) check_output_edge(clk_edges, outputs);
+      check_output_words(clk_edges + 1, outputs);
+      check_input_edge(clk_edges + 1, inputs);
+      outputs_before = outputs;
+      ports_sampled = 1;
+    end
+  end
+
   // random traffic
 
   typedef struct {
@@ -2674,6 +2851,191 @@
       check_counters(1, 0, 1, 0);
     endtask
 
+    // rst_n at every phase of the cycle against words on every port
+
+    localparam int RESETS = 32;
+    localparam int HELD = 0;
+    localparam int RELEASED = 1;
+    localparam int RANDOM_READY = 2;
+    localparam int RUNNING = 3;
+
+    // rst_n falls at fall_sixteenths of the cycle after a rising edge and
+    // rises at rise_sixteenths of the cycle after the last of low_edges.
+    task reset_at(int fall_sixteenths, int low_edges, int rise_sixteenths);
+      @(posedge clk);
+      #(clk_period_ns * real'(fall_sixteenths) / 16.0);
+      rst_n = 0;
+      note_fall();
+      repeat (low_edges) @(posedge clk);
+      #(clk_period_ns * real'(rise_sixteenths) / 16.0);
+      rst_n = 1;
+      reset_ready_edge = clk_edges + READY_AFTER_RISE;
+    endtask
+
+    function automatic bit outputs_valid();
+      return xlt_valid && treq_valid && icpl_valid && eng_flt_valid == 4'hf;
+    endfunction
+
+    // A word of every output waits behind ready held low, with a fault, a
+    // miss and hits queued on every engine behind it.
+    task fill_outputs(page_t hits[$]);
+      int waited;
+      set_endpoint(0, 0, 0, 20, 60);
+      set_all_engines(0, 0);
+
+      // an Invalidate Completion first, because it waits behind a stalled xlt_
+      invalidate_page(hits[random_below(hits.size())]);
+      for (waited = 0; waited < 300 && !icpl_valid; waited++) step();
+
+      for (int e = 0; e < ENGINES; e++) begin
+        void'(send_noncanonical(e, hits[random_below(hits.size())]));
+        void'(send(e, fresh_page(), ACCESS_READ));
+        for (int n = 0; n < 6; n++) void'(send(e, hits[random_below(hits.size())], ACCESS_READ));
+      end
+      for (waited = 0; waited < 400 && !outputs_valid(); waited++) step();
+      if (!outputs_valid())
+        report_error($sformatf("outputs still not all valid under back-pressure before reset %0d (xlt %0d, ep_treq %0d, ep_icpl %0d, faults %b)",
+                               resets_done + 1, xlt_valid, treq_valid, icpl_valid, eng_flt_valid));
+    endtask
+
+    // After the walk every page is uncached, so a completion taken in the
+    // reset that reached the cache would show as a hit.
+    task check_dropped_pages();
+      page_key_t keys[$];
+      int offsets[$];
+      int treqs_before[$];
+      page_key_t key;
+      foreach (dropped_pages[i]) begin
+        key = dropped_pages[i];
+        if (key inside {keys}) continue;
+        keys.push_back(key);
+        offsets.push_back(dropped_page_offsets[i]);
+        treqs_before.push_back(u_model.treq_count(key));
+        void'(send_request(i % ENGINES, {{7{key[44]}}, key[44:0], 12'h0}, key[66], key[65:46], key[45], ACCESS_READ));
+      end
+      if (keys.size() == 0) return;
+      wait_idle();
+      foreach (keys[i])
+        if (u_model.treq_count(keys[i]) == treqs_before[i])
+          report_error($sformatf("page %h of the ep_tcpl word taken on edge E+%0d of reset %0d hit after the walk",
+                                 keys[i], offsets[i], resets_done));
+    endtask
+
+    task test_reset_ports();
+      page_t hits[$];
+      string modes[4];
+      string completion_kinds[2];
+      traffic_t mix;
+      longint unsigned baseline;
+      int mode;
+      int fall;
+      int low;
+      int rise;
+      bit real_completions;
+
+      modes = '{"held", "released", "random ready", "running"};
+      completion_kinds = '{"unexpected completions", "real completions"};
+      for (int i = 0; i < 16; i++) hits.push_back(make_page(1'b1, 20'h0e0e0, 37'h7_4000 + 37'(i), 8'(i * 17 + 1)));
+      pool = hits;
+      mix = profile(10, 20, 10);
+      mix.noncanonical_percent = 10;
+      // Neither is cleared at the end, because Verilator drops a store that a
+      // later one in the same task overwrites across a loop of task calls.
+      // restart() clears the offer and names the next test, which ends the
+      // watch.
+      offer_through_reset = 1;
+      ports_watched = 1;
+
+      // Eight phases of the fall, each met by every output mode. The phases
+      // sit on odd sixteenths, clear of the bench's own events on the eighths.
+      for (int round = 0; round < RESETS; round++) begin
+        mode = round % 4;
+        fall = 2 * (round / 4) + 1;
+        low = (round % 3 == 1) ? random_range(5, 40) : 4;
+        rise = 2 * int'(random_below(8)) + 1;
+        real_completions = ((round / 4) % 2) ^ (round % 2);
+
+        // the cache is empty after every walk
+        set_all_engines(0, 100);
+        set_endpoint(100, 100, 100, 20, 60);
+        foreach (hits[i]) void'(send(i % ENGINES, hits[i], ACCESS_READ));
+        wait_idle();
+
+        // completions held back until the fall
+        if (real_completions) begin
+          completion_hold = 1;
+          baseline = u_model.tally.treqs;
+          for (int i = 0; i < 8; i++) void'(send(i % ENGINES, fresh_page(), ACCESS_READ));
+          wait_treqs(baseline + 8);
+          step(completion_latency_max);
+        end
+
+        if (mode == RUNNING) begin
+          set_endpoint(random_range(50, 100), random_range(50, 100), random_range(50, 100), 20, 60);
+          set_all_engines(random_range(0, 30), random_range(50, 100));
+          traffic(random_range(20, 400), mix);
+        end else begin
+          fill_outputs(hits);
+          step(random_range(0, 20));
+        end
+
+        // every input offers a word at the fall
+        for (int e = 0; e < ENGINES; e++) begin
+          engine_gap_percent[e] = 0;
+          while (engine_queue[e].size() < 8) void'(send(e, hits[random_below(hits.size())], ACCESS_READ));
+        end
+        for (int i = 0; i < 2; i++) invalidate_page(hits[random_below(hits.size())]);
+        if (real_completions)
+          completion_hold = 0;
+        else
+          for (int i = 0; i < 6; i++)
+            unexpected_queue.push_back(completion_word(8'(random_range(TRACKER_DEPTH, 255)), 3'd0, PERM_RWX, 1'b0,
+                                                       1'b0, 1'b0, 44'(random32())));
+        case (mode)
+          RELEASED: begin
+            set_endpoint(100, 100, 100, 20, 60);
+            set_all_engines(0, 100);
+          end
+          RANDOM_READY: begin
+            set_endpoint(50, 50, 50, 20, 60);
+            set_all_engines(0, 50);
+          end
+          HELD, RUNNING: ;
+        endcase
+
+        $display("reset %0d: outputs %s, rst_n falls %0d/16 into the cycle, low for %0d edges, rises %0d/16 into it, %s",
+                 resets_done + 1, modes[mode], fall, low, rise, completion_kinds[real_completions]);
+        reset_at(fall, low, rise);
+        set_all_engines(0, 100);
+        set_endpoint(100, 100, 100, 20, 60);
+        wait_walk();
+        if (walk_cycles != READY_AFTER_RISE)
+          report_error($sformatf("reset %0d: ports ready %0d cycles after rst_n rose, %0d expected", resets_done,
+                                 walk_cycles, READY_AFTER_RISE));
+
+        // what the reset dropped stays dropped, and the block works on
+        check_dropped_pages();
+        traffic(random_range(150, 400), mix);
+        wait_idle();
+        apb_step(6);
+        check_counters(0, 1, 0, 0);
+      end
+
+      // every case met at least once
+      for (int p = 0; p < OUTPUT_PORTS; p++) begin
+        $display("%s: a word waited through E+3 in %0d resets, %0d words taken on E+1 to E+3", output_names[p],
+                 words_waiting[p], words_sent[p]);
+        if (words_waiting[p] == 0) report_error($sformatf("no reset found a word waiting on %s", output_names[p]));
+        if (words_sent[p] == 0) report_error($sformatf("no word was taken from %s on E+1 to E+3", output_names[p]));
+      end
+      for (int p = 0; p < INPUT_PORTS; p++) begin
+        $display("%s: %0d words taken on E+1 to E+3", input_names[p], words_dropped[p]);
+        if (words_dropped[p] == 0) report_error($sformatf("no word was taken on %s on E+1 to E+3", input_names[p]));
+      end
+      $display("%0d completions for outstanding Translation Requests taken on E+1 to E+3", completions_dropped);
+      if (completions_dropped == 0) report_error("no completion of an outstanding Translation Request was taken on E+1 to E+3");
+    endtask
+
     // both resets together at their minimum lengths from the first edge,
     // then the test
     task run();
@@ -2715,6 +3077,7 @@
         "walk_traffic": test_walk_traffic();
         "walk_fills": test_walk_fills();
         "stale_entries": test_stale_entries();
+        "reset_ports": test_reset_ports();
         default: report_error($sformatf("unknown test %s", test_name));
       endcase
     endtask
