--- a/design.json
+++ b/design.json
@@ -74,6 +74,10 @@
   },
   "bench": {
     "top": "steerage_me_tb",
+    "defines": [
+      "EXPECT_REVISION=2",
+      "EXPECT_LOW_POWER=1"
+    ],
     "files": [
       "tb/steerage_me_tb.sv"
     ],
--- a/rtl/me_control_regs.v
+++ b/rtl/me_control_regs.v
@@ -215,7 +215,9 @@
     // Read data
     wire [7:0] revision;
 
-    me_revision u_revision (
+    me_revision #(
+        .REVISION (8'h02)
+    ) u_revision (
         .revision (revision)
     );
 
@@ -226,7 +228,7 @@
             WORD_ID: read_value = {ID_NAME, revision};
             WORD_COMMIT: read_value = {31'd0, commit_bit};
             WORD_STATUS: read_value = {30'd0, tile_outside, wait_commit};
-            WORD_CONFIG: read_value = ROW_WIDTH & 32'hF;
+            WORD_CONFIG: read_value = (ROW_WIDTH & 32'hF) | 32'h10;  // bit 4: LOW_POWER
             WORD_PICTURE: read_value = {18'd0, picture};
             WORD_LAMBDA: read_value = {24'd0, lambda};
             10'h008: read_value = {16'd0, warp[15:0]};
