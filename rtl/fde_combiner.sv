// Per-bin MMSE combiner

module fde_combiner (
  input  logic        clk,
  input  logic        advance,
  input  logic        weights_select,
  input  logic [63:0] weights0,
  input  logic [63:0] weights1,
  input  logic [31:0] spectrum0,
  input  logic [31:0] spectrum1,
  input  logic        direct_select,
  input  logic [31:0] direct_data,
  output logic [31:0] bin_data
);

  localparam int WIDTH = 34;
  localparam int ROWS = 18;

  // Offset of 16 sign-extended Booth rows modulo 2^34, plus the rounding half in antenna 0
  localparam logic [WIDTH-1:0] ROW_CONSTANT0 = 34'h2_AAAC_0800;
  localparam logic [WIDTH-1:0] ROW_CONSTANT1 = 34'h2_AAAC_0000;

  logic [63:0] weights;
  logic [15:0] w0_re;
  logic [15:0] w0_im;
  logic [15:0] w1_re;
  logic [15:0] w1_im;
  logic [15:0] y0_re;
  logic [15:0] y0_im;
  logic [15:0] y1_re;
  logic [15:0] y1_im;

  logic [1:0][ROWS-1:0][WIDTH-1:0] rows_re;
  logic [1:0][ROWS-1:0][WIDTH-1:0] rows_im;
  logic [1:0][WIDTH-1:0] tree_sum_re;
  logic [1:0][WIDTH-1:0] tree_carry_re;
  logic [1:0][WIDTH-1:0] tree_sum_im;
  logic [1:0][WIDTH-1:0] tree_carry_im;
  logic [3:0][WIDTH-1:0] partial_re;
  logic [3:0][WIDTH-1:0] partial_im;
  logic [WIDTH-1:0] merge_sum_re;
  logic [WIDTH-1:0] merge_carry_re;
  logic [WIDTH-1:0] merge_sum_im;
  logic [WIDTH-1:0] merge_carry_im;
  logic [WIDTH-1:0] total_re;
  logic [WIDTH-1:0] total_im;
  logic [21:0]      shifted_re;
  logic [21:0]      shifted_im;

  // Booth rows of one product, each row offset by -2^17 at its own weight
  function automatic logic [8:0][WIDTH-1:0] booth_rows(input logic [15:0] multiplicand,
                                                       input logic [15:0] multiplier,
                                                       input logic negate);
    logic [16:0] code;
    logic [17:0] single;
    logic [17:0] double;
    logic [17:0] magnitude;
    logic [17:0] partial;
    logic [7:0]  minus;
    logic [2:0]  triple;
    logic        one;
    logic        two;
    code = {multiplier, 1'b0};
    single = {{2{multiplicand[15]}}, multiplicand};
    double = {multiplicand[15], multiplicand, 1'b0};
    for (int i = 0; i < 9; i++) begin
      booth_rows[i] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      triple = code[2 * i +: 3];
      one = triple[1] ^ triple[0];
      two = (triple == 3'b011) || (triple == 3'b100);
      minus[i] = triple[2] ^ negate;
      magnitude = one ? single : (two ? double : 18'd0);
      partial = minus[i] ? ~magnitude : magnitude;
      booth_rows[i] = WIDTH'({~partial[17], partial[16:0]}) << (2 * i);
      if (i > 0) begin
        booth_rows[i][2 * i - 2] = minus[i - 1];
      end
    end
    booth_rows[8][14] = minus[7];
  endfunction

  // Saturate a value already shifted by 12
  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7FFF;
    end else if (value < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Split the operands
  assign weights = weights_select ? weights1 : weights0;
  assign w0_re = weights[63:48];
  assign w0_im = weights[47:32];
  assign w1_re = weights[31:16];
  assign w1_im = weights[15:0];
  assign y0_re = spectrum0[31:16];
  assign y0_im = spectrum0[15:0];
  assign y1_re = spectrum1[31:16];
  assign y1_im = spectrum1[15:0];

  // Form partial product rows
  // Both components of a weight are Booth-coded, so each code is shared by the real and
  // imaginary sums.
  always_comb begin
    logic [3:0][8:0][WIDTH-1:0] real_terms;
    logic [3:0][8:0][WIDTH-1:0] imag_terms;
    real_terms[0] = booth_rows(y0_re, w0_re, 1'b0);
    real_terms[1] = booth_rows(y0_im, w0_im, 1'b1);
    real_terms[2] = booth_rows(y1_re, w1_re, 1'b0);
    real_terms[3] = booth_rows(y1_im, w1_im, 1'b1);
    imag_terms[0] = booth_rows(y0_im, w0_re, 1'b0);
    imag_terms[1] = booth_rows(y0_re, w0_im, 1'b0);
    imag_terms[2] = booth_rows(y1_im, w1_re, 1'b0);
    imag_terms[3] = booth_rows(y1_re, w1_im, 1'b0);
    for (int a = 0; a < 2; a++) begin
      for (int i = 0; i < 8; i++) begin
        rows_re[a][i] = real_terms[2 * a][i];
        rows_re[a][8 + i] = real_terms[2 * a + 1][i];
        rows_im[a][i] = imag_terms[2 * a][i];
        rows_im[a][8 + i] = imag_terms[2 * a + 1][i];
      end
      rows_re[a][16] = real_terms[2 * a][8];
      rows_re[a][17] = real_terms[2 * a + 1][8];
      rows_im[a][16] = imag_terms[2 * a][8];
      rows_im[a][17] = imag_terms[2 * a + 1][8];
    end
    rows_re[0][16] = rows_re[0][16] | ROW_CONSTANT0;
    rows_im[0][16] = rows_im[0][16] | ROW_CONSTANT0;
    rows_re[1][16] = rows_re[1][16] | ROW_CONSTANT1;
    rows_im[1][16] = rows_im[1][16] | ROW_CONSTANT1;
  end

  // Reduce each antenna to carry-save form
  // The two antenna trees are registered separately and merged in the next stage, which
  // keeps the Booth select and tree of this stage to one 18-row reduction.
  for (genvar a = 0; a < 2; a++) begin : g_antenna
    fde_fft_compressor #(
      .ROWS (ROWS),
      .WIDTH(WIDTH)
    ) u_tree_re (
      .rows (rows_re[a]),
      .sum  (tree_sum_re[a]),
      .carry(tree_carry_re[a])
    );

    fde_fft_compressor #(
      .ROWS (ROWS),
      .WIDTH(WIDTH)
    ) u_tree_im (
      .rows (rows_im[a]),
      .sum  (tree_sum_im[a]),
      .carry(tree_carry_im[a])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      partial_re <= {tree_sum_re[1], tree_carry_re[1], tree_sum_re[0], tree_carry_re[0]};
      partial_im <= {tree_sum_im[1], tree_carry_im[1], tree_sum_im[0], tree_carry_im[0]};
    end
  end

  // Merge the antennas
  fde_fft_compressor #(
    .ROWS (4),
    .WIDTH(WIDTH)
  ) u_merge_re (
    .rows (partial_re),
    .sum  (merge_sum_re),
    .carry(merge_carry_re)
  );

  fde_fft_compressor #(
    .ROWS (4),
    .WIDTH(WIDTH)
  ) u_merge_im (
    .rows (partial_im),
    .sum  (merge_sum_im),
    .carry(merge_carry_im)
  );

  // Add carry-save halves
  assign total_re = merge_sum_re + merge_carry_re;
  assign total_im = merge_sum_im + merge_carry_im;

  always_ff @(posedge clk) begin
    if (advance) begin
      shifted_re <= total_re[33:12];
      shifted_im <= total_im[33:12];
    end
  end

  // Saturate and select the transform input
  always_ff @(posedge clk) begin
    if (advance) begin
      bin_data <= direct_select ? direct_data : {saturate(shifted_re), saturate(shifted_im)};
    end
  end

endmodule
