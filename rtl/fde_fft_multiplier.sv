// Transform twiddle multiplier

module fde_fft_multiplier #(
  parameter int STAGE = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [6:0]  next_position,
  input  logic        in_valid,
  input  logic [6:0]  in_position,
  input  logic        in_inverse,
  input  logic [6:0]  in_scale,
  input  logic [31:0] in_data,

  output logic        out_valid,
  output logic [6:0]  out_position,
  output logic        out_inverse,
  output logic [6:0]  out_scale,
  output logic [31:0] out_data
);

  logic [6:0]  exponent;
  logic [15:0] rom_re;
  logic [15:0] rom_sum;
  logic [15:0] rom_difference;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_sum;
  logic [15:0] twiddle_difference;

  logic signed [15:0] data_re;
  logic signed [15:0] data_im;
  logic [16:0] data_sum;

  logic [31:0] common_sum;
  logic [31:0] common_carry;
  logic [31:0] re_only_sum;
  logic [31:0] re_only_carry;
  logic [31:0] im_only_sum;
  logic [31:0] im_only_carry;
  logic [31:0] tree_sum_re;
  logic [31:0] tree_carry_re;
  logic [31:0] tree_sum_im;
  logic [31:0] tree_carry_im;

  logic [31:0] partial_sum_re;
  logic [31:0] partial_carry_re;
  logic [31:0] partial_sum_im;
  logic [31:0] partial_carry_im;
  logic        partial_valid;
  logic [6:0]  partial_position;
  logic        partial_inverse;
  logic [6:0]  partial_scale;

  logic [31:0] total_re;
  logic [31:0] total_im;

  // Look up twiddle of the next sample
  if (STAGE == 6) begin : g_exponent_last
    assign exponent = next_position[6] ? {1'b0, next_position[5:0]} : 7'd0;
  end else begin : g_exponent
    logic [6:0] offset;
    logic [6:0] group;
    logic [6:0] product;
    assign offset = 7'(next_position[STAGE-1:0]);
    assign group = 7'({next_position[STAGE], next_position[STAGE + 1]});
    assign product = offset * group;
    assign exponent = product << (5 - STAGE);
  end

  fde_twiddle_rom u_rom (
    .index             (exponent),
    .twiddle_re        (rom_re),
    .twiddle_sum       (rom_sum),
    .twiddle_difference(rom_difference)
  );

  always_ff @(posedge clk) begin
    twiddle_re <= rom_re;
    twiddle_sum <= rom_sum;
    twiddle_difference <= rom_difference;
  end

  // Form the three products
  // With data (a, b) and twiddle (c, d): re = c(a + b) - b(c + d) and
  // im = c(a + b) + a(d - c). The products are exact, so this matches
  // ac - bd and ad + bc bit for bit.
  assign data_re = in_data[31:16];
  assign data_im = in_data[15:0];
  assign data_sum = 17'(data_re) + 17'(data_im);

  fde_fft_product #(
    .WIDTH (17),
    .NEGATE(1'b0),
    .ADDEND(32'd8192)
  ) u_common (
    .multiplicand(data_sum),
    .multiplier  (twiddle_re),
    .sum         (common_sum),
    .carry       (common_carry)
  );

  fde_fft_product #(
    .WIDTH (16),
    .NEGATE(1'b1),
    .ADDEND(32'd0)
  ) u_re_only (
    .multiplicand(data_im),
    .multiplier  (twiddle_sum),
    .sum         (re_only_sum),
    .carry       (re_only_carry)
  );

  fde_fft_product #(
    .WIDTH (16),
    .NEGATE(1'b0),
    .ADDEND(32'd0)
  ) u_im_only (
    .multiplicand(data_re),
    .multiplier  (twiddle_difference),
    .sum         (im_only_sum),
    .carry       (im_only_carry)
  );

  // Merge shared product into each output
  fde_fft_compressor #(
    .ROWS (4),
    .WIDTH(32)
  ) u_merge_re (
    .rows ({common_sum, common_carry, re_only_sum, re_only_carry}),
    .sum  (tree_sum_re),
    .carry(tree_carry_re)
  );

  fde_fft_compressor #(
    .ROWS (4),
    .WIDTH(32)
  ) u_merge_im (
    .rows ({common_sum, common_carry, im_only_sum, im_only_carry}),
    .sum  (tree_sum_im),
    .carry(tree_carry_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_position <= '0;
      partial_inverse <= 1'b0;
      partial_scale <= '0;
    end else begin
      partial_valid <= in_valid;
      partial_position <= in_position;
      partial_inverse <= in_inverse;
      partial_scale <= in_scale;
    end
  end

  always_ff @(posedge clk) begin
    partial_sum_re <= tree_sum_re;
    partial_carry_re <= tree_carry_re;
    partial_sum_im <= tree_sum_im;
    partial_carry_im <= tree_carry_im;
  end

  // Add, drop 14 fraction bits and saturate
  function automatic logic [15:0] round_sat(input logic signed [17:0] shifted);
    if (shifted > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -18'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  assign total_re = partial_sum_re + partial_carry_re;
  assign total_im = partial_sum_im + partial_carry_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_position <= '0;
      out_inverse <= 1'b0;
      out_scale <= '0;
    end else begin
      out_valid <= partial_valid;
      out_position <= partial_position;
      out_inverse <= partial_inverse;
      out_scale <= partial_scale;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {round_sat(total_re[31:14]), round_sat(total_im[31:14])};
  end

endmodule
