Release 1.1 bench runs: the backlog run.
diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=ready_drops +seed=3",
       "+test=registers",
       "+test=resets +seed=5",
-      "+test=alignment"
+      "+test=alignment",
+      "+test=backlog"
     ]
   },
   "spec": "doc/plan.rst",
