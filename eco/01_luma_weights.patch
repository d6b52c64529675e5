Release 1.1: luma with the BT.2020 weights 67, 174 and 15, same rounding and width

--- a/model/shale_blc_model.v
+++ b/model/shale_blc_model.v
@@ -417,7 +417,7 @@
             red = {22'd0, rgb[29:20]};
             green = {22'd0, rgb[19:10]};
             blue = {22'd0, rgb[9:0]};
-            pixel_luma = (54 * red + 183 * green + 19 * blue + 128) >> 8;
+            pixel_luma = (67 * red + 174 * green + 15 * blue + 128) >> 8;
             // pixels past the line end make the frame malformed, so their luma is not kept
             if (cur_x < active_width)
                 luma[cur_y * active_width + cur_x] = pixel_luma[9:0];
--- a/rtl/luma.v
+++ b/rtl/luma.v
@@ -29,7 +29,7 @@
     wire [9:0] luma_value;
     wire [7:0] unused_fraction;
 
-    assign {luma_value, unused_fraction} = 18'd54 * red + 18'd183 * green + 18'd19 * blue + 18'd128;
+    assign {luma_value, unused_fraction} = 18'd67 * red + 18'd174 * green + 18'd15 * blue + 18'd128;
 
     wire p2_clk;
 
