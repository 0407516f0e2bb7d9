diff -ruN a/rtl/svr_slice_issue.sv b/rtl/svr_slice_issue.sv
--- a/rtl/svr_slice_issue.sv
+++ b/rtl/svr_slice_issue.sv
@@ -115,8 +115,18 @@
   logic                           refill;
   logic                           spare_load;
 
+  // A slot counts only when every slot below it in the word is valid too.
+  // Words that a short batch left unwritten hold power-up contents, and a
+  // hole among them would stop the window for good.
+  logic [SLOTS-1:0] leading_valid;
+
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_incoming
-    assign incoming_valid[slot] = arrive_real_q & read_data[16*slot + 15];
+    if (slot == 0) begin : g_first
+      assign leading_valid[slot] = read_data[15];
+    end else begin : g_next
+      assign leading_valid[slot] = leading_valid[slot-1] & read_data[16*slot + 15];
+    end
+    assign incoming_valid[slot] = arrive_real_q & leading_valid[slot];
     assign incoming_row[slot] = read_data[16*slot +: ROW_BITS];
   end
 
