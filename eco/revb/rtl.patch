--- a/rtl/atc_registers.sv
+++ b/rtl/atc_registers.sv
@@ -13,6 +13,7 @@
   output logic        access_error,
   output logic [3:0]  port_enable,
   output logic        cache_enable,
+  output logic        check_48bit,
   output logic [3:0]  inject_tag,
   output logic [3:0]  inject_data,
   output logic        inject_park,
@@ -44,8 +45,8 @@
   localparam logic [11:0] ADDR_UNEXPECTED = 12'h018;
   localparam logic [11:0] ADDR_COUNTER_BASE = 12'h020;
   localparam int COUNTERS = 10;
-  localparam logic [31:0] ID_VALUE = 32'h4154_4301;
-  localparam logic [4:0] CTRL_RESET = 5'h1F;
+  localparam logic [31:0] ID_VALUE = 32'h4154_4302;
+  localparam logic [5:0] CTRL_RESET = 6'h1F;
 
   logic                 write_access;
   logic                 ctrl_write;
@@ -56,7 +57,7 @@
   logic [COUNTERS-1:0]  counter_clear;
   logic [31:0]          counter_value [COUNTERS];
 
-  logic [4:0]           ctrl;
+  logic [5:0]           ctrl;
   logic [8:0]           inject;
   logic                 fault_valid;
   logic                 fault_overflow;
@@ -89,11 +90,12 @@
   );
 
   always_ff @(posedge ctrl_clk) begin
-    ctrl <= rst ? CTRL_RESET : access_wdata[4:0];
+    ctrl <= rst ? CTRL_RESET : access_wdata[5:0];
   end
 
   assign port_enable = ctrl[3:0];
   assign cache_enable = ctrl[4];
+  assign check_48bit = ctrl[5];
 
   atc_clock_gate u_inject_gate (
     .clk       (clk),
@@ -194,7 +196,7 @@
       ADDR_ID:
         read_value = ID_VALUE;
       ADDR_CTRL:
-        read_value = {27'd0, ctrl};
+        read_value = {26'd0, ctrl};
       ADDR_STATUS:
         read_value = {18'd0, status_live_entries, 6'd0, status_inv_busy, status_walk_busy};
       ADDR_INJECT:
--- a/rtl/atc_lookup.sv
+++ b/rtl/atc_lookup.sv
@@ -7,6 +7,7 @@
   input  logic                      rst,
   input  logic                      test_en,
   input  logic                      cache_enable,
+  input  logic                      check_48bit,
   input  logic [WAYS-1:0]           inject_tag,
   input  logic [WAYS-1:0]           inject_data,
   output logic                      walk_busy,
@@ -334,7 +335,10 @@
     l3_parity <= l2_parity;
     l3_tag_parity <= l2_tag_parity;
     l3_park_parity <= l2_park_parity;
-    l3_noncanonical <= l2_request.va[63:57] != {7{l2_request.va[56]}};
+    if (check_48bit)
+      l3_noncanonical <= l2_request.va[63:48] != {16{l2_request.va[47]}};
+    else
+      l3_noncanonical <= l2_request.va[63:57] != {7{l2_request.va[56]}};
     l3_hit_covers <= cache_enable & (|(hit & covers));
     l3_hit_u <= cache_enable & (|(hit & {l2_data[3].u, l2_data[2].u, l2_data[1].u, l2_data[0].u}));
     l3_hit_w <= cache_enable & (|(hit & {l2_data[3].w, l2_data[2].w, l2_data[1].w, l2_data[0].w}));
--- a/rtl/boaster_atc.sv
+++ b/rtl/boaster_atc.sv
@@ -86,6 +86,7 @@
   logic                     access_error;
   logic [3:0]               port_enable;
   logic                     cache_enable;
+  logic                     check_48bit;
   logic [3:0]               inject_tag;
   logic [3:0]               inject_data;
   logic                     inject_park;
@@ -277,6 +278,7 @@
     .access_error        (access_error),
     .port_enable         (port_enable),
     .cache_enable        (cache_enable),
+    .check_48bit         (check_48bit),
     .inject_tag          (inject_tag),
     .inject_data         (inject_data),
     .inject_park         (inject_park),
@@ -437,6 +439,7 @@
     .rst              (rst),
     .test_en          (scan_en),
     .cache_enable     (cache_enable),
+    .check_48bit      (check_48bit),
     .inject_tag       (inject_tag),
     .inject_data      (inject_data),
     .walk_busy        (walk_busy),
