diff -u -r a/rtl/atc_stream_slice.sv b/rtl/atc_stream_slice.sv
--- a/rtl/atc_stream_slice.sv
+++ b/rtl/atc_stream_slice.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic             clk,
   input  logic             rst,
+  input  logic             rst_early,
   input  logic             test_en,
   input  logic             stop,
   input  logic             in_valid,
@@ -29,19 +30,27 @@
   // control
   always_ff @(posedge clk) begin
     if (rst) begin
-      in_ready <= 1'b0;
       out_valid <= 1'b0;
       skid_valid <= 1'b0;
     end
     else begin
-      in_ready <= ~skid_valid_next & ~stop;
       out_valid <= skid_valid | in_transfer | out_stalled;
       skid_valid <= skid_valid_next;
     end
   end
 
+  // the ready flop resets one edge ahead of the rest, so no word is taken on the edge on which the
+  // slice resets
+  always_ff @(posedge clk) begin
+    if (rst | rst_early)
+      in_ready <= 1'b0;
+    else
+      in_ready <= ~skid_valid_next & ~stop;
+  end
+
   // data registers
-  assign out_load = ~out_stalled & (skid_valid | in_transfer);
+  // the word holds on the edge on which the slice resets and valid falls
+  assign out_load = ~rst & ~out_stalled & (skid_valid | in_transfer);
 
   atc_clock_gate u_out_gate (
     .clk       (clk),
diff -u -r a/rtl/boaster_atc.sv b/rtl/boaster_atc.sv
--- a/rtl/boaster_atc.sv
+++ b/rtl/boaster_atc.sv
@@ -77,6 +77,8 @@
   logic                     apb_rst;
   logic                     walk_busy;
   logic                     reset_state;
+  logic                     rst_early;
+  logic                     rst_early_delay;
 
   logic                     access_valid;
   logic                     access_write;
@@ -232,9 +234,17 @@
   atc_reset_sync u_clk_reset (
     .clk      (clk),
     .rst_n_in (rst_n),
-    .rst_out  (rst)
+    .rst_out  (rst_early)
   );
 
+  // the slices' ready flops reset on rst_early and the rest of the domain one edge later, so no port
+  // takes a word on the edge on which the logic behind it resets, and both resets end together
+  always_ff @(posedge clk) begin
+    rst_early_delay <= rst_early;
+  end
+
+  assign rst = rst_early & rst_early_delay;
+
   atc_reset_sync u_apb_reset (
     .clk      (apb_pclk),
     .rst_n_in (apb_presetn),
@@ -340,6 +350,7 @@
     ) u_req_slice (
       .clk       (clk),
       .rst       (reset_state),
+      .rst_early (rst_early),
       .test_en   (scan_en),
       .stop      (~port_enable[engine]),
       .in_valid  (eng_req_valid[engine]),
@@ -378,6 +389,7 @@
     ) u_flt_slice (
       .clk       (clk),
       .rst       (rst),
+      .rst_early (rst_early),
       .test_en   (scan_en),
       .stop      (1'b0),
       .in_valid  (fault_valid),
@@ -658,6 +670,7 @@
   ) u_xlt_slice (
     .clk       (clk),
     .rst       (rst),
+    .rst_early (rst_early),
     .test_en   (scan_en),
     .stop      (1'b0),
     .in_valid  (xlt_in_valid),
@@ -673,6 +686,7 @@
   ) u_treq_slice (
     .clk       (clk),
     .rst       (rst),
+    .rst_early (rst_early),
     .test_en   (scan_en),
     .stop      (1'b0),
     .in_valid  (treq_valid),
@@ -690,6 +704,7 @@
   ) u_tcpl_slice (
     .clk       (clk),
     .rst       (reset_state),
+    .rst_early (rst_early),
     .test_en   (scan_en),
     .stop      (1'b0),
     .in_valid  (ep_tcpl_valid),
@@ -705,6 +720,7 @@
   ) u_inv_slice (
     .clk       (clk),
     .rst       (reset_state),
+    .rst_early (rst_early),
     .test_en   (scan_en),
     .stop      (1'b0),
     .in_valid  (ep_inv_valid),
@@ -720,6 +736,7 @@
   ) u_icpl_slice (
     .clk       (clk),
     .rst       (rst),
+    .rst_early (rst_early),
     .test_en   (scan_en),
     .stop      (1'b0),
     .in_valid  (icpl_valid),
