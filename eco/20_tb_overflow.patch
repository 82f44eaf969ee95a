--- a/tb/tropea_so_tb.sv
+++ b/tb/tropea_so_tb.sv
@@ -161,6 +161,7 @@
   // Case files
   // ===========================================================================
   string        test_name;
+  string        case_root;
   string        case_dir;
   int unsigned  seed;
   logic         trace;
@@ -398,7 +399,10 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     trace = $test$plusargs("trace");
-    case_dir = {"tests/cases/top/", test_name, "/"};
+    // The ECO revision reads the runs whose results it changes from a folder of its own.
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "top";
+    case_dir = {"tests/cases/", case_root, "/", test_name, "/"};
 
     for (int i = 0; i < 80; i++)
       params[i] = 64'h0;
