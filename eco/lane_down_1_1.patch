--- a/rtl/lane_down.sv
+++ b/rtl/lane_down.sv
@@ -17,7 +17,6 @@
   logic       reset_down_reg;
   logic [3:0] idle_count_reg;
   logic       watchdog_down_reg;
-  logic       restart_down_reg;
   logic       lane_down_reg;
 
   sync_cell u_sync_reset_done (
@@ -46,31 +45,20 @@
     end
   end
 
-  // Hold the lane down from its reset until its first write after the reset's
-  // follow ends. Only the lane reset sets it and only that write clears it, so
-  // a core reset leaves it as it is.
-  always_ff @(posedge clk) begin
-    if (reset_down) begin
-      restart_down_reg <= 1'b1;
-    end else if (pointer_changed && !follow_reset) begin
-      restart_down_reg <= 1'b0;
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (reset) begin
       reset_down_reg <= 1'b1;
       lane_down_reg <= 1'b1;
     end else begin
       reset_down_reg <= reset_down;
-      lane_down_reg <= reset_down || watchdog_down_reg || restart_down_reg;
+      lane_down_reg <= reset_down || watchdog_down_reg;
     end
   end
 
   // Follow the writer for one more cycle after the reset clears, because the
   // pointer reset and the end of the lane reset can show in the same cycle.
   assign follow_reset = reset || reset_down || reset_down_reg;
-  assign follow = follow_reset || watchdog_down_reg || restart_down_reg;
+  assign follow = follow_reset || watchdog_down_reg;
   assign lane_down = lane_down_reg;
 
 endmodule
