--- a/rtl/me_warp_position.v
+++ b/rtl/me_warp_position.v
@@ -272,13 +272,15 @@
                 .fraction (lane_fraction_x[4*k +: 4])
             );
 
-            me_tile_clamp #(
-                .BITS (5)
-            ) u_clamp_v (
-                .position (v[35:12]),
-                .whole    (lane_row[5*k +: 5]),
-                .fraction (lane_fraction_y[4*k +: 4])
-            );
+            // row clamp decided on lane 0's row
+            wire [WIDTH-1:0] v_first = lane_v[0];
+            wire row_below = v_first[35];
+            wire row_beyond = v_first[34:21] != 14'd0;
+            wire row_past_last = (v_first[20:16] == 5'd31) & (v_first[15:12] != 4'd0);
+            wire row_above = ~row_below & (row_beyond | row_past_last);
+
+            assign lane_row[5*k +: 5] = row_below ? 5'd0 : row_above ? 5'd31 : v[20:16];
+            assign lane_fraction_y[4*k +: 4] = (row_below | row_above) ? 4'd0 : v[15:12];
 
             // integer tap inside 0..62 x 0..30
             wire inside_u = (u[WIDTH-1:22] == {(WIDTH-22){1'b0}}) & (u[21:16] != 6'd63);
