diff -ru a/rtl/ctrl_status.sv b/rtl/ctrl_status.sv
--- a/rtl/ctrl_status.sv
+++ b/rtl/ctrl_status.sv
@@ -39,6 +39,7 @@
   input  logic             drain_uncorrectable,
   input  logic             drain_flag_slot,
   input  logic             last_taken,
+  input  logic             status_request,
 
   output logic             configured,
   output logic             factor_resident,
@@ -202,18 +203,22 @@
 
   // TILE COUNTS
   // They step on the events at which the union takes a tile's flags or a
-  // refused packet's protocol flag, so a STATUS beat covers the same events
-  // in both. Each saturates at 65,535.
+  // refused packet's protocol flag. Each saturates at 65,535. Both return
+  // to zero at each STATUS beat's snapshot, the edge at which
+  // status_request loads the beat's words, so a beat carries the events
+  // since the previous snapshot, or since the last reset or valid CONFIG.
   logic [15:0] corrected_count;
   logic [15:0] error_count;
   logic        count_corrected;
   logic        count_error;
+  logic        count_clear;
 
   assign count_corrected = last_taken && reported[CORRECTED];
   assign count_error     = last_taken ? tile_error : (config_discard || packet_dropped);
+  assign count_clear     = rst || config_apply || status_request;
 
   always_ff @(posedge clk) begin
-    if (rst || config_apply) begin
+    if (count_clear) begin
       corrected_count <= 16'd0;
     end else if (count_corrected && !(&corrected_count)) begin
       corrected_count <= corrected_count + 16'd1;
@@ -221,13 +226,23 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst || config_apply) begin
+    if (count_clear) begin
       error_count <= 16'd0;
     end else if (count_error && !(&error_count)) begin
       error_count <= error_count + 16'd1;
     end
   end
 
+  // The clear wins over a count event, which would otherwise be lost. No
+  // count event meets status_request: a request needs a STATUS_REQ head with
+  // no packet in progress and both slots idle. The proof of ECO 2 shows it,
+  // and this assertion holds it on every simulated run.
+  always @(posedge clk) begin
+    if (!rst) begin
+      assert (!(status_request && (last_taken || config_discard || packet_dropped)));
+    end
+  end
+
   assign status_flags  = status_union | factor_full;
   assign status_state  = {factor_resident, configured, nb, shape};
   assign status_factor = factor_full;
diff -ru a/rtl/trsm_tile.sv b/rtl/trsm_tile.sv
--- a/rtl/trsm_tile.sv
+++ b/rtl/trsm_tile.sv
@@ -514,6 +514,7 @@
     .drain_uncorrectable       (drain_uncorrectable),
     .drain_flag_slot           (drain_flag_slot),
     .last_taken                (last_taken),
+    .status_request            (status_request),
     .configured                (configured),
     .factor_resident           (factor_resident),
     .shape                     (shape),
