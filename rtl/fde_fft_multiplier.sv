// Transform twiddle multiplier

module fde_fft_multiplier #(
  parameter int STAGE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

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

  // Sign-extension constant of 16 Booth rows plus the rounding half
  localparam logic [31:0] ROW_CONSTANT = 32'hAAAC_2000;

  logic [6:0]  exponent;
  logic [15:0] rom_re;
  logic [15:0] rom_im;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;

  logic [17:0][31:0] rows_re;
  logic [17:0][31:0] rows_im;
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

  // Booth rows of one real product, value minus 2^17 per row
  function automatic logic [8:0][31:0] booth_rows(input logic [15:0] multiplicand,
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
      booth_rows[i] = 32'({~partial[17], partial[16:0]}) << (2 * i);
      if (i > 0) begin
        booth_rows[i][2 * i - 2] = minus[i - 1];
      end
    end
    booth_rows[8][14] = minus[7];
  endfunction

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
    .index     (exponent),
    .twiddle_re(rom_re),
    .twiddle_im(rom_im)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      twiddle_re <= rom_re;
      twiddle_im <= rom_im;
    end
  end

  // Form partial product rows
  always_comb begin
    logic [8:0][31:0] first;
    logic [8:0][31:0] second;
    first = booth_rows(in_data[31:16], twiddle_re, 1'b0);
    second = booth_rows(in_data[15:0], twiddle_im, 1'b1);
    for (int i = 0; i < 8; i++) begin
      rows_re[i] = first[i];
      rows_re[8 + i] = second[i];
    end
    rows_re[16] = ROW_CONSTANT | first[8];
    rows_re[17] = second[8];
    first = booth_rows(in_data[31:16], twiddle_im, 1'b0);
    second = booth_rows(in_data[15:0], twiddle_re, 1'b0);
    for (int i = 0; i < 8; i++) begin
      rows_im[i] = first[i];
      rows_im[8 + i] = second[i];
    end
    rows_im[16] = ROW_CONSTANT | first[8];
    rows_im[17] = second[8];
  end

  // Reduce rows to carry-save form
  fde_fft_compressor #(
    .ROWS (18),
    .WIDTH(32)
  ) u_tree_re (
    .rows (rows_re),
    .sum  (tree_sum_re),
    .carry(tree_carry_re)
  );

  fde_fft_compressor #(
    .ROWS (18),
    .WIDTH(32)
  ) u_tree_im (
    .rows (rows_im),
    .sum  (tree_sum_im),
    .carry(tree_carry_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_position <= '0;
      partial_inverse <= 1'b0;
      partial_scale <= '0;
    end else if (advance) begin
      partial_valid <= in_valid;
      partial_position <= in_position;
      partial_inverse <= in_inverse;
      partial_scale <= in_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      partial_sum_re <= tree_sum_re;
      partial_carry_re <= tree_carry_re;
      partial_sum_im <= tree_sum_im;
      partial_carry_im <= tree_carry_im;
    end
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
    end else if (advance) begin
      out_valid <= partial_valid;
      out_position <= partial_position;
      out_inverse <= partial_inverse;
      out_scale <= partial_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= {round_sat(total_re[31:14]), round_sat(total_im[31:14])};
    end
  end

endmodule
