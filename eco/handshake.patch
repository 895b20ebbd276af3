diff -ruN a/rtl/sme_top.sv b/rtl/sme_top.sv
--- a/rtl/sme_top.sv
+++ b/rtl/sme_top.sv
@@ -104,13 +104,12 @@
 
   assign test_enable = scan_en | test_mode;
 
-  // Hold the handshakes low from the start of reset. The registers behind
-  // them are cleared by the edge of the reset net, and a net that is already
-  // low when a simulation starts gives no edge, so they would keep their
-  // start values up to the first clock edge.
-  assign s_left_tready  = left_ready & rst_sync_n;
-  assign s_right_tready = right_ready & rst_sync_n;
-  assign m_depth_tvalid = depth_valid & rst_sync_n;
+  // Drive the handshakes from their registers. The synchronized reset
+  // clears those registers at once, so in a simulation that starts with
+  // rst_n already low the handshakes stay unknown up to the first clock edge.
+  assign s_left_tready  = left_ready;
+  assign s_right_tready = right_ready;
+  assign m_depth_tvalid = depth_valid;
 
   // Take the streams
   sme_input #(
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,6 +17,9 @@
 
 * ``s_left_tready``, ``s_right_tready`` and ``m_depth_tvalid`` are low at
   every clock edge in reset.
+* The same three are low half a clock period after each fall of ``rst_n``,
+  ahead of the next clock edge. The synchronized reset clears their registers
+  at once, and the handshakes follow the registers with no gate of their own.
 * Neither ``tready`` is high at the first three rising edges after a release.
 * An output word that waits for ``m_depth_tready`` keeps ``tvalid`` and all
   its fields until it is accepted.
diff -ruN a/tb/sme_tb.sv b/tb/sme_tb.sv
--- a/tb/sme_tb.sv
+++ b/tb/sme_tb.sv
@@ -470,6 +470,15 @@
     word_index++;
   endtask
 
+  // Check the handshakes half a cycle after each reset assertion, ahead of
+  // the next clock edge. Their registers are cleared by the synchronized
+  // reset at once, so a handshake that waits for a clock edge is a fault.
+  always @(negedge rst_n) begin
+    #(0.5 * period_ns);
+    if (!rst_n && {m_depth_tvalid, s_left_tready, s_right_tready} !== 3'b000)
+      fail("a tvalid or tready is not low half a cycle after rst_n falls");
+  end
+
   always @(posedge clk) begin
     // protocol
     if (!rst_n) begin
