--- a/tb/dmu_tb.sv
+++ b/tb/dmu_tb.sv
@@ -45,7 +45,7 @@
   localparam logic [11:0] REG_STATUS = 12'h008;
   localparam logic [11:0] REG_FRAME_LINES = 12'h00C;
   localparam logic [11:0] REG_RING = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h444D_5501;
+  localparam logic [31:0] ID_VALUE = 32'h444D_5502;
   localparam logic [31:0] FRAME_LINES_RESET = 32'd2400;
 
   localparam logic [11:0] CONFIG_ADDRESS [CONFIG_WORDS] = '{
@@ -216,6 +216,12 @@
   bit measure_code_clocks = 1'b0;
   int code_clocks = 0;
 
+  // Black emitters met, by row parity, lane and offset above, at or below 0, and level-1 emitters
+  // with an offset above 0
+  bit black_checks = 1'b0;
+  int black_seen [2][LANES][3] = '{default: '{default: '{default: 0}}};
+  int level_one_seen [2][LANES] = '{default: '{default: 0}};
+
   // APB results
   logic [31:0] apb_result = '0;
   bit apb_error = 1'b0;
@@ -420,6 +426,13 @@
 
   // One emitter, with its coefficient or with zero offsets
   function automatic logic [11:0] lane_code(bit set_b, int n, int k, int c, int lane, bit corrected);
+    int level;
+    int shift;
+    return emitter_code(set_b, n, k, c, lane, corrected, level, shift);
+  endfunction
+
+  function automatic logic [11:0] emitter_code(bit set_b, int n, int k, int c, int lane, bit corrected,
+                                               output int level, output int shift);
     logic [31:0] map;
     logic [4:0] field;
     logic [31:0] weight;
@@ -438,12 +451,10 @@
     int recip [3];
     int offset [4];
     int sum;
-    int level;
     int segment;
     int distance;
     int position;
     int delta;
-    int shift;
     int result;
 
     map = config_word(set_b, 15 + (n % case_lines) % 2);
@@ -464,6 +475,7 @@
     level = (sum + 32) >>> 6;
     if (level > 4095)
       level = 4095;
+    shift = 0;
     if (!corrected)
       return 12'(level);
 
@@ -494,6 +506,8 @@
       delta = offset[segment + 1] - offset[segment];
       shift = offset[segment] + ((delta * position + 2048) >>> 12);
     end
+    if (level == 0)
+      return 12'd0;
     result = level + shift;
     if (result < 0)
       result = 0;
@@ -568,6 +582,67 @@
     end
   endfunction
 
+  // Judge the lanes at level 0, and those at level 1 with an offset above 0, on their own, so that
+  // a failure names them. Returns the expected word with those lanes taken as received, so that
+  // the caller reports only the others.
+  function automatic logic [47:0] check_black(int k, int m, int c, logic [47:0] want, logic [47:0] got);
+    logic [31:0] map;
+    logic [11:0] formula;
+    int parity;
+    int level;
+    int shift;
+    string where;
+    parity = (exp_case[m] % case_lines) % 2;
+    map = config_word(exp_set_b[m], 15 + parity);
+    for (int lane = 0; lane < lane_count; lane++) begin
+      formula = emitter_code(exp_set_b[m], exp_case[m], k, c, lane, 1'b1, level, shift);
+      if (level > 1 || (level == 1 && shift <= 0))
+        continue;
+      if (level == 0)
+        black_seen[parity][lane][(shift > 0) ? 0 : (shift == 0) ? 1 : 2]++;
+      else
+        level_one_seen[parity][lane]++;
+      where = $sformatf("black emitter check: slice %0d %s group %0d lane %0d (slot %0d, colour %0d, %s row, level %0d, offset %0d)",
+                        k, line_name(m), c, lane, map[8 * lane +: 2], map[8 * lane + 2 +: 2], row_name(parity),
+                        level, shift);
+      if (got[12 * lane +: 12] !== formula)
+        fail($sformatf("%s: code %h, expected %h", where, got[12 * lane +: 12], formula));
+      else if (want[12 * lane +: 12] !== formula)
+        fail($sformatf("%s: the case holds %h, the formulas give %h", where, want[12 * lane +: 12], formula));
+      want[12 * lane +: 12] = got[12 * lane +: 12];
+    end
+    return want;
+  endfunction
+
+  function automatic string row_name(int parity);
+    if (parity == 0)
+      return "even";
+    return "odd";
+  endfunction
+
+  function automatic void check_black_coverage();
+    string signs [3] = '{"above", "at", "below"};
+    logic [31:0] map;
+    int total;
+    for (int parity = 0; parity < 2; parity++) begin
+      map = config_word(1'b0, 15 + parity);
+      total = 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        total += level_one_seen[parity][lane];
+        for (int sign = 0; sign < 3; sign++)
+          if (black_seen[parity][lane][sign] == 0)
+            fail($sformatf("black emitter check: no emitter at level 0 with an offset %s 0 in lane %0d (slot %0d, colour %0d) of the %s rows",
+                           signs[sign], lane, map[8 * lane +: 2], map[8 * lane + 2 +: 2], row_name(parity)));
+        $display("%s: %s rows, lane %0d: black emitters with offsets above, at and below 0: %0d %0d %0d; level 1 above 0: %0d",
+                 run_name, row_name(parity), lane, black_seen[parity][lane][0], black_seen[parity][lane][1],
+                 black_seen[parity][lane][2], level_one_seen[parity][lane]);
+      end
+      if (total == 0)
+        fail($sformatf("black emitter check: no emitter at level 1 with an offset above 0 in the %s rows",
+                       row_name(parity)));
+    end
+  endfunction
+
   // A slice may be given its own kind of line, where one stream's timing differs
   function automatic int kind_of(int m, int k);
     return (slice_kind[m][k] >= 0) ? slice_kind[m][k] : exp_kind[m];
@@ -601,11 +676,15 @@
     case (kind_of(m, k))
       KIND_MODEL: begin
         want = model_code(exp_set_b[m], exp_case[m], k, c);
+        if (black_checks || got !== want)
+          want = check_black(k, m, c, want, got);
         if (got !== want)
           code_error(k, m, c, want, got);
       end
       KIND_CUT: begin
         want = (j < keep_of(m, k)) ? model_code(exp_set_b[m], exp_case[m], k, c) : '0;
+        if (j < keep_of(m, k) && got !== want)
+          want = check_black(k, m, c, want, got);
         if (got !== want)
           code_error(k, m, c, want, got);
       end
@@ -1107,11 +1186,15 @@
   // ---------------------------------------------------------------------------
   // Runs
 
-  // Sustained aligned traffic and the throughput figures
+  // Sustained aligned traffic and the throughput figures. The edges run also reads the ID and
+  // judges every black emitter.
   task automatic run_workload(int frames);
     int coef_clocks;
     int measured [4];
+    black_checks = (run_name == "edges");
     start_bench();
+    if (run_name == "edges")
+      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read");
     configure();
     for (int frame = 0; frame < frames; frame++)
       plan_coef_frame(frame, case_lines);
@@ -1132,6 +1215,8 @@
     finish_traffic();
     expect_status(32'h3FF, 32'h0, "after the run");
     expect_empty_ring();
+    if (black_checks)
+      check_black_coverage();
 
     // The ring is empty before lines 0 and 1 of frames 0 and 2
     measured[0] = coef_index(0, 0);
@@ -1881,16 +1966,20 @@
     // Reset values of the whole map
     for (int word = 0; word < 32; word++) begin
       logic [11:0] address;
+      string what;
       address = 12'(4 * word);
       value = 32'h0;
-      if (address == REG_ID)
+      what = "reset value";
+      if (address == REG_ID) begin
         value = ID_VALUE;
+        what = "ID read, reset value";
+      end
       if (address == REG_FRAME_LINES)
         value = FRAME_LINES_RESET;
       for (int i = 0; i < CONFIG_WORDS; i++)
         if (address == CONFIG_ADDRESS[i])
           value = CONFIG_RESET[i];
-      expect_register(address, 32'hFFFF_FFFF, value, "reset value");
+      expect_register(address, 32'hFFFF_FFFF, value, what);
     end
 
     // Every bit written and read back
