// Weight unit testbench

`timescale 1ns/1ps

module weight_tb;

  localparam int SETS = 8;
  localparam int BLOCK = 3840;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] cfg_noise;
  logic        comb_read = 1'b0;
  logic        comb_memory = 1'b0;
  logic [8:0]  comb_address = '0;
  logic [63:0] weights_read_data0;
  logic [63:0] weights_read_data1;
  logic        t_write = 1'b0;
  logic        t_memory = 1'b0;
  logic [8:0]  t_address = '0;
  logic [31:0] t_data = '0;
  logic        t_upper = 1'b0;
  logic        start = 1'b0;
  logic [2:0]  start_slot = '0;
  logic        busy;
  logic        done;

  fde_weight dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .cfg_noise         (cfg_noise),
    .comb_read         (comb_read),
    .comb_memory       (comb_memory),
    .comb_address      (comb_address),
    .weights_read_data0(weights_read_data0),
    .weights_read_data1(weights_read_data1),
    .t_write           (t_write),
    .t_memory          (t_memory),
    .t_address         (t_address),
    .t_data            (t_data),
    .t_upper           (t_upper),
    .start             (start),
    .start_slot        (start_slot),
    .busy              (busy),
    .done              (done)
  );

  always #4.34 clk = !clk;

  logic [34:0] sets [SETS];
  logic [63:0] words [SETS*256];
  logic [63:0] shadow [2][512];
  logic [63:0] final_word [2][512];
  bit          in_flight [2][512];
  string       test_name;
  int          errors = 0;
  int          checked = 0;
  int          slowest = 0;
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check every combiner read against the shadow copy
  logic        check_pending = 1'b0;
  logic        check_memory;
  logic [8:0]  check_address;

  always @(posedge clk) begin
    if (check_pending) begin
      automatic logic [63:0] seen = check_memory ? weights_read_data1 : weights_read_data0;
      automatic bit ok = (seen === shadow[check_memory][check_address]) ||
                         (in_flight[check_memory][check_address] && seen === final_word[check_memory][check_address]);
      checked++;
      if (!ok) begin
        errors++;
        if (errors < 10) begin
          $display("weight_tb: ERROR cycle %0d memory %0d address %03x read %016x expected %016x",
                   cycle, check_memory, check_address, seen, shadow[check_memory][check_address]);
        end
      end
    end
    check_pending <= comb_read;
    check_memory <= comb_memory;
    check_address <= comb_address;

    // Follow the T-job writes of this edge
    if (t_write && t_upper) begin
      shadow[t_memory][t_address][63:32] = t_data;
    end
    if (t_write && !t_upper) begin
      shadow[t_memory][t_address][31:0] = t_data;
    end
  end

  task automatic tick();
    @(posedge clk);
    #0.5;
  endtask

  // Write one tap set through the T-job port
  task automatic write_channel(input int set, input int slot);
    for (int half = 0; half < 2; half++) begin
      for (int b = 0; b < 128; b++) begin
        automatic logic [63:0] h = words[set*256 + b];
        automatic logic [8:0] address = {2'(slot % 4), 7'(b)};
        t_write = 1'b1;
        t_memory = 1'(slot / 4);
        t_address = address;
        t_upper = (half == 0);
        t_data = (half == 0) ? h[63:32] : h[31:0];
        comb_read = ($urandom_range(1) == 1);
        comb_memory = !t_memory;
        comb_address = 9'($urandom);
        tick();
      end
    end
    t_write = 1'b0;
    comb_read = 1'b0;
  endtask

  // Load the combiner as the block schedule does, or at random
  task automatic drive_load(input int slot, input int phase, input longint started);
    automatic int position = int'((cycle - started + phase) % BLOCK);
    automatic int job_slot = position / 128;
    automatic bit combining = (job_slot >= 3 && job_slot <= 8) ||
                              (job_slot >= 12 && job_slot <= 27 && (job_slot % 3) == 0);
    comb_read = 1'b0;
    t_write = 1'b0;
    if (test_name == "schedule") begin
      if (combining) begin
        comb_read = 1'b1;
        comb_memory = 1'(slot / 4);
        comb_address = {2'((slot + 1) % 4), 7'(position % 128)};
      end
    end else begin
      if ($urandom_range(99) < 45) begin
        comb_read = 1'b1;
        comb_memory = 1'($urandom_range(1));
        comb_address = 9'($urandom);
      end
      if ($urandom_range(99) < 10) begin
        t_memory = comb_read ? !comb_memory : 1'($urandom_range(1));
        t_address = {2'((slot + 2) % 4), 7'($urandom)};
        t_upper = 1'($urandom_range(1));
        t_data = $urandom;
        t_write = 1'b1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "schedule";
    end
    $readmemh("tests/cases/weight_sets/sets.hex", sets);
    $readmemh("tests/cases/weight_sets/words.hex", words);
    $display("weight_tb: test=%s, %0d tap sets", test_name, SETS);
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 512; a++) begin
        shadow[m][a] = 64'hx;
      end
    end
    cfg_noise = '0;
    repeat (10) tick();
    rst_n = 1'b1;
    repeat (5) tick();

    for (int set = 0; set < SETS; set++) begin
      automatic int slot = int'(sets[set][34:32]);
      automatic longint started;
      automatic int mismatches = 0;
      write_channel(set, slot);
      for (int b = 0; b < 128; b++) begin
        final_word[slot / 4][{2'(slot % 4), 7'(b)}] = words[set*256 + 128 + b];
        in_flight[slot / 4][{2'(slot % 4), 7'(b)}] = 1'b1;
      end

      // Start and then disturb the noise input
      start = 1'b1;
      start_slot = 3'(slot);
      cfg_noise = sets[set][31:0];
      started = cycle;
      tick();
      start = 1'b0;
      cfg_noise = $urandom;
      while (!done) begin
        drive_load(slot, 142 + 40 * set, started);
        tick();
        if (cycle - started > 4000) begin
          break;
        end
      end
      comb_read = 1'b0;
      t_write = 1'b0;
      if (!done) begin
        errors++;
        $display("weight_tb: ERROR set %0d never finished", set);
      end
      if (int'(cycle - started) > slowest) begin
        slowest = int'(cycle - started);
      end
      for (int b = 0; b < 128; b++) begin
        shadow[slot / 4][{2'(slot % 4), 7'(b)}] = words[set*256 + 128 + b];
        in_flight[slot / 4][{2'(slot % 4), 7'(b)}] = 1'b0;
      end

      // Read the slot back through the combiner port
      tick();
      for (int b = 0; b < 128; b++) begin
        comb_read = 1'b1;
        comb_memory = 1'(slot / 4);
        comb_address = {2'(slot % 4), 7'(b)};
        tick();
      end
      comb_read = 1'b0;
      tick();
      tick();
      $display("weight_tb: set %0d slot %0d noise %08x done after %0d cycles, %0d reads checked, %0d errors",
               set, slot, sets[set][31:0], int'(cycle - started), checked, errors);
    end

    $display("weight_tb: %0d reads checked, %0d errors, slowest set %0d cycles", checked, errors, slowest);
    if (errors == 0) begin
      $display("WEIGHT PASS");
    end else begin
      $display("WEIGHT FAIL");
    end
    $finish;
  end

endmodule
