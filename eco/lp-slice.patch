diff -ru a/rtl/svr_bank_ram.sv b/rtl/svr_bank_ram.sv
--- a/rtl/svr_bank_ram.sv
+++ b/rtl/svr_bank_ram.sv
@@ -1,6 +1,7 @@
-// Bank memory wrapper, 256 x 64
+// Bank memory wrapper, 256 x 64, clocked only on enabled cycles
 module svr_bank_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,8 +9,18 @@
   output logic [63:0] read_data
 );
 
+  // The macro draws its clock power at every edge, enabled or not.
+  logic macro_clk;
+
+  svr_clock_gate u_gate (
+    .clk        (clk),
+    .enable     (enable),
+    .test_enable(scan_en),
+    .gated_clk  (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk    (clk),
+    .clk    (macro_clk),
     .ce_in  (enable),
     .we_in  (write),
     .addr_in(address),
diff -ru a/rtl/svr_slice.sv b/rtl/svr_slice.sv
--- a/rtl/svr_slice.sv
+++ b/rtl/svr_slice.sv
@@ -142,6 +142,7 @@
   svr_slice_vector_port u_vector (
     .clk               (clk),
     .reset             (reset_q),
+    .scan_en           (scan_en),
     .current           (current),
     .identity_write    (identity_write),
     .identity_address  (identity_address),
diff -ru a/rtl/svr_slice_crossbar.sv b/rtl/svr_slice_crossbar.sv
--- a/rtl/svr_slice_crossbar.sv
+++ b/rtl/svr_slice_crossbar.sv
@@ -36,6 +36,7 @@
   for (genvar bank = 0; bank < 8; bank++) begin : g_bank
     svr_bank_ram u_ram (
       .clk       (clk),
+      .scan_en   (scan_en),
       .enable    (load_write | bank_enable[bank]),
       .write     (load_write),
       .address   (load_write ? load_address : bank_address[bank]),
diff -ru a/rtl/svr_slice_vector_port.sv b/rtl/svr_slice_vector_port.sv
--- a/rtl/svr_slice_vector_port.sv
+++ b/rtl/svr_slice_vector_port.sv
@@ -9,6 +9,7 @@
 (
   input  logic                clk,
   input  logic                reset,
+  input  logic                scan_en,
   input  logic                current,
 
   input  logic                          identity_write,
@@ -49,8 +50,10 @@
     end
   end
 
+  // Bits 14 to 10 of a slot are never read. They repeat row bits 4 to 0, so
+  // that their 160 macro pins need no tie cells.
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
-    assign write_data[16*slot +: 16] = {write_valid_q[slot], 5'b0, write_row_q[slot]};
+    assign write_data[16*slot +: 16] = {write_valid_q[slot], write_row_q[slot][4:0], write_row_q[slot]};
   end
 
   for (genvar macro = 0; macro < 2; macro++) begin : g_macro
@@ -81,6 +84,7 @@
 
     svr_vector_ram u_ram (
       .clk       (clk),
+      .scan_en   (scan_en),
       .enable    (enable_q),
       .write     (write_q),
       .address   (address_q),
diff -ru a/rtl/svr_vector_ram.sv b/rtl/svr_vector_ram.sv
--- a/rtl/svr_vector_ram.sv
+++ b/rtl/svr_vector_ram.sv
@@ -1,6 +1,7 @@
-// Vector memory wrapper, 64 x 256
+// Vector memory wrapper, 64 x 256, clocked only on enabled cycles
 module svr_vector_ram (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [5:0]   address,
@@ -8,8 +9,18 @@
   output logic [255:0] read_data
 );
 
+  // Gated as the bank macros are.
+  logic macro_clk;
+
+  svr_clock_gate u_gate (
+    .clk        (clk),
+    .enable     (enable),
+    .test_enable(scan_en),
+    .gated_clk  (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk    (clk),
+    .clk    (macro_clk),
     .ce_in  (enable),
     .we_in  (write),
     .addr_in(address),
