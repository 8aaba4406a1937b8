diff --git a/rtl/stsr_reg_file.v b/rtl/stsr_reg_file.v
index 18715a5..0996ca8 100644
--- a/rtl/stsr_reg_file.v
+++ b/rtl/stsr_reg_file.v
@@ -1,7 +1,8 @@
 // Register file in clk. It serves each request level from the front end
 // with one access, answers with an acknowledge level, and keeps a snapshot
 // of the steering and confidence settings for each half, taken when the
-// tensor side starts a patch in that half.
+// tensor side starts a patch in that half. Release 1.2 adds the frame-end
+// bit of STATUS.
 
 `default_nettype none
 
@@ -26,6 +27,7 @@ module stsr_reg_file #(
   input  wire         busy,
   input  wire [1:0]   owned,
   input  wire [15:0]  frames_finished,
+  input  wire         frame_end,
 
   // frame size
   output wire [8:0]   frame_groups,
@@ -107,13 +109,27 @@ module stsr_reg_file #(
     end
   end
 
+  // frame end (release 1.2): set by the beat that the frame counter
+  // counts, cleared by a write of STATUS with bit 3 set; the setting beat
+  // wins over a clearing write in the same cycle.
+  reg frame_done;
+
+  always @(posedge clk) begin
+    if (reset)
+      frame_done <= 1'b0;
+    else if (frame_end)
+      frame_done <= 1'b1;
+    else if (write && request_address == ADDRESS_STATUS && request_data[3])
+      frame_done <= 1'b0;
+  end
+
   always @(*) begin
     if (conf_selected)
       read_value = {24'd0, conf_weight[conf_index]};
     else begin
       case (request_address)
         ADDRESS_ID:         read_value = ID_VALUE;
-        ADDRESS_STATUS:     read_value = {frames_finished, 13'd0, owned, busy};
+        ADDRESS_STATUS:     read_value = {frames_finished, 12'd0, frame_done, owned, busy};
         ADDRESS_FRAME_SIZE: read_value = {5'd0, rows, 7'd0, groups};
         ADDRESS_SMOOTH:     read_value = {22'd0, smooth};
         ADDRESS_LAMBDA:     read_value = {16'd0, lambda};
diff --git a/rtl/stsr_top.v b/rtl/stsr_top.v
index ddfa861..cdc5166 100644
--- a/rtl/stsr_top.v
+++ b/rtl/stsr_top.v
@@ -143,6 +143,7 @@ module stsr_top #(
     .busy              (results_pending || |owned),
     .owned             (owned),
     .frames_finished   (frames_finished),
+    .frame_end         (px_frame && px_ready),
     .frame_groups      (frame_groups),
     .frame_rows        (frame_rows),
     .start_patch       (start_patch),
