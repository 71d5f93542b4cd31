// Transform output write-back

module fde_writeback
  import fde_job_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        advance,
  input  logic        job_push,
  input  job_t        job_push_descriptor,
  input  logic        fft_out_valid,
  input  logic        fft_out_first,
  input  logic [6:0]  fft_out_index,
  input  logic [31:0] fft_out_data,
  output logic [1:0]  spectrum_write,
  output logic [7:0]  spectrum_write_address,
  output logic [31:0] spectrum_write_data,
  output logic        t_write,
  output logic        t_memory,
  output logic [8:0]  t_address,
  output logic [31:0] t_data,
  output logic        t_upper,
  output logic        weight_start,
  output logic [2:0]  weight_start_slot,
  output logic        capture_valid,
  output logic [6:0]  capture_index,
  output logic [31:0] capture_data,
  output logic        capture_prev,
  output logic [2:0]  capture_user,
  output logic [2:0]  capture_tap_slot,
  output logic        capture_prev_ok,
  output logic        chip_push,
  output logic [2:0]  chip_user,
  output logic        chip_last,
  output logic [31:0] chip_data
);

  localparam int DEPTH = 2;

  job_t        queue [DEPTH];
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic        queue_clk;

  job_t        job;
  logic        sample_valid;
  logic [6:0]  sample_index;
  logic [31:0] sample_data;
  logic        write_now;
  logic        spectrum_job;
  logic        channel_job;
  logic        pass_job;

  // Queue descriptors of jobs in flight
  // A job is queued at its first read and leaves R + L job cycles later with its bin 0, which is
  // less than two slots, so two entries are enough and each output job takes the oldest.
  assign queue_pop = advance && fft_out_valid && fft_out_first;

  fde_clock_gate u_queue_gate (
    .clock      (clk),
    .enable     (job_push),
    .test_enable(scan_mode),
    .gated_clock(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (job_push) begin
      queue[queue_write] <= job_push_descriptor;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (job_push) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(job_push) - 2'(queue_pop);
    end
  end

  // Register the transform output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      job <= '0;
    end else if (advance) begin
      sample_valid <= fft_out_valid;
      if (queue_pop) begin
        job <= queue[queue_read];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sample_index <= fft_out_index;
      sample_data <= fft_out_data;
    end
  end

  // Route the sample
  assign write_now = advance && sample_valid;
  assign spectrum_job = (job.kind == JOB_ANTENNA) || (job.kind == JOB_CORRECTED);
  assign channel_job = job.kind == JOB_CHANNEL;
  assign pass_job = (job.kind == JOB_FIRST_PASS) || (job.kind == JOB_SECOND_PASS);

  assign spectrum_write[0] = write_now && spectrum_job && !job.antenna;
  assign spectrum_write[1] = write_now && spectrum_job && job.antenna;
  assign spectrum_write_address = {job.spectrum_half, sample_index};
  assign spectrum_write_data = sample_data;

  assign t_write = write_now && channel_job;
  assign t_memory = job.weight_slot[2];
  assign t_address = {job.weight_slot[1:0], sample_index};
  assign t_data = sample_data;
  assign t_upper = !job.antenna;

  assign capture_valid = write_now && pass_job;
  assign capture_index = sample_index;
  assign capture_data = sample_data;
  assign capture_prev = job.kind == JOB_SECOND_PASS;
  assign capture_user = job.user;
  assign capture_tap_slot = job.tap_slot;
  assign capture_prev_ok = job.prev_ok;

  assign chip_push = write_now && (job.kind == JOB_SECOND_PASS);
  assign chip_user = job.user;
  assign chip_last = sample_index == 7'd127;
  assign chip_data = sample_data;

  // Start the weight unit after the last H1 bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_start <= 1'b0;
      weight_start_slot <= 3'd0;
    end else begin
      weight_start <= t_write && job.antenna && (sample_index == 7'd127);
      weight_start_slot <= job.weight_slot;
    end
  end

  // Check the descriptor queue
  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_overflow_check: assert (!(job_push && queue_count == 2'(DEPTH)))
        else $error("write-back descriptor queue overflow");
      queue_underflow_check: assert (!(queue_pop && queue_count == 2'd0))
        else $error("transform output job without a descriptor");
    end
  end

endmodule
