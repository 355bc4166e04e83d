--- a/design.json
+++ b/design.json
@@ -62,6 +62,8 @@
       "+test=cases +cases=overflow_stall +stall=long +seed=7",
       "+test=reset +cases=overflow_stall +seed=8",
       "+test=reset +cases=factor_reset +seed=10",
+      "+test=cases +cases=tile_counts,idle_discarded_config,idle_valid_config,idle_dropped_rhs +seed=11",
+      "+test=reset +cases=tile_counts_reset +seed=12",
       "+test=workload"
     ]
   },
