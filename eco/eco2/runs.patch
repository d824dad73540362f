diff --git a/design.json b/design.json
index 00e9838..23bd938 100644
--- a/design.json
+++ b/design.json
@@ -77,18 +77,18 @@
   "seconds": 15,
   "timescale": "1ns/1ps",
   "plusargs": [
-   "+test=eco1_workload",
+   "+test=eco2_workload",
    "+test=phases",
    "+test=garbled",
    "+test=backpressure",
-   "+test=eco1_tables",
+   "+test=eco2_tables",
    "+test=calibration",
-   "+test=ahb",
+   "+test=eco2_ahb",
    "+test=resets",
    "+test=backtoback",
-   "+test=strobe_ages",
-   "+test=tight_latency",
-   "+test=eco1_window"
+   "+test=eco1_window",
+   "+test=eco2_disable",
+   "+test=eco2_calibration"
   ]
  },
  "spec": "doc/plan.rst",
