diff -ruN a/rtl/svr_top.sv b/rtl/svr_top.sv
--- a/rtl/svr_top.sv
+++ b/rtl/svr_top.sv
@@ -121,6 +121,18 @@
     .mid_rows     (mid_rows)
   );
 
+  // load error count
+  logic [15:0] load_errors;
+
+  svr_top_load_errors u_load_errors (
+    .clk        (clk),
+    .reset_n    (load_reset_n),
+    .beat_valid (bus_valid[0]),
+    .beat_last  (west_last),
+    .beat_rows  (west_rows),
+    .load_errors(load_errors)
+  );
+
   // result merge
   svr_top_merge u_merge (
     .clk            (clk),
@@ -169,6 +181,7 @@
     .s_axil_rready    (s_axil_rready),
     .commit_ack       (commit_ack),
     .order_value      (order_value),
+    .load_errors      (load_errors),
     .batches          (batches),
     .sorts            (sorts),
     .commit_request   (commit_request),
diff -ruN a/rtl/svr_top_load_errors.sv b/rtl/svr_top_load_errors.sv
--- a/rtl/svr_top_load_errors.sv
+++ b/rtl/svr_top_load_errors.sv
@@ -0,0 +1,52 @@
+// Malformed load batches. We check every beat as the load distributor's west
+// stage holds it. A first beat loads the number of beats still due from its
+// own row count, every later beat takes one off, and a beat that comes when
+// none is due marks the batch with 0x1FF until it ends. A batch whose last
+// beat leaves anything due, or carries the mark, is counted.
+module svr_top_load_errors (
+  input  logic        clk,
+  input  logic        reset_n,
+  input  logic        beat_valid,
+  input  logic        beat_last,
+  input  logic [10:0] beat_rows,
+  output logic [15:0] load_errors
+);
+
+  logic        open_q;
+  logic [8:0]  left_q;
+  logic [15:0] count_q;
+
+  logic [10:0] rows;
+  logic [8:0]  first_left;
+  logic [8:0]  left;
+  logic        malformed;
+
+  // beats due after this one
+  assign rows = beat_rows[10] ? 11'd1024 : beat_rows;
+  assign first_left = rows == 11'd0 ? 9'd0 : {1'b0, 7'((rows - 11'd1) >> 3), 1'b1};
+  assign left = open_q ? left_q : first_left;
+  assign malformed = beat_valid && beat_last && left != 9'd0;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      open_q <= 1'b0;
+      count_q <= 16'd0;
+    end else begin
+      if (beat_valid) begin
+        open_q <= !beat_last;
+      end
+      if (malformed) begin
+        count_q <= count_q + 16'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (beat_valid) begin
+      left_q <= left[8] ? left : left - 9'd1;
+    end
+  end
+
+  assign load_errors = count_q;
+
+endmodule
diff -ruN a/rtl/svr_top_regs.sv b/rtl/svr_top_regs.sv
--- a/rtl/svr_top_regs.sv
+++ b/rtl/svr_top_regs.sv
@@ -27,6 +27,7 @@
 
   input  logic              commit_ack,
   input  logic [31:0]       order_value,
+  input  logic [15:0]       load_errors,
   input  logic [31:0]       batches,
   input  logic [15:0]       sorts,
   output logic              commit_request,
@@ -204,7 +205,11 @@
 
   // read data
   // ORDER, BATCHES and SORTS come straight from core flops, which is a timed
-  // path of one clk period because the clocks share their edges.
+  // path of one clk period because the clocks share their edges. LOAD_ERRORS
+  // is read the same way.
+  localparam logic [9:0] WORD_LOAD_ERRORS = 10'h007;
+  localparam logic [31:0] REVISION = {12'd0, 4'd1, 16'd0};
+
   logic [9:0]  read_word;
   logic [31:0] read_value;
 
@@ -226,7 +231,8 @@
         WORD_ORDER: read_value = order_value;
         WORD_BATCHES: read_value = batches;
         WORD_SORTS: read_value = {16'd0, sorts};
-        WORD_CONFIG: read_value = CONFIG_VALUE;
+        WORD_CONFIG: read_value = CONFIG_VALUE | REVISION;
+        WORD_LOAD_ERRORS: read_value = {16'd0, load_errors};
         default: read_value = 32'd0;
       endcase
     end
