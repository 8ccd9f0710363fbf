diff --git a/rtl/teq_axi_regs.sv b/rtl/teq_axi_regs.sv
index 5395d9e..420149e 100644
--- a/rtl/teq_axi_regs.sv
+++ b/rtl/teq_axi_regs.sv
@@ -55,6 +55,8 @@ module teq_axi_regs
   input  logic                      live_valid,
   input  logic                      shadow_ok,
   input  logic [6:0]                event_toggle,      // EVENTS bits 6 to 0
+  input  logic                      output_saturated,  // EVENTS bit 8, clk domain
+  output logic                      saturated_clear,
 
   // RESULTS
   input  logic [95:0]               window_power,
@@ -346,6 +348,7 @@ module teq_axi_regs
 
   assign event_set = {core_reset_event, core_event};
   assign event_clear = (write_fire & write_ok & (write_index_q == EVENTS_INDEX)) ? write_data_q[7:0] : '0;
+  assign saturated_clear = write_fire & write_ok & (write_index_q == EVENTS_INDEX) & write_data_q[8];
   assign irq_enable_next = (write_fire & write_ok & (write_index_q == IRQ_ENABLE_INDEX)) ? write_data_q[7:0] : irq_enable_q;
 
   // An event that arrives with its W1C write stays set. irq follows the
@@ -386,7 +389,7 @@ module teq_axi_regs
         ID_INDEX:           read_value = ID_VALUE;
         CTRL_INDEX:         read_value = {30'b0, meter_source_q, auto_update_q};
         STATUS_INDEX:       read_value = {26'b0, request_full, shadow_ok, live_valid, swap_in_flight, update_busy, sweep_busy};
-        EVENTS_INDEX:       read_value = {24'b0, events_q};
+        EVENTS_INDEX:       read_value = {23'b0, output_saturated, events_q};
         IRQ_ENABLE_INDEX:   read_value = {24'b0, irq_enable_q};
         DWELL_INDEX:        read_value = {28'b0, dwell_log2_q};
         TARGET_INDEX:       read_value = {20'b0, target_q};
diff --git a/rtl/teq_chain_end.sv b/rtl/teq_chain_end.sv
index a9a4e8a..b29b930 100644
--- a/rtl/teq_chain_end.sv
+++ b/rtl/teq_chain_end.sv
@@ -10,7 +10,9 @@ module teq_chain_end
   output logic                     eq_valid,
   output logic [LANES*OUT_W-1:0]   eq_data,
   output logic                     meter_valid,
-  output logic [LANES*OUT_W-1:0]   meter_sample
+  output logic [LANES*OUT_W-1:0]   meter_sample,
+  input  logic                     saturated_clear,  // axi_clk domain, EVENTS bit 8 written with 1
+  output logic                     saturated
 );
 
   localparam int QUOTIENT_W = SUM_W - TAP_FRAC;   // 19 bits above the binary point
@@ -24,6 +26,10 @@ module teq_chain_end
   logic [LANES-1:0][OUT_W-1:0]   round_q;
   logic                          round_valid_q;
 
+  logic [LANES-1:0]              lane_saturated;
+  logic                          saturated_q;
+  logic                          saturated_clear_q;
+
   logic [LANES-1:0][OUT_W-1:0]   eq_q;
   logic                          eq_valid_q;
 
@@ -55,6 +61,7 @@ module teq_chain_end
     assign round_up = end_q[l][TAP_FRAC-1] & (end_q[l][TAP_FRAC] | (|end_q[l][TAP_FRAC-2:0]));
     assign sum = {quotient[QUOTIENT_W-1], quotient} + (QUOTIENT_W+1)'(round_up);
     assign in_range = &sum[QUOTIENT_W:OUT_W-1] | ~|sum[QUOTIENT_W:OUT_W-1];
+    assign lane_saturated[l] = ~in_range;
     assign rounded[l] = in_range ? sum[OUT_W-1:0] : {sum[QUOTIENT_W], {(OUT_W-1){~sum[QUOTIENT_W]}}};
   end
 
@@ -67,6 +74,22 @@ module teq_chain_end
     round_q <= rounded;
   end
 
+  // SATURATION EVENT
+  // saturated_clear is held for the two clk cycles of one axi_clk cycle. It
+  // acts in the first of them only, so that a saturation in the second one
+  // stays set, as an event that arrives with its W1C write does.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated_q <= 1'b0;
+      saturated_clear_q <= 1'b0;
+    end else begin
+      saturated_q <= (end_valid_q & |lane_saturated) | (saturated_q & ~(saturated_clear & ~saturated_clear_q));
+      saturated_clear_q <= saturated_clear;
+    end
+  end
+
+  assign saturated = saturated_q;
+
   // OUTPUT REGISTERS
   always_ff @(posedge clk) begin
     if (clear) begin
diff --git a/rtl/teq_top.sv b/rtl/teq_top.sv
index 3a4ff7a..8caaebe 100644
--- a/rtl/teq_top.sv
+++ b/rtl/teq_top.sv
@@ -141,6 +141,8 @@ module teq_top
   logic                           live_valid;
   logic                           shadow_ok;
   logic [6:0]                     event_toggle;
+  logic                           output_saturated;
+  logic                           saturated_clear;
   logic [5:0]                     band_read_index;
   logic [11:0]                    band_read_value;
   logic [TAP_ADDR_W-1:0]          live_tap_index;
@@ -224,7 +226,9 @@ module teq_top
     .eq_valid       (eq_valid),
     .eq_data        (eq_data),
     .meter_valid    (meter_eq_valid),
-    .meter_sample   (meter_eq_sample)
+    .meter_sample   (meter_eq_sample),
+    .saturated_clear (saturated_clear),
+    .saturated      (output_saturated)
   );
 
   // POWER METER
@@ -418,6 +422,8 @@ module teq_top
     .live_valid         (live_valid),
     .shadow_ok          (shadow_ok),
     .event_toggle       (event_toggle),
+    .output_saturated   (output_saturated),
+    .saturated_clear    (saturated_clear),
     .window_power       (window_power),
     .fit_slope          (fit_slope),
     .fit_offset         (fit_offset),
