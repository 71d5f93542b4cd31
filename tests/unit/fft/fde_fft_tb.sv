// Transform unit testbench

module fde_fft_tb;

  localparam int LATENCY = 141;
  localparam int MAX_JOBS = 64;
  localparam int MAX_SLOTS = MAX_JOBS * 400;
  localparam string CASES = "tests/cases/unit_fft";

  logic        clk;
  logic        rst_n;
  logic        advance;
  logic        scan_mode;
  logic        in_valid;
  logic        in_first;
  logic        in_inverse;
  logic [6:0]  in_scale;
  logic [31:0] in_data;
  logic        out_valid;
  logic        out_first;
  logic [6:0]  out_index;
  logic [31:0] out_data;

  logic [31:0] job_words [MAX_JOBS];
  logic [31:0] input_words [MAX_JOBS * 128];
  logic [31:0] expect_words [MAX_JOBS * 128];
  logic [15:0] count_words [1];

  logic        slot_valid [MAX_SLOTS];
  logic        slot_first [MAX_SLOTS];
  logic        slot_inverse [MAX_SLOTS];
  logic [6:0]  slot_scale [MAX_SLOTS];
  logic [31:0] slot_data [MAX_SLOTS];

  int jobs;
  int slots;
  int slot;
  int seed;
  int freeze_percent;
  int freeze_left;
  int job_cycle;
  int freeze_cycles;
  int outputs;
  int errors;
  int job_errors;
  int starts [MAX_JOBS];
  int started;
  real period_ns;

  fde_fft dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .scan_mode (scan_mode),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_inverse(in_inverse),
    .in_scale  (in_scale),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_index (out_index),
    .out_data  (out_data)
  );

  // Generate clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.68;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Load cases and lay out job cycles
  initial begin
    int position;
    int gap;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("freeze=%d", freeze_percent)) begin
      freeze_percent = 20;
    end
    void'($urandom(seed));
    $readmemh({CASES, "/count.hex"}, count_words);
    $readmemh({CASES, "/jobs.hex"}, job_words);
    $readmemh({CASES, "/input.hex"}, input_words);
    $readmemh({CASES, "/expect.hex"}, expect_words);
    jobs = int'(count_words[0]);
    $display("loaded %0d jobs from %s, seed %0d, freeze %0d%%", jobs, CASES, seed, freeze_percent);
    slots = 0;
    for (int j = 0; j < jobs; j++) begin
      gap = int'(job_words[j][31:16]);
      for (int i = 0; i < gap; i++) begin
        slot_valid[slots] = 1'b0;
        slot_first[slots] = 1'b0;
        slot_inverse[slots] = 1'b0;
        slot_scale[slots] = 7'h55;
        slot_data[slots] = 32'hDEAD_BEEF;
        slots++;
      end
      for (position = 0; position < 128; position++) begin
        slot_valid[slots] = 1'b1;
        slot_first[slots] = position == 0;
        slot_inverse[slots] = job_words[j][8];
        slot_scale[slots] = job_words[j][6:0];
        slot_data[slots] = input_words[j * 128 + position];
        slots++;
      end
    end
    for (int i = 0; i < LATENCY + 8; i++) begin
      slot_valid[slots] = 1'b0;
      slot_first[slots] = 1'b0;
      slot_inverse[slots] = 1'b0;
      slot_scale[slots] = '0;
      slot_data[slots] = '0;
      slots++;
    end
  end

  // Reset with random freezes
  initial begin
    rst_n = 1'b0;
    scan_mode = 1'b0;
    advance = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_inverse = 1'b0;
    in_scale = '0;
    in_data = '0;
    slot = 0;
    freeze_left = 0;
    job_cycle = 0;
    freeze_cycles = 0;
    outputs = 0;
    errors = 0;
    job_errors = 0;
    started = 0;
    repeat (10) begin
      @(posedge clk);
      advance <= ($urandom_range(1) == 1);
    end
    @(posedge clk);
    rst_n <= 1'b1;
  end

  task automatic drive(input int index);
    in_valid <= slot_valid[index];
    in_first <= slot_first[index];
    in_inverse <= slot_inverse[index];
    in_scale <= slot_scale[index];
    in_data <= slot_data[index];
  endtask

  // Check outputs in each job cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (advance) begin
        if (in_valid && in_first) begin
          starts[started] = job_cycle;
          started++;
        end
        if (out_valid) begin
          int job;
          job = outputs / 128;
          if (out_index != 7'(outputs % 128)) begin
            $display("ERROR job %0d: index %0d, expected %0d", job, out_index, outputs % 128);
            job_errors++;
          end
          if (out_first != (outputs % 128 == 0)) begin
            $display("ERROR job %0d bin %0d: out_first %b", job, outputs % 128, out_first);
            job_errors++;
          end
          if (out_first && (job_cycle - starts[job] != LATENCY)) begin
            $display("ERROR job %0d: latency %0d cycles, expected %0d", job, job_cycle - starts[job], LATENCY);
            job_errors++;
          end
          if (out_data !== expect_words[outputs]) begin
            if (job_errors < 4) begin
              $display("ERROR job %0d bin %0d: got %08h, expected %08h", job, outputs % 128, out_data,
                       expect_words[outputs]);
            end
            job_errors++;
          end
          if (out_first && job == 0) begin
            $display("latency %0d job cycles", job_cycle - starts[job]);
          end
          outputs++;
          if (outputs % 128 == 0) begin
            $display("job %0d of %0d: inverse %b scale %07b, %0d errors", job, jobs,
                     job_words[job][8], job_words[job][6:0], job_errors);
            errors += job_errors;
            job_errors = 0;
          end
        end
        job_cycle++;
        if (slot + 1 < slots) begin
          slot <= slot + 1;
          drive(slot + 1);
        end
      end
      if (!advance) begin
        freeze_cycles++;
      end

      // Pick next freeze
      if (freeze_left > 0) begin
        advance <= 1'b0;
        freeze_left <= freeze_left - 1;
      end else if (freeze_percent > 0 && $urandom_range(999) < 4) begin
        advance <= 1'b0;
        freeze_left <= $urandom_range(80, 20);
      end else begin
        advance <= ($urandom_range(99) >= freeze_percent);
      end
    end else begin
      drive(0);
    end
  end

  // Finish or time out
  initial begin
    int limit;
    wait (rst_n);
    limit = 4 * MAX_SLOTS;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge clk);
      if (slot + 1 >= slots && outputs >= jobs * 128) begin
        break;
      end
    end
    $display("%0d outputs checked, %0d job cycles, %0d frozen cycles", outputs, job_cycle, freeze_cycles);
    if (outputs != jobs * 128) begin
      $display("ERROR %0d outputs, expected %0d", outputs, jobs * 128);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
