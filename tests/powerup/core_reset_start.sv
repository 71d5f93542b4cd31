// Core reset synchronizer start state

module core_reset_start;

  logic stage1_random;
  logic synced_random;
  logic net_random;
  int falls = 0;

  // Load 0 into both flops and into core_rst_n from a variable initializer
  // The Verilator model gives core_rst_n a random start value apart from its driver and takes its
  // first edge reference before any initial block runs. A 1 there would make a falling edge at
  // time 0 that a reset held from power-up never has.
  function automatic bit load_start();
    stage1_random = fde_tb.dut.u_core_reset.u_sync.stage1;
    synced_random = fde_tb.dut.u_core_reset.u_sync.data_out;
    net_random = fde_tb.dut.core_rst_n;
    fde_tb.dut.u_core_reset.u_sync.stage1 = 1'b0;
    fde_tb.dut.u_core_reset.u_sync.data_out = 1'b0;
    fde_tb.dut.core_rst_n = 1'b0;
    return 1'b1;
  endfunction

  bit loaded = load_start();

  always @(negedge fde_tb.dut.core_rst_n)
    falls++;

  // Report the start state after the resets fall and before the first clk edge
  initial begin
    #2;
    $display("CORE RESET START stage1 %b data_out %b core_rst_n %b falls %0d (random %b %b %b)",
             fde_tb.dut.u_core_reset.u_sync.stage1, fde_tb.dut.u_core_reset.u_sync.data_out,
             fde_tb.dut.core_rst_n, falls, stage1_random, synced_random, net_random);
  end

endmodule

bind fde_tb core_reset_start u_core_reset_start ();
