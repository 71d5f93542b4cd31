// Channel tap input

module fde_tap_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [2:0]  tap_user,
  input  logic        tap_last,
  input  logic [15:0] tap_i,
  input  logic [15:0] tap_q,

  input  logic        feed_tap_read,
  input  logic [7:0]  feed_tap_address,
  output logic [31:0] tap_read_data,
  input  logic        tail_tap_read,
  input  logic [7:0]  tail_tap_address,
  output logic        tail_tap_grant,

  output logic        set_pending,
  output logic [2:0]  set_user,
  output logic [2:0]  set_slot,
  input  logic        set_take,
  input  logic        slot_free,
  input  logic [2:0]  slot_free_index,
  output logic        tap_error_event
);

  localparam int SETS = 8;
  localparam int SET_BEATS = 32;

  logic       running;
  logic       in_progress;
  logic [2:0] current_slot;
  logic [2:0] first_user;
  logic       user_mismatch;
  logic [5:0] beat_count;
  logic [7:0] busy_slots;
  logic       any_free;
  logic [2:0] lowest_free;
  logic       port_free;
  logic       accept;
  logic [2:0] beat_slot;
  logic [5:0] beat_index;
  logic [2:0] beat_user;
  logic       beat_mismatch;
  logic       write_beat;
  logic [7:0] write_address;
  logic [7:0] macro_address;
  logic       set_good;
  logic       set_bad;
  logic [7:0] allocate_mask;
  logic [7:0] release_mask;
  logic [7:0] retire_mask;

  logic [5:0] queue [SETS];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [3:0] queue_count;
  logic       queue_push;
  logic       queue_clk;

  // Find lowest free slot
  always_comb begin
    lowest_free = 3'd0;
    for (int s = SETS - 1; s >= 0; s--) begin
      if (!busy_slots[s]) begin
        lowest_free = 3'(s);
      end
    end
  end

  assign any_free = !(&busy_slots);

  // Grant the macro port
  assign port_free = !feed_tap_read && !tail_tap_read;
  assign tail_tap_grant = tail_tap_read && !feed_tap_read;
  assign tap_ready = running && (in_progress || any_free) && port_free;
  assign accept = tap_valid && tap_ready;

  // Place the beat
  assign beat_slot = in_progress ? current_slot : lowest_free;
  assign beat_index = in_progress ? beat_count : 6'd0;
  assign beat_user = in_progress ? first_user : tap_user;
  assign beat_mismatch = in_progress && (user_mismatch || (tap_user != first_user));
  assign write_beat = accept && (beat_index < 6'(SET_BEATS));
  assign write_address = {beat_slot, beat_index[4:0]};

  // Judge the set at its last beat
  assign set_good = accept && tap_last && (beat_index == 6'(SET_BEATS - 1)) && !beat_mismatch && (beat_user < 3'd6);
  assign set_bad = accept && tap_last && !set_good;

  // Track the set in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      in_progress <= 1'b0;
      current_slot <= 3'd0;
      first_user <= 3'd0;
      user_mismatch <= 1'b0;
      beat_count <= 6'd0;
      tap_error_event <= 1'b0;
    end else begin
      running <= 1'b1;
      tap_error_event <= set_bad;
      if (accept) begin
        in_progress <= !tap_last;
        current_slot <= beat_slot;
        first_user <= beat_user;
        user_mismatch <= beat_mismatch;
        if (beat_index < 6'(SET_BEATS)) begin
          beat_count <= beat_index + 6'd1;
        end
      end
    end
  end

  // Allocate and free slots
  // A malformed set gives its slot back in the cycle of its last beat.
  assign allocate_mask = (accept && !in_progress) ? (8'd1 << lowest_free) : 8'd0;
  assign release_mask = set_bad ? (8'd1 << beat_slot) : 8'd0;
  assign retire_mask = slot_free ? (8'd1 << slot_free_index) : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_slots <= 8'd0;
    end else begin
      busy_slots <= (busy_slots | allocate_mask) & ~release_mask & ~retire_mask;
    end
  end

  // Queue complete sets
  assign queue_push = set_good;

  fde_clock_gate u_queue_gate (
    .clock      (clk),
    .enable     (queue_push),
    .test_enable(scan_mode),
    .gated_clock(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_push) begin
      queue[queue_write] <= {beat_user, beat_slot};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (set_take && set_pending) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(set_take && set_pending);
    end
  end

  assign set_pending = queue_count != 4'd0;
  assign set_user = queue[queue_read][5:3];
  assign set_slot = queue[queue_read][2:0];

  // Select macro address
  always_comb begin
    if (feed_tap_read) begin
      macro_address = feed_tap_address;
    end else if (tail_tap_read) begin
      macro_address = tail_tap_address;
    end else begin
      macro_address = write_address;
    end
  end

  fde_sram_1p_256x32 u_taps (
    .clk       (clk),
    .enable    (feed_tap_read || tail_tap_read || write_beat),
    .write     (port_free),
    .address   (macro_address),
    .write_data({tap_i, tap_q}),
    .read_data (tap_read_data)
  );

endmodule
