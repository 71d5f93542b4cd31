// Job engine smoke test

module engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 8.68;
  localparam realtime HCLK_PERIOD = 13.02;
  localparam logic [19:0] BEFORE_TRAFFIC = 20'hFFFFF;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_TAP_BEATS = 2048;
  localparam int MAX_REGS = 256;
  localparam int MAX_OUTPUTS = 16384;
  localparam int COUNT_WORDS = 7;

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
    .clk      (clk),
    .rst_n    (rst_n),
    .hclk     (hclk),
    .hresetn  (hresetn),
    .ant_valid(ant_valid),
    .ant0_i   (ant0_i),
    .ant0_q   (ant0_q),
    .ant1_i   (ant1_i),
    .ant1_q   (ant1_q),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap_user (tap_user),
    .tap_last (tap_last),
    .tap_i    (tap_i),
    .tap_q    (tap_q),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_user (out_user),
    .out_last (out_last),
    .out_i    (out_i),
    .out_q    (out_q),
    .hsel     (hsel),
    .hwrite   (hwrite),
    .hready   (hreadyout),
    .haddr    (haddr),
    .htrans   (htrans),
    .hsize    (hsize),
    .hwdata   (hwdata),
    .hreadyout(hreadyout),
    .hresp    (hresp),
    .hrdata   (hrdata),
    .irq      (irq),
    .scan_en  (1'b0),
    .scan_mode(1'b0),
    .scan_in  (8'd0),
    .scan_out (scan_out)
  );

  logic [63:0] chips [MAX_BEATS];
  logic [63:0] taps [MAX_TAP_BEATS];
  logic [63:0] regs [MAX_REGS];
  logic [63:0] expect_words [MAX_OUTPUTS];
  logic [31:0] counts [COUNT_WORDS];
  string case_folder = "tests/cases/users";
  int beats;
  int tap_beats;
  int reg_count;
  int outputs;
  int chips_driven = 0;
  int outputs_seen = 0;
  int mismatches = 0;
  bit stall = 1'b0;
  int hold_after = 0;
  int hold_cycles = 0;
  int lasts_seen = 0;
  longint hold_end = 0;
  longint cycle = 0;

  // Run the clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(3.3);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Write one register over AHB-Lite
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    hwrite = 1'b1;
    htrans = 2'b10;
    haddr = address;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #1;
    hsel = 1'b0;
    hwrite = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
  endtask

  // Read one register over AHB-Lite
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    hwrite = 1'b0;
    htrans = 2'b10;
    haddr = address;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    data = hrdata;
  endtask

  // Wait until the configuration has reached the core
  task automatic wait_config();
    logic [31:0] status;
    status = 32'h0001_0000;
    while (status[16]) begin
      ahb_read(12'h010, status);
    end
  endtask

  // Drive antenna chips
  task automatic drive_chips();
    for (int q = 0; q < beats; q++) begin
      repeat (int'(chips[q][63:56])) @(posedge clk);
      #1;
      ant_valid = 1'b1;
      ant0_i = chips[q][47:36];
      ant0_q = chips[q][35:24];
      ant1_i = chips[q][23:12];
      ant1_q = chips[q][11:0];
      @(posedge clk);
      #1;
      ant_valid = 1'b0;
      chips_driven = q + 1;
      if (q % 128 == 127) begin
        $display("engine_tb: %0d chips driven, %0d outputs checked, cycle %0d", q + 1, outputs_seen, cycle);
      end
    end
  endtask

  // Send tap sets after their start chip
  task automatic drive_taps();
    for (int k = 0; k < tap_beats; k++) begin
      while (chips_driven <= int'(taps[k][63:44])) @(posedge clk);
      #1;
      tap_valid = 1'b1;
      tap_user = taps[k][43:41];
      tap_last = taps[k][40];
      tap_i = taps[k][31:16];
      tap_q = taps[k][15:0];
      @(posedge clk);
      while (!tap_ready) @(posedge clk);
      #1;
      tap_valid = 1'b0;
    end
  endtask

  // Write registers after their chip
  task automatic drive_regs();
    for (int k = 0; k < reg_count; k++) begin
      if (regs[k][63:44] != BEFORE_TRAFFIC) begin
        while (chips_driven <= int'(regs[k][63:44])) @(posedge hclk);
        $display("engine_tb: write 0x%03h = 0x%08h after chip %0d", regs[k][43:32], regs[k][31:0], regs[k][63:44]);
        ahb_write(regs[k][43:32], regs[k][31:0]);
      end
    end
  endtask

  // Stall the output two cycles in eight, or hold it after an out_last beat
  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready && out_last) begin
      lasts_seen++;
      if (hold_after != 0 && lasts_seen == hold_after) begin
        hold_end = cycle + hold_cycles;
        $display("engine_tb: holding out_ready low for %0d cycles from cycle %0d", hold_cycles, cycle + 1);
      end
    end
    #1;
    out_ready = !(stall && (cycle % 8 >= 6)) && !(cycle < hold_end);
  end

  // Compare output chips
  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (outputs_seen >= outputs) begin
        $display("engine_tb: ERROR extra output user %0d last %0d %04h %04h", out_user, out_last, out_i, out_q);
        mismatches++;
      end else if ({out_user, out_last, out_i, out_q} != expect_words[outputs_seen][35:0]) begin
        if (mismatches < 10) begin
          $display("engine_tb: ERROR output %0d: got user %0d last %0d %04h %04h, expected user %0d last %0d %04h %04h",
                   outputs_seen, out_user, out_last, out_i, out_q, expect_words[outputs_seen][35:33],
                   expect_words[outputs_seen][32], expect_words[outputs_seen][31:16], expect_words[outputs_seen][15:0]);
        end
        mismatches++;
      end
      outputs_seen++;
    end
  end

  // Run the case
  initial begin
    logic [31:0] status_words [3];

    // Read options and vectors
    void'($value$plusargs("case=%s", case_folder));
    stall = $test$plusargs("stall");
    void'($value$plusargs("hold_after=%d", hold_after));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    $readmemh({case_folder, "/counts.hex"}, counts);
    beats = int'(counts[0]);
    tap_beats = int'(counts[1]);
    reg_count = int'(counts[2]);
    outputs = int'(counts[3]);
    if (beats > 0) begin
      $readmemh({case_folder, "/chips.hex"}, chips, 0, beats - 1);
    end
    if (tap_beats > 0) begin
      $readmemh({case_folder, "/taps.hex"}, taps, 0, tap_beats - 1);
    end
    if (reg_count > 0) begin
      $readmemh({case_folder, "/regs.hex"}, regs, 0, reg_count - 1);
    end
    if (outputs > 0) begin
      $readmemh({case_folder, "/expect.hex"}, expect_words, 0, outputs - 1);
    end
    $display("engine_tb: case %s, %0d beats, %0d tap beats, %0d register writes, %0d outputs expected",
             case_folder, beats, tap_beats, reg_count, outputs);

    // Release resets
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(posedge hclk);

    // Configure before traffic
    for (int k = 0; k < reg_count; k++) begin
      if (regs[k][63:44] == BEFORE_TRAFFIC) begin
        $display("engine_tb: write 0x%03h = 0x%08h before traffic", regs[k][43:32], regs[k][31:0]);
        ahb_write(regs[k][43:32], regs[k][31:0]);
      end
    end
    wait_config();
    $display("engine_tb: configuration loaded, starting traffic at cycle %0d", cycle);

    fork
      drive_chips();
      drive_taps();
      drive_regs();
    join

    // Drain
    repeat (3 * 3840) @(posedge clk);
    ahb_read(12'h014, status_words[0]);
    ahb_read(12'h018, status_words[1]);
    ahb_read(12'h01C, status_words[2]);
    $display("engine_tb: drops %0d (expected %0d), tap errors %0d (expected %0d), blocks %0d (expected %0d)",
             status_words[0], counts[4], status_words[1], counts[5], status_words[2], counts[6]);
    if (status_words[0] != counts[4] || status_words[1] != counts[5] || status_words[2] != counts[6]) begin
      $display("engine_tb: ERROR status counts differ");
      mismatches++;
    end
    if (outputs_seen != outputs) begin
      $display("engine_tb: ERROR %0d outputs, expected %0d", outputs_seen, outputs);
      mismatches++;
    end
    if (mismatches == 0) begin
      $display("engine_tb: %0d outputs match", outputs_seen);
      $display("ENGINE PASS");
    end else begin
      $display("engine_tb: %0d mismatches", mismatches);
      $display("ENGINE FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(200_000_000);
    $display("engine_tb: ERROR watchdog expired");
    $display("ENGINE FAIL");
    $finish;
  end

endmodule
