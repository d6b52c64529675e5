Release 1.3.1: black-level pass-through, the unity select of the last divider stage also set for a pixel below 64 in R, G and B

--- a/rtl/up_divide.v
+++ b/rtl/up_divide.v
@@ -78,9 +78,14 @@
                 .gclk    (stage_clk)
             );
 
+            // a pixel below 64 in each of R, G and B leaves with a gain of exactly 1.0; the last stage
+            // ORs it into the unity select, so the multiply stage keeps its logic
+            wire [32:0] side = stage_side[33*j +: 33];
+            wire        dark = (j == STAGES - 1) && side[29:26] == 4'd0 && side[19:16] == 4'd0 && side[9:6] == 4'd0;
+
             always @(posedge stage_clk) begin
                 work_next <= {remainder, work[9:0], digit};
-                side_next <= stage_side[33*j +: 33];
+                side_next <= {side[32] | dark, side[31:0]};
             end
 
             if (j < STAGES - 1) begin : carry
