// Antenna input testbench

`timescale 1ns/1ps

module input_tb;

  localparam real CLK_HALF = 4.34;

  logic        clk;
  logic        rst_n;
  logic        ant_valid;
  logic [11:0] ant0_i;
  logic [11:0] ant0_q;
  logic [11:0] ant1_i;
  logic [11:0] ant1_q;
  logic [6:0]  cfg_align;
  logic        cfg_load;
  logic [1:0]  feed_chip_read;
  logic [7:0]  feed_chip_address;
  logic [31:0] chip_read_data0;
  logic [31:0] chip_read_data1;
  logic        block_pending;
  logic        block_half;
  logic        block_restart;
  logic        block_start;
  logic        block_end;
  logic        drop_event;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  fde_input dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (1'b0),
    .ant_valid        (ant_valid),
    .ant0_i           (ant0_i),
    .ant0_q           (ant0_q),
    .ant1_i           (ant1_i),
    .ant1_q           (ant1_q),
    .cfg_align        (cfg_align),
    .cfg_load         (cfg_load),
    .feed_chip_read   (feed_chip_read),
    .feed_chip_address(feed_chip_address),
    .chip_read_data0  (chip_read_data0),
    .chip_read_data1  (chip_read_data1),
    .block_pending    (block_pending),
    .block_half       (block_half),
    .block_restart    (block_restart),
    .block_start      (block_start),
    .block_end        (block_end),
    .drop_event       (drop_event)
  );

  // Test stimulus settings, changed by the phases
  integer gap_min;
  integer gap_max;
  integer start_delay;
  integer hold_cycles;
  logic   stress_reads;

  // Model state
  integer model_q;
  logic [6:0] model_align;
  logic   model_filling;
  logic   model_fill_half;
  logic   model_next_half;
  logic   model_restart_next;
  logic [1:0] model_busy;
  integer model_fill_q0;
  integer model_fill_restart;
  integer model_count0;
  integer model_count1;
  integer model_drops;
  integer model_overflows;
  logic   expect_drop_pulse;

  // Expected blocks in order
  integer expect_half [64];
  integer expect_restart [64];
  integer expect_q0 [64];
  integer expect_write;
  integer expect_read;

  // Sequencer and feed state
  integer seq_state;
  integer seq_wait;
  integer seq_slot;
  integer seq_position;
  integer seq_half;
  integer seq_q0;
  logic   seq_check;
  integer seq_check_antenna;
  integer seq_check_q;

  integer cycle;
  integer next_beat;
  logic   beat_pending_model;
  integer errors;
  integer blocks_checked;
  integer chips_checked;
  integer drops_seen;
  integer restarts_seen;
  integer max_fill;

  function automatic logic [11:0] chip_value(input integer q, input integer antenna, input integer part);
    integer mixed;
    mixed = q * 1103 + antenna * 2741 + part * 1597;
    return 12'((mixed ^ (q >>> 3)) & 32'hFFF);
  endfunction

  function automatic logic [31:0] chip_word(input integer q, input integer antenna);
    logic [11:0] i_part;
    logic [11:0] q_part;
    i_part = chip_value(q, antenna, 0);
    q_part = chip_value(q, antenna, 1);
    return {{4{i_part[11]}}, i_part, {4{q_part[11]}}, q_part};
  endfunction

  function automatic integer bit_reverse7(input integer p);
    integer r;
    r = 0;
    for (int b = 0; b < 7; b++) begin
      r = r | (((p >> b) & 1) << (6 - b));
    end
    return r;
  endfunction

  // Antenna read by the feed in a job slot, or -1
  function automatic integer slot_antenna(input integer slot);
    if (slot == 0 || slot == 9) return 0;
    if (slot == 1 || slot == 10) return 1;
    if (slot >= 11 && slot <= 25 && (slot - 11) % 3 == 0) return 0;
    if (slot >= 13 && slot <= 25 && (slot - 13) % 3 == 0) return 1;
    return -1;
  endfunction

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors = errors + 1;
      if (errors < 20) begin
        $display("input: ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  task automatic model_reset();
    model_q = 0;
    model_align = 7'd0;
    model_filling = 1'b0;
    model_fill_half = 1'b0;
    model_next_half = 1'b0;
    model_restart_next = 1'b1;
    model_busy = 2'b00;
    model_count0 = 0;
    model_count1 = 0;
    expect_write = 0;
    expect_read = 0;
    expect_drop_pulse = 1'b0;
    seq_state = 0;
    seq_check = 1'b0;
    beat_pending_model = 1'b0;
  endtask

  // Process the beat taken by the input register in this cycle
  task automatic model_beat();
    integer n;
    logic full;
    logic drop;
    logic push;
    n = (model_q - model_align) & 127;
    full = (model_count0 == 8) || (model_count1 == 8);
    drop = 1'b0;
    push = 1'b0;
    if (model_filling) begin
      if (full) begin
        drop = 1'b1;
        model_overflows = model_overflows + 1;
        model_filling = 1'b0;
      end else begin
        push = 1'b1;
      end
    end else if (n == 0) begin
      if (model_busy[model_next_half] || full) begin
        drop = 1'b1;
        if (!model_busy[model_next_half]) begin
          model_overflows = model_overflows + 1;
        end
      end else begin
        push = 1'b1;
        model_filling = 1'b1;
        model_fill_half = model_next_half;
        model_fill_q0 = model_q;
        model_fill_restart = model_restart_next;
        model_restart_next = 1'b0;
      end
    end
    if (drop) begin
      model_restart_next = 1'b1;
      model_drops = model_drops + 1;
      expect_drop_pulse = 1'b1;
    end
    if (push && n == 127) begin
      model_filling = 1'b0;
      model_busy[model_fill_half] = 1'b1;
      model_next_half = !model_fill_half;
      expect_half[expect_write % 64] = model_fill_half;
      expect_restart[expect_write % 64] = model_fill_restart;
      expect_q0[expect_write % 64] = model_fill_q0;
      expect_write = expect_write + 1;
    end
    if (push) begin
      model_count0 = model_count0 + 1;
      model_count1 = model_count1 + 1;
    end
    model_q = model_q + 1;
  endtask

  // Apply an alignment load in this cycle
  task automatic model_load(input logic [6:0] align);
    if (align != model_align) begin
      model_filling = 1'b0;
      model_restart_next = 1'b1;
    end
    model_align = align;
  endtask

  task automatic drive_beat();
    ant_valid = 1'b1;
    ant0_i = chip_value(model_q + (beat_pending_model ? 1 : 0), 0, 0);
    ant0_q = chip_value(model_q + (beat_pending_model ? 1 : 0), 0, 1);
    ant1_i = chip_value(model_q + (beat_pending_model ? 1 : 0), 1, 0);
    ant1_q = chip_value(model_q + (beat_pending_model ? 1 : 0), 1, 1);
  endtask

  // One clock cycle of stimulus, model and checks
  task automatic step(input logic load, input logic [6:0] align);
    integer antenna;
    integer position;
    logic read0;
    logic read1;
    integer count0_before;
    integer count1_before;

    @(posedge clk);
    #1;
    cycle = cycle + 1;

    // Check read data of the previous cycle
    if (seq_check) begin
      check((seq_check_antenna == 0 ? chip_read_data0 : chip_read_data1) === chip_word(seq_check_q, seq_check_antenna),
            $sformatf("antenna %0d chip of stream index %0d read 0x%08h, expected 0x%08h", seq_check_antenna, seq_check_q,
                      seq_check_antenna == 0 ? chip_read_data0 : chip_read_data1, chip_word(seq_check_q, seq_check_antenna)));
      chips_checked = chips_checked + 1;
    end
    seq_check = 1'b0;

    // Check the drop pulse
    check(drop_event === expect_drop_pulse, $sformatf("drop_event %0d, expected %0d", drop_event, expect_drop_pulse));
    if (drop_event === 1'b1) begin
      drops_seen = drops_seen + 1;
    end
    expect_drop_pulse = 1'b0;

    // Drive the configuration
    cfg_load = load;
    if (load) begin
      cfg_align = align;
      model_load(align);
    end

    // Take the beat driven last cycle
    count0_before = model_count0;
    count1_before = model_count1;
    if (beat_pending_model) begin
      model_beat();
    end
    beat_pending_model = 1'b0;

    // Drive the feed
    read0 = 1'b0;
    read1 = 1'b0;
    block_start = 1'b0;
    block_end = 1'b0;
    feed_chip_address = 8'(cycle * 29);
    case (seq_state)
      0: begin
        if (block_pending === 1'b1) begin
          seq_wait = seq_wait + 1;
          if (seq_wait > start_delay) begin
            block_start = 1'b1;
            check(expect_read < expect_write, "block_pending without an expected block");
            check(block_half === 1'(expect_half[expect_read % 64]), $sformatf("block_half %0d, expected %0d",
                  block_half, expect_half[expect_read % 64]));
            check(block_restart === 1'(expect_restart[expect_read % 64]), $sformatf("block_restart %0d, expected %0d",
                  block_restart, expect_restart[expect_read % 64]));
            if (block_restart === 1'b1) begin
              restarts_seen = restarts_seen + 1;
            end
            seq_half = expect_half[expect_read % 64];
            seq_q0 = expect_q0[expect_read % 64];
            expect_read = expect_read + 1;
            seq_state = 1;
            seq_slot = 0;
            seq_position = 0;
          end
        end else begin
          seq_wait = 0;
        end
      end
      1: begin
        antenna = slot_antenna(seq_slot);
        if (stress_reads) begin
          antenna = seq_slot % 2;
        end
        position = bit_reverse7(seq_position);
        if (antenna >= 0) begin
          read0 = antenna == 0;
          read1 = antenna == 1;
          feed_chip_address = 8'(seq_half * 128 + position);
          seq_check = 1'b1;
          seq_check_antenna = antenna;
          seq_check_q = seq_q0 + position;
        end
        seq_position = seq_position + 1;
        if (seq_position == 128) begin
          seq_position = 0;
          seq_slot = seq_slot + 1;
          if (seq_slot == 28) begin
            seq_state = 2;
            seq_wait = 0;
          end
        end
      end
      default: begin
        seq_wait = seq_wait + 1;
        if (seq_wait >= hold_cycles) begin
          block_end = 1'b1;
          model_busy[seq_half] = 1'b0;
          blocks_checked = blocks_checked + 1;
          seq_state = 0;
          seq_wait = 0;
        end
      end
    endcase
    feed_chip_read = {read1, read0};

    // Model the FIFO drain
    if (count0_before > 0 && !read0) model_count0 = model_count0 - 1;
    if (count1_before > 0 && !read1) model_count1 = model_count1 - 1;
    if (model_count0 > max_fill) max_fill = model_count0;
    if (model_count1 > max_fill) max_fill = model_count1;

    // Drive the next beat
    ant_valid = 1'b0;
    if (rst_n && cycle >= next_beat) begin
      drive_beat();
      beat_pending_model = 1'b1;
      next_beat = cycle + gap_min + ($urandom % (gap_max - gap_min + 1));
    end
  endtask

  task automatic run_cycles(input integer cycles);
    for (int k = 0; k < cycles; k++) begin
      step(1'b0, 7'd0);
    end
  endtask

  task automatic apply_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    ant_valid = 1'b1;
    block_start = 1'b0;
    block_end = 1'b0;
    feed_chip_read = 2'b00;
    cfg_load = 1'b0;
    cfg_align = 7'd0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    ant_valid = 1'b0;
    model_reset();
    next_beat = cycle + 3;
  endtask

  task automatic report(input string phase);
    $display("input: %s: %0d blocks, %0d chips read back, %0d drops (model %0d), %0d restarts, FIFO peak %0d",
             phase, blocks_checked, chips_checked, drops_seen, model_drops, restarts_seen, max_fill);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    blocks_checked = 0;
    chips_checked = 0;
    drops_seen = 0;
    model_drops = 0;
    model_overflows = 0;
    restarts_seen = 0;
    max_fill = 0;
    gap_min = 30;
    gap_max = 30;
    start_delay = 0;
    hold_cycles = 10;
    stress_reads = 1'b0;
    rst_n = 1'b0;
    ant_valid = 1'b0;
    ant0_i = 12'd0;
    ant0_q = 12'd0;
    ant1_i = 12'd0;
    ant1_q = 12'd0;
    seq_wait = 0;
    apply_reset();

    $display("input: regular spacing of 30 cycles");
    run_cycles(4 * 3840);
    report("regular");
    check(drops_seen == 0, "drops with regular spacing");

    $display("input: irregular spacing down to the 20-cycle minimum");
    gap_min = 20;
    gap_max = 40;
    run_cycles(6 * 3840);
    report("irregular");
    check(drops_seen == 0, "drops with irregular spacing");

    $display("input: every job slot reading, beats at the 20-cycle minimum");
    gap_min = 20;
    gap_max = 20;
    stress_reads = 1'b1;
    run_cycles(8 * 3840);
    stress_reads = 1'b0;
    report("feed conflicts");
    check(max_fill == 7, $sformatf("FIFO peak %0d, expected 7 with 128-cycle reads at 20-cycle spacing", max_fill));
    check(model_overflows == 0, "FIFO overflow with 128-cycle reads at 20-cycle spacing");

    $display("input: ALIGN changes");
    gap_min = 30;
    gap_max = 30;
    hold_cycles = 10;
    run_cycles(1000);
    for (int k = 0; k < 6; k++) begin
      repeat (1500 + k * 701) step(1'b0, 7'd0);
      step(1'b1, 7'(37 * k + 5));
    end
    step(1'b1, 7'(37 * 5 + 5));
    run_cycles(300);
    while (!beat_pending_model) step(1'b0, 7'd0);
    step(1'b1, 7'd100);
    run_cycles(4 * 3840);
    report("align");

    $display("input: whole-block drops when the sequencer falls behind");
    start_delay = 5000;
    run_cycles(6 * 3840);
    start_delay = 0;
    run_cycles(3 * 3840);
    report("drops");
    check(model_drops > 0, "no drop provoked");

    $display("input: FIFO overflow when the spacing rule is broken");
    gap_min = 2;
    gap_max = 4;
    stress_reads = 1'b1;
    run_cycles(3 * 3840);
    gap_min = 30;
    gap_max = 30;
    stress_reads = 1'b0;
    run_cycles(4 * 3840);
    report("overflow");
    check(model_overflows > 0, "no FIFO overflow provoked");

    $display("input: reset in the middle of a block");
    run_cycles(1234);
    apply_reset();
    run_cycles(5 * 3840);
    report("reset");

    check(drops_seen == model_drops, "drop count");
    check(blocks_checked > 25, "too few blocks");
    if (errors == 0) begin
      $display("input: PASS");
    end else begin
      $display("input: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("input: FAIL (watchdog)");
    $finish;
  end

endmodule
