The count clear of ECO 2 without status_request: a STATUS beat clears neither count.
make test-eco2-clear-fault runs the ECO's case runs on it, and each must fail.
--- a/rtl/ctrl_status.sv
+++ b/rtl/ctrl_status.sv
@@ -215,7 +215,7 @@
 
   assign count_corrected = last_taken && reported[CORRECTED];
   assign count_error     = last_taken ? tile_error : (config_discard || packet_dropped);
-  assign count_clear     = rst || config_apply || status_request;
+  assign count_clear     = rst || config_apply;
 
   always_ff @(posedge clk) begin
     if (count_clear) begin
