diff --git a/tb/purchase_rrt_tb.sv b/tb/purchase_rrt_tb.sv
index 7d11e1d..6c67fb1 100644
--- a/tb/purchase_rrt_tb.sv
+++ b/tb/purchase_rrt_tb.sv
@@ -982,6 +982,7 @@ module purchase_rrt_tb;
     int           flags;
     int           issued;
     string        prefix;
+    string        case_folder;
 
     for (int index = 0; index < SCRIPT_DEPTH; index++)
       script_mem[index] = {8'hFF, 248'd0};
@@ -993,7 +994,10 @@ module purchase_rrt_tb;
       test_name = "none";
       fail("no +test=NAME given");
     end
-    prefix = {"tests/cases/", test_name};
+    // The change order's copy of the sources names its own vector folder
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
+    prefix = {case_folder, "/", test_name};
     if ($value$plusargs("seed=%d", seed))
       prefix = $sformatf("%s_seed%0d", prefix, seed);
     $readmemh({prefix, ".script.hex"}, script_mem);
