--- a/design.json
+++ b/design.json
@@ -1,8 +1,8 @@
 {
   "top": "pmr_top",
   "files": [
-    "rtl/*.sv",
-    "rtl/kit/ihp/*.sv"
+    "build/v02/rtl/*.sv",
+    "build/v02/rtl/kit/ihp/*.sv"
   ],
   "inc": [],
   "clocks": [
@@ -32,30 +32,30 @@
   "bench": {
     "top": "pmr_tb",
     "files": [
-      "tb/pmr_tb.sv"
+      "build/v02/tb/pmr_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/v02/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=loop",
-      "+test=core_reset",
-      "+test=axi_reset",
-      "+test=edges",
-      "+test=profile",
-      "+test=overlength",
-      "+test=registers",
-      "+test=tracking",
-      "+test=protocol",
-      "+test=readout_lead",
-      "+test=spacing"
+      "+test=workload +cases=build/v02/tests/cases/",
+      "+test=loop +cases=build/v02/tests/cases/",
+      "+test=core_reset +cases=build/v02/tests/cases/",
+      "+test=axi_reset +cases=build/v02/tests/cases/",
+      "+test=edges +cases=build/v02/tests/cases/",
+      "+test=profile +cases=build/v02/tests/cases/",
+      "+test=overlength +cases=build/v02/tests/cases/",
+      "+test=registers +cases=build/v02/tests/cases/",
+      "+test=tracking +cases=build/v02/tests/cases/",
+      "+test=protocol +cases=build/v02/tests/cases/",
+      "+test=readout_lead +cases=build/v02/tests/cases/",
+      "+test=spacing +cases=build/v02/tests/cases/"
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/pmr_model.py",
+  "model": "build/v02/model/pmr_model.py",
   "macros": [
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
     "RM_IHPSG13_2P_512x16_c2_bm_bist",
