diff --git a/rtl/teq_tile.sv b/rtl/teq_tile.sv
index 73cc654..238d140 100644
--- a/rtl/teq_tile.sv
+++ b/rtl/teq_tile.sv
@@ -32,6 +32,8 @@ module teq_tile
   logic rst_q;
   logic product_clear_q;                      // first product register may hold pre-reset products
   logic product_clear;
+  logic swap_delay_q;                         // in_swap one cycle late
+  logic tap_write;
 
   logic [2*LANES-1:0][SAMPLE_W-1:0] window_q;
   logic [2*LANES-1:0]               window_valid_q;
@@ -66,6 +68,19 @@ module teq_tile
 
   assign product_clear = rst_q | product_clear_q;
 
+  // WRITE AFTER SWAP
+  // A tap write in the cycle after a swap strobe is dropped before the
+  // control pipeline, so it is neither written here nor passed on.
+  always_ff @(posedge clk) begin
+    if (in_rst) begin
+      swap_delay_q <= 1'b0;
+    end else begin
+      swap_delay_q <= in_swap;
+    end
+  end
+
+  assign tap_write = in_tap_valid & ~swap_delay_q;
+
   // SAMPLE WINDOW
   teq_window u_window (
     .clk              (clk),
@@ -82,7 +97,7 @@ module teq_tile
   teq_ctrl_pipe u_ctrl_pipe (
     .clk           (clk),
     .rst_q         (rst_q),
-    .in_tap_valid  (in_tap_valid),
+    .in_tap_valid  (tap_write),
     .in_tap_addr   (in_tap_addr),
     .in_tap_data   (in_tap_data),
     .in_swap       (in_swap),
