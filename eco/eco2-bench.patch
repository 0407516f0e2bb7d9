diff -ruN a/tb/svr_tb_eco1.svh b/tb/svr_tb_eco1.svh
--- a/tb/svr_tb_eco1.svh
+++ b/tb/svr_tb_eco1.svh
@@ -11,6 +11,8 @@
 // unsent rows are undefined: its result beats must still come, in
 // well-formed slots of its slice, and end with res_last, and its first beat
 // must come within the time that the issue window's bound allows its passes.
+// ECO 2 scores the long batches of its own case all the same
+// (svr_tb_eco2.svh).
 // +load_errors=LIST runs the cases named in LIST after the main test, in the
 // same simulation.
 //
@@ -224,6 +226,7 @@
   function automatic bit eco1_take_unscored(batch_c b, longint e);
     bit empty_seen = 1'b0;
     if (!eco1_is_unscored(b)) return 1'b0;
+    if (eco2_take_scored(b)) return 1'b0;
     for (int s = 0; s < 8; s++) begin
       bit [15:0] slot = res_data[16*s +: 16];
       if (slot[15]) begin
@@ -774,7 +777,7 @@
     end
     foreach (names[i]) begin
       if (!(names[i] inside {"lengths", "neighbours", "edges", "core_reset", "reg_reset", "back_to_back", "overruns",
-                             "row_counts", "held", "reset_sweep", "continuation"}))
+                             "row_counts", "held", "reset_sweep", "continuation", "long_batches"}))
         fail($sformatf("unknown load_errors case %s", names[i]));
     end
     foreach (names[i]) begin
@@ -792,6 +795,7 @@
         "row_counts": eco1_row_counts();
         "held": eco1_held();
         "reset_sweep": eco1_reset_sweep();
+        "long_batches": eco2_long_batches();
         default: eco1_continuation();
       endcase
       ready_mode = READY_HIGH;
@@ -802,3 +806,6 @@
     note($sformatf("ECO 1: %0d malformed batches timed, nearest the bound %s with %0d of %0d cycles", eco1_timed,
                    eco1_nearest, eco1_nearest_cycles, eco1_nearest_bound));
   endtask
+
+  // ECO 2: batches of more than 256 beats, and their case
+  `include "svr_tb_eco2.svh"
diff -ruN a/tb/svr_tb_eco2.svh b/tb/svr_tb_eco2.svh
--- a/tb/svr_tb_eco2.svh
+++ b/tb/svr_tb_eco2.svh
@@ -0,0 +1,108 @@
+// ECO 2: batches of more than 256 beats. Included at the end of
+// svr_tb_eco1.svh, in svr_tb's module body.
+//
+// Beat n of a batch carries rows 8 * (n >> 1) to 8 * (n >> 1) + 7, so the
+// rows below R all come in beats 0 to 255, and a longer batch is malformed
+// (ECO 1 counts it) but has sent every row below R. With ECO 2 the slice
+// writes no bank from the batch's 256th beat until its last, so those rows
+// keep the values that were sent and the batch's result is defined: the
+// batches of the long_batches case are scored exactly, as a well-formed
+// batch is, from the rows that they sent. Their first result beat is still
+// held only to the issue window's bound of ECO 1, since the pass timing is
+// given for well-formed batches alone. Without ECO 2 the beats from 256 on
+// write bank words 0 on again (an 8-bit beat count), over the rows of beats
+// 0 on, which then fail this case's program.
+
+  // malformed batches that are scored all the same
+  batch_c eco2_scored[$];
+
+  function automatic bit eco2_is_scored(batch_c b);
+    foreach (eco2_scored[i]) begin
+      if (eco2_scored[i] == b) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Called by eco1_take_unscored for a result beat of a malformed batch:
+  // 1 when the batch is scored, which take_result then does. Its last beat
+  // takes it off both lists.
+  function automatic bit eco2_take_scored(batch_c b);
+    if (!eco2_is_scored(b)) return 1'b0;
+    if (res_last) begin
+      foreach (eco2_scored[i]) begin
+        if (eco2_scored[i] == b) begin
+          eco2_scored.delete(i);
+          break;
+        end
+      end
+      foreach (eco1_unscored[i]) begin
+        if (eco1_unscored[i] == b) begin
+          eco1_unscored.delete(i);
+          break;
+        end
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // Both predicates pass a word below 0x80000000 and fail 0xFFFFFFFF.
+  function automatic program_t eco2_program();
+    program_t prog = NO_PROGRAM;
+    prog = programs::predicate(prog, 0, 0, 1'b0, 32'd0, 32'h7FFF_FFFF);
+    prog = programs::predicate(prog, 3, 3, 1'b0, 32'd0, 32'h7FFF_FFFF);
+    return prog;
+  endfunction
+
+  // ld_rows rows whose every column is below 0x80000000, in the first 256
+  // beats as the interface lays them out (lanes at or above R random), then
+  // beats of 0xFFFFFFFF in every lane up to the given count
+  function automatic batch_c eco2_long_batch(int ld_rows, int beats, string label);
+    batch_c b = new(ld_rows, label);
+    for (int row = 0; row < b.rows; row++) begin
+      for (int column = 0; column < 4; column++)
+        b.value[row][column] = row % 61 == column ? 32'h7FFF_FFFF : $urandom() >> 1;
+    end
+    b.beats = 256;
+    b.build_beats();
+    while (b.beat_data.size() < beats) b.beat_data.push_back('1);
+    b.beats = beats;
+    return b;
+  endfunction
+
+  // Under eco2_program, on slice 0: 1,024 rows as 264 beats, then 1,000 rows
+  // as 258 beats, each in as many cycles as beats and each followed, eight
+  // batches on, by a well-formed batch of 1,024 rows on the same slice. The
+  // batches between them are well formed and go to slices 1 to 7. Every
+  // batch is scored.
+  task automatic eco2_long_batches();
+    int rows[] = '{1024, 1000};
+    int beats[] = '{264, 258};
+    eco1_start();
+    load_program(eco2_program());
+    wait_load_ready(200, "after the commit of the long-batch program");
+    foreach (rows[i]) begin
+      batch_c b = eco2_long_batch(rows[i], beats[i], $sformatf("ld_rows %0d as %0d beats, the last %0d all ones",
+                                                               rows[i], beats[i], beats[i] - 256));
+      batch_c after;
+
+      while (batch_number % SLICES != 0) eco1_send(batch_c::random(64, "before a long batch"), 1'b0);
+      drain();
+      wait_load_ready(200, "before a long batch");
+      eco2_scored.push_back(b);
+      eco1_send(b, 1'b1);
+      if (b.slice != 0 || b.last_edge - b.first_edge + 1 != longint'(beats[i]))
+        fail($sformatf("bench: %s went to slice %0d in %0d cycles, planned slice 0 in %0d", b.label, b.slice,
+                       b.last_edge - b.first_edge + 1, beats[i]));
+      if (b.candidates != 1 || b.survivors(active).size() != b.rows)
+        fail($sformatf("bench: %s does not expect every row that it sent", b.label));
+
+      for (int k = 1; k < SLICES; k++) eco1_send(batch_c::random(64, "after a long batch"), 1'b0);
+      after = batch_c::random(1024, "well formed on the slice of a long batch");
+      eco1_send(after, 1'b0);
+      if (after.slice != b.slice) fail($sformatf("bench: the batch after %s went to slice %0d", b.label, after.slice));
+      drain();
+      note($sformatf("%s: %0d result beats, the first %0d cycles after its last load beat", b.label, b.beats_seen,
+                     b.first_result_edge - b.last_edge));
+    end
+    check_batches("after long batches");
+  endtask
