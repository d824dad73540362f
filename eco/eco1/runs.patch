diff --git a/design.json b/design.json
index 8fefa3a..00e9838 100644
--- a/design.json
+++ b/design.json
@@ -77,17 +77,18 @@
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
    "+test=backtoback",
    "+test=strobe_ages",
-   "+test=tight_latency"
+   "+test=tight_latency",
+   "+test=eco1_window"
   ]
  },
  "spec": "doc/plan.rst",
