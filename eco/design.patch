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
@@ -32,11 +32,11 @@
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
@@ -55,7 +55,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/pmr_model.py",
+  "model": "build/v02/model/pmr_model.py",
   "macros": [
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
     "RM_IHPSG13_2P_512x16_c2_bm_bist",
