ECO 1: the revision's directed bench runs join the design files' run list, so that the bench, gate-level, coverage and mutant checks of its sign-off run them
--- a/designs/osudm_part.json
+++ b/designs/osudm_part.json
@@ -70,7 +70,8 @@
       "+test=reset_ctrl",
       "+test=reset_both",
       "+test=idle",
-      "+test=counter_wrap"
+      "+test=counter_wrap",
+      "+test=eco1"
     ],
     "instance": "dut.u_part0"
   },
--- a/designs/osudm_top.json
+++ b/designs/osudm_top.json
@@ -37,7 +37,8 @@
     "data": [],
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=hunt", "+test=latency", "+test=errors", "+test=host",
-                 "+test=reset_core", "+test=reset_ctrl", "+test=reset_both", "+test=idle", "+test=counter_wrap"]
+                 "+test=reset_core", "+test=reset_ctrl", "+test=reset_both", "+test=idle", "+test=counter_wrap",
+                 "+test=eco1"]
   },
   "spec": "doc/interface.rst",
   "model": "model/osudm_model.py",
