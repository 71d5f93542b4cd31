// Feed tap capture testbench

`timescale 1ns/1ps

module feed_tb;
  import fde_job_pkg::*;

  localparam real CLK_HALF = 4.34;
  localparam int SAMPLES = 512;
  localparam int WATCHDOG = 20000;
  localparam logic [6:0] SCALE_CHANNEL = 7'b0000011;
  localparam logic [2:0] FEED_SLOT = 3'd0;
  localparam logic [2:0] TAIL_SLOT = 3'd1;

  logic        clk;
  logic        rst_n;
  logic        issue_advance;
  logic        advance;
  logic        issue_valid;
  logic [6:0]  issue_position;
  job_t        issue_job;
  logic [1:0]  feed_chip_read;
  logic [7:0]  feed_chip_address;
  logic        feed_tails_read;
  logic [7:0]  feed_tails_address;
  logic        feed_tap_read;
  logic [7:0]  feed_tap_address;
  logic [31:0] tap_read_data;
  logic        spectrum_read;
  logic [7:0]  spectrum_read_address;
  logic        comb_read;
  logic        comb_memory;
  logic [8:0]  comb_address;
  logic        fft_in_valid;
  logic        fft_in_first;
  logic        fft_in_inverse;
  logic [6:0]  fft_in_scale;
  logic [31:0] fft_in_data;
  logic        job_push;
  job_t        job_push_descriptor;

  logic        tap_valid;
  logic        tap_ready;
  logic [2:0]  tap_user;
  logic        tap_last;
  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic        tail_tap_read;
  logic [7:0]  tail_tap_address;
  logic        tail_tap_grant;
  logic        set_pending;
  logic [2:0]  set_user;
  logic [2:0]  set_slot;
  logic        tap_error_event;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  fde_feed dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .issue_advance        (issue_advance),
    .advance              (advance),
    .issue_valid          (issue_valid),
    .issue_position       (issue_position),
    .issue_job            (issue_job),
    .feed_chip_read       (feed_chip_read),
    .feed_chip_address    (feed_chip_address),
    .chip_read_data0      (32'd0),
    .chip_read_data1      (32'd0),
    .feed_tails_read      (feed_tails_read),
    .feed_tails_address   (feed_tails_address),
    .tails_read_data      (32'd0),
    .feed_tap_read        (feed_tap_read),
    .feed_tap_address     (feed_tap_address),
    .tap_read_data        (tap_read_data),
    .spectrum_read        (spectrum_read),
    .spectrum_read_address(spectrum_read_address),
    .spectrum_read_data0  (32'd0),
    .spectrum_read_data1  (32'd0),
    .comb_read            (comb_read),
    .comb_memory          (comb_memory),
    .comb_address         (comb_address),
    .weights_read_data0   (64'd0),
    .weights_read_data1   (64'd0),
    .fft_in_valid         (fft_in_valid),
    .fft_in_first         (fft_in_first),
    .fft_in_inverse       (fft_in_inverse),
    .fft_in_scale         (fft_in_scale),
    .fft_in_data          (fft_in_data),
    .job_push             (job_push),
    .job_push_descriptor  (job_push_descriptor)
  );

  fde_tap_input u_tap_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
    .tap_valid       (tap_valid),
    .tap_ready       (tap_ready),
    .tap_user        (tap_user),
    .tap_last        (tap_last),
    .tap_i           (tap_i),
    .tap_q           (tap_q),
    .feed_tap_read   (feed_tap_read),
    .feed_tap_address(feed_tap_address),
    .tap_read_data   (tap_read_data),
    .tail_tap_read   (tail_tap_read),
    .tail_tap_address(tail_tap_address),
    .tail_tap_grant  (tail_tap_grant),
    .set_pending     (set_pending),
    .set_user        (set_user),
    .set_slot        (set_slot),
    .set_take        (1'b0),
    .slot_free       (1'b0),
    .slot_free_index (3'd0),
    .tap_error_event (tap_error_event)
  );

  // Options
  string  mode;
  int     pattern;
  int     seed;
  logic   feeding;
  logic   tail_enable;
  logic   tail_coin;
  int     cycle;
  int     errors;

  logic [31:0] taps [256];

  // Freeze the pipeline as the output FIFO does
  // With seven chips waiting, out_ready low and no push, issue_advance toggles every cycle, so
  // each issued sample is followed by a one-cycle freeze of the later stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_advance <= 1'b1;
      advance <= 1'b1;
    end else begin
      case (pattern)
        1: issue_advance <= !issue_advance;
        2: issue_advance <= $urandom_range(99) < 55;
        default: issue_advance <= 1'b1;
      endcase
      advance <= issue_advance;
    end
  end

  // Issue channel jobs as the sequencer does
  int issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 0;
    end else if (feeding && issue_advance && issued < SAMPLES) begin
      issued <= issued + 1;
    end
  end

  always_comb begin
    issue_valid = feeding && issued < SAMPLES;
    issue_position = 7'(issued);
    issue_job = '0;
    issue_job.kind = JOB_CHANNEL;
    issue_job.antenna = issued[7];
    issue_job.tap_slot = FEED_SLOT;
  end

  // Read another tap slot as the tail regenerator does
  logic [4:0] tail_index;
  logic       tail_due;
  logic [7:0] tail_due_address;
  int         tail_reads;

  assign tail_tap_read = tail_enable && (pattern != 2 || tail_coin);
  assign tail_tap_address = {TAIL_SLOT, tail_index};

  always @(posedge clk) begin
    tail_coin <= $urandom_range(99) < 70;
    tail_due <= tail_tap_grant;
    tail_due_address <= tail_tap_address;
    if (tail_tap_grant) begin
      tail_index <= tail_index + 5'd1;
      tail_reads <= tail_reads + 1;
    end
    if (tail_due && tap_read_data !== taps[tail_due_address]) begin
      if (errors < 10) begin
        $display("feed_tb: ERROR tail read of 0x%02h gave %08h, expected %08h", tail_due_address, tap_read_data,
                 taps[tail_due_address]);
      end
      errors = errors + 1;
    end
  end

  // Count tap words that wait through a freeze in which the tail reads
  logic feed_due;
  logic held;
  logic exposed;
  int   exposed_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_due <= 1'b0;
      held <= 1'b0;
      exposed <= 1'b0;
      exposed_words <= 0;
    end else begin
      feed_due <= feed_tap_read;
      if (feed_due) begin
        held <= 1'b1;
        exposed <= tail_tap_grant && !issue_advance;
      end else if (held && advance) begin
        held <= 1'b0;
        exposed_words <= exposed_words + int'(exposed);
      end else if (held && tail_tap_grant && !issue_advance) begin
        exposed <= 1'b1;
      end
    end
  end

  // Check every transform input sample
  int          checked;
  logic [6:0]  position;
  logic [6:0]  bin;
  logic [31:0] expected;

  always @(posedge clk) begin
    if (rst_n && advance && fft_in_valid) begin
      position = 7'(checked);
      bin = {<<{position}};
      expected = (bin[6:4] == 3'd0) ? taps[{FEED_SLOT, checked[7], bin[3:0]}] : 32'd0;
      if (fft_in_data !== expected || fft_in_first !== (position == 7'd0) || fft_in_inverse !== 1'b0
          || fft_in_scale !== SCALE_CHANNEL) begin
        if (errors < 10) begin
          $display("feed_tb: ERROR sample %0d (antenna %0d, bin %0d): data %08h first %0d scale %02h, expected %08h",
                   checked, checked[7], bin, fft_in_data, fft_in_first, fft_in_scale, expected);
        end
        errors = errors + 1;
      end
      checked = checked + 1;
    end
  end

  // Send one tap set over the stream
  task automatic send_set(input logic [2:0] user, input logic [2:0] slot);
    for (int beat = 0; beat < 32; beat++) begin
      @(negedge clk);
      taps[{slot, 5'(beat)}] = $urandom;
      tap_valid = 1'b1;
      tap_user = user;
      tap_last = (beat == 31);
      {tap_i, tap_q} = taps[{slot, 5'(beat)}];
      while (!tap_ready) @(negedge clk);
    end
    @(negedge clk);
    tap_valid = 1'b0;
    tap_last = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "free";
    pattern = (mode == "alternate") ? 1 : (mode == "random") ? 2 : 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("feed_tb: mode %s, seed %0d", mode, seed);

    // Reset
    errors = 0;
    checked = 0;
    cycle = 0;
    tail_index = 5'd0;
    tail_reads = 0;
    tail_due = 1'b0;
    feeding = 1'b0;
    tail_enable = 1'b0;
    tap_valid = 1'b0;
    tap_user = 3'd0;
    tap_last = 1'b0;
    tap_i = 16'd0;
    tap_q = 16'd0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Load the slot of the channel jobs and the slot of the tail reads
    $display("feed_tb: loading tap slots %0d and %0d", FEED_SLOT, TAIL_SLOT);
    send_set(3'd0, FEED_SLOT);
    send_set(3'd1, TAIL_SLOT);
    repeat (4) @(negedge clk);
    if (set_pending !== 1'b1 || tap_error_event !== 1'b0) begin
      $display("feed_tb: ERROR tap sets were not queued");
      errors = errors + 1;
    end

    // Run four channel jobs against tail reads
    $display("feed_tb: feeding %0d channel samples", SAMPLES);
    tail_enable = 1'b1;
    feeding = 1'b1;
    while (checked < SAMPLES && cycle < WATCHDOG) @(negedge clk);
    tail_enable = 1'b0;
    repeat (8) @(negedge clk);

    // Judge the run
    $display("feed_tb: %0d samples checked, %0d tail reads, %0d tap words held through a freeze with a tail read",
             checked, tail_reads, exposed_words);
    if (checked != SAMPLES) begin
      $display("feed_tb: ERROR watchdog at cycle %0d", cycle);
      errors = errors + 1;
    end
    if (pattern != 0 && exposed_words == 0) begin
      $display("feed_tb: ERROR no tap word waited through a freeze with a tail read");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("FEED PASS");
    end else begin
      $display("feed_tb: %0d errors", errors);
      $display("FEED FAIL");
    end
    $finish;
  end

endmodule
