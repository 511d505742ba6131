--- a/tb/steerage_me_tb.sv
+++ b/tb/steerage_me_tb.sv
@@ -170,6 +170,7 @@
   // Run options
   string test_name = "workload";
   string case_name = "";
+  string cases_dir = "tests/cases/";
   int    seed = 1;
   real   period_ns = 0.9;
   real   drive_delay = 0.09;
@@ -1221,7 +1222,7 @@
   endfunction
 
   task automatic load_case();
-    string dir = {"tests/cases/", case_name, "/"};
+    string dir = {cases_dir, case_name, "/"};
     string names [9] = '{"win.hex", "cur.hex", "ivec.hex", "dec.hex", "pred.hex", "pictures.hex", "sets.hex", "counts.hex",
                          "outside.hex"};
     int totals [3];
@@ -1907,6 +1908,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("cases=%s", cases_dir));
     drive_delay = period_ns / 10.0;
     case (test_name)
       "workload": case_name = "workload";
@@ -1917,6 +1919,7 @@
       "modes": case_name = "modes";
       "edges": case_name = "edges";
       "sets": case_name = "sets";
+      "clamp": case_name = "clamp";
       default: case_name = "resets";
     endcase
     void'($value$plusargs("case=%s", case_name));
@@ -1940,7 +1943,7 @@
     identify();
 
     case (test_name)
-      "workload", "stalls", "modes", "edges": run_plain();
+      "workload", "stalls", "modes", "edges", "clamp": run_plain();
       "sets": run_sets();
       "core_reset": run_core_reset();
       "ctl_reset": run_ctl_reset();
--- a/design.json
+++ b/design.json
@@ -84,6 +84,7 @@
       "+test=stalls +seed=1",
       "+test=stalls +seed=2",
       "+test=modes",
+      "+test=clamp",
       "+test=edges",
       "+test=sets",
       "+test=core_reset",
