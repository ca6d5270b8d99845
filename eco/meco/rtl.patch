--- a/rtl/spe_cmd_front.v
+++ b/rtl/spe_cmd_front.v
@@ -414,6 +414,7 @@
         8'd4: register_value[23:0] = cfg_timeout;
         8'd5: register_value[3:0] = cfg_epoch;
         8'd6: register_value = volume_enable;
+        8'd7: register_value[7:0] = 8'd1;
         8'd8: register_value[31:0] = counter_value[31:0];
         8'd9: register_value[31:0] = counter_value[63:32];
         8'd10: register_value[31:0] = counter_value[95:64];
--- a/rtl/spe_stream_detect.v
+++ b/rtl/spe_stream_detect.v
@@ -131,8 +131,8 @@
   end
 
   // AGE TICK
-  // An interval of zero gives one tick every 65,536 cycles. A new interval takes
-  // effect at once, because the count is compared rather than reloaded.
+  // An interval of zero stops the tick and every entry keeps its age. A new interval
+  // takes effect at once, because the count is compared rather than reloaded.
   reg  [15:0] age_count;
   reg         age_tick;
   wire        age_elapsed;
@@ -144,7 +144,7 @@
       age_count <= 16'd0;
       age_tick <= 1'b0;
     end else begin
-      age_tick <= age_elapsed;
+      age_tick <= age_elapsed & (cfg_age_interval != 16'd0);
       if (age_elapsed) begin
         age_count <= 16'd0;
       end else begin
