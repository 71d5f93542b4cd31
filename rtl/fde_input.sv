// Antenna chip input

module fde_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        ant_valid,
  input  logic [11:0] ant0_i,
  input  logic [11:0] ant0_q,
  input  logic [11:0] ant1_i,
  input  logic [11:0] ant1_q,

  input  logic [6:0]  cfg_align,
  input  logic        cfg_load,

  input  logic [1:0]  feed_chip_read,
  input  logic [7:0]  feed_chip_address,
  output logic [31:0] chip_read_data0,
  output logic [31:0] chip_read_data1,

  output logic        block_pending,
  output logic        block_half,
  output logic        block_restart,
  input  logic        block_start,
  input  logic        block_end,
  output logic        drop_event
);

  localparam int DEPTH = 8;

  // Entry: {last, address[7:0], ant0 i, ant0 q, ant1 i, ant1 q}
  localparam int ENTRY_WIDTH = 57;

  logic        beat_valid;
  logic [47:0] beat_data;
  logic [6:0]  stream_count;
  logic [6:0]  align;
  logic        align_change;
  logic [6:0]  align_now;
  logic [6:0]  chip_index;
  logic        filling;
  logic        filling_now;
  logic        next_half;
  logic        restart_next;
  logic [1:0]  pending;
  logic [1:0]  processing;
  logic [1:0]  restart_flag;
  logic [1:0]  written0;
  logic [1:0]  written1;
  logic        start_half;
  logic        fifo_full;
  logic        target_busy;
  logic        open_block;
  logic        drop_block;
  logic        push;
  logic        push_last;
  logic        push_half;
  logic [1:0]  complete;

  logic [ENTRY_WIDTH-1:0] fifo [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer0;
  logic [2:0]  read_pointer1;
  logic [3:0]  count0;
  logic [3:0]  count1;
  logic        pop0;
  logic        pop1;
  logic [ENTRY_WIDTH-1:0] head0;
  logic [ENTRY_WIDTH-1:0] head1;
  logic [31:0] write_word0;
  logic [31:0] write_word1;
  logic        beat_clk;
  logic        fifo_clk;

  // Register port inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ant_valid;
    end
  end

  fde_clock_gate u_beat_gate (
    .clock      (clk),
    .enable     (ant_valid),
    .test_enable(scan_mode),
    .gated_clock(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (ant_valid) begin
      beat_data <= {ant0_i, ant0_q, ant1_i, ant1_q};
    end
  end

  // Apply alignment
  // A beat in the cycle of an ALIGN change is already taken with the new alignment.
  assign align_change = cfg_load && (cfg_align != align);
  assign align_now = cfg_load ? cfg_align : align;
  assign chip_index = stream_count - align_now;
  assign filling_now = filling && !align_change;

  // Decide what happens to the beat
  // The block being filled always uses next_half, which moves on only with its chip 127.
  assign fifo_full = (count0 == 4'(DEPTH)) || (count1 == 4'(DEPTH));
  assign target_busy = pending[next_half] || processing[next_half];
  assign open_block = beat_valid && !filling_now && (chip_index == 7'd0) && !target_busy && !fifo_full;
  assign drop_block = beat_valid && (filling_now ? fifo_full : (chip_index == 7'd0) && (target_busy || fifo_full));
  assign push = beat_valid && !fifo_full && (filling_now || open_block);
  assign push_last = chip_index == 7'd127;
  assign push_half = next_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_count <= 7'd0;
      align <= 7'd0;
      filling <= 1'b0;
      next_half <= 1'b0;
      restart_next <= 1'b1;
      drop_event <= 1'b0;
    end else begin
      drop_event <= drop_block;

      // Count stream beats
      if (beat_valid) begin
        stream_count <= stream_count + 7'd1;
      end

      if (cfg_load) begin
        align <= cfg_align;
      end

      // Track the block being filled
      if (align_change || drop_block) begin
        filling <= 1'b0;
        restart_next <= 1'b1;
      end
      if (open_block) begin
        filling <= 1'b1;
        restart_next <= 1'b0;
      end
      if (push && push_last) begin
        filling <= 1'b0;
        next_half <= !push_half;
      end
    end
  end

  // Track half states
  assign complete = written0 & written1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
      processing <= 2'b00;
      restart_flag <= 2'b00;
      written0 <= 2'b00;
      written1 <= 2'b00;
      start_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (open_block && next_half == 1'(h)) begin
          restart_flag[h] <= restart_next || align_change;
        end
        if (pop0 && head0[56] && head0[55] == 1'(h)) begin
          written0[h] <= 1'b1;
        end
        if (pop1 && head1[56] && head1[55] == 1'(h)) begin
          written1[h] <= 1'b1;
        end
        if (complete[h]) begin
          written0[h] <= 1'b0;
          written1[h] <= 1'b0;
          pending[h] <= 1'b1;
        end
      end

      // Hand blocks to the sequencer
      if (block_end) begin
        processing <= 2'b00;
      end
      if (block_start) begin
        pending[start_half] <= 1'b0;
        processing[start_half] <= 1'b1;
        start_half <= !start_half;
      end
    end
  end

  assign block_pending = pending[start_half];
  assign block_half = start_half;
  assign block_restart = restart_flag[start_half];

  // Push chips of both antennas
  // Both FIFOs share one entry array and write pointer, each antenna keeps its own read pointer.
  fde_clock_gate u_fifo_gate (
    .clock      (clk),
    .enable     (push),
    .test_enable(scan_mode),
    .gated_clock(fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (push) begin
      fifo[write_pointer] <= {push_last, push_half, chip_index, beat_data};
    end
  end

  assign head0 = fifo[read_pointer0];
  assign head1 = fifo[read_pointer1];
  assign write_word0 = {{4{head0[47]}}, head0[47:36], {4{head0[35]}}, head0[35:24]};
  assign write_word1 = {{4{head1[23]}}, head1[23:12], {4{head1[11]}}, head1[11:0]};

  // Write when the feed leaves the buffer free
  assign pop0 = (count0 != 4'd0) && !feed_chip_read[0];
  assign pop1 = (count1 != 4'd0) && !feed_chip_read[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer0 <= 3'd0;
      read_pointer1 <= 3'd0;
      count0 <= 4'd0;
      count1 <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop0) begin
        read_pointer0 <= read_pointer0 + 3'd1;
      end
      if (pop1) begin
        read_pointer1 <= read_pointer1 + 3'd1;
      end
      count0 <= count0 + 4'(push) - 4'(pop0);
      count1 <= count1 + 4'(push) - 4'(pop1);
    end
  end

  // Connect chip buffers
  fde_sram_1p_256x32 u_chip_buffer0 (
    .clk       (clk),
    .enable    (feed_chip_read[0] || pop0),
    .write     (!feed_chip_read[0]),
    .address   (feed_chip_read[0] ? feed_chip_address : head0[55:48]),
    .write_data(write_word0),
    .read_data (chip_read_data0)
  );

  fde_sram_1p_256x32 u_chip_buffer1 (
    .clk       (clk),
    .enable    (feed_chip_read[1] || pop1),
    .write     (!feed_chip_read[1]),
    .address   (feed_chip_read[1] ? feed_chip_address : head1[55:48]),
    .write_data(write_word1),
    .read_data (chip_read_data1)
  );

endmodule
