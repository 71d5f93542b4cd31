// Register file testbench

`timescale 1ns/1ps

module regfile_tb;

  localparam real HCLK_HALF = 6.51;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_ENABLE = 12'h004;
  localparam logic [11:0] A_NOISE = 12'h008;
  localparam logic [11:0] A_ALIGN = 12'h00C;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_DROPS = 12'h014;
  localparam logic [11:0] A_TAP_ERRORS = 12'h018;
  localparam logic [11:0] A_BLOCKS = 12'h01C;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] A_IRQ_STATUS = 12'h024;

  logic        hclk;
  logic        hresetn_raw;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [5:0]  reg_enable;
  logic [31:0] reg_noise;
  logic [6:0]  reg_align;
  logic        config_busy;
  logic [5:0]  status_valid;
  logic [15:0] status_drops;
  logic [15:0] status_tap_errors;
  logic [15:0] status_blocks;
  logic        drop_pulse;
  logic        tap_error_pulse;
  logic        flag;
  logic        flag_drop;
  logic        flag_tap_error;
  logic        drop_change_event;
  logic        tap_error_change_event;

  integer errors;
  logic [31:0] value;

  initial begin
    hclk = 1'b0;
    forever #(HCLK_HALF) hclk = !hclk;
  end

  fde_reset_sync u_bus_reset (
    .clk        (hclk),
    .reset_n_in (hresetn_raw),
    .scan_mode  (1'b0),
    .reset_n_out(hresetn)
  );

  ahb_test_master master (
    .hclk           (hclk),
    .bus_reset_n    (hresetn_raw),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .data_phase_flag(flag)
  );

  // Events can be tied to the data phase of a marked transfer
  assign drop_change_event = drop_pulse || (flag && flag_drop);
  assign tap_error_change_event = tap_error_pulse || (flag && flag_tap_error);

  fde_regfile dut (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .scan_mode             (1'b0),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .hrdata                (hrdata),
    .irq                   (irq),
    .reg_enable            (reg_enable),
    .reg_noise             (reg_noise),
    .reg_align             (reg_align),
    .config_busy           (config_busy),
    .status_valid          (status_valid),
    .status_drops          (status_drops),
    .status_tap_errors     (status_tap_errors),
    .status_blocks         (status_blocks),
    .drop_change_event     (drop_change_event),
    .tap_error_change_event(tap_error_change_event)
  );

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors = errors + 1;
      $display("regfile: ERROR %s", message);
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    master.read(addr, value);
    check(value === expected, $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, value, expected));
    check(master.r_resp[0] === 1'b0 && master.r_waits[0] == 0, $sformatf("read 0x%03h not zero-wait OKAY", addr));
  endtask

  task automatic expect_write_okay(input logic [11:0] addr, input logic [31:0] data);
    master.write(addr, data);
    check(master.r_resp[0] === 1'b0 && master.r_waits[0] == 0, $sformatf("write 0x%03h not zero-wait OKAY", addr));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size);
    master.clear();
    master.add(1'b1, 2'b10, write, addr, size, 32'hFFFF_FFFF, 1'b0);
    master.run();
    check(master.r_resp[0] === 1'b1 && master.r_waits[0] == 1 && master.r_wait_resp[0] === 1'b1,
          $sformatf("access 0x%03h size %0d write %0d: no two-cycle ERROR", addr, size, write));
  endtask

  task automatic pulse_drop();
    @(posedge hclk);
    #1 drop_pulse = 1'b1;
    @(posedge hclk);
    #1 drop_pulse = 1'b0;
  endtask

  task automatic reset_bus(input integer cycles);
    @(posedge hclk);
    #1 hresetn_raw = 1'b0;
    repeat (cycles) @(posedge hclk);
    #1 hresetn_raw = 1'b1;
  endtask

  initial begin
    errors = 0;
    hresetn_raw = 1'b0;
    config_busy = 1'b0;
    status_valid = 6'd0;
    status_drops = 16'd0;
    status_tap_errors = 16'd0;
    status_blocks = 16'd0;
    drop_pulse = 1'b0;
    tap_error_pulse = 1'b0;
    flag_drop = 1'b0;
    flag_tap_error = 1'b0;
    repeat (4) @(posedge hclk);
    check(hreadyout === 1'b1 && hresp === 1'b0 && irq === 1'b0, "bus outputs not idle during reset");
    #1 hresetn_raw = 1'b1;
    repeat (3) @(posedge hclk);
    #1;

    $display("regfile: reset values");
    expect_read(A_ID, 32'h4644_4501);
    expect_read(A_ENABLE, 32'd0);
    expect_read(A_NOISE, 32'h0002_8F5C);
    expect_read(A_ALIGN, 32'd0);
    expect_read(A_STATUS, 32'd0);
    expect_read(A_DROPS, 32'd0);
    expect_read(A_TAP_ERRORS, 32'd0);
    expect_read(A_BLOCKS, 32'd0);
    expect_read(A_IRQ_ENABLE, 32'd0);
    expect_read(A_IRQ_STATUS, 32'd0);

    $display("regfile: read-write registers");
    expect_write_okay(A_ENABLE, 32'hFFFF_FFFF);
    expect_read(A_ENABLE, 32'h0000_003F);
    check(reg_enable === 6'h3F, "reg_enable output");
    expect_write_okay(A_ENABLE, 32'h0000_0015);
    expect_read(A_ENABLE, 32'h0000_0015);
    expect_write_okay(A_NOISE, 32'hDEAD_BEEF);
    expect_read(A_NOISE, 32'hDEAD_BEEF);
    check(reg_noise === 32'hDEAD_BEEF, "reg_noise output");
    expect_write_okay(A_ALIGN, 32'hFFFF_FFFF);
    expect_read(A_ALIGN, 32'h0000_007F);
    expect_write_okay(A_ALIGN, 32'h0000_0055);
    expect_read(A_ALIGN, 32'h0000_0055);
    check(reg_align === 7'h55, "reg_align output");
    expect_write_okay(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(A_IRQ_ENABLE, 32'h0000_0003);
    expect_write_okay(A_IRQ_ENABLE, 32'h0000_0000);
    expect_read(A_IRQ_ENABLE, 32'h0000_0000);

    $display("regfile: read-only registers and status inputs");
    status_valid = 6'h2A;
    config_busy = 1'b1;
    status_drops = 16'h1234;
    status_tap_errors = 16'hABCD;
    status_blocks = 16'hFFFF;
    expect_read(A_STATUS, 32'h0001_002A);
    expect_read(A_DROPS, 32'h0000_1234);
    expect_read(A_TAP_ERRORS, 32'h0000_ABCD);
    expect_read(A_BLOCKS, 32'h0000_FFFF);
    expect_write_okay(A_ID, 32'h0);
    expect_write_okay(A_STATUS, 32'h0);
    expect_write_okay(A_DROPS, 32'h0);
    expect_write_okay(A_TAP_ERRORS, 32'h0);
    expect_write_okay(A_BLOCKS, 32'h0);
    expect_read(A_ID, 32'h4644_4501);
    expect_read(A_STATUS, 32'h0001_002A);
    expect_read(A_DROPS, 32'h0000_1234);
    expect_read(A_ENABLE, 32'h0000_0015);
    expect_read(A_NOISE, 32'hDEAD_BEEF);
    config_busy = 1'b0;
    expect_read(A_STATUS, 32'h0000_002A);

    $display("regfile: error responses");
    expect_error(1'b1, 12'h028, 3'd2);
    expect_error(1'b0, 12'h02C, 3'd2);
    expect_error(1'b1, 12'h03C, 3'd2);
    expect_error(1'b1, 12'h040, 3'd2);
    expect_error(1'b1, 12'h104, 3'd2);
    expect_error(1'b0, 12'h800, 3'd2);
    expect_error(1'b1, 12'h005, 3'd2);
    expect_error(1'b1, 12'h006, 3'd2);
    expect_error(1'b1, 12'h004, 3'd0);
    expect_error(1'b1, 12'h004, 3'd1);
    expect_error(1'b1, 12'h008, 3'd3);
    expect_error(1'b0, 12'h000, 3'd1);
    expect_read(A_ENABLE, 32'h0000_0015);
    expect_read(A_NOISE, 32'hDEAD_BEEF);

    $display("regfile: idle and busy transfers");
    master.clear();
    master.add(1'b1, 2'b00, 1'b1, A_ENABLE, 3'd2, 32'h0000_0001, 1'b0);
    master.add(1'b1, 2'b01, 1'b1, A_ENABLE, 3'd2, 32'h0000_0002, 1'b0);
    master.add(1'b0, 2'b10, 1'b1, A_ENABLE, 3'd2, 32'h0000_0003, 1'b0);
    master.add(1'b1, 2'b00, 1'b1, 12'h005, 3'd0, 32'h0000_0004, 1'b0);
    master.run();
    for (int k = 0; k < 4; k++) begin
      check(master.r_resp[k] === 1'b0 && master.r_waits[k] == 0, $sformatf("idle or busy transfer %0d not OKAY", k));
    end
    expect_read(A_ENABLE, 32'h0000_0015);

    $display("regfile: back-to-back transfers");
    master.clear();
    master.add(1'b1, 2'b10, 1'b1, A_ENABLE, 3'd2, 32'h0000_0021, 1'b0);
    master.add(1'b1, 2'b10, 1'b0, A_ENABLE, 3'd2, 32'h0, 1'b0);
    master.add(1'b1, 2'b11, 1'b1, A_NOISE, 3'd2, 32'h1357_9BDF, 1'b0);
    master.add(1'b1, 2'b11, 1'b0, A_NOISE, 3'd2, 32'h0, 1'b0);
    master.add(1'b1, 2'b10, 1'b1, 12'h030, 3'd2, 32'h0, 1'b0);
    master.add(1'b1, 2'b10, 1'b1, A_ALIGN, 3'd2, 32'h0000_0011, 1'b0);
    master.add(1'b1, 2'b10, 1'b0, 12'h031, 3'd2, 32'h0, 1'b0);
    master.add(1'b1, 2'b10, 1'b0, A_ALIGN, 3'd2, 32'h0, 1'b0);
    master.add(1'b1, 2'b10, 1'b0, A_ID, 3'd2, 32'h0, 1'b0);
    master.run();
    check(master.r_data[1] === 32'h0000_0021, "read after write of ENABLE");
    check(master.r_data[3] === 32'h1357_9BDF, "read after write of NOISE");
    check(master.r_resp[4] === 1'b1 && master.r_waits[4] == 1, "error inside a burst");
    check(master.r_resp[5] === 1'b0 && master.r_waits[5] == 0, "write after error");
    check(master.r_resp[6] === 1'b1 && master.r_waits[6] == 1, "read error inside a burst");
    check(master.r_data[7] === 32'h0000_0011, "read of ALIGN written after an error");
    check(master.r_data[8] === 32'h4644_4501, "read of ID at the end of a burst");
    for (int k = 0; k < 9; k++) begin
      if (k != 4 && k != 6) begin
        check(master.r_resp[k] === 1'b0 && master.r_waits[k] == 0, $sformatf("burst transfer %0d not zero-wait OKAY", k));
      end
    end

    $display("regfile: interrupt status");
    expect_write_okay(A_IRQ_ENABLE, 32'h0000_0003);
    pulse_drop();
    #1;
    check(irq === 1'b1, "irq after drop event");
    expect_read(A_IRQ_STATUS, 32'h0000_0001);
    expect_write_okay(A_IRQ_STATUS, 32'h0000_0002);
    expect_read(A_IRQ_STATUS, 32'h0000_0001);
    expect_write_okay(A_IRQ_STATUS, 32'h0000_0001);
    expect_read(A_IRQ_STATUS, 32'h0000_0000);
    check(irq === 1'b0, "irq after clear");
    flag_tap_error = 1'b1;
    master.clear();
    master.add(1'b1, 2'b10, 1'b0, A_ID, 3'd2, 32'h0, 1'b1);
    master.run();
    flag_tap_error = 1'b0;
    expect_read(A_IRQ_STATUS, 32'h0000_0002);
    expect_write_okay(A_IRQ_ENABLE, 32'h0000_0001);
    #1;
    check(irq === 1'b0, "irq with the tap error source masked");
    expect_write_okay(A_IRQ_ENABLE, 32'h0000_0002);
    #1;
    check(irq === 1'b1, "irq with the tap error source enabled");

    $display("regfile: write-1-to-clear against an event in the same cycle");
    pulse_drop();
    expect_read(A_IRQ_STATUS, 32'h0000_0003);
    flag_drop = 1'b1;
    master.clear();
    master.add(1'b1, 2'b10, 1'b1, A_IRQ_STATUS, 3'd2, 32'h0000_0003, 1'b1);
    master.run();
    flag_drop = 1'b0;
    expect_read(A_IRQ_STATUS, 32'h0000_0001);
    flag_tap_error = 1'b1;
    master.clear();
    master.add(1'b1, 2'b10, 1'b1, A_IRQ_STATUS, 3'd2, 32'h0000_0003, 1'b1);
    master.run();
    flag_tap_error = 1'b0;
    expect_read(A_IRQ_STATUS, 32'h0000_0002);
    expect_write_okay(A_IRQ_STATUS, 32'h0000_0002);
    expect_read(A_IRQ_STATUS, 32'h0000_0000);

    $display("regfile: first write after hresetn with hready high");
    expect_write_okay(A_IRQ_ENABLE, 32'h0000_0003);
    pulse_drop();
    reset_bus(4);
    master.write(A_ENABLE, 32'h0000_002A);
    check(master.r_resp[0] === 1'b0 && master.r_waits[0] == 1 && master.r_wait_resp[0] === 1'b0,
          $sformatf("first write after reset: %0d wait states, response %0d", master.r_waits[0], master.r_resp[0]));
    check(irq === 1'b0, "irq after hresetn");
    expect_read(A_ENABLE, 32'h0000_002A);
    expect_read(A_NOISE, 32'h0002_8F5C);
    expect_read(A_IRQ_ENABLE, 32'h0000_0000);
    expect_read(A_IRQ_STATUS, 32'h0000_0000);

    $display("regfile: first read and first error after hresetn");
    reset_bus(4);
    master.read(A_NOISE, value);
    check(value === 32'h0002_8F5C && master.r_resp[0] === 1'b0 && master.r_waits[0] == 1, "first read after reset");
    reset_bus(5);
    master.clear();
    master.add(1'b1, 2'b10, 1'b1, 12'h044, 3'd2, 32'h0, 1'b0);
    master.add(1'b1, 2'b10, 1'b1, A_ALIGN, 3'd2, 32'h0000_0003, 1'b0);
    master.run();
    check(master.r_resp[0] === 1'b1 && master.r_waits[0] == 2, "first error after reset: wait, then two-cycle ERROR");
    check(master.r_resp[1] === 1'b0 && master.r_waits[1] == 0, "write after the first error after reset");
    expect_read(A_ALIGN, 32'h0000_0003);

    $display("regfile: reset in the middle of traffic");
    expect_write_okay(A_NOISE, 32'h0000_1111);
    fork
      begin
        master.clear();
        for (int k = 0; k < 40; k++) begin
          master.add(1'b1, 2'b10, k[0], A_NOISE, 3'd2, 32'h0000_2222, 1'b0);
        end
        master.run();
      end
      begin
        repeat (10) @(posedge hclk);
        #2 hresetn_raw = 1'b0;
        repeat (4) @(posedge hclk);
        #2 hresetn_raw = 1'b1;
      end
    join
    expect_read(A_NOISE, 32'h0000_2222);

    if (errors == 0) begin
      $display("regfile: PASS");
    end else begin
      $display("regfile: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("regfile: FAIL (watchdog)");
    $finish;
  end

endmodule
