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
--- a/rtl/me_warp_position.v
+++ b/rtl/me_warp_position.v
@@ -261,10 +261,23 @@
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
