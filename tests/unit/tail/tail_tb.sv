// Tail unit testbench

`timescale 1ns/1ps

module tail_tb;

  parameter int LANES = 2;

  localparam int MAX_JOBS = 256;
  localparam int SLOTS_PER_BLOCK = 30;
  localparam int LATENCY = 146;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        capture_valid;
  logic [6:0]  capture_index;
  logic [31:0] capture_data;
  logic        capture_prev;
  logic [2:0]  capture_user;
  logic [2:0]  capture_tap_slot;
  logic        capture_prev_ok;
  logic        tail_tap_read;
  logic [7:0]  tail_tap_address;
  logic        feed_tap_read;
  logic [31:0] tap_read_data;
  logic        feed_tails_read;
  logic [7:0]  feed_tails_address;
  logic [31:0] tails_read_data;
  logic [5:0]  c_ready;
  logic        busy;

  fde_tail #(.LANES(LANES)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .capture_valid     (capture_valid),
    .capture_index     (capture_index),
    .capture_data      (capture_data),
    .capture_prev      (capture_prev),
    .capture_user      (capture_user),
    .capture_tap_slot  (capture_tap_slot),
    .capture_prev_ok   (capture_prev_ok),
    .tail_tap_read     (tail_tap_read),
    .tail_tap_address  (tail_tap_address),
    .tail_tap_grant    (!feed_tap_read),
    .tap_read_data     (tap_read_data),
    .feed_tails_read   (feed_tails_read),
    .feed_tails_address(feed_tails_address),
    .tails_read_data   (tails_read_data),
    .c_ready           (c_ready),
    .busy              (busy)
  );

  always #4.34 clk = !clk;

  // case files
  logic [31:0] taps [256];
  logic [23:0] jobs [MAX_JOBS];
  logic [31:0] samples [MAX_JOBS*15];
  logic [31:0] expect_words [MAX_JOBS*30];
  logic [15:0] count_word [1];
  int          job_count;
  bit          cur_active [64][6];
  int          cur_job_of [64][6];

  // test state
  string       case_dir;
  string       test_name;
  bit          conflict;
  longint      cycle = 0;
  longint      job_cycle = 0;
  logic        advance;
  logic [31:0] expected_c [6][30];
  longint      ready_cycle [6];
  bit          margin_open [6];
  longint      worst_margin = 1 << 30;
  int          checked = 0;
  int          errors = 0;
  int          busy_cycles = 0;
  int          most_held = 0;
  int          blocks;
  int          next_job = 0;
  bit          check_pending = 1'b0;
  logic [31:0] check_value;
  logic [7:0]  check_address;
  logic [5:0]  ready_before;
  int          recent_start [6];
  int          since_read = 0;

  function automatic int bitrev7(input int p);
    int r = 0;
    for (int b = 0; b < 7; b++) begin
      r = (r << 1) | ((p >> b) & 1);
    end
    return r;
  endfunction

  // Model the taps memory port
  always_ff @(posedge clk) begin
    if (feed_tap_read) begin
      tap_read_data <= $urandom;
    end else if (tail_tap_read) begin
      tap_read_data <= taps[tail_tap_address];
    end
  end

  // Load the case
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/tail_nominal";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "schedule";
    end
    conflict = (test_name == "conflict");
    $readmemh({case_dir, "/taps.hex"}, taps);
    $readmemh({case_dir, "/jobs.hex"}, jobs);
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/expect.hex"}, expect_words);
    $readmemh({case_dir, "/count.hex"}, count_word);
    job_count = int'(count_word[0]);
    for (int j = 0; j < job_count; j++) begin
      automatic int slot = int'(jobs[j][23:8]);
      if (!jobs[j][7]) begin
        cur_active[slot / SLOTS_PER_BLOCK][jobs[j][5:3]] = 1'b1;
        cur_job_of[slot / SLOTS_PER_BLOCK][jobs[j][5:3]] = j;
      end
    end
    blocks = int'(jobs[job_count-1][23:8]) / SLOTS_PER_BLOCK + 1;
    $display("tail_tb: LANES=%0d test=%s case=%s, %0d jobs in %0d blocks", LANES, test_name, case_dir, job_count, blocks);
  end

  // Drive captures, feed reads and the job clock
  always @(posedge clk) begin
    automatic int slot_in_block;
    automatic int block;
    automatic int position;
    automatic int start;
    automatic bit tails_read = 1'b0;
    automatic logic [7:0] tails_address = '0;
    automatic bit tap_read = 1'b0;

    cycle <= cycle + 1;
    if (cycle == 20) begin
      rst_n <= 1'b1;
    end

    // Check the previous feed read
    if (check_pending && (tails_read_data !== check_value)) begin
      errors++;
      if (errors < 10) begin
        $display("tail_tb: ERROR cycle %0d address %02x read %08x expected %08x", cycle, check_address, tails_read_data, check_value);
      end
    end
    if (check_pending) begin
      checked++;
    end

    capture_valid <= 1'b0;
    if (rst_n && advance) begin
      block = int'(job_cycle / (SLOTS_PER_BLOCK * 128));
      slot_in_block = int'((job_cycle / 128) % SLOTS_PER_BLOCK);
      position = int'(job_cycle % 128);

      // Stream one transform output sample
      while (next_job < job_count && job_cycle >= longint'(jobs[next_job][23:8]) * 128 + LATENCY + 128) begin
        next_job++;
      end
      if (next_job < job_count) begin
        start = int'(jobs[next_job][23:8]) * 128 + LATENCY;
        if (job_cycle >= start) begin
          automatic int index = int'(job_cycle) - start;
          capture_valid <= 1'b1;
          capture_index <= 7'(index);
          capture_data <= (index >= 113) ? samples[next_job*15 + index - 113] : $urandom;
          capture_prev <= jobs[next_job][7];
          capture_prev_ok <= jobs[next_job][6];
          capture_user <= jobs[next_job][5:3];
          capture_tap_slot <= jobs[next_job][2:0];
          if (index == 113) begin
            recent_start[jobs[next_job][5:3]] = 3;
          end
          if (index == 113 && !jobs[next_job][7]) begin
            for (int w = 0; w < 30; w++) begin
              expected_c[jobs[next_job][5:3]][w] = expect_words[next_job*30 + w];
            end
            margin_open[jobs[next_job][5:3]] = 1'b1;
          end
        end
      end

      // Read c in the F jobs
      for (int u = 0; u < 6; u++) begin
        automatic int f0 = (u == 0) ? 9 : 8 + 3 * u;
        automatic int f1 = (u == 0) ? 10 : 10 + 3 * u;
        if (block < 64 && cur_active[block][u] && (slot_in_block == f0 || slot_in_block == f1) && bitrev7(position) < 15) begin
          tails_read = 1'b1;
          tails_address = {3'(u), (slot_in_block == f1), 4'(bitrev7(position))};
          if (margin_open[u]) begin
            margin_open[u] = 1'b0;
            if (cycle - ready_cycle[u] < worst_margin) begin
              worst_margin = cycle - ready_cycle[u];
            end
          end
        end
      end

      // Read taps in the T jobs
      if ((slot_in_block == 28 || slot_in_block == 29) && bitrev7(position) < 16) begin
        tap_read = 1'b1;
      end
      job_cycle <= job_cycle + 1;
    end

    // Add random port conflicts
    for (int u = 0; u < 6; u++) begin
      if (recent_start[u] > 0) begin
        recent_start[u]--;
      end
    end
    if (conflict && rst_n) begin
      if ($urandom_range(99) < 20) begin
        tap_read = 1'b1;
      end
      if (!tails_read && since_read >= 3 && (job_cycle % 8 == 4) && $urandom_range(99) < 70) begin
        automatic int u = $urandom_range(5);
        if (c_ready[u] && recent_start[u] == 0) begin
          tails_read = 1'b1;
          tails_address = {3'(u), 1'($urandom_range(1)), 4'($urandom_range(14))};
        end
      end
    end

    since_read = tails_read ? 0 : since_read + 1;
    feed_tap_read <= tap_read;
    feed_tails_read <= tails_read;
    feed_tails_address <= tails_address;
    check_pending <= feed_tails_read;
    check_address <= feed_tails_address;
    check_value <= expected_c[feed_tails_address[7:5]][feed_tails_address[4] * 15 + feed_tails_address[3:0]];
    advance <= conflict ? ($urandom_range(99) < 80) : 1'b1;
    busy_cycles <= busy_cycles + int'(busy);
    if ($countones(dut.occupied) > most_held) begin
      most_held = $countones(dut.occupied);
    end

    // Note when each correction becomes ready
    ready_before <= c_ready;
    for (int u = 0; u < 6; u++) begin
      if (c_ready[u] && !ready_before[u]) begin
        ready_cycle[u] = cycle;
      end
    end

    if (rst_n && (job_cycle % (SLOTS_PER_BLOCK * 128) == 0) && advance && job_cycle > 0) begin
      $display("tail_tb: block %0d done at cycle %0d, %0d reads checked, %0d errors", job_cycle / (SLOTS_PER_BLOCK * 128) - 1, cycle, checked, errors);
    end

    if (job_cycle >= longint'(blocks) * SLOTS_PER_BLOCK * 128 + 400) begin
      $display("tail_tb: %0d feed reads checked, %0d errors, worst margin from c ready to F0 %0d cycles, at most %0d jobs held, busy %0d of %0d cycles",
               checked, errors, worst_margin, most_held, busy_cycles, cycle);
      if (errors == 0 && checked >= 30 * (job_count / 2) && !busy) begin
        $display("TAIL PASS");
      end else begin
        $display("TAIL FAIL");
      end
      $finish;
    end
  end

endmodule
