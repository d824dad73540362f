diff --git a/design.json b/design.json
index 9ac5a0e..c9fe73e 100644
--- a/design.json
+++ b/design.json
@@ -77,15 +77,16 @@
   "seconds": 15,
   "timescale": "1ns/1ps",
   "plusargs": [
-   "+test=workload",
+   "+test=eco1_workload",
    "+test=phases",
    "+test=garbled",
    "+test=backpressure",
-   "+test=tables",
+   "+test=eco1_tables",
    "+test=calibration",
    "+test=ahb",
    "+test=resets",
-   "+test=backtoback"
+   "+test=backtoback",
+   "+test=eco1_window"
   ]
  },
  "spec": "doc/plan.rst",
