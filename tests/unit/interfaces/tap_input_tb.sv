// Tap input testbench

`timescale 1ns/1ps

module tap_input_tb;

  localparam real CLK_HALF = 4.34;

  logic        clk;
  logic        rst_n;
  logic        tap_valid;
  logic        tap_ready;
  logic [2:0]  tap_user;
  logic        tap_last;
  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic        feed_tap_read;
  logic [7:0]  feed_tap_address;
  logic [31:0] tap_read_data;
  logic        tail_tap_read;
  logic [7:0]  tail_tap_address;
  logic        tail_tap_grant;
  logic        set_pending;
  logic [2:0]  set_user;
  logic [2:0]  set_slot;
  logic        set_take;
  logic        slot_free;
  logic [2:0]  slot_free_index;
  logic        tap_error_event;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  fde_tap_input dut (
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
    .set_take        (set_take),
    .slot_free       (slot_free),
    .slot_free_index (slot_free_index),
    .tap_error_event (tap_error_event)
  );

  // Sets to send: beats, user of each beat, last flag
  integer send_beats [128];
  integer send_user_first [128];
  integer send_user_other [128];
  integer send_count;
  integer send_index;
  integer send_beat;
  integer send_gap;

  // Stimulus settings
  integer valid_percent;
  integer feed_percent;
  integer tail_percent;
  integer take_percent;
  integer retire_delay;
  logic   retire_enabled;

  // Model
  logic [31:0] memory [256];
  logic [255:0] memory_known;
  logic [7:0]  busy;
  logic        in_progress;
  integer      current_slot;
  integer      current_user;
  logic        current_mismatch;
  integer      current_beats;
  integer      queue_user [16];
  integer      queue_slot [16];
  integer      queue_write;
  integer      queue_read;
  logic        expect_error_pulse;
  logic        running;

  // Readback and retirement by the sequencer model
  integer readback_slot;
  integer readback_index;
  integer retire_slot [16];
  integer retire_time [16];
  integer retire_count;

  logic        check_pending;
  logic [31:0] check_value;
  integer      check_address;

  integer cycle;
  integer errors;
  integer good_sets;
  integer bad_sets;
  integer errors_seen;
  integer stall_cycles;
  integer words_checked;

  function automatic logic [31:0] tap_word(input integer set_number, input integer beat);
    return 32'(set_number * 65537 + beat * 2654435 + 32'h1234);
  endfunction

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors = errors + 1;
      if (errors < 20) begin
        $display("tap_input: ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  function automatic integer lowest_free();
    for (int s = 0; s < 8; s++) begin
      if (!busy[s]) return s;
    end
    return -1;
  endfunction

  task automatic add_set(input integer beats, input integer user_first, input integer user_other);
    send_beats[send_count] = beats;
    send_user_first[send_count] = user_first;
    send_user_other[send_count] = user_other;
    send_count = send_count + 1;
  endtask

  task automatic model_reset();
    busy = 8'd0;
    in_progress = 1'b0;
    queue_write = 0;
    queue_read = 0;
    expect_error_pulse = 1'b0;
    readback_slot = -1;
    retire_count = 0;
    check_pending = 1'b0;
    running = 1'b0;
  endtask

  // One clock cycle of stimulus, model and checks
  task automatic step();
    logic   feed;
    logic   tail;
    integer feed_address;
    integer tail_address;
    logic   accept;
    integer slot;
    integer index;
    logic   good;
    logic   mismatch;
    integer user;

    @(posedge clk);
    #1;
    cycle = cycle + 1;
    running = rst_n;

    // Check last cycle's read and error pulse
    if (check_pending) begin
      check(tap_read_data === check_value, $sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", check_address,
            tap_read_data, check_value));
      words_checked = words_checked + 1;
    end
    check_pending = 1'b0;
    check(tap_error_event === expect_error_pulse, $sformatf("tap_error_event %0d, expected %0d", tap_error_event,
          expect_error_pulse));
    if (tap_error_event === 1'b1) errors_seen = errors_seen + 1;
    expect_error_pulse = 1'b0;

    // Check the queue head
    check(set_pending === (queue_write != queue_read), "set_pending");
    if (queue_write != queue_read) begin
      check(set_user === 3'(queue_user[queue_read % 16]) && set_slot === 3'(queue_slot[queue_read % 16]),
            $sformatf("queue head user %0d slot %0d, expected user %0d slot %0d", set_user, set_slot,
                      queue_user[queue_read % 16], queue_slot[queue_read % 16]));
    end

    // Drive the sequencer
    set_take = 1'b0;
    slot_free = 1'b0;
    slot_free_index = 3'd0;
    if (readback_slot < 0 && queue_write != queue_read && ($urandom % 100) < take_percent) begin
      set_take = 1'b1;
      readback_slot = queue_slot[queue_read % 16];
      readback_index = 0;
      queue_read = queue_read + 1;
    end
    if (retire_enabled && retire_count > 0 && cycle >= retire_time[0]) begin
      slot_free = 1'b1;
      slot_free_index = 3'(retire_slot[0]);
      for (int k = 0; k + 1 < retire_count; k++) begin
        retire_slot[k] = retire_slot[k + 1];
        retire_time[k] = retire_time[k + 1];
      end
      retire_count = retire_count - 1;
    end

    // Drive the feed and the tail reads
    feed = 1'b0;
    feed_address = $urandom % 256;
    if (readback_slot >= 0 && !set_take) begin
      feed = 1'b1;
      feed_address = readback_slot * 32 + readback_index;
      readback_index = readback_index + 1;
      if (readback_index == 32) begin
        retire_slot[retire_count] = readback_slot;
        retire_time[retire_count] = cycle + retire_delay;
        retire_count = retire_count + 1;
        readback_slot = -1;
      end
    end else if (($urandom % 100) < feed_percent) begin
      feed = 1'b1;
    end
    tail = ($urandom % 100) < tail_percent;
    tail_address = $urandom % 256;
    feed_tap_read = feed;
    feed_tap_address = 8'(feed_address);
    tail_tap_read = tail;
    tail_tap_address = 8'(tail_address);

    // Drive the tap beat
    if (send_index < send_count && send_gap == 0) begin
      tap_valid = 1'b1;
      tap_user = 3'(send_beat == 0 ? send_user_first[send_index] : send_user_other[send_index]);
      tap_last = send_beat == send_beats[send_index] - 1;
      {tap_i, tap_q} = tap_word(send_index, send_beat);
    end else begin
      tap_valid = 1'b0;
      tap_user = 3'($urandom);
      tap_last = 1'($urandom);
      {tap_i, tap_q} = $urandom;
    end
    #1;

    // Check the port rules
    check(tail_tap_grant === (tail && !feed), "tail_tap_grant");
    check(tap_ready === (running && (in_progress || busy != 8'hFF) && !feed && !tail),
          $sformatf("tap_ready %0d with feed %0d tail %0d busy 0x%02h", tap_ready, feed, tail, busy));
    accept = tap_valid && tap_ready;
    if (tap_valid && !tap_ready) stall_cycles = stall_cycles + 1;

    // Check read data next cycle
    if (feed || tail) begin
      check_address = feed ? feed_address : tail_address;
      if (memory_known[check_address]) begin
        check_pending = 1'b1;
        check_value = memory[check_address];
      end
    end

    // Model the accepted beat
    if (accept) begin
      if (!in_progress) begin
        slot = lowest_free();
        index = 0;
        user = tap_user;
        mismatch = 1'b0;
        busy[slot] = 1'b1;
      end else begin
        slot = current_slot;
        index = current_beats;
        user = current_user;
        mismatch = current_mismatch || (tap_user != 3'(current_user));
      end
      if (index < 32) begin
        memory[slot * 32 + index] = {tap_i, tap_q};
        memory_known[slot * 32 + index] = 1'b1;
      end
      if (tap_last) begin
        good = (index == 31) && !mismatch && (user < 6);
        if (good) begin
          queue_user[queue_write % 16] = user;
          queue_slot[queue_write % 16] = slot;
          queue_write = queue_write + 1;
          good_sets = good_sets + 1;
        end else begin
          busy[slot] = 1'b0;
          expect_error_pulse = 1'b1;
          bad_sets = bad_sets + 1;
        end
        in_progress = 1'b0;
        send_index = send_index + 1;
        send_beat = 0;
        send_gap = $urandom % 3;
      end else begin
        in_progress = 1'b1;
        current_slot = slot;
        current_user = user;
        current_mismatch = mismatch;
        current_beats = (index < 32) ? index + 1 : 32;
        send_beat = send_beat + 1;
        if (($urandom % 100) >= valid_percent) send_gap = 1 + $urandom % 3;
      end
    end else if (send_gap > 0) begin
      send_gap = send_gap - 1;
    end

    // Model the retirement
    if (slot_free) begin
      busy[slot_free_index] = 1'b0;
    end
  endtask

  task automatic run_until_sent(input integer limit);
    integer start;
    start = cycle;
    while ((send_index < send_count || queue_write != queue_read || readback_slot >= 0) && cycle - start < limit) begin
      step();
    end
    check(send_index == send_count, $sformatf("only %0d of %0d sets sent", send_index, send_count));
  endtask

  task automatic report(input string phase);
    $display("tap_input: %s: %0d good sets, %0d malformed, %0d error pulses, %0d stall cycles, %0d words read back",
             phase, good_sets, bad_sets, errors_seen, stall_cycles, words_checked);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    good_sets = 0;
    bad_sets = 0;
    errors_seen = 0;
    stall_cycles = 0;
    words_checked = 0;
    send_count = 0;
    send_index = 0;
    send_beat = 0;
    send_gap = 0;
    memory_known = '0;
    valid_percent = 100;
    feed_percent = 0;
    tail_percent = 0;
    take_percent = 100;
    retire_delay = 5;
    retire_enabled = 1'b1;
    rst_n = 1'b0;
    tap_valid = 1'b0;
    feed_tap_read = 1'b0;
    tail_tap_read = 1'b0;
    set_take = 1'b0;
    slot_free = 1'b0;
    model_reset();
    repeat (3) @(posedge clk);
    #1;
    check(tap_ready === 1'b0, "tap_ready during reset");
    rst_n = 1'b1;

    $display("tap_input: good sets back to back");
    for (int u = 0; u < 6; u++) add_set(32, u, u);
    run_until_sent(2000);
    report("good");

    $display("tap_input: malformed sets");
    add_set(31, 2, 2);
    add_set(33, 2, 2);
    add_set(1, 1, 1);
    add_set(32, 6, 6);
    add_set(32, 7, 7);
    add_set(32, 3, 4);
    add_set(32, 5, 2);
    add_set(64, 0, 0);
    add_set(32, 4, 4);
    add_set(2, 0, 0);
    add_set(32, 0, 0);
    run_until_sent(4000);
    report("malformed");
    check(bad_sets == 9 && errors_seen == 9, "malformed set count");

    $display("tap_input: back-pressure from the feed, the tail reads and gaps");
    valid_percent = 70;
    feed_percent = 30;
    tail_percent = 30;
    take_percent = 5;
    for (int k = 0; k < 40; k++) add_set(($urandom % 8 == 0) ? 31 : 32, k % 6, ($urandom % 10 == 0) ? (k + 1) % 6 : k % 6);
    run_until_sent(40000);
    report("back-pressure");

    $display("tap_input: all slots taken");
    retire_enabled = 1'b0;
    take_percent = 100;
    feed_percent = 0;
    tail_percent = 0;
    for (int k = 0; k < 10; k++) add_set(32, k % 6, k % 6);
    for (int k = 0; k < 1500; k++) step();
    check(busy == 8'hFF && !in_progress && tap_ready === 1'b0 && tap_valid === 1'b1,
          $sformatf("no stall with every slot taken: busy 0x%02h, in progress %0d, ready %0d, sent %0d of %0d", busy, in_progress,
                    tap_ready, send_index, send_count));
    report("slots full");
    retire_enabled = 1'b1;
    run_until_sent(4000);
    report("slots freed");

    $display("tap_input: reset in the middle of a set");
    add_set(32, 1, 1);
    add_set(32, 2, 2);
    for (int k = 0; k < 20; k++) step();
    @(posedge clk);
    #1 rst_n = 1'b0;
    tap_valid = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    check(tap_ready === 1'b0 && set_pending === 1'b0, "outputs during reset");
    model_reset();
    send_index = send_count;
    send_beat = 0;
    send_gap = 0;
    rst_n = 1'b1;
    add_set(32, 3, 3);
    add_set(32, 4, 4);
    run_until_sent(4000);
    report("reset");
    check(good_sets == 51 && bad_sets == 18, "sets after the reset");

    if (errors == 0) begin
      $display("tap_input: PASS");
    end else begin
      $display("tap_input: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("tap_input: FAIL (watchdog)");
    $finish;
  end

endmodule
