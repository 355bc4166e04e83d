--- a/rtl/ctrl_status.sv
+++ b/rtl/ctrl_status.sv
@@ -52,6 +52,7 @@
   output logic [6:0]       status_flags,
   output logic [5:0]       status_state,
   output logic [6:0]       status_factor,
+  output logic [31:0]      status_counts,
   output logic             tc_done,
   output logic             tc_error
 );
@@ -199,9 +200,38 @@
     end
   end
 
+  // TILE COUNTS
+  // They step on the events at which the union takes a tile's flags or a
+  // refused packet's protocol flag, so a STATUS beat covers the same events
+  // in both. Each saturates at 65,535.
+  logic [15:0] corrected_count;
+  logic [15:0] error_count;
+  logic        count_corrected;
+  logic        count_error;
+
+  assign count_corrected = last_taken && reported[CORRECTED];
+  assign count_error     = last_taken ? tile_error : (config_discard || packet_dropped);
+
+  always_ff @(posedge clk) begin
+    if (rst || config_apply) begin
+      corrected_count <= 16'd0;
+    end else if (count_corrected && !(&corrected_count)) begin
+      corrected_count <= corrected_count + 16'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || config_apply) begin
+      error_count <= 16'd0;
+    end else if (count_error && !(&error_count)) begin
+      error_count <= error_count + 16'd1;
+    end
+  end
+
   assign status_flags  = status_union | factor_full;
   assign status_state  = {factor_resident, configured, nb, shape};
   assign status_factor = factor_full;
+  assign status_counts = {error_count, corrected_count};
 
   // TILE CONTROLLER LINES
   always_ff @(posedge clk) begin
--- a/rtl/stream_out.sv
+++ b/rtl/stream_out.sv
@@ -18,6 +18,7 @@
   input  logic [6:0]   status_flags,
   input  logic [5:0]   status_state,
   input  logic [6:0]   status_factor,
+  input  logic [31:0]  status_counts,
   output logic         status_ready,
   output logic         output_idle,
 
@@ -41,7 +42,7 @@
 
   always_ff @(posedge datapath_clk) begin
     if (status_request) begin
-      status_words <= {25'd0, status_factor, 26'd0, status_state, 32'd0, 25'd0, status_flags};
+      status_words <= {25'd0, status_factor, 26'd0, status_state, status_counts, 25'd0, status_flags};
     end
   end
 
--- a/rtl/trsm_tile.sv
+++ b/rtl/trsm_tile.sv
@@ -180,6 +180,7 @@
   logic [6:0]   status_flags;
   logic [5:0]   status_state;
   logic [6:0]   status_factor;
+  logic [31:0]  status_counts;
   logic         last_taken;
   logic         inversion_done;
   logic         solve_slot;
@@ -468,6 +469,7 @@
     .status_flags   (status_flags),
     .status_state   (status_state),
     .status_factor  (status_factor),
+    .status_counts  (status_counts),
     .status_ready   (status_ready),
     .output_idle    (output_idle),
     .last_taken     (last_taken),
@@ -524,6 +526,7 @@
     .status_flags              (status_flags),
     .status_state              (status_state),
     .status_factor             (status_factor),
+    .status_counts             (status_counts),
     .tc_done                   (tc_done),
     .tc_error                  (tc_error)
   );
