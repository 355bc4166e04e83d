The read of ECO 2 clears the corrected count alone: error_count keeps the clear of
release 1.5. make test-eco2-units-fault runs the count unit bench on it, which must fail.
--- a/rtl/ctrl_status.sv
+++ b/rtl/ctrl_status.sv
@@ -226,7 +226,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (count_clear) begin
+    if (rst || config_apply) begin
       error_count <= 16'd0;
     end else if (count_error && !(&error_count)) begin
       error_count <= error_count + 16'd1;
