diff -ruN a/rtl/fde.sv b/rtl/fde.sv
--- a/rtl/fde.sv	2026-12-26 02:23:21.658571846 +0000
+++ b/rtl/fde.sv	2026-12-26 02:23:25.421507422 +0000
@@ -66,6 +66,7 @@
   logic [15:0] status_tap_errors;
   logic [15:0] status_blocks;
   logic        drop_change_event;
+  logic        valid_change_event;
   logic        tap_error_change_event;
   logic [5:0]  valid;
   logic        drop_event;
@@ -202,7 +203,8 @@
     .status_tap_errors     (status_tap_errors),
     .status_blocks         (status_blocks),
     .drop_change_event     (drop_change_event),
-    .tap_error_change_event(tap_error_change_event)
+    .tap_error_change_event(tap_error_change_event),
+    .valid_change_event    (valid_change_event)
   );
 
   fde_config_sync u_config_sync (
@@ -236,7 +238,8 @@
     .status_tap_errors     (status_tap_errors),
     .status_blocks         (status_blocks),
     .drop_change_event     (drop_change_event),
-    .tap_error_change_event(tap_error_change_event)
+    .tap_error_change_event(tap_error_change_event),
+    .valid_change_event    (valid_change_event)
   );
 
   // Antenna and tap inputs
diff -ruN a/rtl/fde_regfile.sv b/rtl/fde_regfile.sv
--- a/rtl/fde_regfile.sv	2026-12-26 02:23:21.658870265 +0000
+++ b/rtl/fde_regfile.sv	2026-12-26 03:19:30.471742297 +0000
@@ -27,7 +27,8 @@
   input  logic [15:0] status_tap_errors,
   input  logic [15:0] status_blocks,
   input  logic        drop_change_event,
-  input  logic        tap_error_change_event
+  input  logic        tap_error_change_event,
+  input  logic        valid_change_event
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4644_4501;
@@ -53,9 +54,11 @@
   logic       in_reset;
   logic       write_strobe;
   logic [1:0] irq_enable;
-  logic [1:0] irq_status;
-  logic [1:0] irq_event;
-  logic [1:0] irq_clear;
+  logic       irq_enable_valid;
+  logic [2:0] irq_enables;
+  logic [2:0] irq_status;
+  logic [2:0] irq_event;
+  logic [2:0] irq_clear;
   logic       register_clk;
 
   // Decode address phase
@@ -122,20 +125,32 @@
     end
   end
 
+  // Write the valid-change enable
+  // Release 1.3: this bit sits on the free bus clock, so its write enable selects the data.
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      irq_enable_valid <= 1'b0;
+    end else if (write_strobe && (data_index == INDEX_IRQ_ENABLE)) begin
+      irq_enable_valid <= hwdata[2];
+    end
+  end
+
+  assign irq_enables = {irq_enable_valid, irq_enable};
+
   // Update interrupt status
-  // A count change in the same cycle as a write-1-to-clear keeps its bit set.
-  assign irq_event = {tap_error_change_event, drop_change_event};
-  assign irq_clear = (write_strobe && (data_index == INDEX_IRQ_STATUS)) ? hwdata[1:0] : 2'b00;
+  // A count or valid change in the same cycle as a write-1-to-clear keeps its bit set.
+  assign irq_event = {valid_change_event, tap_error_change_event, drop_change_event};
+  assign irq_clear = (write_strobe && (data_index == INDEX_IRQ_STATUS)) ? hwdata[2:0] : 3'b000;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
-      irq_status <= 2'b00;
+      irq_status <= 3'b000;
     end else begin
       irq_status <= irq_event | (irq_status & ~irq_clear);
     end
   end
 
-  assign irq = |(irq_status & irq_enable);
+  assign irq = |(irq_status & irq_enables);
 
   // Select read data
   always_comb begin
@@ -148,8 +163,8 @@
       INDEX_DROPS:      hrdata = {16'd0, status_drops};
       INDEX_TAP_ERRORS: hrdata = {16'd0, status_tap_errors};
       INDEX_BLOCKS:     hrdata = {16'd0, status_blocks};
-      INDEX_IRQ_ENABLE: hrdata = {30'd0, irq_enable};
-      INDEX_IRQ_STATUS: hrdata = {30'd0, irq_status};
+      INDEX_IRQ_ENABLE: hrdata = {29'd0, irq_enables};
+      INDEX_IRQ_STATUS: hrdata = {29'd0, irq_status};
       default:          hrdata = 32'd0;
     endcase
   end
diff -ruN a/rtl/fde_status_sync.sv b/rtl/fde_status_sync.sv
--- a/rtl/fde_status_sync.sv	2026-12-26 02:23:21.658960735 +0000
+++ b/rtl/fde_status_sync.sv	2026-12-26 02:23:21.744841180 +0000
@@ -16,7 +16,8 @@
   output logic [15:0] status_tap_errors,
   output logic [15:0] status_blocks,
   output logic        drop_change_event,
-  output logic        tap_error_change_event
+  output logic        tap_error_change_event,
+  output logic        valid_change_event
 );
 
   localparam int WIDTH = 55;
@@ -40,6 +41,7 @@
   logic [15:0]      word_tap_errors;
   logic [15:0]      word_blocks;
   logic             compare;
+  logic             compare_valid;
   logic             holding_clk;
   logic             status_clk;
 
@@ -127,15 +129,22 @@
   // Compare only against a word received since both resets
   assign compare = load && !bus_first && !word_first;
 
-  // Acknowledge and flag count changes
+  // Compare the valid bits against any word received since hresetn
+  // Release 1.3: the first word after a core reset is compared too, so a core reset that drops
+  // valid weights raises the interrupt.
+  assign compare_valid = load && !bus_first;
+
+  // Acknowledge and flag count and valid changes
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       acknowledge <= 1'b0;
       drop_change_event <= 1'b0;
       tap_error_change_event <= 1'b0;
+      valid_change_event <= 1'b0;
     end else begin
       drop_change_event <= compare && (word_drops != status_drops);
       tap_error_change_event <= compare && (word_tap_errors != status_tap_errors);
+      valid_change_event <= compare_valid && (word_valid != status_valid);
       if (load) begin
         acknowledge <= 1'b1;
       end else if (!request_synced) begin
