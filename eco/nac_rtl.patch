diff --git a/rtl/dl_rx_decide.sv b/rtl/dl_rx_decide.sv
index 15c0ffe..73717a6 100644
--- a/rtl/dl_rx_decide.sv
+++ b/rtl/dl_rx_decide.sv
@@ -331,6 +331,59 @@ module dl_rx_decide
     end
   end
 
+  // TC0 REMAINDER AFTER A TC1 FRAME
+  // A TC1 frame that opens on an error of unknown class, or after one with no SOF or frame end in
+  // between, may have preempted a TC0 frame whose SOF was lost. The framing errors from its CRC to
+  // the next SOF are then the rest of that TC0 frame, so they count for TC0 alone. TC0 is
+  // discarding by then, so they send no second NAC. The verdict on the TC1 frame does not matter
+  // here: a TC1 frame that is not good leaves TC1 discarding too.
+  logic             stray;             // error since the last SOF or frame end
+  logic             armed;             // TC1 frame open that started after such an error
+  logic             remainder;         // armed TC1 frame has ended, no SOF since
+  logic [LANES-1:0] remainder_error_g; // framing error counted for TC0 alone
+
+  always_ff @(posedge clk) begin
+    logic [LANES-1:0] ends;
+    logic [LANES-1:0] tc1_ends;
+    logic [LANES-1:0] charged;
+    logic             stray_walk;
+    logic             armed_walk;
+    logic             remainder_walk;
+
+    ends = end_first[0] | end_second[0] | end_first[1] | end_second[1];
+    tc1_ends = end_first[1] | end_second[1];
+    stray_walk = stray;
+    armed_walk = armed;
+    remainder_walk = remainder;
+    for (int lane = 0; lane < LANES; lane++) begin
+      charged[lane] = remainder_walk & framing_error[lane] & ~sof[0][lane] & ~sof[1][lane];
+      if (sof[0][lane] | sof[1][lane]) begin
+        armed_walk = sof[1][lane] & (stray_walk | framing_error[lane]);
+        stray_walk = 1'b0;
+        remainder_walk = 1'b0;
+      end else if (ends[lane]) begin
+        remainder_walk = armed_walk & tc1_ends[lane];
+        stray_walk = 1'b0;
+        armed_walk = 1'b0;
+      end else if (framing_error[lane] | control_crc_error[lane] | init_error[lane]) begin
+        stray_walk = 1'b1;
+        armed_walk = 1'b0;
+      end
+    end
+
+    if (rst | ~link_up | link_restart) begin
+      stray <= 1'b0;
+      armed <= 1'b0;
+      remainder <= 1'b0;
+      remainder_error_g <= '0;
+    end else begin
+      stray <= stray_walk;
+      armed <= armed_walk;
+      remainder <= remainder_walk;
+      remainder_error_g <= charged;
+    end
+  end
+
   // REGISTER F TO G
   logic [LANES-1:0]      static_error_g;
   logic [1:0][LANES-1:0] good_g;
@@ -414,6 +467,9 @@ module dl_rx_decide
     for (int class_index = 1; class_index >= 0; class_index--) begin
       good = good_g[class_index];
       error = static_error_g | wrong_g[class_index];
+      if (class_index == 1) begin
+        error = (static_error_g & ~remainder_error_g) | wrong_g[class_index];
+      end
       if (class_index == 0) begin
         error = error | (nac_lane & doom_lane_g);
       end
