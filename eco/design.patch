--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=refinement",
       "+test=streams",
       "+test=case +case=not_settled_steady_input",
-      "+test=test_mode"
+      "+test=test_mode",
+      "+test=snap"
     ]
   },
   "spec": "doc/specification.rst",
