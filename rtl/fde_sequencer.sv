// Job sequencer

module fde_sequencer
  import fde_job_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       advance,
  input  logic [5:0] cfg_enable,
  input  logic       block_pending,
  input  logic       block_half,
  input  logic       block_restart,
  output logic       block_start,
  output logic       block_end,
  input  logic       set_pending,
  input  logic [2:0] set_user,
  input  logic [2:0] set_slot,
  output logic       set_take,
  output logic       slot_free,
  output logic [2:0] slot_free_index,
  input  logic       weight_done,
  output logic       block_event,
  output logic [5:0] valid,
  output logic       issue_valid,
  output logic [6:0] issue_position,
  output job_t       issue_job
);

  localparam int USERS = 6;
  localparam int WEIGHT_SLOTS = 8;
  localparam logic [4:0] LAST_USER_SLOT = 5'd27;
  localparam logic [4:0] FIRST_TAP_SLOT = 5'd28;
  localparam logic [4:0] LAST_TAP_SLOT = 5'd29;
  localparam logic [4:0] RELEASE_SLOT = 5'd26;

  typedef struct packed {
    logic       valid;
    logic [2:0] user;
    logic [2:0] tap_slot;
    logic [2:0] weight_slot;
  } tap_set_t;

  logic       running;
  logic [4:0] slot;
  logic [6:0] position;
  job_t       job;
  job_t       next_job;
  job_t       first_job;
  job_t       table_job;
  logic       cycle_active;
  logic       start;
  logic       last_position;
  logic       take_taps;
  logic       ending;
  logic       block_update;
  logic       block_clk;

  logic [5:0] active;
  logic [5:0] prev_ok;
  logic [5:0] was_active;
  logic [5:0] has_slots;
  logic [2:0] tap_slot_table [USERS];
  logic [2:0] weight_slot_table [USERS];
  logic [WEIGHT_SLOTS-1:0] weight_busy_slots;
  logic [2:0] free_weight_slot;
  tap_set_t   new_set;
  tap_set_t   ready_set;
  logic       retire_valid;
  logic [2:0] retire_slot;

  logic [5:0] start_valid;
  logic [5:0] start_active;
  logic [2:0] takeover_user;
  logic       takeover;
  logic       takeover_old;

  logic [7:0] done_count;
  logic [7:0] takeover_count;
  logic [7:0] done_ahead;

  logic [2:0] table_user;
  logic       table_antenna;
  job_kind_t  table_kind;

  // Decode block control
  assign start = !running && block_pending;
  assign cycle_active = running || start;
  assign last_position = position == 7'd127;
  assign take_taps = running && last_position && (slot == LAST_USER_SLOT) && set_pending && !block_pending;
  assign ending = running && last_position && ((slot == LAST_USER_SLOT && !take_taps) || slot == LAST_TAP_SLOT);

  // Pulse block and tap set events
  assign block_start = advance && start;
  assign block_event = advance && ending;
  assign set_take = advance && take_taps;
  assign slot_free = advance && start && retire_valid;
  assign slot_free_index = retire_slot;

  // Release the chip buffer half after the last chip read
  // The last F job reads its chips in slot 25, so the half is handed back at the start of slot 26
  // and the input can fill it while the last passes and any T jobs still run.
  assign block_end = advance && running && (slot == RELEASE_SLOT) && (position == 7'd0);

  // Issue the current slot
  assign issue_valid = cycle_active && (job.kind != JOB_IDLE);
  assign issue_position = position;
  assign issue_job = job;

  // Look up the job of the next slot
  always_comb begin
    table_kind = JOB_IDLE;
    table_user = 3'd0;
    table_antenna = 1'b0;
    case (slot + 5'd1)
      5'd1: begin
        table_kind = JOB_ANTENNA;
        table_antenna = 1'b1;
      end
      5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8: begin
        table_kind = JOB_FIRST_PASS;
        table_user = 3'(slot - 5'd2);
      end
      5'd9: table_kind = JOB_CORRECTED;
      5'd10: begin
        table_kind = JOB_CORRECTED;
        table_antenna = 1'b1;
      end
      5'd11: begin
        table_kind = JOB_CORRECTED;
        table_user = 3'd1;
      end
      5'd12: table_kind = JOB_SECOND_PASS;
      5'd13: begin
        table_kind = JOB_CORRECTED;
        table_user = 3'd1;
        table_antenna = 1'b1;
      end
      5'd14: begin
        table_kind = JOB_CORRECTED;
        table_user = 3'd2;
      end
      5'd15: begin
        table_kind = JOB_SECOND_PASS;
        table_user = 3'd1;
      end
      5'd16: begin
        table_kind = JOB_CORRECTED;
        table_user = 3'd2;
        table_antenna = 1'b1;
      end
      5'd17: begin
        table_kind = JOB_CORRECTED;
        table_user = 3'd3;
      end
      5'd18: begin
        table_kind = JOB_SECOND_PASS;
        table_user = 3'd2;
      end
      5'd19: begin
        table_kind = JOB_CORRECTED;
        table_user = 3'd3;
        table_antenna = 1'b1;
      end
      5'd20: begin
        table_kind = JOB_CORRECTED;
        table_user = 3'd4;
      end
      5'd21: begin
        table_kind = JOB_SECOND_PASS;
        table_user = 3'd3;
      end
      5'd22: begin
        table_kind = JOB_CORRECTED;
        table_user = 3'd4;
        table_antenna = 1'b1;
      end
      5'd23: begin
        table_kind = JOB_CORRECTED;
        table_user = 3'd5;
      end
      5'd24: begin
        table_kind = JOB_SECOND_PASS;
        table_user = 3'd4;
      end
      5'd25: begin
        table_kind = JOB_CORRECTED;
        table_user = 3'd5;
        table_antenna = 1'b1;
      end
      5'd27: begin
        table_kind = JOB_SECOND_PASS;
        table_user = 3'd5;
      end
      default: table_kind = JOB_IDLE;
    endcase
  end

  // Fill in the user fields
  always_comb begin
    table_job = job;
    table_job.kind = table_kind;
    table_job.user = table_user;
    table_job.antenna = table_antenna;
    table_job.spectrum_half = 1'b0;
    table_job.tap_slot = tap_slot_table[table_user];
    table_job.weight_slot = weight_slot_table[table_user];
    table_job.prev_ok = prev_ok[table_user];
    if (table_kind == JOB_CORRECTED || table_kind == JOB_SECOND_PASS) begin
      table_job.spectrum_half = !table_user[0];
    end
    if (table_kind != JOB_ANTENNA && !active[table_user]) begin
      table_job.kind = JOB_IDLE;
    end
  end

  // Build the first job of a block
  always_comb begin
    first_job = '0;
    first_job.kind = JOB_ANTENNA;
    first_job.chip_half = block_half;
  end

  // Pick the lowest free weight slot
  always_comb begin
    free_weight_slot = 3'd0;
    for (int w = WEIGHT_SLOTS - 1; w >= 0; w--) begin
      if (!weight_busy_slots[w]) begin
        free_weight_slot = 3'(w);
      end
    end
  end

  // Choose the next descriptor
  always_comb begin
    next_job = table_job;
    if (!cycle_active || ending) begin
      next_job = first_job;
    end else if (take_taps) begin
      next_job = '0;
      next_job.kind = JOB_CHANNEL;
      next_job.user = set_user;
      next_job.tap_slot = set_slot;
      next_job.weight_slot = free_weight_slot;
    end else if (slot == FIRST_TAP_SLOT) begin
      next_job = job;
      next_job.antenna = 1'b1;
    end
  end

  // Step slot and position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= 5'd0;
      position <= 7'd0;
      job <= '0;
    end else if (advance) begin
      if (cycle_active) begin
        running <= !ending;
        position <= position + 7'd1;
        if (ending) begin
          slot <= 5'd0;
        end else if (last_position) begin
          slot <= slot + 5'd1;
        end
      end
      if (!cycle_active || last_position) begin
        job <= next_job;
      end
    end
  end

  // Apply enables and takeover at block start
  // The set whose T jobs ran two block starts ago takes over, so its weights are complete.
  assign takeover = ready_set.valid;
  assign takeover_user = ready_set.user;
  assign takeover_old = has_slots[takeover_user];

  always_comb begin
    start_valid = valid & cfg_enable;
    if (takeover) begin
      start_valid[takeover_user] = cfg_enable[takeover_user];
    end
    start_active = cfg_enable & start_valid;
  end

  // Gate the block-start bank
  // It loads only at a block start and when a tap set is taken, which is at most twice a block.
  // Open the gate in reset too. A reset held low from power-up has no falling edge, so in
  // simulation the registers take their reset values only on a clock edge.
  assign block_update = (advance && (start || take_taps)) || !rst_n;

  fde_clock_gate u_block_gate (
    .clock      (clk),
    .enable     (block_update),
    .test_enable(scan_mode),
    .gated_clock(block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 6'd0;
      active <= 6'd0;
      prev_ok <= 6'd0;
      was_active <= 6'd0;
      has_slots <= 6'd0;
      retire_valid <= 1'b0;
      retire_slot <= 3'd0;
      new_set <= '0;
      ready_set <= '0;
      weight_busy_slots <= '0;
      for (int u = 0; u < USERS; u++) begin
        tap_slot_table[u] <= 3'd0;
        weight_slot_table[u] <= 3'd0;
      end
    end else if (advance) begin
      if (start) begin
        valid <= start_valid;
        active <= start_active;
        prev_ok <= start_active & was_active & {USERS{!block_restart}};
        was_active <= start_active;
        ready_set <= new_set;
        new_set <= '0;
        retire_valid <= takeover && takeover_old;
        retire_slot <= tap_slot_table[takeover_user];
        if (takeover) begin
          has_slots[takeover_user] <= 1'b1;
          tap_slot_table[takeover_user] <= ready_set.tap_slot;
          weight_slot_table[takeover_user] <= ready_set.weight_slot;
          if (takeover_old) begin
            weight_busy_slots[weight_slot_table[takeover_user]] <= 1'b0;
          end
        end
      end

      // Claim a weight slot for the new tap set
      if (take_taps) begin
        new_set.valid <= 1'b1;
        new_set.user <= set_user;
        new_set.tap_slot <= set_slot;
        new_set.weight_slot <= free_weight_slot;
        weight_busy_slots[free_weight_slot] <= 1'b1;
      end
    end
  end

  // Count finished weight sets for the takeover check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= 8'd0;
      takeover_count <= 8'd0;
    end else begin
      if (weight_done) begin
        done_count <= done_count + 8'd1;
      end
      if (advance && start && takeover) begin
        takeover_count <= takeover_count + 8'd1;
      end
    end
  end

  assign done_ahead = done_count - takeover_count;

  // Check slot bookkeeping
  always_ff @(posedge clk) begin
    if (rst_n && advance) begin
      weight_slot_free_check: assert (!take_taps || !(&weight_busy_slots))
        else $error("no free weight slot for a tap set");
      takeover_ready_check: assert (!(start && takeover) || done_ahead == 8'd1 || done_ahead == 8'd2)
        else $error("tap set takes over before its weights are written");
    end
  end

endmodule
