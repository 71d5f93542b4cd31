// Four-state check of the control outputs

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 8.68;
  localparam real HCLK_PERIOD = 13.02;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int BUS_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 300;
  localparam int BEAT_SPACING = 30;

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

  // Generate the clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Model the bus ready
  // The interconnect holds hready high except in a data phase of this slave, as the register file
  // expects. Looping hreadyout straight back would keep its unreset address-phase flops unknown.
  logic data_from_fde = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      data_from_fde <= 1'b0;
    else if (hready)
      data_from_fde <= hsel && htrans[1];
  end

  assign hready = data_from_fde ? hreadyout : 1'b1;

  // Watch the control outputs
  int failures = 0;
  bit core_watch = 1'b0;
  bit bus_watch = 1'b0;
  int core_samples = 0;
  int bus_samples = 0;

  always @(negedge clk) begin
    if (core_watch) begin
      core_samples++;
      if ((^{tap_ready, out_valid, out_user, out_last}) === 1'bx) begin
        failures++;
        if (failures <= 8)
          $display("fourstate: unknown at %.2f ns: tap_ready %b out_valid %b out_user %b out_last %b", $realtime,
                   tap_ready, out_valid, out_user, out_last);
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_watch) begin
      bus_samples++;
      if ((^{hreadyout, hresp, irq}) === 1'bx) begin
        failures++;
        if (failures <= 8)
          $display("fourstate: unknown at %.2f ns: hreadyout %b hresp %b irq %b", $realtime, hreadyout, hresp, irq);
      end
    end
  end

  // Apply the resets at their minimum lengths
  // Each domain is watched from its third cycle in reset onward, and the watch stays on through
  // every later reset, since an asynchronous reset must keep the outputs known.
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

  // Send chip beats
  int beat = 0;

  initial begin
    forever begin
      repeat (BEAT_SPACING - 1)
        @(posedge clk);
      #1;
      ant_valid = 1'b1;
      ant0_i = 12'(beat * 37);
      ant0_q = 12'(beat * 53 + 5);
      ant1_i = 12'(beat * 71 + 9);
      ant1_q = 12'(beat * 97 + 13);
      @(posedge clk);
      #1;
      ant_valid = 1'b0;
      beat++;
    end
  end

  // Send tap sets for user 0
  int tap_beats = 0;

  initial begin
    forever begin
      repeat (40)
        @(posedge clk);
      for (int index = 0; index < 32; index++) begin
        #1;
        tap_valid = 1'b1;
        tap_user = 3'd0;
        tap_last = (index == 31);
        tap_i = (index % 16 == 0) ? 16'sd8192 : 16'(index * 11);
        tap_q = 16'(index * 7);
        @(posedge clk);
        while (tap_ready !== 1'b1)
          @(posedge clk);
        tap_beats++;
      end
      #1;
      tap_valid = 1'b0;
      tap_last = 1'b0;
    end
  end

  // Run one AHB-Lite transfer
  // The master gives up after 16 wait states, so that an unknown hready ends in a reported failure
  // and not in the watchdog.
  int transfers = 0;
  int error_responses = 0;

  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge hclk);
    if (!hresetn)
      return;
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
`ifdef PLANT_X
    htrans = 2'bxx;
`endif
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hready !== 1'b1 && waits < 16);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (hresp === 1'b1)
        error_responses++;
    end while (hready !== 1'b1 && waits < 16);
    transfers++;
    if (waits >= 16) begin
      failures++;
      $display("fourstate: transfer to %h not completed at %.2f ns", address, $realtime);
    end
  endtask

  // Access the registers
  bit bus_traffic = 1'b0;

  initial begin
    wait (bus_traffic);
    forever begin
      bus_transfer(1'b1, 12'h004, 32'h0000_0001);
      bus_transfer(1'b1, 12'h020, 32'h0000_0003);
      bus_transfer(1'b0, 12'h000, 32'h0);
      bus_transfer(1'b0, 12'h010, 32'h0);
      bus_transfer(1'b0, 12'h030, 32'h0);
      bus_transfer(1'b0, 12'h024, 32'h0);
      bus_transfer(1'b1, 12'h024, 32'h0000_0003);
      repeat (20)
        @(posedge hclk);
    end
  end

  // Run one phase of the check
  task automatic watch(string name);
    $display("fourstate: %s, watching for %0d clk cycles", name, WATCH_CYCLES);
    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 100 == 0)
        $display("fourstate:   cycle %0d at %.0f ns, %0d unknown samples so far", cycle, $realtime, failures);
    end
  endtask

  // Sequence the resets
  initial begin
    $display("fourstate: both resets from power-up");
    fork
      core_reset();
      bus_reset();
    join
    bus_traffic = 1'b1;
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
    $display("fourstate: %0d clk and %0d hclk samples, %0d chip beats, %0d tap beats, %0d transfers, %0d ERROR cycles",
             core_samples, bus_samples, beat, tap_beats, transfers, error_responses);
    if (failures == 0 && core_samples > 0 && bus_samples > 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL (%0d unknown samples)", failures);
    $finish;
  end

  initial begin
    #100000;
    $display("FOURSTATE FAIL (watchdog)");
    $finish;
  end

endmodule
