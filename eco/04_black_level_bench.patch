Release 1.3.1: testbench run black_level, dark noise and pixels at the black-level boundary under gains far from 1.0, chained after sink_random; the model passes a pixel below 64 in R, G and B with a gain of 1.0

--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload +period_ns=0.820",
-      "+test=sink_random +period_ns=0.820",
+      "+test=sink_random +black_level +period_ns=0.820",
       "+test=min_panel +luma_weights +period_ns=0.820",
       "+test=config_change +period_ns=0.820",
       "+test=text_extremes +period_ns=0.820",
--- a/model/shale_blc_model.v
+++ b/model/shale_blc_model.v
@@ -426,6 +426,10 @@
                 gain = pixel_gain(cur_x, cur_y, pixel_luma);
             else
                 gain = 1024;
+
+            // near-black pixels leave unchanged
+            if (red < 64 && green < 64 && blue < 64)
+                gain = 1024;
             out_rgb = {scale(red, gain), scale(green, gain), scale(blue, gain)};
 
             if (last) begin
--- a/tb/shale_blc_tb.sv
+++ b/tb/shale_blc_tb.sv
@@ -40,6 +40,8 @@
     localparam int PICTURE_GREEN = 8;
     localparam int PICTURE_BLUE = 9;
     localparam int PICTURE_GREY_RAMP = 10;
+    localparam int PICTURE_DARK = 11;
+    localparam int PICTURE_DARK_MIX = 12;
 
     localparam int SINK_ALWAYS = 0;
     localparam int SINK_RANDOM = 1;
@@ -1038,6 +1040,41 @@
                 green = level;
                 blue = level;
             end
+            PICTURE_DARK: begin
+                red = int'(hash[5:0]);
+                green = int'(hash[11:6]);
+                blue = int'(hash[17:12]);
+            end
+            PICTURE_DARK_MIX: begin
+                red = int'(hash[5:0]);
+                green = int'(hash[11:6]);
+                blue = int'(hash[17:12]);
+
+                // pixels on cell edges stay dark, so a panel whose sides are multiples of 32 has dark pixels
+                // at both ends of every line and on its first and last lines
+                if (x % 32 != 0 && x % 32 != 31 && y % 32 != 0 && y % 32 != 31) begin
+                    level = 96 + int'(hash[28:22]);
+                    case (hash[21:18])
+                        4'd0: red = 64;
+                        4'd1: green = 64;
+                        4'd2: blue = 64;
+                        4'd3: begin
+                            red = 63;
+                            green = 63;
+                            blue = 63;
+                        end
+                        4'd4: red = 1023;
+                        4'd5: green = 1023;
+                        4'd6: blue = 1023;
+                        4'd7, 4'd8, 4'd9, 4'd10: begin
+                            red = level + noise / 4;
+                            green = level;
+                            blue = level - noise / 4;
+                        end
+                        default: ;
+                    endcase
+                end
+            end
             default: begin
                 red = int'(hash[9:0]);
                 green = int'(hash[19:10]);
@@ -1897,6 +1934,30 @@
         drain();
     endtask
 
+    // dark noise, black-level boundaries and dark cell edges under a steep curve
+    // With the scene's ratio of 1.5 every cell gain lies between 2.5 and 3.25, so a dark pixel that took the
+    // gain would change in each component above 0. The dark frame is corrected with the grid of a mixed frame,
+    // and the mixed frames after it with the grid of the frame before.
+    task automatic run_black_level();
+        int base;
+        int index;
+        config_scene(128, 160);
+        for (index = 0; index <= 32; index = index + 1)
+            config_curve[index] = 2560 - 16 * index;
+        stage_config();
+        commit_and_wait();
+        base = frame_serial;
+        push_frame(128, 160, PICTURE_DARK_MIX, 91, LOAD_FULL, frame_serial == 0);
+        push_frame(128, 160, PICTURE_DARK, 92, LOAD_FULL, 1'b0);
+        push_frame(128, 160, PICTURE_DARK_MIX, 93, LOAD_FULL, 1'b0);
+        push_frame(128, 160, PICTURE_DARK_MIX, 94, LOAD_GAPS, 1'b0);
+
+        // last frame under a random sink
+        wait_frame_pixels(base + 4, 1);
+        sink_mode = SINK_RANDOM;
+        drain();
+    endtask
+
     // run selection
     initial begin
         errors = 0;
@@ -2009,8 +2070,13 @@
         power_up();
         if (test_name == "workload")
             run_workload();
-        else if (test_name == "sink_random")
+        else if (test_name == "sink_random") begin
             run_sink_random();
+
+            // the black-level frames follow here, since the sign-off bench takes no more than twelve runs
+            if ($test$plusargs("black_level"))
+                run_black_level();
+        end
         else if (test_name == "min_panel") begin
             run_min_panel();
 
@@ -2038,6 +2104,8 @@
             run_idle();
         else if (test_name == "luma_weights")
             run_luma_weights();
+        else if (test_name == "black_level")
+            run_black_level();
         else
             fail($sformatf("unknown run %s", test_name));
 
