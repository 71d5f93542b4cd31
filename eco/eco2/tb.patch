diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-26 17:05:35.000000000 +0000
+++ b/tb/README.rst	2026-12-26 17:24:20.898152797 +0000
@@ -65,6 +65,11 @@
               compared and the first after rst_n is) and rst_n then hresetn. Last, rst_n
               drops the valid bits during 120 back-to-back clears of bit 2, and irq must be
               high for exactly one hclk cycle, since the set wins over the clear in its cycle.
+powerup       Both clocks run from time 0 and both resets fall at 1 ns, are held for their
+              minimum lengths and never pulse again. ENABLE is written with 0x3F and STATUS
+              read until the transfer ends, with NOISE and ALIGN still at their reset values.
+              Then the workload case, with its own register writes, must match.
+              ``+reset_edge=0`` holds both resets low from time 0 instead.
 ============  ============================================================================
 
 Events that the cases do not carry in their files (the hresetn beat of ``reset_fabric``, the long
@@ -78,6 +83,19 @@
 Equalized chips in doc/interface.rst, or a set's T jobs move one block later and the output
 differs from the case. On the RTL the run passes with stalls up to 260 cycles and fails from 280.
 
+Power-up from a random state
+----------------------------
+
+The sign-off runs start every register at 0, and from that state the power-up run also passes on
+release 1.3's RTL, whose clock gates stay shut in reset. ``tests/powerup/run.sh`` builds the bench
+with random two-state start values and runs ``powerup`` for a fixed list of seeds, with and
+without ``+reset_edge=0``. A small file bound into the bench loads 0 into both flops of
+``u_core_reset`` and into ``core_rst_n`` at time 0, so that the core reset has no falling edge and
+registers behind a closed clock gate keep their start values. It reports that state at 2 ns, and
+the script fails a run whose report is missing, shows a 1 or counts a falling edge of
+``core_rst_n``. Set ``SOURCE`` to the tree that holds ``rtl/`` and ``tb/``. The script runs at the
+default LANES = 2 only, because ``fde_tb`` passes no parameter to ``dut``.
+
 Running it by hand
 ------------------
 
diff -ruN a/tb/fde_tb.sv b/tb/fde_tb.sv
--- a/tb/fde_tb.sv	2026-12-26 17:05:35.000000000 +0000
+++ b/tb/fde_tb.sv	2026-12-26 17:24:20.898311043 +0000
@@ -149,6 +149,7 @@
   realtime hclk_period = 13.029;
   realtime hclk_phase = 3.1;
   bit clocks_running = 1'b0;
+  int reset_edge = 1;
 
   // Clocks
   initial begin
@@ -159,6 +160,16 @@
       seed = name_seed(test_name);
     random_state = {32'h9E37_79B9, seed} | 64'd1;
     hclk_phase = 1.0 + (random_word() % 1000) * hclk_period / 1000.0;
+
+    // Start hclk at time 0 for the power-up run, with both resets high until 1 ns unless +reset_edge=0
+    if (test_name == "powerup") begin
+      void'($value$plusargs("reset_edge=%d", reset_edge));
+      hclk_phase = 0.0;
+      if (reset_edge != 0) begin
+        rst_n = 1'b1;
+        hresetn = 1'b1;
+      end
+    end
     clocks_running = 1'b1;
     fork
       forever #(clk_period / 2.0) clk = ~clk;
@@ -1060,6 +1071,30 @@
              figure_block_cycles, BLOCK_LIMIT);
   endtask
 
+  // Power-up with both resets at their minimum lengths and no second reset
+  // No output may appear before the case starts, so the check is on from time 0. The case writes
+  // its own NOISE and IRQ_ENABLE before its traffic, since its reference output depends on them.
+  task automatic test_powerup();
+    load_case("workload");
+    set_phase(reset_edge != 0 ? "resets fall at 1 ns" : "resets low from time 0", 20000);
+    output_mode = OUTPUT_FORBID;
+    #1;
+    power_up();
+
+    // Enable every user and wait for the configuration transfer
+    set_phase("enable users", 20000);
+    case_write(REG_ENABLE, 32'h3F);
+    wait_config_idle();
+
+    measure_blocks = 1'b1;
+    play_case(1'b1, 1'b1);
+    measure_blocks = 1'b0;
+    if (figure_blocks == 0)
+      fail("no complete output block measured");
+    $display("[%t] %0d output blocks measured, worst %0d cycles, limit %0d", $realtime, figure_blocks,
+             figure_block_cycles, BLOCK_LIMIT);
+  endtask
+
   task automatic test_taps();
     run_case("taps");
     load_case("weight_range");
@@ -1911,6 +1946,7 @@
       "reset_bus": test_reset_bus();
       "reset_min": test_reset_min();
       "irq": test_irq();
+      "powerup": test_powerup();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
