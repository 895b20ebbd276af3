diff -ruN a/rtl/sme_top.sv b/rtl/sme_top.sv
--- a/rtl/sme_top.sv
+++ b/rtl/sme_top.sv
@@ -104,12 +104,12 @@
 
   assign test_enable = scan_en | test_mode;
 
-  // Drive the handshakes from their registers. The synchronized reset
-  // clears those registers at once, so in a simulation that starts with
-  // rst_n already low the handshakes stay unknown up to the first clock edge.
-  assign s_left_tready  = left_ready;
-  assign s_right_tready = right_ready;
-  assign m_depth_tvalid = depth_valid;
+  // Gate the handshakes with the raw reset. Their registers clear only at
+  // the ends of the synchronized reset's tree, after the first reset pins of
+  // the units behind them, so rst_n itself takes the handshakes low first.
+  assign s_left_tready  = left_ready & rst_n;
+  assign s_right_tready = right_ready & rst_n;
+  assign m_depth_tvalid = depth_valid & rst_n;
 
   // Take the streams
   sme_input #(
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,9 +17,9 @@
 
 * ``s_left_tready``, ``s_right_tready`` and ``m_depth_tvalid`` are low at
   every clock edge in reset.
-* The same three are low half a clock period after each fall of ``rst_n``,
-  ahead of the next clock edge. The synchronized reset clears their registers
-  at once, and the handshakes follow the registers with no gate of their own.
+* The same three are low a hundredth of a clock period after each fall of
+  ``rst_n``, whatever their registers hold, and none of them rises while
+  ``rst_n`` is low. The top gates each of them with ``rst_n`` itself.
 * Neither ``tready`` is high at the first three rising edges after a release.
 * An output word that waits for ``m_depth_tready`` keeps ``tvalid`` and all
   its fields until it is accepted.
diff -ruN a/tb/sme_tb.sv b/tb/sme_tb.sv
--- a/tb/sme_tb.sv
+++ b/tb/sme_tb.sv
@@ -470,13 +470,17 @@
     word_index++;
   endtask
 
-  // Check the handshakes half a cycle after each reset assertion, ahead of
-  // the next clock edge. Their registers are cleared by the synchronized
-  // reset at once, so a handshake that waits for a clock edge is a fault.
+  // Check the handshakes through each reset. rst_n gates them, so they fall
+  // with it, whatever their registers hold, and none may rise until release.
   always @(negedge rst_n) begin
-    #(0.5 * period_ns);
+    #(0.01 * period_ns);
     if (!rst_n && {m_depth_tvalid, s_left_tready, s_right_tready} !== 3'b000)
-      fail("a tvalid or tready is not low half a cycle after rst_n falls");
+      fail("a tvalid or tready is not low once rst_n falls");
+  end
+
+  always @(posedge m_depth_tvalid or posedge s_left_tready or posedge s_right_tready) begin
+    if (!rst_n)
+      fail("a tvalid or tready rises in reset");
   end
 
   always @(posedge clk) begin
