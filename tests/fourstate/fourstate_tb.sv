// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 8.68;
  localparam real HCLK_PERIOD = 13.02;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int BUS_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic ant_valid = 1'b0;
  logic [11:0] ant0_i = '0;
  logic [11:0] ant0_q = '0;
  logic [11:0] ant1_i = '0;
  logic [11:0] ant1_q = '0;
  logic tap_valid = 1'b0;
  logic tap_ready;
  logic [2:0] tap_user = '0;
  logic tap_last = 1'b0;
  logic [15:0] tap_i = '0;
  logic [15:0] tap_q = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [2:0] out_user;
  logic out_last;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic hready;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic [7:0] scan_out;

  assign hready = hreadyout;

  fde dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ant_valid(ant_valid),
    .ant0_i(ant0_i),
    .ant0_q(ant0_q),
    .ant1_i(ant1_i),
    .ant1_q(ant1_q),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap_user(tap_user),
    .tap_last(tap_last),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_user(out_user),
    .out_last(out_last),
    .out_i(out_i),
    .out_q(out_q),
    .hsel(hsel),
    .hwrite(hwrite),
    .hready(hready),
    .haddr(haddr),
    .htrans(htrans),
    .hsize(hsize),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Watch the control outputs once each reset has been asserted for two cycles
  int failures = 0;
  bit core_watch = 1'b0;
  bit bus_watch = 1'b0;

  always @(negedge clk) begin
    if (core_watch && $isunknown({tap_ready, out_valid, out_user, out_last})) begin
      failures++;
      if (failures <= 8)
        $display("FAIL at %0t: tap_ready %b out_valid %b out_user %b out_last %b", $time, tap_ready, out_valid,
                 out_user, out_last);
    end
  end

  always @(negedge hclk) begin
    if (bus_watch && $isunknown({hreadyout, hresp, irq})) begin
      failures++;
      if (failures <= 8)
        $display("FAIL at %0t: hreadyout %b hresp %b irq %b", $time, hreadyout, hresp, irq);
    end
  end

  task automatic core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (2)
      @(posedge clk);
    core_watch = 1'b1;
    repeat (CORE_RESET_CYCLES - 2)
      @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic bus_reset();
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (2)
      @(posedge hclk);
    bus_watch = 1'b1;
    repeat (BUS_RESET_CYCLES - 2)
      @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // Read one register over AHB-Lite
  task automatic read_register(input logic [11:0] address);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
`ifdef PLANT_X
    htrans = 2'bxx;
`endif
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1)
      @(posedge hclk);
  endtask

  task automatic watch(string name);
    $display("%s: watching the control outputs for %0d cycles", name, WATCH_CYCLES);
    repeat (WATCH_CYCLES)
      @(posedge clk);
    read_register(12'h010);
    read_register(12'h024);
    read_register(12'h030);
    repeat (WATCH_CYCLES)
      @(posedge clk);
  endtask

  initial begin
    $display("both resets from power-up");
    fork
      core_reset();
      bus_reset();
    join
    watch("after both resets");
    core_reset();
    watch("after rst_n alone");
    bus_reset();
    watch("after hresetn alone");
    fork
      core_reset();
      bus_reset();
    join
    watch("after both resets again");
    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL (%0d unknown samples)", failures);
    $finish;
  end

  initial begin
    #200000;
    $display("FOURSTATE FAIL (watchdog)");
    $finish;
  end

endmodule
