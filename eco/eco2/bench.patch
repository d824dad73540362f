diff --git a/tb/tb_case_pkg.sv b/tb/tb_case_pkg.sv
index 21fb58b..88b98c3 100644
--- a/tb/tb_case_pkg.sv
+++ b/tb/tb_case_pkg.sv
@@ -29,6 +29,7 @@ package tb_case_pkg;
   localparam int PARAM_MEASURE = 7;
   localparam int PARAM_STALL_LIMIT = 8;
   localparam int PARAM_FABRIC_PHASE_PS = 9;
+  localparam int PARAM_EITHER_BOTH = 10;
   localparam int NUM_PARAMS = 16;
 
   // AHB operations
diff --git a/tb/tb_scoreboard_pkg.sv b/tb/tb_scoreboard_pkg.sv
index 94e7621..ad758bf 100644
--- a/tb/tb_scoreboard_pkg.sv
+++ b/tb/tb_scoreboard_pkg.sv
@@ -8,10 +8,12 @@ package tb_scoreboard_pkg;
   // expectation options
   localparam int EXP_OPTIONAL = 0;
   localparam int EXP_CAPACITY = 1;
+  localparam int EXP_EITHER = 2;
 
   typedef struct {
     logic [63:0] report;
     logic [63:0] mask;
+    logic [63:0] second;
     logic [7:0]  options;
     int          index;
     bit          received;
@@ -25,6 +27,8 @@ package tb_scoreboard_pkg;
   longint  capacity_last;
   int      capacity_count;
   int      overrun_count;
+  int      either_first;
+  int      either_second;
 
   // report fields
   function automatic string describe(logic [63:0] r);
@@ -59,11 +63,14 @@ package tb_scoreboard_pkg;
     capacity_last = -1;
     capacity_count = 0;
     overrun_count = 0;
+    either_first = 0;
+    either_second = 0;
     count = 0;
     for (int i = 0; i < record_count; i++) begin
       if (kind(records[i]) == KIND_EXPECT) begin
         e.report = records[i][63:0];
         e.mask = records[i][127:64];
+        e.second = records[i][191:128];
         e.options = options(records[i]);
         e.index = count;
         e.received = 1'b0;
@@ -107,13 +114,30 @@ package tb_scoreboard_pkg;
       mandatory_left--;
     want = rebased(expected[found].report);
 
-    compare_field("verdict", found, got, want, expected[found].mask, 55, 53, 0);
-    compare_field("degraded", found, got, want, expected[found].mask, 52, 52, 0);
-    compare_field("calibration", found, got, want, expected[found].mask, 51, 51, 0);
-    compare_field("u", found, got, want, expected[found].mask, 50, 39, 1);
-    compare_field("v", found, got, want, expected[found].mask, 38, 27, 1);
-    compare_field("angular error", found, got, want, expected[found].mask, 26, 20, 0);
-    compare_field("arrival", found, got, want, expected[found].mask, 19, 0, 0);
+    // Either of two whole reports is right, as for a register write that meets the reply's
+    // take. A report that matches neither is shown against both.
+    if (expected[found].options[EXP_EITHER]) begin
+      logic [63:0] second;
+      second = rebased(expected[found].second);
+      if (((got ^ want) & expected[found].mask) == 0) begin
+        either_first++;
+      end else if (((got ^ second) & expected[found].mask) == 0) begin
+        either_second++;
+      end else begin
+        fail({$sformatf("report mismatch: case %s entry %0d matches neither outcome: ", case_name,
+                        found),
+              $sformatf("got %s, expected %s or %s", describe(got), describe(want),
+                        describe(second))});
+      end
+    end else begin
+      compare_field("verdict", found, got, want, expected[found].mask, 55, 53, 0);
+      compare_field("degraded", found, got, want, expected[found].mask, 52, 52, 0);
+      compare_field("calibration", found, got, want, expected[found].mask, 51, 51, 0);
+      compare_field("u", found, got, want, expected[found].mask, 50, 39, 1);
+      compare_field("v", found, got, want, expected[found].mask, 38, 27, 1);
+      compare_field("angular error", found, got, want, expected[found].mask, 26, 20, 0);
+      compare_field("arrival", found, got, want, expected[found].mask, 19, 0, 0);
+    end
 
     if (expected[found].options[EXP_CAPACITY]) begin
       if (capacity_first < 0)
@@ -139,6 +163,15 @@ package tb_scoreboard_pkg;
       end
     if (shown > 20)
       fail($sformatf("%0d reports missing in all", shown));
+
+    // writes swept across a take must land on both sides of it at least once
+    if (either_first + either_second > 0)
+      note($sformatf("reports with two allowed outcomes: %0d took the first, %0d the second",
+                     either_first, either_second));
+    if (params[PARAM_EITHER_BOTH] != 0 && (either_first == 0 || either_second == 0))
+      fail($sformatf("%s (%0d first, %0d second)",
+                     "the reports with two allowed outcomes took only one of them", either_first,
+                     either_second));
   endfunction
 
 endpackage
