--- a/design.json
+++ b/design.json
@@ -25,6 +25,7 @@
     "rtl/me_shadow_regs.v",
     "rtl/me_sram_128x64.v",
     "rtl/me_sram_256x64.v",
+    "rtl/me_tile_clamp.v",
     "rtl/me_stream_align.v",
     "rtl/me_tile_store.v",
     "rtl/me_vector_queue.v",
--- /dev/null
+++ b/rtl/me_tile_clamp.v
@@ -0,0 +1,24 @@
+// Tile-edge clamp of one warped position component
+//
+// A position in 1/16 sample below the tile's first sample clamps to it, and
+// one past the last integer sample clamps to that sample. Either way the
+// fraction becomes zero, so the bilinear taps give the edge sample as a padded
+// reference would.
+module me_tile_clamp #(
+    parameter BITS = 6
+) (
+    input  wire [23:0]     position,
+    output wire [BITS-1:0] whole,
+    output wire [3:0]      fraction
+);
+
+    wire [BITS-1:0] last = {BITS{1'b1}};
+    wire            below = position[23];
+    wire            beyond = position[22:BITS+4] != {(19-BITS){1'b0}};
+    wire            past_last = (position[BITS+3:4] == last) & (position[3:0] != 4'd0);
+    wire            above = ~below & (beyond | past_last);
+
+    assign whole = below ? {BITS{1'b0}} : above ? last : position[BITS+3:4];
+    assign fraction = (below | above) ? 4'd0 : position[3:0];
+
+endmodule
--- a/rtl/me_warp_fetch.v
+++ b/rtl/me_warp_fetch.v
@@ -16,6 +16,7 @@
     input  wire                 group_valid,
     input  wire                 group_last,
     input  wire [LANES*19-1:0]  group_lanes,
+    input  wire [7:0]           group_ahead,
     output wire                 group_take,
     output wire                 read_en,
     output wire                 read_slot,
@@ -67,9 +68,12 @@
 
     wire [RECORD-1:0] head = entry0;
     wire              head_valid = count != 2'd0;
-    wire [LANES*19-1:0] ahead_lanes = count[1] ? entry1[LANES*19-1:0] : group_lanes;
+    // The look-ahead takes the next group's first pair before the clamp,
+    // which keeps the clamp off the path into the read decision. A clamped
+    // lane may then be fetched ahead at its unclamped pair, which only costs
+    // a read, since each slot's record is the pair that was read into it.
     wire              ahead_valid = count[1] | group_valid;
-    wire [7:0]        ahead_pair = {ahead_lanes[10:6], ahead_lanes[5:3]};
+    wire [7:0]        ahead_pair = count[1] ? {entry1[10:6], entry1[5:3]} : group_ahead;
 
     // slot shadow
     reg [7:0] slot_pair0;
--- a/rtl/me_warp_position.v
+++ b/rtl/me_warp_position.v
@@ -32,6 +32,7 @@
     output wire [LANES*4-1:0]   lane_fraction_x,
     output wire [LANES*4-1:0]   lane_fraction_y,
     output wire                 lane_outside,
+    output wire [7:0]           lane_ahead,
     output wire [19:0]          average
 );
 
@@ -261,10 +262,23 @@
             wire [WIDTH-1:0] u = lane_u[k];
             wire [WIDTH-1:0] v = lane_v[k];
 
-            assign lane_column[6*k +: 6] = u[21:16];
-            assign lane_row[5*k +: 5] = v[20:16];
-            assign lane_fraction_x[4*k +: 4] = u[15:12];
-            assign lane_fraction_y[4*k +: 4] = v[15:12];
+            // Taps clamp to the tile's edges, while the outside flag below
+            // still judges the unclamped position.
+            me_tile_clamp #(
+                .BITS (6)
+            ) u_clamp_u (
+                .position (u[35:12]),
+                .whole    (lane_column[6*k +: 6]),
+                .fraction (lane_fraction_x[4*k +: 4])
+            );
+
+            me_tile_clamp #(
+                .BITS (5)
+            ) u_clamp_v (
+                .position (v[35:12]),
+                .whole    (lane_row[5*k +: 5]),
+                .fraction (lane_fraction_y[4*k +: 4])
+            );
 
             // integer tap inside 0..62 x 0..30
             wire inside_u = (u[WIDTH-1:22] == {(WIDTH-22){1'b0}}) & (u[21:16] != 6'd63);
@@ -275,6 +289,9 @@
 
     assign lane_outside = steep_picture | (|outside_flags);
 
+    // First lane's tile pair before the clamp, for the fetch logic's look-ahead
+    assign lane_ahead = {lane_v[0][20:16], lane_u[0][21:19]};
+
     // Displacement sum modulo 2^20, started at 4096 tx - 16 sum(X) + 512 so
     // that the lanes' tile-relative positions add up to S + 512.
     reg [SUM-1:0] group_sum_u;
--- a/rtl/me_warp_unit.v
+++ b/rtl/me_warp_unit.v
@@ -150,6 +150,7 @@
     wire [LANES*4-1:0] lane_fraction_x;
     wire [LANES*4-1:0] lane_fraction_y;
     wire               lane_outside;
+    wire [7:0]         lane_ahead;
 
     me_warp_position #(
         .LANES (LANES)
@@ -178,6 +179,7 @@
         .lane_fraction_x (lane_fraction_x),
         .lane_fraction_y (lane_fraction_y),
         .lane_outside    (lane_outside),
+        .lane_ahead      (lane_ahead),
         .average         (average)
     );
 
@@ -226,6 +228,7 @@
         .group_valid     (group_valid),
         .group_last      (group_last),
         .group_lanes     (group_lanes),
+        .group_ahead     (lane_ahead),
         .group_take      (group_take),
         .read_en         (fetch_read),
         .read_slot       (fetch_slot),
