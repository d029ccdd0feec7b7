--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=registers",
       "+test=resets +seed=5",
       "+test=alignment",
-      "+test=backlog"
+      "+test=backlog",
+      "+test=overrun"
     ]
   },
   "spec": "doc/plan.rst",
