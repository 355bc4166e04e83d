Deliberate test bug, not a design change: the tile counts of ctrl_status
take the output group's gated clock (output_clk) instead of the free clock,
so they miss every completion and clear that meets a quiet block. It goes on
top of the patched copy, and the idle cases of the bench must fail on it.

--- a/rtl/ctrl_status.sv
+++ b/rtl/ctrl_status.sv
@@ -3,6 +3,7 @@
   parameter int LANES = 4
 ) (
   input  logic             clk,
+  input  logic             count_clk,
   input  logic             rst,
   input  logic             handshake_rst,
 
@@ -212,7 +213,7 @@
   assign count_corrected = last_taken && reported[CORRECTED];
   assign count_error     = last_taken ? tile_error : (config_discard || packet_dropped);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge count_clk) begin
     if (rst || config_apply) begin
       corrected_count <= 16'd0;
     end else if (count_corrected && !(&corrected_count)) begin
@@ -220,7 +221,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge count_clk) begin
     if (rst || config_apply) begin
       error_count <= 16'd0;
     end else if (count_error && !(&error_count)) begin
--- a/rtl/trsm_tile.sv
+++ b/rtl/trsm_tile.sv
@@ -480,6 +480,7 @@
     .LANES (LANES)
   ) u_ctrl_status (
     .clk                       (clk),
+    .count_clk                 (output_clk),
     .rst                       (reset_status),
     .handshake_rst             (reset_handshake),
     .config_apply              (config_apply),
