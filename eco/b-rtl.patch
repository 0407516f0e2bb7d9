diff -ruN a/rtl/svr_pkg.sv b/rtl/svr_pkg.sv
--- a/rtl/svr_pkg.sv
+++ b/rtl/svr_pkg.sv
@@ -10,7 +10,15 @@
   localparam int COUNT_BITS = 11;
   localparam int SLOTS = 16;
 
-  // stepping A
-  localparam logic [31:0] ID_VALUE = 32'h5356_5241;
+  // IN-list code words, two lists of four
+  localparam int CODE_LISTS = 2;
+  localparam int LIST_CODES = 4;
+
+  // Code 0 of a list reaches a slice as both bounds of each IN-list entry that
+  // names the list, so a slice stores only the other three.
+  localparam int STORED_CODES = LIST_CODES - 1;
+
+  // stepping B
+  localparam logic [31:0] ID_VALUE = 32'h5356_5242;
 
 endpackage
diff -ruN a/rtl/svr_slice.sv b/rtl/svr_slice.sv
--- a/rtl/svr_slice.sv
+++ b/rtl/svr_slice.sv
@@ -87,6 +87,8 @@
   logic                  is_signed;
   logic [31:0]           low_key;
   logic [31:0]           high_key;
+  logic                  in_list;
+  logic [STORED_CODES-1:0][31:0] codes;
   logic                  drain_start;
   logic [COUNT_BITS-1:0] drain_rows;
   logic                  drain_finish;
@@ -96,6 +98,7 @@
   svr_slice_sequencer u_sequencer (
     .clk         (clk),
     .reset       (reset_q),
+    .scan_en     (scan_en),
     .pt_we       (pt_we),
     .pt_addr     (pt_addr),
     .pt_wdata    (pt_wdata),
@@ -113,6 +116,8 @@
     .is_signed   (is_signed),
     .low_key     (low_key),
     .high_key    (high_key),
+    .in_list     (in_list),
+    .codes       (codes),
     .drain_start (drain_start),
     .drain_rows  (drain_rows),
     .st_valid    (st_valid),
@@ -218,6 +223,8 @@
       .is_signed(is_signed),
       .low_key  (low_key),
       .high_key (high_key),
+      .in_list  (in_list),
+      .codes    (codes),
       .valid    (lane_valid[lane]),
       .value    (lane_value[lane]),
       .pass     (lane_pass[lane])
diff -ruN a/rtl/svr_slice_lane.sv b/rtl/svr_slice_lane.sv
--- a/rtl/svr_slice_lane.sv
+++ b/rtl/svr_slice_lane.sv
@@ -1,27 +1,46 @@
-// Range compare of one lane, stage C
-module svr_slice_lane (
-  input  logic        clk,
-  input  logic        reset,
-  input  logic        is_signed,
-  input  logic [31:0] low_key,
-  input  logic [31:0] high_key,
-  input  logic        valid,
-  input  logic [31:0] value,
-  output logic        pass
+// Range compare and code match of one lane, stage C
+//
+// An IN-list entry arrives unsigned with code 0 of its list as both bounds, so
+// the range compare matches that code, and the lane compares the value with
+// the list's other three codes by equality.
+module svr_slice_lane
+  import svr_pkg::*;
+(
+  input  logic                          clk,
+  input  logic                          reset,
+  input  logic                          is_signed,
+  input  logic [31:0]                   low_key,
+  input  logic [31:0]                   high_key,
+  input  logic                          in_list,
+  input  logic [STORED_CODES-1:0][31:0] codes,
+  input  logic                          valid,
+  input  logic [31:0]                   value,
+  output logic                          pass
 );
 
   // Bounds arrive with their sign bit already flipped for signed predicates,
   // so one unsigned compare serves both.
   logic [31:0] key;
+  logic        in_range;
+  logic        match;
   logic        pass_q;
 
   assign key = {value[31] ^ is_signed, value[30:0]};
+  assign in_range = (key >= low_key) & (key <= high_key);
+
+  // code match on the raw value
+  always_comb begin
+    match = 1'b0;
+    for (int code = 0; code < STORED_CODES; code++) begin
+      match = match | (value == codes[code]);
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
       pass_q <= 1'b0;
     end else begin
-      pass_q <= valid & (key >= low_key) & (key <= high_key);
+      pass_q <= valid & (in_range | (in_list & match));
     end
   end
 
diff -ruN a/rtl/svr_slice_sequencer.sv b/rtl/svr_slice_sequencer.sv
--- a/rtl/svr_slice_sequencer.sv
+++ b/rtl/svr_slice_sequencer.sv
@@ -8,37 +8,40 @@
 module svr_slice_sequencer
   import svr_pkg::*;
 (
-  input  logic                  clk,
-  input  logic                  reset,
-
-  input  logic                  pt_we,
-  input  logic [5:0]            pt_addr,
-  input  logic [31:0]           pt_wdata,
-
-  input  logic                  batch_start,
-  input  logic                  batch_loaded,
-  input  logic [COUNT_BITS-1:0] batch_rows,
-  input  logic                  pass_end,
-  input  logic [COUNT_BITS-1:0] passed,
-  input  logic                  drain_finish,
-
-  output logic                  idle,
-  output logic                  current,
-
-  output logic                  start,
-  output logic [6:0]            start_words,
-  output logic [1:0]            column,
-  output logic                  is_signed,
-  output logic [31:0]           low_key,
-  output logic [31:0]           high_key,
-
-  output logic                  drain_start,
-  output logic [COUNT_BITS-1:0] drain_rows,
-
-  output logic                  st_valid,
-  output logic [2:0]            st_index,
-  output logic [COUNT_BITS-1:0] st_evaluated,
-  output logic [COUNT_BITS-1:0] st_passed
+  input  logic                          clk,
+  input  logic                          reset,
+  input  logic                          scan_en,
+
+  input  logic                          pt_we,
+  input  logic [5:0]                    pt_addr,
+  input  logic [31:0]                   pt_wdata,
+
+  input  logic                          batch_start,
+  input  logic                          batch_loaded,
+  input  logic [COUNT_BITS-1:0]         batch_rows,
+  input  logic                          pass_end,
+  input  logic [COUNT_BITS-1:0]         passed,
+  input  logic                          drain_finish,
+
+  output logic                          idle,
+  output logic                          current,
+
+  output logic                          start,
+  output logic [6:0]                    start_words,
+  output logic [1:0]                    column,
+  output logic                          is_signed,
+  output logic [31:0]                   low_key,
+  output logic [31:0]                   high_key,
+  output logic                          in_list,
+  output logic [STORED_CODES-1:0][31:0] codes,
+
+  output logic                          drain_start,
+  output logic [COUNT_BITS-1:0]         drain_rows,
+
+  output logic                          st_valid,
+  output logic [2:0]                    st_index,
+  output logic [COUNT_BITS-1:0]         st_evaluated,
+  output logic [COUNT_BITS-1:0]         st_passed
 );
 
   // Table write port
@@ -66,15 +69,21 @@
   logic [PREDICATES-1:0]            entry_signed_q;
   logic [PREDICATES-1:0][1:0]       entry_column_q;
   logic [PREDICATES-1:0][2:0]       entry_index_q;
+  logic [PREDICATES-1:0]            entry_in_list_q;
+  logic [PREDICATES-1:0]            entry_list_q;
   logic [PREDICATES-1:0][31:0]      entry_low_q;
   logic [PREDICATES-1:0][31:0]      entry_high_q;
+  logic [CODE_LISTS*STORED_CODES-1:0][31:0] code_q;
   logic                             entry_write;
+  logic                             code_write;
   logic [2:0]                       entry;
   logic [1:0]                       word;
 
-  // Words with pt_addr[5] = 1 hold the IN-list codes of a later stepping and
-  // are ignored here.
+  // Words with pt_addr[5] = 1 are code words, list in bit 2 and code in bits
+  // 1 and 0. Code 0 of each list also arrives as the bounds of the IN-list
+  // entries that name it, so only codes 1 to 3 are kept.
   assign entry_write = write_q & ~address_q[5];
+  assign code_write = write_q & address_q[5];
   assign entry = address_q[4:2];
   assign word = address_q[1:0];
 
@@ -96,6 +105,8 @@
         entry_signed_q[index] <= data_q[1];
         entry_column_q[index] <= data_q[3:2];
         entry_index_q[index] <= data_q[6:4];
+        entry_in_list_q[index] <= data_q[7];
+        entry_list_q[index] <= data_q[8];
       end
       if (selected && word == 2'd1) begin
         entry_low_q[index] <= data_q;
@@ -106,6 +117,23 @@
     end
   end
 
+  // The code words have no reset. A copy writes them before the slice takes a
+  // first beat, and a lane looks at them only in an IN-list pass.
+  for (genvar index = 0; index < CODE_LISTS * STORED_CODES; index++) begin : g_code
+    logic code_clk;
+
+    svr_clock_gate u_gate (
+      .clk        (clk),
+      .enable     (code_write && address_q[2:0] == 3'(LIST_CODES * (index / STORED_CODES) + 1 + index % STORED_CODES)),
+      .test_enable(scan_en),
+      .gated_clk  (code_clk)
+    );
+
+    always_ff @(posedge code_clk) begin
+      code_q[index] <= data_q;
+    end
+  end
+
   // Batch state
 
   typedef enum logic [1:0] {
@@ -126,6 +154,8 @@
   logic                  signed_q;
   logic [31:0]           low_key_q;
   logic [31:0]           high_key_q;
+  logic                  in_list_q;
+  logic                  list_q;
   logic                  drain_start_q;
   logic [COUNT_BITS-1:0] drain_rows_q;
 
@@ -138,6 +168,8 @@
   logic                   chosen_signed;
   logic [1:0]             chosen_column;
   logic [2:0]             chosen_index;
+  logic                   chosen_in_list;
+  logic                   chosen_list;
   logic [31:0]            chosen_low;
   logic [31:0]            chosen_high;
 
@@ -160,12 +192,16 @@
     chosen_signed = 1'b0;
     chosen_column = '0;
     chosen_index = '0;
+    chosen_in_list = 1'b0;
+    chosen_list = 1'b0;
     chosen_low = '0;
     chosen_high = '0;
     for (int index = 0; index < PREDICATES; index++) begin
       chosen_signed = chosen_signed | (chosen[index] & entry_signed_q[index]);
       chosen_column = chosen_column | ({2{chosen[index]}} & entry_column_q[index]);
       chosen_index = chosen_index | ({3{chosen[index]}} & entry_index_q[index]);
+      chosen_in_list = chosen_in_list | (chosen[index] & entry_in_list_q[index]);
+      chosen_list = chosen_list | (chosen[index] & entry_list_q[index]);
       chosen_low = chosen_low | ({32{chosen[index]}} & entry_low_q[index]);
       chosen_high = chosen_high | ({32{chosen[index]}} & entry_high_q[index]);
     end
@@ -204,10 +240,17 @@
       signed_q <= chosen_signed;
       low_key_q <= {chosen_low[31] ^ chosen_signed, chosen_low[30:0]};
       high_key_q <= {chosen_high[31] ^ chosen_signed, chosen_high[30:0]};
+      in_list_q <= chosen_in_list;
+      list_q <= chosen_list;
       drain_rows_q <= next_rows;
     end
   end
 
+  // list select, still for the whole pass
+  for (genvar index = 0; index < STORED_CODES; index++) begin : g_select
+    assign codes[index] = list_q ? code_q[STORED_CODES + index] : code_q[index];
+  end
+
   // Reports
 
   logic                  report_q;
@@ -242,6 +285,7 @@
   assign is_signed = signed_q;
   assign low_key = low_key_q;
   assign high_key = high_key_q;
+  assign in_list = in_list_q;
   assign drain_start = drain_start_q;
   assign drain_rows = drain_rows_q;
   assign st_valid = st_valid_q;
diff -ruN a/rtl/svr_top.sv b/rtl/svr_top.sv
--- a/rtl/svr_top.sv
+++ b/rtl/svr_top.sv
@@ -142,10 +142,11 @@
   logic [31:0]       order_value;
   logic [31:0]       batches;
   logic [15:0]       sorts;
-  logic [7:0][3:0]   committed_control;
+  logic [7:0][5:0]   committed_control;
   logic [7:0][31:0]  committed_low;
   logic [7:0][31:0]  committed_high;
   logic [7:0][15:0]  committed_cost;
+  logic [7:0][31:0]  committed_code;
 
   svr_top_regs u_regs (
     .reg_clk          (reg_clk),
@@ -175,7 +176,8 @@
     .committed_control(committed_control),
     .committed_low    (committed_low),
     .committed_high   (committed_high),
-    .committed_cost   (committed_cost)
+    .committed_cost   (committed_cost),
+    .committed_code   (committed_code)
   );
 
   // active program and table copy
@@ -196,6 +198,7 @@
     .committed_low    (committed_low),
     .committed_high   (committed_high),
     .committed_cost   (committed_cost),
+    .committed_code   (committed_code),
     .slice_busy       (slice_busy),
     .first_offer      (first_offer),
     .table_stale      (table_stale),
diff -ruN a/rtl/svr_top_program.sv b/rtl/svr_top_program.sv
--- a/rtl/svr_top_program.sv
+++ b/rtl/svr_top_program.sv
@@ -2,17 +2,19 @@
 // where no table copy runs, reset the order to the enabled predicates by rising
 // index and mark every slice stale. A copy then writes the active program, in
 // the current order, into every idle stale slice at once, one table word per
-// cycle over the shared pt_* bus.
+// cycle over the shared pt_* bus, the entries first and the code words after
+// them.
 module svr_top_program (
   input  logic              clk,
   input  logic              reset_n,
 
   input  logic              commit_request,
   output logic              commit_ack,
-  input  logic [7:0][3:0]   committed_control,
+  input  logic [7:0][5:0]   committed_control,
   input  logic [7:0][31:0]  committed_low,
   input  logic [7:0][31:0]  committed_high,
   input  logic [7:0][15:0]  committed_cost,
+  input  logic [7:0][31:0]  committed_code,
 
   input  logic [7:0]        slice_busy,
   input  logic [7:0]        first_offer,
@@ -34,10 +36,11 @@
   output logic [31:0]       order_value
 );
 
-  logic [7:0][3:0]  active_control_q;
+  logic [7:0][5:0]  active_control_q;
   logic [7:0][31:0] active_low_q;
   logic [7:0][31:0] active_high_q;
   logic [7:0][15:0] active_cost_q;
+  logic [7:0][31:0] active_code_q;
   logic [7:0][2:0]  order_q;
   logic [3:0]       order_count_q;
   logic             take_after_reset_q;
@@ -49,6 +52,7 @@
   logic [7:0]       copy_targets_q;
   logic [2:0]       copy_entry_q;
   logic [1:0]       copy_word_q;
+  logic             copy_codes_q;
 
   logic             take;
   logic             apply;
@@ -83,6 +87,7 @@
       active_low_q <= committed_low;
       active_high_q <= committed_high;
       active_cost_q <= committed_cost;
+      active_code_q <= committed_code;
     end
   end
 
@@ -117,7 +122,7 @@
   // slice, because that beat may still be accepted at this edge.
   assign copy_start = !copy_active_q && !take && !apply && (copy_eligible != 8'd0)
                       && ((first_offer & table_stale_q) == 8'd0);
-  assign copy_end = copy_active_q && copy_entry_q == 3'd7 && copy_word_q == 2'd2;
+  assign copy_end = copy_active_q && copy_codes_q && copy_entry_q == 3'd7;
 
   // The marks clear as the last write enters the pt flops. The ld_ready flop
   // and the west load stage then take two more cycles before a first beat can
@@ -145,24 +150,31 @@
   end
 
   // table copy
+  // The entry counter runs twice: over the entries with three words each, then
+  // over the eight code words with one.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       copy_active_q <= 1'b0;
       copy_targets_q <= 8'd0;
       copy_entry_q <= 3'd0;
       copy_word_q <= 2'd0;
+      copy_codes_q <= 1'b0;
     end else if (copy_start) begin
       copy_active_q <= 1'b1;
       copy_targets_q <= copy_eligible;
       copy_entry_q <= 3'd0;
       copy_word_q <= 2'd0;
+      copy_codes_q <= 1'b0;
     end else if (copy_active_q) begin
-      if (copy_word_q == 2'd2) begin
+      if (copy_codes_q || copy_word_q == 2'd2) begin
         copy_word_q <= 2'd0;
         copy_entry_q <= copy_entry_q + 3'd1;
       end else begin
         copy_word_q <= copy_word_q + 2'd1;
       end
+      if (copy_entry_q == 3'd7 && copy_word_q == 2'd2) begin
+        copy_codes_q <= 1'b1;
+      end
       if (copy_end) begin
         copy_active_q <= 1'b0;
       end
@@ -171,20 +183,32 @@
 
   logic [2:0]  copy_predicate;
   logic        copy_valid;
+  logic [5:1]  copy_control;
+  logic        copy_in_list;
+  logic [31:0] copy_first_code;
   logic [31:0] copy_data;
 
   assign copy_predicate = order_q[copy_entry_q];
   assign copy_valid = {1'b0, copy_entry_q} < order_count_q;
-
+  assign copy_control = active_control_q[copy_predicate][5:1];
+  assign copy_in_list = copy_control[4];
+  assign copy_first_code = active_code_q[{copy_control[5], 2'd0}];
+
+  // An IN-list entry goes out unsigned, with code 0 of its list as both
+  // bounds, so that the slice's range compare matches that code and the lanes
+  // compare the other three.
   always_comb begin
     case (copy_word_q)
-      2'd0: copy_data = {25'd0, copy_predicate, active_control_q[copy_predicate][3:1], 1'b1};
-      2'd1: copy_data = active_low_q[copy_predicate];
-      default: copy_data = active_high_q[copy_predicate];
+      2'd0: copy_data = {23'd0, copy_control[5:4], copy_predicate, copy_control[3:2], copy_control[1] & ~copy_in_list, 1'b1};
+      2'd1: copy_data = copy_in_list ? copy_first_code : active_low_q[copy_predicate];
+      default: copy_data = copy_in_list ? copy_first_code : active_high_q[copy_predicate];
     endcase
     if (!copy_valid) begin
       copy_data = 32'd0;
     end
+    if (copy_codes_q) begin
+      copy_data = active_code_q[copy_entry_q];
+    end
   end
 
   logic [7:0]  pt_we_q;
@@ -200,7 +224,7 @@
   end
 
   always_ff @(posedge clk) begin
-    pt_addr_q <= {1'b0, copy_entry_q, copy_word_q};
+    pt_addr_q <= copy_codes_q ? {3'b100, copy_entry_q} : {1'b0, copy_entry_q, copy_word_q};
     pt_wdata_q <= copy_data;
   end
 
diff -ruN a/rtl/svr_top_regs.sv b/rtl/svr_top_regs.sv
--- a/rtl/svr_top_regs.sv
+++ b/rtl/svr_top_regs.sv
@@ -30,10 +30,11 @@
   input  logic [31:0]       batches,
   input  logic [15:0]       sorts,
   output logic              commit_request,
-  output logic [7:0][3:0]   committed_control,
+  output logic [7:0][5:0]   committed_control,
   output logic [7:0][31:0]  committed_low,
   output logic [7:0][31:0]  committed_high,
-  output logic [7:0][15:0]  committed_cost
+  output logic [7:0][15:0]  committed_cost,
+  output logic [7:0][31:0]  committed_code
 );
 
   localparam logic [9:0] WORD_ID = 10'h000;
@@ -43,8 +44,9 @@
   localparam logic [9:0] WORD_BATCHES = 10'h004;
   localparam logic [9:0] WORD_SORTS = 10'h005;
   localparam logic [9:0] WORD_CONFIG = 10'h006;
+  localparam logic [6:0] WORD_CODE = 7'h10;
 
-  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'd8, 4'd8, 4'(svr_pkg::LANES)};
+  localparam logic [31:0] CONFIG_VALUE = {16'd0, 4'(svr_pkg::CODE_LISTS), 4'd8, 4'd8, 4'(svr_pkg::LANES)};
 
   function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
     logic [31:0] merged;
@@ -153,14 +155,16 @@
   end
 
   // shadow and committed program
-  logic [7:0][3:0]  shadow_control_q;
+  logic [7:0][5:0]  shadow_control_q;
   logic [7:0][31:0] shadow_low_q;
   logic [7:0][31:0] shadow_high_q;
   logic [7:0][15:0] shadow_cost_q;
-  logic [7:0][3:0]  committed_control_q;
+  logic [7:0][31:0] shadow_code_q;
+  logic [7:0][5:0]  committed_control_q;
   logic [7:0][31:0] committed_low_q;
   logic [7:0][31:0] committed_high_q;
   logic [7:0][15:0] committed_cost_q;
+  logic [7:0][31:0] committed_code_q;
 
   always_ff @(posedge reg_clk) begin
     if (!reset_n) begin
@@ -172,7 +176,7 @@
       for (int p = 0; p < 8; p++) begin
         if (write_word[4:2] == 3'(p)) begin
           case (write_word[1:0])
-            2'd0: shadow_control_q[p] <= 4'(merge_bytes({28'd0, shadow_control_q[p]}, write_data, write_strb));
+            2'd0: shadow_control_q[p] <= 6'(merge_bytes({26'd0, shadow_control_q[p]}, write_data, write_strb));
             2'd1: shadow_low_q[p] <= merge_bytes(shadow_low_q[p], write_data, write_strb);
             2'd2: shadow_high_q[p] <= merge_bytes(shadow_high_q[p], write_data, write_strb);
             default: shadow_cost_q[p] <= 16'(merge_bytes({16'd0, shadow_cost_q[p]}, write_data, write_strb));
@@ -182,17 +186,28 @@
     end
   end
 
+  // shadow code words
+  always_ff @(posedge reg_clk) begin
+    if (!reset_n) begin
+      shadow_code_q <= '0;
+    end else if (write_fire && write_word[9:3] == WORD_CODE) begin
+      shadow_code_q[write_word[2:0]] <= merge_bytes(shadow_code_q[write_word[2:0]], write_data, write_strb);
+    end
+  end
+
   always_ff @(posedge reg_clk) begin
     if (!reset_n) begin
       committed_control_q <= '0;
       committed_low_q <= '0;
       committed_high_q <= '0;
       committed_cost_q <= '0;
+      committed_code_q <= '0;
     end else if (commit_write) begin
       committed_control_q <= shadow_control_q;
       committed_low_q <= shadow_low_q;
       committed_high_q <= shadow_high_q;
       committed_cost_q <= shadow_cost_q;
+      committed_code_q <= shadow_code_q;
     end
   end
 
@@ -201,6 +216,7 @@
   assign committed_low = committed_low_q;
   assign committed_high = committed_high_q;
   assign committed_cost = committed_cost_q;
+  assign committed_code = committed_code_q;
 
   // read data
   // ORDER, BATCHES and SORTS come straight from core flops, which is a timed
@@ -214,11 +230,13 @@
     read_value = 32'd0;
     if (read_word[9:5] == 5'b00010) begin
       case (read_word[1:0])
-        2'd0: read_value = {28'd0, shadow_control_q[read_word[4:2]]};
+        2'd0: read_value = {26'd0, shadow_control_q[read_word[4:2]]};
         2'd1: read_value = shadow_low_q[read_word[4:2]];
         2'd2: read_value = shadow_high_q[read_word[4:2]];
         default: read_value = {16'd0, shadow_cost_q[read_word[4:2]]};
       endcase
+    end else if (read_word[9:3] == WORD_CODE) begin
+      read_value = shadow_code_q[read_word[2:0]];
     end else begin
       case (read_word)
         WORD_ID: read_value = svr_pkg::ID_VALUE;
