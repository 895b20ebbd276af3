diff -ruN a/rtl/sme_dispatch.sv b/rtl/sme_dispatch.sv
--- a/rtl/sme_dispatch.sv
+++ b/rtl/sme_dispatch.sv
@@ -9,6 +9,7 @@
   input  logic        left_full,
   input  logic        left_frame,
   input  logic [7:0]  left_conf_min,
+  input  logic [6:0]  left_disp_min,
   input  logic        right_full,
   input  logic        right_frame,
   output logic        left_free,
@@ -39,7 +40,8 @@
   output logic [7:0]  east_conf_min,
 
   output logic        row_push,
-  output logic        row_frame
+  output logic        row_frame,
+  output logic [6:0]  row_disp_min
 );
 
   // Time the scheduled copy from the rise. With E the edge at which
@@ -169,8 +171,9 @@
   // Hold the row's marks
   always_ff @(posedge clk) begin
     if (start) begin
-      row_conf  <= left_conf_min;
-      row_frame <= left_frame;
+      row_conf     <= left_conf_min;
+      row_frame    <= left_frame;
+      row_disp_min <= left_disp_min;
     end
   end
 
diff -ruN a/rtl/sme_input.sv b/rtl/sme_input.sv
--- a/rtl/sme_input.sv
+++ b/rtl/sme_input.sv
@@ -20,7 +20,8 @@
   output logic        pix_first,
   output logic        pix_frame,
   output logic [7:0]  texture_min,
-  output logic [7:0]  conf_min
+  output logic [7:0]  conf_min,
+  output logic [6:0]  disp_min
 );
 
   logic        ready_q;
@@ -205,27 +206,33 @@
   if (CONFIG) begin : g_config
     logic [7:0] pending_texture;
     logic [7:0] pending_conf;
+    logic [6:0] pending_disp;
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         pending_texture <= 8'd0;
         pending_conf    <= 8'd0;
+        pending_disp    <= 7'd0;
         texture_min     <= 8'd0;
         conf_min        <= 8'd0;
+        disp_min        <= 7'd0;
       end else begin
         if (take_config) begin
           pending_texture <= head_data[7:0];
           pending_conf    <= head_data[15:8];
+          pending_disp    <= head_data[22:16];
         end
         if (emit_pixel && head_first) begin
           texture_min <= pending_texture;
           conf_min    <= pending_conf;
+          disp_min    <= pending_disp;
         end
       end
     end
   end else begin : g_no_config
     assign texture_min = 8'd0;
     assign conf_min    = 8'd0;
+    assign disp_min    = 7'd0;
   end
 
 endmodule
diff -ruN a/rtl/sme_output.sv b/rtl/sme_output.sv
--- a/rtl/sme_output.sv
+++ b/rtl/sme_output.sv
@@ -13,6 +13,7 @@
 
   input  logic             row_push,
   input  logic             row_frame,
+  input  logic [6:0]       row_disp_min,
 
   output logic [31:0]      m_tdata,
   output logic             m_tvalid,
@@ -39,6 +40,11 @@
   logic                   word_first;
 
   logic [ROW_SLOTS-1:0]   row_frames;
+  logic [6:0]             row_disps [ROW_SLOTS];
+  logic [2:0]             next_read;
+  logic [6:0]             disp_min;
+  logic [3:0]             below;
+  logic [31:0]            gated_data;
   logic [2:0]             row_write;
   logic [2:0]             row_read;
   logic [3:0]             row_count;
@@ -104,6 +110,34 @@
   always_ff @(posedge clk) begin
     if (row_push) begin
       row_frames[row_write] <= row_frame;
+      row_disps[row_write]  <= row_disp_min;
+    end
+  end
+
+  // Hold disp_min of the row whose words arrive. The read pointer moves on
+  // the row's last word, and the slot under it is written only while the
+  // queue is empty, so the register always follows the arriving row.
+  assign next_read = row_read + 3'd1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      disp_min <= 7'd0;
+    end else if (word_valid && word_last) begin
+      disp_min <= (row_push && row_write == next_read) ? row_disp_min : row_disps[next_read];
+    end else if (row_push && row_write == row_read) begin
+      disp_min <= row_disp_min;
+    end
+  end
+
+  // Clear valid below disp_min. Each partition's word is compared before
+  // the row's word is chosen, so the compare runs beside the selection.
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      below[p] = near_data[p][11:5] < disp_min;
+    end
+    gated_data = word_data;
+    if (below[current]) begin
+      gated_data[20] = 1'b0;
     end
   end
 
@@ -144,7 +178,7 @@
 
   // Buffer the words. A word that finds the buffer and the spare register
   // empty goes straight on to the output stage.
-  assign arrival = {word_first & row_frames[row_read], word_last, word_data};
+  assign arrival = {word_first & row_frames[row_read], word_last, gated_data};
   assign bypass  = word_valid && (count == 5'd0) && !spare_valid;
   assign store   = word_valid && !bypass;
   assign pop     = (count != 5'd0) && !spare_valid;
diff -ruN a/rtl/sme_staging.sv b/rtl/sme_staging.sv
--- a/rtl/sme_staging.sv
+++ b/rtl/sme_staging.sv
@@ -11,10 +11,12 @@
   input  logic        wr_first,
   input  logic        wr_frame,
   input  logic [7:0]  wr_conf_min,
+  input  logic [6:0]  wr_disp_min,
 
   output logic        full,
   output logic        frame,
   output logic [7:0]  conf_min,
+  output logic [6:0]  disp_min,
 
   input  logic        rd_valid,
   input  logic [8:0]  rd_addr,
@@ -51,15 +53,17 @@
     end
   end
 
-  // Keep conf_min of the row
+  // Keep the row's thresholds
   if (KEEP_CONF) begin : g_conf
     always_ff @(posedge clk) begin
       if (wr_valid && wr_first) begin
         conf_min <= wr_conf_min;
+        disp_min <= wr_disp_min;
       end
     end
   end else begin : g_no_conf
     assign conf_min = 8'd0;
+    assign disp_min = 7'd0;
   end
 
   // Place even and odd pixels
diff -ruN a/rtl/sme_top.sv b/rtl/sme_top.sv
--- a/rtl/sme_top.sv
+++ b/rtl/sme_top.sv
@@ -40,6 +40,7 @@
   logic             left_pix_frame;
   logic [7:0]       texture_min;
   logic [7:0]       conf_min;
+  logic [6:0]       disp_min;
   logic             right_pix_valid;
   logic [63:0]      right_pix_data;
   logic             right_pix_first;
@@ -57,6 +58,7 @@
   logic             left_full;
   logic             left_frame;
   logic [7:0]       left_conf_min;
+  logic [6:0]       left_disp_min;
   logic             right_full;
   logic             right_frame;
   logic             left_free;
@@ -90,6 +92,7 @@
   logic [3:0]       res_credit;
   logic             row_push;
   logic             row_frame;
+  logic [6:0]       row_disp_min;
 
   // Synchronize the reset
   sme_reset_sync u_reset_sync (
@@ -127,7 +130,8 @@
     .pix_first   (left_pix_first),
     .pix_frame   (left_pix_frame),
     .texture_min (texture_min),
-    .conf_min    (conf_min)
+    .conf_min    (conf_min),
+    .disp_min    (disp_min)
   );
 
   sme_input #(
@@ -147,7 +151,8 @@
     .pix_first   (right_pix_first),
     .pix_frame   (right_pix_frame),
     .texture_min (),
-    .conf_min    ()
+    .conf_min    (),
+    .disp_min    ()
   );
 
   // Normalize
@@ -192,9 +197,11 @@
     .wr_first    (left_norm_first),
     .wr_frame    (left_norm_frame),
     .wr_conf_min (conf_min),
+    .wr_disp_min (disp_min),
     .full        (left_full),
     .frame       (left_frame),
     .conf_min    (left_conf_min),
+    .disp_min    (left_disp_min),
     .rd_valid    (rd_valid),
     .rd_addr     (left_rd_addr),
     .free        (left_free),
@@ -212,9 +219,11 @@
     .wr_first    (right_norm_first),
     .wr_frame    (right_norm_frame),
     .wr_conf_min (8'd0),
+    .wr_disp_min (7'd0),
     .full        (right_full),
     .frame       (right_frame),
     .conf_min    (),
+    .disp_min    (),
     .rd_valid    (rd_valid),
     .rd_addr     (right_rd_addr),
     .free        (right_free),
@@ -229,6 +238,7 @@
     .left_full       (left_full),
     .left_frame      (left_frame),
     .left_conf_min   (left_conf_min),
+    .left_disp_min   (left_disp_min),
     .right_full      (right_full),
     .right_frame     (right_frame),
     .left_free       (left_free),
@@ -255,24 +265,26 @@
     .west_conf_min   (west_conf_min),
     .east_conf_min   (east_conf_min),
     .row_push        (row_push),
-    .row_frame       (row_frame)
+    .row_frame       (row_frame),
+    .row_disp_min    (row_disp_min)
   );
 
   // Send the results
   sme_output u_output (
-    .clk        (clk),
-    .rst_n      (rst_sync_n),
-    .res_valid  (res_valid),
-    .res_data   (res_data),
-    .res_last   (res_last),
-    .res_credit (res_credit),
-    .row_push   (row_push),
-    .row_frame  (row_frame),
-    .m_tdata    (m_depth_tdata),
-    .m_tvalid   (depth_valid),
-    .m_tready   (m_depth_tready),
-    .m_tlast    (m_depth_tlast),
-    .m_tuser    (m_depth_tuser)
+    .clk          (clk),
+    .rst_n        (rst_sync_n),
+    .res_valid    (res_valid),
+    .res_data     (res_data),
+    .res_last     (res_last),
+    .res_credit   (res_credit),
+    .row_push     (row_push),
+    .row_frame    (row_frame),
+    .row_disp_min (row_disp_min),
+    .m_tdata      (m_depth_tdata),
+    .m_tvalid     (depth_valid),
+    .m_tready     (m_depth_tready),
+    .m_tlast      (m_depth_tlast),
+    .m_tuser      (m_depth_tuser)
   );
 
   // Place the partitions in dispatch order
