diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-26 02:45:38.075357933 +0000
+++ b/tb/README.rst	2026-12-26 02:45:38.076657580 +0000
@@ -49,11 +49,22 @@
               while the weight unit is busy with out_ready low for 30 cycles before the
               reset. After each of these the first output block of reset_core must match.
 reset_bus     hresetn alone in mid-traffic after an odd and after an even number of
-              configuration writes, with an access in the first cycle after it.
+              configuration writes, with an access in the first cycle after it. IRQ_STATUS[2]
+              must read 1 after each case, because the reset configuration disables users 0
+              and 1 at the next block start.
 reset_min     Both resets at their minimum lengths (8 clk, 4 hclk cycles), alone and
               together, from random traffic, in each cycle of a configuration transfer and of
               the first status transfer. After every core reset the first output block of the
               reset_core case must match.
+irq           The valid-change interrupt on chips at 32 to 36 cycles a beat. Users 0 and 1
+              get their first tap sets, and IRQ_STATUS[2] must be set once STATUS shows each
+              change and stay clear while the bits hold, through a tap update of user 0 and
+              five blocks with irq watched. Then the mask by IRQ_ENABLE[2], write-1-to-clear
+              with other bits, read-back of bit 2 of both registers and a disabled user. With
+              the bit pending, hresetn then rst_n (the first word after hresetn is not
+              compared and the first after rst_n is) and rst_n then hresetn. Last, rst_n
+              drops the valid bits during 120 back-to-back clears of bit 2, and irq must be
+              high for exactly one hclk cycle, since the set wins over the clear in its cycle.
 ============  ============================================================================
 
 Events that the cases do not carry in their files (the hresetn beat of ``reset_fabric``, the long
diff -ruN a/tb/fde_tb.sv b/tb/fde_tb.sv
--- a/tb/fde_tb.sv	2026-12-26 02:45:38.075413568 +0000
+++ b/tb/fde_tb.sv	2026-12-26 02:55:58.840482179 +0000
@@ -710,7 +710,7 @@
       REG_ENABLE: shadow_enable = data & 32'h3F;
       REG_NOISE: shadow_noise = data;
       REG_ALIGN: shadow_align = data & 32'h7F;
-      REG_IRQ_ENABLE: shadow_irq_enable = data & 32'h3;
+      REG_IRQ_ENABLE: shadow_irq_enable = data & 32'h7;
       default: ;
     endcase
   endtask
@@ -1154,11 +1154,11 @@
     bus_check(REG_IRQ_ENABLE, shadow_irq_enable);
   endtask
 
-  task automatic check_irq(logic [1:0] status);
-    logic expected = |(status & shadow_irq_enable[1:0]);
+  task automatic check_irq(logic [2:0] status);
+    logic expected = |(status & shadow_irq_enable[2:0]);
     bus_check(REG_IRQ_STATUS, 32'(status));
     if (irq !== expected)
-      fail($sformatf("irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq, status, shadow_irq_enable[1:0]));
+      fail($sformatf("irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq, status, shadow_irq_enable[2:0]));
   endtask
 
   // Send a malformed tap set and wait for the count to reach the register file
@@ -1308,20 +1308,20 @@
     set_phase("tap error interrupt", 40000);
     case_write(REG_ENABLE, 32'h0);
     case_write(REG_IRQ_ENABLE, 32'h3);
-    check_irq(2'b00);
+    check_irq(3'b000);
     tap_error_event(1);
-    check_irq(2'b10);
+    check_irq(3'b010);
     case_write(REG_IRQ_STATUS, 32'h1);
-    check_irq(2'b10);
+    check_irq(3'b010);
     case_write(REG_IRQ_STATUS, 32'h2);
-    check_irq(2'b00);
+    check_irq(3'b000);
     case_write(REG_IRQ_ENABLE, 32'h1);
     tap_error_event(2);
-    check_irq(2'b10);
+    check_irq(3'b010);
     case_write(REG_IRQ_ENABLE, 32'h3);
-    check_irq(2'b10);
+    check_irq(3'b010);
     case_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
-    check_irq(2'b00);
+    check_irq(3'b000);
 
     // Interrupts from drops: chips at the shortest spacing outrun the block schedule
     set_phase("drop interrupt", 40000);
@@ -1332,9 +1332,9 @@
     $display("[%t] DROPS reads %0d after 768 beats at 20-cycle spacing", $realtime, value);
     if (value == 0 || value > 16'hFFFF)
       fail($sformatf("DROPS reads %0d after traffic that must drop blocks", value));
-    check_irq(2'b01);
+    check_irq(3'b001);
     case_write(REG_IRQ_STATUS, 32'h1);
-    check_irq(2'b00);
+    check_irq(3'b000);
 
     // The first status word after either reset sets no interrupt
     set_phase("status after resets", 40000);
@@ -1344,13 +1344,13 @@
     shadow_reset();
     shadow_write(REG_IRQ_ENABLE, 32'h3);
     clk_wait(300);
-    check_irq(2'b00);
+    check_irq(3'b000);
     bus_check(REG_TAP_ERRORS, 32'h2);
     bus_check(REG_DROPS, value);
     core_reset(CORE_RESET_CYCLES);
     beats_since_reset = 0;
     clk_wait(300);
-    check_irq(2'b00);
+    check_irq(3'b000);
     bus_check(REG_TAP_ERRORS, 32'h0);
     bus_check(REG_DROPS, 32'h0);
     bus_check(REG_BLOCKS, 32'h0);
@@ -1475,6 +1475,9 @@
     play_case(1'b1, 1'b1);
     check_registers();
 
+    // Expect the valid-change bit, since the reset configuration disables users 0 and 1 at the next block start
+    check_irq(3'b100);
+
     // Even number of configuration writes, and a write in the first cycle after hresetn
     core_and_bus_reset();
     case_write(REG_ENABLE, 32'h3F);
@@ -1483,7 +1486,204 @@
     play_case(1'b1, 1'b1);
     shadow_write(REG_IRQ_ENABLE, 32'h2);
     check_registers();
-    check_irq(2'b00);
+    check_irq(3'b100);
+  endtask
+
+  // Chips of the irq run come slower than one block in 3,840 cycles, so that no block is dropped
+  localparam int IRQ_GAP_LOW = 32;
+  localparam int IRQ_GAP_HIGH = 36;
+  localparam int IRQ_QUIET_BLOCKS = 5;
+  localparam int CLEAR_WINDOW = 120;
+  localparam int CLEAR_RESET_AT = 20;
+
+  // Count hclk cycles with irq high
+  bit irq_watch = 1'b0;
+  int irq_high_cycles = 0;
+
+  always @(negedge hclk)
+    if (irq_watch && irq === 1'b1)
+      irq_high_cycles++;
+
+  task automatic irq_chips_start();
+    traffic_stop = 1'b0;
+    chips_done = 1'b0;
+    fork
+      random_chips(1 << 20, IRQ_GAP_LOW, IRQ_GAP_HIGH);
+    join_none
+  endtask
+
+  // Send a tap set from a clk drive point, since the caller waits on hclk
+  task automatic irq_tap_set(logic [2:0] user);
+    clk_drive_point();
+    random_tap_set(user);
+  endtask
+
+  // Stop the chips and let the last complete block start, so that no block start follows
+  task automatic irq_chips_stop();
+    traffic_stop = 1'b1;
+    wait (chips_done);
+    traffic_stop = 1'b0;
+    clk_wait(400);
+  endtask
+
+  // Poll STATUS until its valid bits move from one value to the next. IRQ_STATUS is read before
+  // each STATUS read, so it must still be clear whenever STATUS shows the old bits.
+  task automatic wait_valid_change(logic [5:0] from, logic [5:0] to);
+    logic [31:0] pending;
+    logic [31:0] status;
+    int polls = 0;
+    do begin
+      hclk_wait(64);
+      bus_read(REG_IRQ_STATUS, pending);
+      bus_read(REG_STATUS, status);
+      polls++;
+      if (status[5:0] == from && pending != 0)
+        fail($sformatf("IRQ_STATUS reads 0x%08h while the valid bits stay %06b", pending, from));
+      else if (status[5:0] != from && status[5:0] != to)
+        fail($sformatf("valid bits %06b, expected %06b or %06b", status[5:0], from, to));
+    end while (status[5:0] == from && polls < 1000);
+    $display("[%t] valid bits %06b to %06b after %0d polls", $realtime, from, status[5:0], polls);
+    if (status[5:0] != to)
+      fail($sformatf("valid bits stay %06b, expected %06b", status[5:0], to));
+    check_irq(3'b100);
+  endtask
+
+  task automatic test_irq();
+    int start_beat;
+    longint start_cycle;
+    power_up();
+
+    // First sets of users 0 and 1 take over at two block starts, with IRQ_ENABLE[2] clear
+    set_phase("first valid bits", 80000);
+    case_write(REG_ENABLE, 32'h3);
+    case_write(REG_IRQ_ENABLE, 32'h3);
+    check_irq(3'b000);
+    irq_chips_start();
+    irq_tap_set(3'd0);
+    irq_tap_set(3'd1);
+    wait_valid_change(6'b000000, 6'b000001);
+
+    // Mask and read back IRQ_ENABLE[2]
+    set_phase("valid-change mask", 20000);
+    case_write(REG_IRQ_ENABLE, 32'h4);
+    check_irq(3'b100);
+    check_registers();
+    case_write(REG_IRQ_ENABLE, 32'h3);
+    check_irq(3'b100);
+    case_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    check_irq(3'b100);
+    check_registers();
+
+    // Clear only with a 1 in bit 2
+    set_phase("valid-change clear", 20000);
+    case_write(REG_IRQ_STATUS, 32'h3);
+    check_irq(3'b100);
+    case_write(REG_IRQ_STATUS, 32'hFFFF_FFFB);
+    check_irq(3'b100);
+    case_write(REG_IRQ_STATUS, 32'h4);
+    check_irq(3'b000);
+    case_write(REG_IRQ_STATUS, 32'h4);
+    check_irq(3'b000);
+
+    // User 1 takes over one block later and sets the bit again
+    set_phase("second user valid", 80000);
+    wait_valid_change(6'b000001, 6'b000011);
+    case_write(REG_IRQ_STATUS, 32'h4);
+    check_irq(3'b000);
+
+    // A new set for a user with valid weights, and status words with the same bits, set nothing
+    set_phase("unchanged valid bits", 40000 + IRQ_QUIET_BLOCKS * 128 * IRQ_GAP_HIGH);
+    irq_high_cycles = 0;
+    irq_watch = 1'b1;
+    irq_tap_set(3'd0);
+    start_beat = beats_driven;
+    while (beats_driven < start_beat + IRQ_QUIET_BLOCKS * 128) begin
+      hclk_wait(256);
+      bus_check(REG_IRQ_STATUS, 32'h0);
+      bus_check(REG_STATUS, 32'h3, 32'h3F);
+    end
+    irq_watch = 1'b0;
+    if (irq_high_cycles != 0)
+      fail($sformatf("irq high in %0d cycles while the valid bits stay 000011", irq_high_cycles));
+
+    // Disable user 0, which loses its bit at the next block start, and leave the bit pending
+    set_phase("user disabled", 40000);
+    case_write(REG_ENABLE, 32'h2);
+    wait_valid_change(6'b000011, 6'b000010);
+
+    // hresetn clears the bit, and the first word after it is not compared although STATUS was reset
+    set_phase("hresetn then rst_n with the bit pending", 20000);
+    irq_chips_stop();
+    bus_reset(BUS_RESET_CYCLES);
+    shadow_reset();
+    check_irq(3'b000);
+    check_registers();
+    hclk_wait(100);
+    bus_check(REG_STATUS, 32'h2, 32'h3F);
+    check_irq(3'b000);
+    case_write(REG_IRQ_ENABLE, 32'h4);
+    check_irq(3'b000);
+
+    // The first word after rst_n is compared, so the lost weights of user 1 set the bit
+    core_reset(CORE_RESET_CYCLES);
+    hclk_wait(100);
+    bus_check(REG_STATUS, 32'h0, 32'h3F);
+    check_irq(3'b100);
+    case_write(REG_IRQ_STATUS, 32'h4);
+    check_irq(3'b000);
+
+    // A core reset without valid weights sets nothing
+    core_reset(CORE_RESET_CYCLES);
+    hclk_wait(100);
+    check_irq(3'b000);
+
+    // rst_n with the bit pending keeps it, and hresetn then clears it
+    set_phase("rst_n then hresetn with the bit pending", 80000);
+    case_write(REG_ENABLE, 32'h1);
+    irq_chips_start();
+    irq_tap_set(3'd0);
+    wait_valid_change(6'b000000, 6'b000001);
+    irq_chips_stop();
+    core_reset(CORE_RESET_CYCLES);
+    hclk_wait(100);
+    bus_check(REG_STATUS, 32'h0, 32'h3F);
+    check_irq(3'b100);
+    bus_reset(BUS_RESET_CYCLES);
+    shadow_reset();
+    check_irq(3'b000);
+    check_registers();
+    hclk_wait(100);
+    case_write(REG_IRQ_ENABLE, 32'h4);
+    check_irq(3'b000);
+
+    // Drop the valid bits with rst_n during back-to-back clears. The change meets a clear in its
+    // cycle and must win, which shows as irq high for exactly one cycle.
+    set_phase("valid change during back-to-back clears", 80000);
+    case_write(REG_ENABLE, 32'h1);
+    irq_chips_start();
+    irq_tap_set(3'd0);
+    wait_valid_change(6'b000000, 6'b000001);
+    case_write(REG_IRQ_STATUS, 32'h4);
+    check_irq(3'b000);
+    irq_chips_stop();
+    irq_high_cycles = 0;
+    irq_watch = 1'b1;
+    start_cycle = hclk_cycle;
+    for (int k = 0; k < CLEAR_WINDOW; k++)
+      void'(bus_push(make_transfer(TARGET_FDE, 1'b1, REG_IRQ_STATUS, 32'h4)));
+    hclk_wait(CLEAR_RESET_AT);
+    core_reset(CORE_RESET_CYCLES);
+    bus_wait_all();
+    irq_watch = 1'b0;
+    $display("[%t] %0d clears in %0d hclk cycles, irq high in %0d", $realtime, CLEAR_WINDOW,
+             hclk_cycle - start_cycle, irq_high_cycles);
+    if (hclk_cycle - start_cycle > CLEAR_WINDOW + 4)
+      fail($sformatf("%0d clears took %0d hclk cycles", CLEAR_WINDOW, hclk_cycle - start_cycle));
+    if (irq_high_cycles != 1)
+      fail($sformatf("irq high in %0d cycles of back-to-back clears across a valid change, expected 1",
+                     irq_high_cycles));
+    bus_check(REG_STATUS, 32'h0, 32'h3F);
+    check_irq(3'b000);
   endtask
 
   // Reset kinds
@@ -1564,12 +1764,14 @@
   endtask
 
   // Check that the block works with the register file's values after a reset
-  task automatic check_after_reset(int kind);
+  task automatic check_after_reset(int kind, bit block_waiting = 1'b0);
     int seen;
     wait_config_idle();
     check_registers();
     if (kind == RESET_BUS) begin
-      bus_check(REG_IRQ_STATUS, 32'h0);
+      // Leave out the valid-change bit after traffic. A block that waited through hresetn starts with
+      // ENABLE 0 and can clear valid bits.
+      bus_check(REG_IRQ_STATUS, 32'h0, block_waiting ? 32'hFFFF_FFFB : 32'hFFFF_FFFF);
       return;
     end
     seen = 0;
@@ -1674,7 +1876,7 @@
         wait_config_idle();
         minimum_reset(RESET_CORE);
       end
-      check_after_reset(kind);
+      check_after_reset(kind, 1'b1);
     end
 
     // Each cycle of a configuration transfer
@@ -1708,6 +1910,7 @@
       "reset_core": test_reset_core();
       "reset_bus": test_reset_bus();
       "reset_min": test_reset_min();
+      "irq": test_irq();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
