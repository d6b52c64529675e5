Release 1.1: testbench run luma_weights, saturated primaries and a grey ramp under the BT.2020 weights

--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
     "plusargs": [
       "+test=workload",
       "+test=sink_random",
-      "+test=min_panel",
+      "+test=min_panel +luma_weights",
       "+test=config_change",
       "+test=text_extremes",
       "+test=ring",
--- a/tb/shale_blc_tb.sv
+++ b/tb/shale_blc_tb.sv
@@ -36,6 +36,10 @@
     localparam int PICTURE_RAMP = 4;
     localparam int PICTURE_NOISE = 5;
     localparam int PICTURE_CELLS = 6;
+    localparam int PICTURE_RED = 7;
+    localparam int PICTURE_GREEN = 8;
+    localparam int PICTURE_BLUE = 9;
+    localparam int PICTURE_GREY_RAMP = 10;
 
     localparam int SINK_ALWAYS = 0;
     localparam int SINK_RANDOM = 1;
@@ -1013,6 +1017,27 @@
                 green = level;
                 blue = level - noise / 4;
             end
+            PICTURE_RED: begin
+                red = 1023;
+                green = 0;
+                blue = 0;
+            end
+            PICTURE_GREEN: begin
+                red = 0;
+                green = 1023;
+                blue = 0;
+            end
+            PICTURE_BLUE: begin
+                red = 0;
+                green = 0;
+                blue = 1023;
+            end
+            PICTURE_GREY_RAMP: begin
+                level = 4 * x + 3 * y;
+                red = level;
+                green = level;
+                blue = level;
+            end
             default: begin
                 red = int'(hash[9:0]);
                 green = int'(hash[19:10]);
@@ -1852,6 +1877,26 @@
         report_window(window_start);
     endtask
 
+    // saturated primaries between grey ramps
+    // Grey has the same luma under any weights that add to 256, so the first ramp's grid does not depend on
+    // them and the red frame differs only through the range weights. Each later frame is corrected with the
+    // grid of the primary before it. The curve stays below 1.0 because a larger gain saturates a primary.
+    task automatic run_luma_weights();
+        int index;
+        config_scene(128, 160);
+        for (index = 0; index <= 32; index = index + 1)
+            config_curve[index] = 1024 - 16 * index;
+        config_ratio = 1024;
+        stage_config();
+        commit_and_wait();
+        push_frame(128, 160, PICTURE_GREY_RAMP, 0, LOAD_FULL, frame_serial == 0);
+        push_frame(128, 160, PICTURE_RED, 0, LOAD_FULL, 1'b0);
+        push_frame(128, 160, PICTURE_GREEN, 0, LOAD_FULL, 1'b0);
+        push_frame(128, 160, PICTURE_BLUE, 0, LOAD_FULL, 1'b0);
+        push_frame(128, 160, PICTURE_GREY_RAMP, 0, LOAD_FULL, 1'b0);
+        drain();
+    endtask
+
     // run selection
     initial begin
         errors = 0;
@@ -1966,8 +2011,13 @@
             run_workload();
         else if (test_name == "sink_random")
             run_sink_random();
-        else if (test_name == "min_panel")
+        else if (test_name == "min_panel") begin
             run_min_panel();
+
+            // the sign-off bench takes twelve runs at most, so the luma frames can follow in this run
+            if ($test$plusargs("luma_weights"))
+                run_luma_weights();
+        end
         else if (test_name == "config_change")
             run_config_change();
         else if (test_name == "text_extremes")
@@ -1986,6 +2036,8 @@
             run_half_load();
         else if (test_name == "idle")
             run_idle();
+        else if (test_name == "luma_weights")
+            run_luma_weights();
         else
             fail($sformatf("unknown run %s", test_name));
 
