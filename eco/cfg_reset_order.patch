--- a/rtl/mme.sv
+++ b/rtl/mme.sv
@@ -149,6 +149,8 @@
     .cfg_rst (cfg_reset),
     .clk (clk),
     .rst (core_reset),
+    .cfg_rst_n_sync (cfg_rst_n_sync),
+    .core_rst_n_sync (core_rst_n_sync),
     .scan_en (scan_en),
     .load (load),
     .load_index (load_index),
--- a/rtl/mme_cfg_cdc.sv
+++ b/rtl/mme_cfg_cdc.sv
@@ -6,6 +6,8 @@
   input  logic              cfg_rst,
   input  logic              clk,
   input  logic              rst,
+  input  logic              cfg_rst_n_sync,
+  input  logic              core_rst_n_sync,
   input  logic              scan_en,
   input  logic              load,
   input  logic [MEM_W-1:0]  load_index,
@@ -26,6 +28,11 @@
   logic             request_seen;
   logic             ack;
   logic             core_running;
+  logic             cfg_running_seen;
+  logic             core_running_seen;
+  logic             core_released_seen;
+  logic             write_enable;
+  logic             write_allowed;
 
   // HELD DESCRIPTOR
   // The enable is not ORed with cfg_rst and the register has no reset, so a configuration reset never
@@ -76,9 +83,19 @@
   mme_sync #(.WIDTH(1)) u_core_sync (
     .clk      (cfg_clk),
     .data_in  (core_running),
-    .data_out (core_ready)
+    .data_out (core_running_seen)
   );
 
+  // The core reset synchronizer's output asserts without clk, so the node sees the core as not ready while
+  // clk is stopped and the core's own flops, the acknowledge among them, are still unknown.
+  mme_sync #(.WIDTH(1)) u_core_released_sync (
+    .clk      (cfg_clk),
+    .data_in  (core_rst_n_sync),
+    .data_out (core_released_seen)
+  );
+
+  assign core_ready = core_running_seen & core_released_seen;
+
   // CLK SIDE
   mme_sync #(.WIDTH(1)) u_request_sync (
     .clk      (clk),
@@ -86,21 +103,40 @@
     .data_out (request_seen)
   );
 
-  // The acknowledge follows the synchronized request. A core reset clears it, so a request still
-  // pending when the reset ends is written again.
+  // CONFIGURATION RESET, CLK SIDE
+  // The configuration reset's synchronizer asserts without cfg_clk, so this copy is known two clk edges
+  // into the core reset, even while cfg_clk is stopped.
+  mme_sync #(.WIDTH(1)) u_cfg_running_sync (
+    .clk      (clk),
+    .data_in  (cfg_rst_n_sync),
+    .data_out (cfg_running_seen)
+  );
+
+  // WRITE ENABLE
+  // Set once the configuration side is seen out of reset after a core reset, and cleared only by the
+  // core reset. A request left by power-up in a flop that cfg_clk has not yet cleared is never taken,
+  // and a configuration reset alone never masks a header that the node has returned as taken.
+  assign write_allowed = ~rst & (write_enable | cfg_running_seen);
+
+  always_ff @(posedge clk) begin
+    write_enable <= write_allowed;
+  end
+
+  // The acknowledge follows the synchronized request while writes are allowed. A core reset clears it,
+  // so a request still pending when the reset ends is written again.
   always_ff @(posedge clk) begin
     if (rst) begin
       ack <= 1'b0;
       core_running <= 1'b0;
     end else begin
-      ack <= request_seen;
+      ack <= request_seen & write_allowed;
       core_running <= 1'b1;
     end
   end
 
   // WRITE PORT
   // The held register is read only while the synchronized request is high, when it cannot change.
-  assign desc_write = request_seen & ~ack & ~rst;
+  assign desc_write = request_seen & write_allowed & ~ack;
   assign desc_write_index = held_index;
   assign desc_write_data = held_desc;
 
