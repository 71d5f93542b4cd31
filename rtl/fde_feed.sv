// Transform input feed

module fde_feed
  import fde_job_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_advance,
  input  logic        advance,
  input  logic        issue_valid,
  input  logic [6:0]  issue_position,
  input  job_t        issue_job,
  output logic [1:0]  feed_chip_read,
  output logic [7:0]  feed_chip_address,
  input  logic [31:0] chip_read_data0,
  input  logic [31:0] chip_read_data1,
  output logic        feed_tails_read,
  output logic [7:0]  feed_tails_address,
  input  logic [31:0] tails_read_data,
  output logic        feed_tap_read,
  output logic [7:0]  feed_tap_address,
  input  logic [31:0] tap_read_data,
  output logic        spectrum_read,
  output logic [7:0]  spectrum_read_address,
  input  logic [31:0] spectrum_read_data0,
  input  logic [31:0] spectrum_read_data1,
  output logic        comb_read,
  output logic        comb_memory,
  output logic [8:0]  comb_address,
  input  logic [63:0] weights_read_data0,
  input  logic [63:0] weights_read_data1,
  output logic        fft_in_valid,
  output logic        fft_in_first,
  output logic        fft_in_inverse,
  output logic [6:0]  fft_in_scale,
  output logic [31:0] fft_in_data,
  output logic        job_push,
  output job_t        job_push_descriptor
);

  localparam logic [6:0] SCALE_FORWARD = 7'b1111111;
  localparam logic [6:0] SCALE_INVERSE = 7'b0000000;
  localparam logic [6:0] SCALE_CHANNEL = 7'b0000011;

  typedef struct packed {
    logic      valid;
    logic      first;
    job_kind_t kind;
    logic      antenna;
    logic      memory;
    logic      read_chip;
    logic      read_tails;
    logic      read_taps;
    logic      read_spectra;
  } sample_t;

  sample_t     issue_sample;
  sample_t     address_stage;
  sample_t     macro_stage;
  sample_t     capture_stage;
  sample_t     direct_stage1;
  sample_t     direct_stage2;
  logic [6:0]  bin;
  job_kind_t   kind;
  logic        chip_job;
  logic        combine_job;

  logic [7:0]  chip_address;
  logic [7:0]  tails_address;
  logic [7:0]  tap_address;
  logic [7:0]  spectrum_address;
  logic [8:0]  weights_address;

  logic [31:0] chip_capture0;
  logic [31:0] chip_capture1;
  logic [31:0] tails_capture;
  logic [31:0] tap_capture;
  logic [31:0] spectrum_capture0;
  logic [31:0] spectrum_capture1;
  logic [63:0] weights_capture0;
  logic [63:0] weights_capture1;

  logic [31:0] chip_word;
  logic [15:0] chip_re;
  logic [15:0] chip_im;
  logic [15:0] corrected_re;
  logic [15:0] corrected_im;
  logic [31:0] direct_value;
  logic [31:0] direct_data1;
  logic [31:0] direct_data2;
  logic [31:0] bin_data;
  logic [127:0] read_stage1;
  logic [127:0] read_stage2;
  logic [127:0] read_stage3;
  logic [31:0]  expected_bin;

  // Saturate to 16 bits
  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Decode the issued sample
  assign bin = {issue_position[0], issue_position[1], issue_position[2], issue_position[3],
                issue_position[4], issue_position[5], issue_position[6]};
  assign kind = issue_job.kind;
  assign chip_job = (kind == JOB_ANTENNA) || (kind == JOB_CORRECTED);
  assign combine_job = (kind == JOB_FIRST_PASS) || (kind == JOB_SECOND_PASS);

  always_comb begin
    issue_sample.valid = issue_valid;
    issue_sample.first = issue_valid && (issue_position == 7'd0);
    issue_sample.kind = kind;
    issue_sample.antenna = issue_job.antenna;
    issue_sample.memory = issue_job.weight_slot[2];
    issue_sample.read_chip = issue_valid && chip_job;
    issue_sample.read_tails = issue_valid && (kind == JOB_CORRECTED) && (bin[6:4] == 3'd0) && (bin[3:0] != 4'd15);
    issue_sample.read_taps = issue_valid && (kind == JOB_CHANNEL) && (bin[6:4] == 3'd0);
    issue_sample.read_spectra = issue_valid && combine_job;
  end

  // Form read addresses
  assign chip_address = {issue_job.chip_half, bin};
  assign tails_address = {issue_job.user, issue_job.antenna, bin[3:0]};
  assign tap_address = {issue_job.tap_slot, issue_job.antenna, bin[3:0]};
  assign spectrum_address = {issue_job.spectrum_half, bin};
  assign weights_address = {issue_job.weight_slot[1:0], bin};

  // Register addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_stage <= '0;
      macro_stage <= '0;
    end else if (issue_advance) begin
      address_stage <= issue_sample;
      macro_stage <= address_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_advance) begin
      feed_chip_address <= chip_address;
      feed_tails_address <= tails_address;
      feed_tap_address <= tap_address;
      spectrum_read_address <= spectrum_address;
      comb_address <= weights_address;
    end
  end

  // Pass descriptors to the write-back
  assign job_push = issue_advance && issue_valid && issue_sample.first;
  assign job_push_descriptor = issue_job;

  // Issue macro reads
  // A read goes out only in an issue cycle, so its data returns in a cycle that advances.
  assign feed_chip_read[0] = issue_advance && address_stage.read_chip && !address_stage.antenna;
  assign feed_chip_read[1] = issue_advance && address_stage.read_chip && address_stage.antenna;
  assign feed_tails_read = issue_advance && address_stage.read_tails;
  assign feed_tap_read = issue_advance && address_stage.read_taps;
  assign spectrum_read = issue_advance && address_stage.read_spectra;
  assign comb_read = issue_advance && address_stage.read_spectra;
  assign comb_memory = address_stage.memory;

  // Capture macro outputs
  always_ff @(posedge clk) begin
    if (advance && macro_stage.read_chip && !macro_stage.antenna) begin
      chip_capture0 <= chip_read_data0;
    end
    if (advance && macro_stage.read_chip && macro_stage.antenna) begin
      chip_capture1 <= chip_read_data1;
    end
    if (advance && macro_stage.read_tails) begin
      tails_capture <= tails_read_data;
    end
    if (advance && macro_stage.read_taps) begin
      tap_capture <= tap_read_data;
    end
    if (advance && macro_stage.read_spectra) begin
      spectrum_capture0 <= spectrum_read_data0;
      spectrum_capture1 <= spectrum_read_data1;
    end
    if (advance && macro_stage.read_spectra && !macro_stage.memory) begin
      weights_capture0 <= weights_read_data0;
    end
    if (advance && macro_stage.read_spectra && macro_stage.memory) begin
      weights_capture1 <= weights_read_data1;
    end
  end

  // Build direct samples
  assign chip_word = capture_stage.antenna ? chip_capture1 : chip_capture0;
  assign chip_re = {chip_word[27:16], 4'd0};
  assign chip_im = {chip_word[11:0], 4'd0};
  assign corrected_re = sat16(17'(signed'(chip_re)) + 17'(signed'(tails_capture[31:16])));
  assign corrected_im = sat16(17'(signed'(chip_im)) + 17'(signed'(tails_capture[15:0])));

  always_comb begin
    direct_value = {chip_re, chip_im};
    if (capture_stage.read_tails) begin
      direct_value = {corrected_re, corrected_im};
    end
    if (capture_stage.kind == JOB_CHANNEL) begin
      direct_value = capture_stage.read_taps ? tap_capture : 32'd0;
    end
  end

  // Delay direct samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_stage <= '0;
      direct_stage1 <= '0;
      direct_stage2 <= '0;
    end else if (advance) begin
      capture_stage <= macro_stage;
      direct_stage1 <= capture_stage;
      direct_stage2 <= direct_stage1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      direct_data1 <= direct_value;
      direct_data2 <= direct_data1;
    end
  end

  // Combine spectra
  fde_combiner u_combiner (
    .clk           (clk),
    .advance       (advance),
    .weights_select(capture_stage.memory),
    .weights0      (weights_capture0),
    .weights1      (weights_capture1),
    .spectrum0     (spectrum_capture0),
    .spectrum1     (spectrum_capture1),
    .direct_select (direct_stage2.kind != JOB_FIRST_PASS && direct_stage2.kind != JOB_SECOND_PASS),
    .direct_data   (direct_data2),
    .bin_data      (bin_data)
  );

  // Drive the transform input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_in_valid <= 1'b0;
      fft_in_first <= 1'b0;
      fft_in_inverse <= 1'b0;
      fft_in_scale <= 7'd0;
    end else if (advance) begin
      fft_in_valid <= direct_stage2.valid;
      fft_in_first <= direct_stage2.first;
      fft_in_inverse <= 1'b0;
      fft_in_scale <= SCALE_FORWARD;
      if (direct_stage2.kind == JOB_FIRST_PASS || direct_stage2.kind == JOB_SECOND_PASS) begin
        fft_in_inverse <= 1'b1;
        fft_in_scale <= SCALE_INVERSE;
      end
      if (direct_stage2.kind == JOB_CHANNEL) begin
        fft_in_scale <= SCALE_CHANNEL;
      end
    end
  end

  assign fft_in_data = bin_data;

  // Model the combined bin
  function automatic logic [15:0] round12(input logic signed [33:0] value);
    logic signed [33:0] shifted;
    shifted = (value + 34'sd2048) >>> 12;
    if (shifted > 34'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -34'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  function automatic logic signed [33:0] product(input logic [15:0] a, input logic [15:0] b);
    logic signed [31:0] exact;
    exact = signed'(a) * signed'(b);
    return 34'(exact);
  endfunction

  // Carry the read words beside the combiner
  // The reference works on its own delayed copy of the reads, so synthesis never tries to
  // prove it equal to the Booth tree when the checks are kept.
  always_ff @(posedge clk) begin
    if (advance) begin
      read_stage1 <= {capture_stage.memory ? weights_capture1 : weights_capture0, spectrum_capture0, spectrum_capture1};
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
    end
  end

  always_comb begin
    logic [63:0] w;
    logic [31:0] y0;
    logic [31:0] y1;
    {w, y0, y1} = read_stage3;
    expected_bin[31:16] = round12(product(w[63:48], y0[31:16]) - product(w[47:32], y0[15:0])
                                  + product(w[31:16], y1[31:16]) - product(w[15:0], y1[15:0]));
    expected_bin[15:0] = round12(product(w[63:48], y0[15:0]) + product(w[47:32], y0[31:16])
                                 + product(w[31:16], y1[15:0]) + product(w[15:0], y1[31:16]));
  end

  // Check the combined transform input
  always_ff @(posedge clk) begin
    if (rst_n && fft_in_valid && fft_in_inverse) begin
      combined_input_check: assert (fft_in_data == expected_bin)
        else $error("transform input differs from the combined bin of its read");
    end
  end

endmodule
