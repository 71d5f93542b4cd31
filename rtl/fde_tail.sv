// Tail regenerator

module fde_tail #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // transform output capture
  input  logic        capture_valid,
  input  logic [6:0]  capture_index,
  input  logic [31:0] capture_data,
  input  logic        capture_prev,
  input  logic [2:0]  capture_user,
  input  logic [2:0]  capture_tap_slot,
  input  logic        capture_prev_ok,

  // taps memory read port
  output logic        tail_tap_read,
  output logic [7:0]  tail_tap_address,
  input  logic        tail_tap_grant,
  input  logic [31:0] tap_read_data,

  // feed read port of the tails memory
  input  logic        feed_tails_read,
  input  logic [7:0]  feed_tails_address,
  output logic [31:0] tails_read_data,

  // status
  output logic [5:0]  c_ready,
  output logic        busy
);

  localparam int LAST_BASE = 14 - (14 % LANES);
  localparam int ITEM = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [1:0] {IDLE, LOAD, READ, WRITE} phase_t;

  logic                 gated_clk;
  logic                 capture_hit;
  logic                 capture_start;
  logic                 capture_end;
  logic [3:0]           capture_entry;

  // job queue, kept in tails words 192 to 255
  // Four queued jobs let one lane, at about 300 cycles a job, keep up with six I1 captures 128 cycles apart.
  logic [2:0]           job_user [4];
  logic [2:0]           job_tap_slot [4];
  logic                 job_prev [4];
  logic                 job_prev_ok [4];
  logic [3:0]           occupied;
  logic [1:0]           write_pointer;
  logic [1:0]           load_pointer;
  logic [2:0]           waiting;

  // capture write queue
  logic [37:0]          pending [4];
  logic [1:0]           pending_head;
  logic [1:0]           pending_tail;
  logic [2:0]           pending_count;
  logic                 pending_pop;
  logic                 pending_push;
  logic                 capture_direct;
  logic                 stored_last;

  // samples of the job in the lanes
  logic [31:0]          samples [15];
  logic                 window_busy;
  logic                 job_ready;
  logic [2:0]           window_user;
  logic [2:0]           window_tap_slot;
  logic                 window_prev;
  logic                 window_prev_ok;

  // issue stage
  logic                 antenna;
  logic [3:0]           base;
  logic [3:0]           step;
  logic                 bank;
  logic                 last_step;
  logic                 last_group;
  logic                 hold;
  logic                 issue;

  // tap and sample stages
  logic                 x_valid;
  logic                 x_first;
  logic                 x_last;
  logic                 x_release;
  logic                 x_bank;
  logic [3:0]           x_entry;
  logic [31:0]          tap_register;
  logic                 p_valid;
  logic                 p_first;
  logic                 p_last;
  logic                 p_release;
  logic                 p_bank;
  logic [3:0]           p_entry;
  logic signed [15:0]   tap_re;
  logic signed [16:0]   tap_difference;
  logic signed [16:0]   tap_sum;
  logic signed [15:0]   lane_re [LANES];
  logic signed [15:0]   lane_im [LANES];
  logic signed [16:0]   lane_sum [LANES];
  logic [31:0]          sample;

  // product and accumulate stages
  logic                 m_valid;
  logic                 m_first;
  logic                 m_last;
  logic                 m_bank;
  logic                 a_valid;
  logic                 a_first;
  logic                 a_last;
  logic                 a_bank;
  logic                 r_last;
  logic                 r_bank;
  logic signed [35:0]   sum_re [LANES];
  logic signed [35:0]   sum_im [LANES];

  // result banks
  logic [31:0]          result [2][LANES];
  logic [1:0]           bank_pending;
  logic [1:0]           bank_full;
  logic [2:0]           bank_user [2];
  logic                 bank_antenna [2];
  logic [3:0]           bank_base [2];
  logic [3:0]           bank_count [2];
  logic                 bank_read [2];
  logic                 bank_prev [2];
  logic                 bank_job_last [2];

  // memory engine
  phase_t               phase;
  logic                 drain;
  logic [3:0]           item;
  logic                 engine_request;
  logic                 engine_grant;
  logic                 engine_write;
  logic [7:0]           engine_address;
  logic                 read_issued;
  logic                 read_captured;
  logic                 read_load;
  logic                 captured_load;
  logic [3:0]           read_item;
  logic [3:0]           captured_item;
  logic [31:0]          tails_capture;
  logic                 reads_quiet;
  logic                 last_write;
  logic [31:0]          old_value;
  logic signed [16:0]   difference_re;
  logic signed [16:0]   difference_im;
  logic [31:0]          correction;
  logic                 memory_enable;
  logic                 memory_write;
  logic [7:0]           memory_address;
  logic [31:0]          memory_data;

  // Gate the clock while idle
  assign capture_hit = capture_valid && (capture_index[6:4] == 3'b111) && (capture_index[3:0] != 4'd0);
  assign capture_entry = capture_index[3:0] - 4'd1;
  assign capture_start = capture_hit && (capture_entry == 4'd0);
  assign capture_end = capture_hit && (capture_entry == 4'd14);
  assign busy = (occupied != '0) || window_busy || (bank_pending != '0) || (pending_count != '0);

  fde_clock_gate u_clock_gate (
    .clock      (clk),
    .enable     (capture_hit || busy),
    .test_enable(scan_mode),
    .gated_clock(gated_clk)
  );

  // Queue captured chips 113 to 127 for the memory
  // A sample goes straight to the memory when nothing waits, so the queue only holds the words that feed reads displaced.
  assign capture_direct = capture_hit && (pending_count == '0) && !feed_tails_read;
  assign pending_pop = (pending_count != '0) && !feed_tails_read;
  assign pending_push = capture_hit && !capture_direct;
  assign stored_last = capture_direct ? (capture_entry == 4'd14) : (pending_pop && (pending[pending_head][35:32] == 4'd14));

  always_ff @(posedge gated_clk) begin
    if (pending_push) begin
      pending[pending_tail] <= {write_pointer, capture_entry, capture_data};
    end
    if (capture_end) begin
      job_user[write_pointer] <= capture_user;
      job_tap_slot[write_pointer] <= capture_tap_slot;
      job_prev[write_pointer] <= capture_prev;
      job_prev_ok[write_pointer] <= capture_prev_ok;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_head <= '0;
      pending_tail <= '0;
      pending_count <= '0;
      occupied <= '0;
      write_pointer <= '0;
      waiting <= '0;
    end else begin
      if (pending_push) begin
        pending_tail <= pending_tail + 2'd1;
      end
      if (pending_pop) begin
        pending_head <= pending_head + 2'd1;
      end
      pending_count <= pending_count + 3'(pending_push) - 3'(pending_pop);
      if (capture_start) begin
        occupied[write_pointer] <= 1'b1;
      end
      if (capture_end) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (phase == LOAD && item == 4'd15 && reads_quiet) begin
        occupied[load_pointer] <= 1'b0;
      end
      waiting <= waiting + 3'(stored_last) - 3'((phase == LOAD) && (item == 4'd15) && reads_quiet);
    end
  end

  // Issue one tap read a step
  assign last_step = (step == 4'd14 - base);
  assign last_group = last_step && (base == 4'(LAST_BASE)) && antenna;
  assign hold = last_step && bank_pending[bank];
  assign tail_tap_read = job_ready && !hold;
  assign tail_tap_address = {window_tap_slot, antenna, base + step + 4'd1};
  assign issue = tail_tap_read && tail_tap_grant;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      antenna <= 1'b0;
      base <= '0;
      step <= '0;
      bank <= 1'b0;
    end else if (issue) begin
      if (!last_step) begin
        step <= step + 4'd1;
      end else begin
        step <= '0;
        bank <= !bank;
        if (base != 4'(LAST_BASE)) begin
          base <= base + 4'(LANES);
        end else begin
          base <= '0;
          antenna <= !antenna;
        end
      end
    end
  end

  // Reserve a result bank with the last step of a group
  always_ff @(posedge gated_clk) begin
    if (issue && last_step) begin
      bank_user[bank] <= window_user;
      bank_antenna[bank] <= antenna;
      bank_base[bank] <= base;
      bank_count[bank] <= (base > 4'(15 - LANES)) ? 4'd15 - base : 4'(LANES);
      bank_read[bank] <= !window_prev && window_prev_ok;
      bank_prev[bank] <= window_prev;
      bank_job_last[bank] <= last_group;
    end
  end

  // Carry the step down the pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      p_valid <= 1'b0;
      m_valid <= 1'b0;
      a_valid <= 1'b0;
      r_last <= 1'b0;
    end else begin
      x_valid <= issue;
      p_valid <= x_valid;
      m_valid <= p_valid;
      a_valid <= m_valid;
      r_last <= a_valid && a_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      x_first <= (step == 4'd0);
      x_last <= last_step;
      x_release <= last_group;
      x_bank <= bank;
      x_entry <= 4'd14 - step;
    end
    p_first <= x_first;
    p_last <= x_last;
    p_release <= x_release;
    p_bank <= x_bank;
    p_entry <= x_entry;
    m_first <= p_first;
    m_last <= p_last;
    m_bank <= p_bank;
    a_first <= m_first;
    a_last <= m_last;
    a_bank <= m_bank;
    r_bank <= a_bank;
  end

  // Capture the tap
  always_ff @(posedge gated_clk) begin
    if (x_valid) begin
      tap_register <= tap_read_data;
    end
  end

  // Form the Gauss terms and shift the sample window
  assign sample = samples[p_entry];

  always_ff @(posedge gated_clk) begin
    if (p_valid) begin
      tap_re <= tap_register[31:16];
      tap_difference <= $signed({tap_register[15], tap_register[15:0]}) - $signed({tap_register[31], tap_register[31:16]});
      tap_sum <= $signed({tap_register[31], tap_register[31:16]}) + $signed({tap_register[15], tap_register[15:0]});
      lane_re[0] <= sample[31:16];
      lane_im[0] <= sample[15:0];
      lane_sum[0] <= $signed({sample[31], sample[31:16]}) + $signed({sample[15], sample[15:0]});
      for (int l = 1; l < LANES; l++) begin
        lane_re[l] <= p_first ? 16'sd0 : lane_re[l-1];
        lane_im[l] <= p_first ? 16'sd0 : lane_im[l-1];
        lane_sum[l] <= p_first ? 17'sd0 : lane_sum[l-1];
      end
    end
  end

  // Run the MAC lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fde_mac_lane u_lane (
      .clk           (gated_clk),
      .tap_re        (tap_re),
      .tap_difference(tap_difference),
      .tap_sum       (tap_sum),
      .sample_re     (lane_re[l]),
      .sample_im     (lane_im[l]),
      .sample_sum    (lane_sum[l]),
      .accumulate    (a_valid),
      .restart       (a_first),
      .sum_re        (sum_re[l]),
      .sum_im        (sum_im[l])
    );
  end

  // Round the tails into the reserved bank
  function automatic logic [15:0] round_tail(input logic signed [35:0] sum);
    logic signed [21:0] scaled;
    scaled = 22'((sum + 36'sd8192) >>> 14);
    if (scaled > 22'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return scaled[15:0];
    end
  endfunction

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign old_value = result[drain][captured_item[ITEM-1:0]];
  assign difference_re = $signed({old_value[31], old_value[31:16]}) - $signed({tails_capture[31], tails_capture[31:16]});
  assign difference_im = $signed({old_value[15], old_value[15:0]}) - $signed({tails_capture[15], tails_capture[15:0]});
  assign correction = {saturate(difference_re), saturate(difference_im)};

  always_ff @(posedge gated_clk) begin
    if (r_last) begin
      for (int l = 0; l < LANES; l++) begin
        result[r_bank][l] <= {round_tail(sum_re[l]), round_tail(sum_im[l])};
      end
    end
    if (read_captured && !captured_load) begin
      result[drain][captured_item[ITEM-1:0]] <= correction;
    end
  end

  // Load a job, read t_prev and write c or t_prev
  assign reads_quiet = !read_issued && !read_captured;

  always_comb begin
    case (phase)
      LOAD: engine_request = (item != 4'd15);
      READ: engine_request = (item != bank_count[drain]);
      WRITE: engine_request = 1'b1;
      default: engine_request = 1'b0;
    endcase
  end

  assign engine_write = (phase == WRITE);
  assign engine_address = (phase == LOAD) ? {2'b11, load_pointer, item}
                                          : {bank_user[drain], bank_antenna[drain], bank_base[drain] + item};
  assign engine_grant = engine_request && !feed_tails_read && !capture_direct && (pending_count == '0);
  assign last_write = engine_grant && engine_write && (item == bank_count[drain] - 4'd1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      drain <= 1'b0;
      item <= '0;
      read_issued <= 1'b0;
      read_captured <= 1'b0;
      load_pointer <= '0;
      window_busy <= 1'b0;
      job_ready <= 1'b0;
    end else begin
      read_issued <= engine_grant && !engine_write;
      read_captured <= read_issued;
      if (issue && last_group) begin
        job_ready <= 1'b0;
      end
      if (p_valid && p_release) begin
        window_busy <= 1'b0;
      end
      case (phase)
        IDLE: begin
          if (bank_full[drain]) begin
            phase <= bank_read[drain] ? READ : WRITE;
          end else if ((waiting != '0) && !window_busy) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          if (engine_grant) begin
            item <= item + 4'd1;
          end else if ((item == 4'd15) && reads_quiet) begin
            item <= '0;
            phase <= IDLE;
            load_pointer <= load_pointer + 2'd1;
            window_busy <= 1'b1;
            job_ready <= 1'b1;
          end
        end
        READ: begin
          if (engine_grant) begin
            item <= item + 4'd1;
          end else if ((item == bank_count[drain]) && reads_quiet) begin
            item <= '0;
            phase <= WRITE;
          end
        end
        default: begin
          if (last_write) begin
            item <= '0;
            drain <= !drain;
            phase <= IDLE;
          end else if (engine_grant) begin
            item <= item + 4'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == LOAD && item == 4'd15 && reads_quiet) begin
      window_user <= job_user[load_pointer];
      window_tap_slot <= job_tap_slot[load_pointer];
      window_prev <= job_prev[load_pointer];
      window_prev_ok <= job_prev_ok[load_pointer];
    end
    if (read_issued) begin
      tails_capture <= tails_read_data;
    end
    if (engine_grant) begin
      read_item <= item;
      read_load <= (phase == LOAD);
    end
    captured_item <= read_item;
    captured_load <= read_load;
    if (read_captured && captured_load) begin
      samples[captured_item] <= tails_capture;
    end
  end

  // Track bank state and finished corrections
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_pending <= '0;
      bank_full <= '0;
      c_ready <= '0;
    end else begin
      if (issue && last_step) begin
        bank_pending[bank] <= 1'b1;
      end
      if (r_last) begin
        bank_full[r_bank] <= 1'b1;
      end
      if (last_write) begin
        bank_pending[drain] <= 1'b0;
        bank_full[drain] <= 1'b0;
        if (bank_job_last[drain] && !bank_prev[drain]) begin
          c_ready[bank_user[drain]] <= 1'b1;
        end
      end
      if (capture_start) begin
        c_ready[capture_user] <= 1'b0;
      end
    end
  end

  // Share the tails memory with the feed and the capture queue
  always_comb begin
    memory_enable = 1'b1;
    memory_write = 1'b1;
    memory_address = {2'b11, pending[pending_head][37:32]};
    memory_data = pending[pending_head][31:0];
    if (feed_tails_read) begin
      memory_write = 1'b0;
      memory_address = feed_tails_address;
    end else if (pending_count != '0) begin
      memory_write = 1'b1;
    end else if (capture_hit) begin
      memory_address = {2'b11, write_pointer, capture_entry};
      memory_data = capture_data;
    end else begin
      memory_enable = engine_request;
      memory_write = engine_write;
      memory_address = engine_address;
      memory_data = result[drain][item[ITEM-1:0]];
    end
  end

  fde_sram_1p_256x32 u_tails (
    .clk       (clk),
    .enable    (memory_enable),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(memory_data),
    .read_data (tails_read_data)
  );

  // Check queue space and the correction deadline
  always @(posedge clk) begin
    if (rst_n && capture_start) begin
      assert (!occupied[write_pointer]);
    end
    if (rst_n && pending_push && !pending_pop) begin
      assert (pending_count != 3'd4);
    end
    if (rst_n && feed_tails_read) begin
      assert (c_ready[feed_tails_address[7:5]]);
    end
  end

endmodule
