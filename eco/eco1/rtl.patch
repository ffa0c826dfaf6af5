--- a/rtl/tsu_top_regs.sv
+++ b/rtl/tsu_top_regs.sv
@@ -63,11 +63,21 @@
   logic [15:0] error_count;
   logic [15:0] commit_count;
 
+  // A message's error and error bit 4 at one edge count two. The sum's carry
+  // saturates the count.
+  logic [1:0] error_step;
+  logic [16:0] error_sum;
+
+  assign error_step = {1'b0, error_event} + {1'b0, error_set[4]};
+  assign error_sum = {1'b0, error_count} + {15'b0, error_step};
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       error_count <= '0;
-    else if (error_event && error_count != '1)
-      error_count <= error_count + 16'd1;
+    else if (error_sum[16])
+      error_count <= '1;
+    else
+      error_count <= error_sum[15:0];
   end
 
   always_ff @(posedge clk) begin
@@ -79,7 +89,7 @@
 
   // lkup_valid crosses the whole row to the leg, so it is registered at the west
   // port, in the middle of the row and in the leg before the count. The count lags
-  // lkup_valid by four cycles.
+  // lkup_valid by four cycles and takes the lookup enable as it stands then.
   logic lookup_west;
   logic lookup_middle;
   logic lookup_leg;
@@ -100,7 +110,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n)
       lookup_count <= '0;
-    else if (lookup_leg)
+    else if (lookup_leg && lookup_enable)
       lookup_count <= lookup_count + 32'd1;
   end
 
