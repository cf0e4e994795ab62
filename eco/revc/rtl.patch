--- a/rtl/atc_arbiter.sv
+++ b/rtl/atc_arbiter.sv
@@ -61,6 +61,8 @@
   logic               any_port;
   logic [1:0]         chosen_port;
   request_t           chosen_request;
+  logic               walk_turn;
+  logic               inv_wins;
 
   // a replay sequence is the fill op, one idle cycle and then the list in order
   assign replay_slot = (l2_valid & (l2_kind == OP_REPLAY)) ? park_next : sequence_slot;
@@ -83,6 +85,10 @@
 
   assign chosen_request = port_request[chosen_port];
 
+  // a read slot after one that granted a set read goes to a waiting fill or
+  // port, so that a walk can't starve them
+  assign inv_wins = inv_valid & ~(walk_turn & (fill_valid | any_port));
+
   // replays first, then invalidation, fill and engine ports
   always_comb begin
     replay_grant = 1'b0;
@@ -93,7 +99,7 @@
       if (sequence_active) begin
         replay_grant = ~sequence_gap & replay_more;
       end
-      else if (inv_valid & banks_free & ~fill_in_flight) begin
+      else if (inv_wins & banks_free & ~fill_in_flight) begin
         inv_grant = 1'b1;
       end
       else if (fill_valid & banks_free) begin
@@ -127,7 +133,7 @@
   end
 
   always_comb begin
-    if (inv_valid)
+    if (inv_wins)
       l1_set = inv_set;
     else if (fill_valid)
       l1_set = fill_set;
@@ -152,6 +158,14 @@
     end
   end
 
+  // walk turn, kept across cycles that are no read slot
+  always_ff @(posedge clk) begin
+    if (rst)
+      walk_turn <= 1'b0;
+    else if (~stall & banks_free)
+      walk_turn <= inv_grant;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       sequence_active <= 1'b0;
--- a/rtl/atc_registers.sv
+++ b/rtl/atc_registers.sv
@@ -45,7 +45,7 @@
   localparam logic [11:0] ADDR_UNEXPECTED = 12'h018;
   localparam logic [11:0] ADDR_COUNTER_BASE = 12'h020;
   localparam int COUNTERS = 10;
-  localparam logic [31:0] ID_VALUE = 32'h4154_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4154_4303;
   localparam logic [5:0] CTRL_RESET = 6'h1F;
 
   logic                 write_access;
