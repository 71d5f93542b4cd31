// Transform pipeline

module fde_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_mode,
  input  logic        in_valid,     // 128 contiguous job cycles per job
  input  logic        in_first,     // position 0, takes in_inverse and in_scale
  input  logic        in_inverse,
  input  logic [6:0]  in_scale,     // bit k halves stage k
  input  logic [31:0] in_data,      // {re, im}, bit-reversed order
  output logic        out_valid,
  output logic        out_first,
  output logic [6:0]  out_index,    // bin, natural order
  output logic [31:0] out_data      // {re, im}
);

  // Input register, 127 cycles of delay lines, seven stage registers and
  // two registers in each of the three twiddle multipliers
  localparam int LATENCY = 1 + 127 + 7 + 3 * 2;

  logic        gated_clk;

  logic        input_valid;
  logic [6:0]  input_position;
  logic        input_inverse;
  logic [6:0]  input_scale;
  logic [31:0] input_data;
  logic        inverse_now;
  logic [6:0]  scale_now;
  logic signed [15:0] in_im;

  logic        stage_in_valid [7];
  logic [6:0]  stage_in_position [7];
  logic        stage_in_inverse [7];
  logic [6:0]  stage_in_scale [7];
  logic [31:0] stage_in_data [7];

  logic [6:0]  stage_next_position [7];
  logic        stage_out_valid [7];
  logic        stage_out_first [7];
  logic [6:0]  stage_out_position [7];
  logic        stage_out_inverse [7];
  logic [6:0]  stage_out_scale [7];
  logic [31:0] stage_out_data [7];

  // Gate every register with advance
  // The delay-line macro alone stays on clk, with advance on its enables.
  fde_clock_gate u_clock_gate (
    .clock      (clk),
    .enable     (advance),
    .test_enable(scan_mode),
    .gated_clock(gated_clk)
  );

  // Take job controls with the first sample
  assign inverse_now = in_first ? in_inverse : input_inverse;
  assign scale_now = in_first ? in_scale : input_scale;
  assign in_im = in_data[15:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_position <= '0;
      input_inverse <= 1'b0;
      input_scale <= '0;
    end else begin
      input_valid <= in_valid;
      if (in_valid) begin
        input_position <= in_first ? 7'd0 : input_position + 7'd1;
        input_inverse <= inverse_now;
        input_scale <= scale_now;
      end
    end
  end

  // Conjugate inverse input
  always_ff @(posedge gated_clk) begin
    input_data[31:16] <= in_data[31:16];
    if (inverse_now && (in_im == -16'sd32768)) begin
      input_data[15:0] <= 16'h7FFF;
    end else if (inverse_now) begin
      input_data[15:0] <= -in_im;
    end else begin
      input_data[15:0] <= in_im;
    end
  end

  // Chain stages and twiddle multipliers
  for (genvar k = 0; k < 7; k++) begin : g_stage

    if (k == 0) begin : g_from_input
      assign stage_in_valid[k] = input_valid;
      assign stage_in_position[k] = input_position;
      assign stage_in_inverse[k] = input_inverse;
      assign stage_in_scale[k] = input_scale;
      assign stage_in_data[k] = input_data;
    end else if (k % 2 == 0) begin : g_twiddle
      fde_fft_multiplier #(
        .STAGE(k)
      ) u_multiplier (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .next_position(stage_next_position[k - 1]),
        .in_valid     (stage_out_valid[k - 1]),
        .in_position  (stage_out_position[k - 1]),
        .in_inverse   (stage_out_inverse[k - 1]),
        .in_scale     (stage_out_scale[k - 1]),
        .in_data      (stage_out_data[k - 1]),
        .out_valid    (stage_in_valid[k]),
        .out_position (stage_in_position[k]),
        .out_inverse  (stage_in_inverse[k]),
        .out_scale    (stage_in_scale[k]),
        .out_data     (stage_in_data[k])
      );
    end else begin : g_direct
      assign stage_in_valid[k] = stage_out_valid[k - 1];
      assign stage_in_position[k] = stage_out_position[k - 1];
      assign stage_in_inverse[k] = stage_out_inverse[k - 1];
      assign stage_in_scale[k] = stage_out_scale[k - 1];
      assign stage_in_data[k] = stage_out_data[k - 1];
    end

    fde_fft_stage #(
      .STAGE(k)
    ) u_stage (
      .clk          (clk),
      .gated_clk    (gated_clk),
      .rst_n        (rst_n),
      .advance      (advance),
      .in_valid     (stage_in_valid[k]),
      .in_position  (stage_in_position[k]),
      .in_inverse   (stage_in_inverse[k]),
      .in_scale     (stage_in_scale[k]),
      .in_data      (stage_in_data[k]),
      .next_position(stage_next_position[k]),
      .out_valid    (stage_out_valid[k]),
      .out_first    (stage_out_first[k]),
      .out_position (stage_out_position[k]),
      .out_inverse  (stage_out_inverse[k]),
      .out_scale    (stage_out_scale[k]),
      .out_data     (stage_out_data[k])
    );

  end

  // Outputs hold during a freeze, so a sample counts only in a cycle with advance
  assign out_valid = stage_out_valid[6];
  assign out_first = stage_out_first[6];
  assign out_index = stage_out_position[6];
  assign out_data = stage_out_data[6];

  // Check input framing
  assert property (@(posedge clk) disable iff (!rst_n)
    !(advance && in_first) || in_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(advance && in_valid && !in_first) || (input_valid && (input_position != 7'd127)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(advance && input_valid && (input_position != 7'd127)) || (in_valid && !in_first));

  // Check latency and output order
  logic [8:0] job_cycle;
  logic [8:0] start_cycle [4];
  logic [1:0] start_write;
  logic [1:0] start_read;
  logic [8:0] elapsed;
  logic       pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_cycle <= '0;
      start_write <= '0;
      start_read <= '0;
    end else if (advance) begin
      job_cycle <= job_cycle + 9'd1;
      if (in_valid && in_first) begin
        start_write <= start_write + 2'd1;
      end
      if (out_valid && (out_index == 7'd127)) begin
        start_read <= start_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid && in_first) begin
      start_cycle[start_write] <= job_cycle;
    end
  end

  assign pending = start_read != start_write;
  assign elapsed = job_cycle - start_cycle[start_read] - 9'(LATENCY);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(advance && out_valid) || (pending && (elapsed < 9'd128) && (out_index == elapsed[6:0])));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(advance && pending && (elapsed < 9'd128)) || out_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    out_first == (out_valid && (out_index == 7'd0)));

endmodule
