--- a/rtl/fiber/res_out.sv
+++ b/rtl/fiber/res_out.sv
@@ -24,6 +24,8 @@
     logic        clip_high;
     logic        clip_low;
     logic [31:0] peak;
+    logic [63:0] word;
+    logic        edge_lag;
 
     // Clamp the peak to 32 bits signed
     assign clip_high = !div_value[37] && (div_value[36:31] != 6'b000000);
@@ -42,15 +44,22 @@
     assign pending = res_req != ack;
     assign loaded  = div_valid && !pending;
 
+    // Take the next word, and flag a peak on the first or last lag with its
+    // integer lag in place of the interpolated one
+    assign word     = loaded ? {peak, 2'b00, div_grating, div_lag, div_frac, flag_sat, flag_invalid, clip_high || clip_low, 2'b00} : res_data;
+    assign edge_lag = (word[21:17] == 5'd0) || (word[21:17] == 5'd31);
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             res_req  <= 1'b0;
             res_data <= '0;
             res_last <= 1'b0;
-        end else if (loaded) begin
-            res_req  <= !res_req;
-            res_data <= {peak, 2'b00, div_grating, div_lag, div_frac, flag_sat, flag_invalid, clip_high || clip_low, 2'b00};
-            res_last <= flag_last;
+        end else begin
+            res_data <= {word[63:17], edge_lag ? 12'd0 : word[16:5], word[4:2], edge_lag, 1'b0};
+            if (loaded) begin
+                res_req  <= !res_req;
+                res_last <= flag_last;
+            end
         end
     end
 
