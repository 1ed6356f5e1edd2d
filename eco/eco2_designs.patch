ECO 2: the revision's directed bench runs join the design files' run list, so that the bench, gate-level, coverage and mutant checks of its sign-off run them
--- a/designs/osudm_part.json
+++ b/designs/osudm_part.json
@@ -71,7 +71,8 @@
       "+test=reset_both",
       "+test=idle",
       "+test=counter_wrap",
-      "+test=eco1"
+      "+test=eco1",
+      "+test=eco2"
     ],
     "instance": "dut.u_part0"
   },
--- a/designs/osudm_top.json
+++ b/designs/osudm_top.json
@@ -38,7 +38,7 @@
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=hunt", "+test=latency", "+test=errors", "+test=host",
                  "+test=reset_core", "+test=reset_ctrl", "+test=reset_both", "+test=idle", "+test=counter_wrap",
-                 "+test=eco1"]
+                 "+test=eco1", "+test=eco2"]
   },
   "spec": "doc/interface.rst",
   "model": "model/osudm_model.py",
