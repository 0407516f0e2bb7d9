--- a/rtl/svr_slice.sv
+++ b/rtl/svr_slice.sv
@@ -48,6 +48,7 @@
   logic                  batch_start;
   logic                  batch_loaded;
   logic [COUNT_BITS-1:0] batch_rows;
+  logic                  load_select;
   logic                  load_write;
   logic [7:0]            load_address;
   logic [511:0]          load_data;
@@ -69,6 +70,7 @@
     .batch_start     (batch_start),
     .batch_loaded    (batch_loaded),
     .batch_rows      (batch_rows),
+    .bank_select     (load_select),
     .bank_write      (load_write),
     .bank_address    (load_address),
     .bank_data       (load_data),
@@ -192,6 +194,7 @@
     .reset       (reset_q),
     .scan_en     (scan_en),
     .column_low  (column[0]),
+    .load_select (load_select),
     .load_write  (load_write),
     .load_address(load_address),
     .load_data   (load_data),
diff -ru a/rtl/svr_slice_crossbar.sv b/rtl/svr_slice_crossbar.sv
--- a/rtl/svr_slice_crossbar.sv
+++ b/rtl/svr_slice_crossbar.sv
@@ -4,3 +4,5 @@
-// the issue window. In stage R each bank's word is cut to the column's half
-// and registered, in stage X each lane takes the half from the bank of its
-// row. Row index, valid and the end marker travel beside the data.
+// the issue window. A load beat that the load writer selects drives the
+// banks' enables and addresses, and writes where the load writer says so. In
+// stage R each bank's word is cut to the column's half and registered, in
+// stage X each lane takes the half from the bank of its row. Row index, valid
+// and the end marker travel beside the data.
@@ -14,0 +17 @@
+  input  logic                           load_select,
@@ -39 +42 @@
-      .enable    (load_write | bank_enable[bank]),
+      .enable    (load_select | bank_enable[bank]),
@@ -41 +44 @@
-      .address   (load_write ? load_address : bank_address[bank]),
+      .address   (load_select ? load_address : bank_address[bank]),
--- a/rtl/svr_slice_loader.sv
+++ b/rtl/svr_slice_loader.sv
@@ -1,10 +1,14 @@
 // Load writer
 //
 // We register the load bus at the slice port and write beat n of a batch at
-// address n of all eight banks. For every n below ceil(R / 16) the identity
-// word n (rows 16n to 16n + 15, valid below R) is handed to the vector port in
-// the same cycle, which registers it at vector macro 0 and writes it one cycle
-// behind the banks.
+// address n of all eight banks, for n from 0 to 255. A batch of more beats is
+// a protocol error: its beats from 256 on select the banks' ports but write
+// no bank, so the rows that it sent stay as they were. For every n below
+// ceil(R / 16) the identity word n (rows 16n to 16n + 15, valid below R) is
+// handed to the vector port in the same cycle, which registers it at vector
+// macro 0 and writes it one cycle behind the banks. Beat 256 + n of a longer
+// batch, with n below ceil(R / 16), writes identity word n again with the
+// value that it holds.
 module svr_slice_loader
   import svr_pkg::*;
 (
@@ -23,6 +27,7 @@
   output logic                  batch_loaded,
   output logic [COUNT_BITS-1:0] batch_rows,
 
+  output logic                  bank_select,
   output logic                  bank_write,
   output logic [7:0]            bank_address,
   output logic [511:0]          bank_data,
@@ -76,6 +81,7 @@
   // beat counting
   logic                  loading_q;
   logic [7:0]            beat_count_q;
+  logic                  full_q;
   logic [COUNT_BITS-1:0] rows_held_q;
   logic                  take;
   logic                  first;
@@ -101,6 +107,16 @@
     end
   end
 
+  // Set by the 256th beat of a batch and cleared by its last, so that no beat
+  // from 256 on writes a bank.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      full_q <= 1'b0;
+    end else if (take) begin
+      full_q <= ~last_q & (full_q | (&beat_count_q));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (first) begin
       rows_held_q <= rows_clamped;
@@ -112,7 +128,8 @@
   assign batch_rows = rows_now;
 
   // bank writes
-  assign bank_write = take;
+  assign bank_select = take;
+  assign bank_write = take & ~full_q;
   assign bank_address = beat_count_q;
   assign bank_data = data_q;
 
