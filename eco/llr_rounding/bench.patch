diff --git a/tb/mlse_bench_common.svh b/tb/mlse_bench_common.svh
index 538bb46..885f85b 100644
--- a/tb/mlse_bench_common.svh
+++ b/tb/mlse_bench_common.svh
@@ -498,7 +498,8 @@
     $finish;
   endtask
 
-  // the case of +test=NAME under tests/cases/LEVEL, and the length of its run
+  // the case of +test=NAME under LEVEL in the patched copy, and the length
+  // of its run
   task automatic open_case(input string level, input real watchdog_base_ns);
     int last_expected_cycle;
 
@@ -529,7 +530,7 @@
       end_bench();
       return;
     end
-    case_dir = {"tests/cases/", level, "/", test_name};
+    case_dir = {"build/llr_rounding/source/tests/cases/", level, "/", test_name};
     load_case();
     if (errors != 0) begin
       end_bench();
