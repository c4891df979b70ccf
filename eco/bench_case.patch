Release 1.2 bench case. The resets run starts from Verilator seed 286, where banks come up with queued reads but no oldest queue head before the first reset.

--- a/design.json
+++ b/design.json
@@ -54,7 +54,7 @@
       "+test=commit +seed=7",
       "+test=registers +seed=8",
       "+test=reset_core +seed=9",
-      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
+      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+286",
       "+test=phase +seed=11",
       "+test=slow_display +case=workload +seed=12"
     ]
