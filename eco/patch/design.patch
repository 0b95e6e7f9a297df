diff --git a/design.json b/design.json
index 1475c46..5ad4e7c 100644
--- a/design.json
+++ b/design.json
@@ -35,9 +35,9 @@
     "top": "cfr_tb",
     "files": ["tb/cfr_tb.sv", "tb/cfr_protocol_monitor.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["tests/cases", "eco/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=single", "+test=core_reset", "+test=cfg_reset", "+test=reset_sweep", "+test=backpressure", "+test=framing", "+test=registers", "+test=events", "+test=stop", "+test=tones", "+test=stall"]
+    "plusargs": ["+test=workload", "+test=single", "+test=core_reset", "+test=cfg_reset", "+test=reset_sweep+events", "+test=backpressure", "+test=framing", "+test=registers", "+test=stop", "+test=tones", "+test=stall", "+test=step_scale"]
   },
   "spec": "doc/specification.rst",
   "model": "model/cfr_model.py",
