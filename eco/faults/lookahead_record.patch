--- a/rtl/me_warp_fetch.v
+++ b/rtl/me_warp_fetch.v
@@ -74,6 +74,7 @@
     // a read, since each slot's record is the pair that was read into it.
     wire              ahead_valid = count[1] | group_valid;
     wire [7:0]        ahead_pair = count[1] ? {entry1[10:6], entry1[5:3]} : group_ahead;
+    wire [7:0]        ahead_record = count[1] ? {entry1[10:6], entry1[5:3]} : {group_lanes[10:6], group_lanes[5:3]};
 
     // slot shadow
     reg [7:0] slot_pair0;
@@ -190,10 +191,10 @@
 
     always @(posedge data_clk) begin
         if (read & ~slot) begin
-            slot_pair0 <= read_pair;
+            slot_pair0 <= found ? fetch_pair : ahead_record;
         end
         if (read & slot) begin
-            slot_pair1 <= read_pair;
+            slot_pair1 <= found ? fetch_pair : ahead_record;
         end
     end
 
