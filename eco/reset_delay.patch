diff -ruN a/rtl/sme_top.sv b/rtl/sme_top.sv
--- a/rtl/sme_top.sv
+++ b/rtl/sme_top.sv
@@ -28,6 +28,10 @@
   output logic [7:0]  scan_out
 );
 
+  // delay cells ahead of the reset synchronizer's clear
+  localparam int RESET_DELAY_CELLS = 16;
+
+  logic             rst_held_n;
   logic             rst_sync_n;
   logic             test_enable;
   logic             left_ready;
@@ -94,14 +98,32 @@
   logic             row_frame;
   logic [6:0]       row_disp_min;
 
-  // Synchronize the reset
+  // Delay the reset into the synchronizer. The handshake gates below take
+  // the three handshakes low within 1.4 ns of the fall of rst_n, but a
+  // receiver samples them up to its output delay (2.6 or 3.2 ns) before its
+  // edge. The units behind them must therefore enter reset later than that
+  // at every corner, which make reset-ports checks on the layout.
+  logic [RESET_DELAY_CELLS:0] rst_delay_n;
+
+  assign rst_delay_n[0] = rst_n;
+
+  for (genvar stage = 0; stage < RESET_DELAY_CELLS; stage++) begin : g_reset_delay
+    sg13g2_dlygate4sd3_1 u_cell (
+      .A (rst_delay_n[stage]),
+      .X (rst_delay_n[stage + 1])
+    );
+  end
+
+  // Synchronize the delayed reset. Test mode takes rst_n itself past both.
   sme_reset_sync u_reset_sync (
     .clk       (clk),
-    .rst_in_n  (rst_n),
-    .test_mode (test_mode),
-    .rst_out_n (rst_sync_n)
+    .rst_in_n  (rst_delay_n[RESET_DELAY_CELLS]),
+    .test_mode (1'b0),
+    .rst_out_n (rst_held_n)
   );
 
+  assign rst_sync_n = test_mode ? rst_n : rst_held_n;
+
   assign test_enable = scan_en | test_mode;
 
   // Gate the handshakes with the raw reset. Their registers clear only at
