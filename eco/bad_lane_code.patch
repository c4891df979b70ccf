Deliberate test bug. The walker's lane counter wraps after lane code 3 instead of NUM_LANES-1, so lane code 3 reaches the gate stage.

--- a/rtl/fse_level_sel.sv
+++ b/rtl/fse_level_sel.sv
@@ -122,7 +122,7 @@
         walk_x <= walk_x + 12'd1;
       end
       if (walk_x[3:0] == 4'd15) begin
-        walk_lane <= (walk_lane == LANE_BITS'(NUM_LANES - 1)) ? '0 : walk_lane + 1'b1;
+        walk_lane <= (walk_lane == LANE_BITS'(NUM_LANES)) ? '0 : walk_lane + 1'b1;
       end
     end
   end
