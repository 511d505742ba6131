--- a/rtl/me_tile_clamp.v
+++ b/rtl/me_tile_clamp.v
@@ -14,7 +14,7 @@
 
     wire [BITS-1:0] last = {BITS{1'b1}};
     wire            below = position[23];
-    wire            beyond = position[22:BITS+4] != {(19-BITS){1'b0}};
+    wire            beyond = position[BITS+5:BITS+4] != 2'b00;
     wire            past_last = (position[BITS+3:4] == last) & (position[3:0] != 4'd0);
     wire            above = ~below & (beyond | past_last);
 
