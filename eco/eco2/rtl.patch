diff --git a/rtl/fde_fft.sv b/rtl/fde_fft.sv
index 0140f2f..e2bba8b 100644
--- a/rtl/fde_fft.sv
+++ b/rtl/fde_fft.sv
@@ -46,10 +46,12 @@ module fde_fft (
   logic [31:0] stage_out_data [7];
 
   // Gate every register with advance
-  // The delay-line macro alone stays on clk, with advance on its enables.
+  // The delay-line macro alone stays on clk, with advance on its enables. The gate also opens in
+  // reset, because a reset held low from power-up has no falling edge in simulation, so the
+  // registers take their reset values only on a clock edge.
   fde_clock_gate u_clock_gate (
     .clock      (clk),
-    .enable     (advance),
+    .enable     (advance || !rst_n),
     .test_enable(scan_mode),
     .gated_clock(gated_clk)
   );
diff --git a/rtl/fde_tail.sv b/rtl/fde_tail.sv
index c5ea142..622aadb 100644
--- a/rtl/fde_tail.sv
+++ b/rtl/fde_tail.sv
@@ -164,9 +164,10 @@ module fde_tail #(
   assign capture_end = capture_hit && (capture_entry == 4'd14);
   assign busy = (occupied != '0) || window_busy || (bank_pending != '0) || (pending_count != '0);
 
+  // Open the gate in reset too, as the bank gates do
   fde_clock_gate u_clock_gate (
     .clock      (clk),
-    .enable     (capture_hit || busy),
+    .enable     (capture_hit || busy || !rst_n),
     .test_enable(scan_mode),
     .gated_clock(gated_clk)
   );
diff --git a/rtl/fde_weight.sv b/rtl/fde_weight.sv
index f8bd498..58d23bf 100644
--- a/rtl/fde_weight.sv
+++ b/rtl/fde_weight.sv
@@ -87,9 +87,10 @@ module fde_weight (
   logic [15:0] weight;
 
   // Gate the clock while idle
+  // The gate also opens in reset, as the bank gates do.
   fde_clock_gate u_clock_gate (
     .clock      (clk),
-    .enable     (start || busy || done),
+    .enable     (start || busy || done || !rst_n),
     .test_enable(scan_mode),
     .gated_clock(gated_clk)
   );
