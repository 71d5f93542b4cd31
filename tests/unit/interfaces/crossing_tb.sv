// Clock-domain crossing testbench

`timescale 1ns/1ps

module crossing_tb;

  // Keep hclk slightly off the 2:3 ratio so the clock phases slide through every offset
  localparam real CLK_HALF = 4.34;
  localparam real HCLK_HALF = 6.527;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int BUS_RESET_CYCLES = 4;

  localparam logic [11:0] A_ENABLE = 12'h004;
  localparam logic [11:0] A_NOISE = 12'h008;
  localparam logic [11:0] A_ALIGN = 12'h00C;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_DROPS = 12'h014;
  localparam logic [11:0] A_TAP_ERRORS = 12'h018;
  localparam logic [11:0] A_BLOCKS = 12'h01C;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] A_IRQ_STATUS = 12'h024;

  logic        clk;
  logic        hclk;
  logic        rst_n_raw;
  logic        hresetn_raw;
  logic        rst_n;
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
  logic        flag;

  logic [5:0]  reg_enable;
  logic [31:0] reg_noise;
  logic [6:0]  reg_align;
  logic        config_busy;
  logic [5:0]  status_valid;
  logic [15:0] status_drops;
  logic [15:0] status_tap_errors;
  logic [15:0] status_blocks;
  logic        drop_change_event;
  logic        tap_error_change_event;

  logic [5:0]  cfg_enable;
  logic [31:0] cfg_noise;
  logic [6:0]  cfg_align;
  logic        cfg_load;

  logic [5:0]  valid;
  logic        drop_event;
  logic        tap_error_event;
  logic        block_event;

  integer errors;
  integer loads;
  integer model_drops;
  integer model_tap_errors;
  integer model_blocks;
  integer hits [16];
  logic [31:0] value;
  logic [31:0] noise_value;
  logic        config_holding_stable;
  logic        status_holding_stable;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    hclk = 1'b0;
    #3.1;
    forever #(HCLK_HALF) hclk = !hclk;
  end

  fde_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n_raw),
    .scan_mode  (1'b0),
    .reset_n_out(rst_n)
  );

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

  fde_regfile u_regfile (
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

  fde_config_sync u_config_sync (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_mode  (1'b0),
    .reg_enable (reg_enable),
    .reg_noise  (reg_noise),
    .reg_align  (reg_align),
    .config_busy(config_busy),
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_enable (cfg_enable),
    .cfg_noise  (cfg_noise),
    .cfg_align  (cfg_align),
    .cfg_load   (cfg_load)
  );

  fde_status_sync u_status_sync (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_mode             (1'b0),
    .valid                 (valid),
    .drop_event            (drop_event),
    .tap_error_event       (tap_error_event),
    .block_event           (block_event),
    .hclk                  (hclk),
    .hresetn               (hresetn),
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
      $display("crossing: ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // Watch the holding registers
  // A holding register may change only while its receiver cannot sample it: the receiver is in
  // reset, or the request is low at both synchronizer stages and the acknowledge is low.
  always @(posedge hclk) begin
    if (u_config_sync.start === 1'b1 && rst_n === 1'b1) begin
      check(u_config_sync.u_request_sync.stage1 === 1'b0 && u_config_sync.request_synced === 1'b0
            && u_config_sync.acknowledge === 1'b0, "configuration holding register loaded during a transfer");
    end
  end

  always @(posedge clk) begin
    if (u_status_sync.start === 1'b1 && hresetn === 1'b1) begin
      check(u_status_sync.u_request_sync.stage1 === 1'b0 && u_status_sync.request_synced === 1'b0
            && u_status_sync.acknowledge === 1'b0, "status holding register loaded during a transfer");
    end
  end

  // Count loads and check their width
  always @(posedge clk) begin
    if (cfg_load === 1'b1) begin
      loads = loads + 1;
    end
  end

  // Model the core counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_drops = 0;
      model_tap_errors = 0;
      model_blocks = 0;
    end else begin
      if (drop_event) model_drops = (model_drops + 1) % 65536;
      if (tap_error_event) model_tap_errors = (model_tap_errors + 1) % 65536;
      if (block_event) model_blocks = (model_blocks + 1) % 65536;
    end
  end

  task automatic settle();
    repeat (40) @(posedge hclk);
    #1;
  endtask

  task automatic expect_core_matches(input string label);
    check(config_busy === 1'b0, {label, ": configuration still busy"});
    check(cfg_enable === reg_enable && cfg_noise === reg_noise && cfg_align === reg_align,
          $sformatf("%s: core 0x%02h 0x%08h 0x%02h, register file 0x%02h 0x%08h 0x%02h", label,
                    cfg_enable, cfg_noise, cfg_align, reg_enable, reg_noise, reg_align));
  endtask

  task automatic expect_status_matches(input string label);
    master.read(A_DROPS, value);
    check(value === model_drops, $sformatf("%s: DROPS 0x%0h, core 0x%0h", label, value, model_drops));
    master.read(A_TAP_ERRORS, value);
    check(value === model_tap_errors, $sformatf("%s: TAP_ERRORS 0x%0h, core 0x%0h", label, value, model_tap_errors));
    master.read(A_BLOCKS, value);
    check(value === model_blocks, $sformatf("%s: BLOCKS 0x%0h, core 0x%0h", label, value, model_blocks));
    master.read(A_STATUS, value);
    check(value === {16'd0, 10'd0, valid}, $sformatf("%s: STATUS 0x%08h", label, value));
  endtask

  task automatic pulse_core(input logic drop, input logic tap_error, input logic block);
    @(posedge clk);
    #1;
    drop_event = drop;
    tap_error_event = tap_error;
    block_event = block;
    @(posedge clk);
    #1;
    drop_event = 1'b0;
    tap_error_event = 1'b0;
    block_event = 1'b0;
  endtask

  // Raise all three core events for the given number of clk cycles
  task automatic count_events(input integer events);
    if (events <= 0) begin
      return;
    end
    @(posedge clk);
    #1;
    drop_event = 1'b1;
    tap_error_event = 1'b1;
    block_event = 1'b1;
    repeat (events) @(posedge clk);
    #1;
    drop_event = 1'b0;
    tap_error_event = 1'b0;
    block_event = 1'b0;
  endtask

  task automatic reset_core();
    rst_n_raw = 1'b0;
    repeat (CORE_RESET_CYCLES) #(2 * CLK_HALF);
    rst_n_raw = 1'b1;
  endtask

  task automatic reset_bus();
    hresetn_raw = 1'b0;
    repeat (BUS_RESET_CYCLES) #(2 * HCLK_HALF);
    hresetn_raw = 1'b1;
  endtask

  // Classify the handshake state seen when a reset hits
  task automatic record_phase();
    hits[{u_config_sync.request, u_config_sync.acknowledge, u_status_sync.request, u_status_sync.acknowledge}] += 1;
  endtask

  initial begin
    errors = 0;
    loads = 0;
    for (int k = 0; k < 16; k++) hits[k] = 0;
    rst_n_raw = 1'b0;
    hresetn_raw = 1'b0;
    valid = 6'd0;
    drop_event = 1'b0;
    tap_error_event = 1'b0;
    block_event = 1'b0;
    #100;
    check(cfg_load === 1'b0 && cfg_enable === 6'd0 && irq === 1'b0, "outputs during reset");
    rst_n_raw = 1'b1;
    #37;
    hresetn_raw = 1'b1;
    @(posedge hclk);
    #1;

    $display("crossing: power-up");
    settle();
    expect_core_matches("power-up");
    check(loads >= 1, "no configuration load after power-up");
    expect_status_matches("power-up");

    $display("crossing: register writes reach the core");
    master.write(A_NOISE, 32'h0123_4567);
    master.read(A_STATUS, value);
    check(value[16] === 1'b1, "STATUS busy not set right after a write");
    master.write(A_ENABLE, 32'h0000_0033);
    master.write(A_ALIGN, 32'h0000_0041);
    settle();
    expect_core_matches("writes");
    master.read(A_STATUS, value);
    check(value[16] === 1'b0, "STATUS busy still set after the transfer");

    $display("crossing: status counts and interrupts");
    master.write(A_IRQ_ENABLE, 32'h0000_0003);
    valid = 6'h15;
    pulse_core(1'b1, 1'b0, 1'b1);
    pulse_core(1'b1, 1'b1, 1'b1);
    settle();
    expect_status_matches("events");
    check(irq === 1'b1, "no irq after events");
    master.read(A_IRQ_STATUS, value);
    check(value === 32'h3, $sformatf("IRQ_STATUS 0x%0h after drop and tap error", value));
    master.write(A_IRQ_STATUS, 32'h3);
    pulse_core(1'b0, 1'b0, 1'b1);
    settle();
    master.read(A_IRQ_STATUS, value);
    check(value === 32'h0, "block event alone set an interrupt bit");
    for (int k = 0; k < 70000; k += 1) begin
      drop_event = 1'b1;
      @(posedge clk);
    end
    #1 drop_event = 1'b0;
    settle();
    expect_status_matches("16-bit wrap");

    $display("crossing: every bit of the drop, tap-error and block counts, through a 16-bit wrap");
    reset_core();
    settle();
    expect_status_matches("counts cleared");

    // Stop at 2^k, with bit k alone set, and at 2^(k+1) - 1, with bits 0 to k set
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      count_events((1 << bit_index) - model_blocks);
      settle();
      expect_status_matches($sformatf("count 0x%04h", 16'(model_blocks)));
      count_events((2 << bit_index) - 1 - model_blocks);
      settle();
      expect_status_matches($sformatf("count 0x%04h", 16'(model_blocks)));
      $display("crossing:   bit %0d checked at 0x%04h and 0x%04h", bit_index, 16'(1 << bit_index), 16'((2 << bit_index) - 1));
    end
    count_events(1 + 1024);
    settle();
    expect_status_matches("count 0x0400 after the wrap");

    $display("crossing: core reset alone after an even and an odd number of writes");
    for (int writes = 1; writes <= 4; writes++) begin
      for (int k = 0; k < writes; k++) begin
        master.write(A_NOISE, 32'h1000_0000 + 32'(writes * 16 + k));
      end
      master.write(A_IRQ_STATUS, 32'h3);
      settle();
      reset_core();
      settle();
      expect_core_matches($sformatf("core reset after %0d writes", writes));
      expect_status_matches($sformatf("core reset after %0d writes", writes));
      master.read(A_IRQ_STATUS, value);
      check(value === 32'h0, $sformatf("core reset after %0d writes: cleared counts raised IRQ_STATUS 0x%0h", writes, value));
    end

    $display("crossing: bus reset alone after an even and an odd number of writes");
    for (int writes = 1; writes <= 4; writes++) begin
      pulse_core(1'b1, 1'b1, 1'b0);
      for (int k = 0; k < writes; k++) begin
        master.write(A_ENABLE, 32'(writes + k));
      end
      settle();
      reset_bus();
      @(posedge hclk);
      #1;
      master.write(A_IRQ_ENABLE, 32'h3);
      settle();
      expect_core_matches($sformatf("bus reset after %0d writes", writes));
      check(cfg_enable === 6'd0, "bus reset did not bring ENABLE back to 0 in the core");
      expect_status_matches($sformatf("bus reset after %0d writes", writes));
      master.read(A_IRQ_STATUS, value);
      check(value === 32'h0, $sformatf("bus reset after %0d writes: first status word raised IRQ_STATUS 0x%0h", writes, value));
    end

    $display("crossing: minimum-length resets in each cycle of a transfer");
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 120; step++) begin
        noise_value = 32'hA000_0000 + 32'(kind * 256 + step);
        master.write(A_NOISE, noise_value);
        if (step % 3 == 0) begin
          master.write(A_ENABLE, 32'(step));
        end
        pulse_core(step[0], step[1], 1'b1);
        #(step * 1.37);
        record_phase();
        if (kind == 0) begin
          reset_core();
        end else if (kind == 1) begin
          reset_bus();
        end else begin
          #(step % 7);
          fork
            reset_core();
            reset_bus();
          join
        end
        @(posedge hclk);
        #1;
        master.write(A_ALIGN, 32'(step));
        settle();
        expect_core_matches($sformatf("reset kind %0d step %0d", kind, step));
        expect_status_matches($sformatf("reset kind %0d step %0d", kind, step));
        if (kind == 0) begin
          check(reg_noise === noise_value, "core reset changed the register file");
        end
      end
    end

    $display("crossing: bus reset while the reset-value word is in flight");
    for (int step = 0; step < 60; step++) begin
      reset_bus();
      @(posedge hclk);
      #1;
      master.write(A_ENABLE, 32'h3F);
      settle();
      master.write(A_ENABLE, 32'h0);
      #(step * 1.37);
      record_phase();
      reset_bus();
      @(posedge hclk);
      #1;
      settle();
      expect_core_matches($sformatf("reset-value word, step %0d", step));
    end

    $display("crossing: random traffic with random resets");
    for (int trial = 0; trial < 200; trial++) begin
      fork
        begin
          for (int k = 0; k < 6; k++) begin
            master.write(A_NOISE, $urandom);
            repeat ($urandom % 4) @(posedge hclk);
            #1;
          end
        end
        begin
          for (int k = 0; k < 12; k++) begin
            pulse_core($urandom % 2, $urandom % 2, $urandom % 2);
            repeat ($urandom % 5) @(posedge clk);
          end
        end
        begin
          #($urandom % 200);
          record_phase();
          case ($urandom % 3)
            0: reset_core();
            1: reset_bus();
            default: fork
              reset_core();
              begin
                #($urandom % 40);
                reset_bus();
              end
            join
          endcase
        end
      join
      @(posedge hclk);
      #1;
      settle();
      expect_core_matches($sformatf("random trial %0d", trial));
      expect_status_matches($sformatf("random trial %0d", trial));
    end

    $display("crossing: handshake states hit by a reset (config req/ack, status req/ack)");
    for (int k = 0; k < 16; k++) begin
      if (hits[k] != 0) begin
        $display("crossing:   %b%b %b%b  %0d", k[3], k[2], k[1], k[0], hits[k]);
      end
    end
    $display("crossing: %0d configuration loads", loads);

    if (errors == 0) begin
      $display("crossing: PASS");
    end else begin
      $display("crossing: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("crossing: FAIL (watchdog)");
    $finish;
  end

endmodule
