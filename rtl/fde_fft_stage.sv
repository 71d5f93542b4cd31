// Transform butterfly stage

module fde_fft_stage #(
  parameter int STAGE = 0
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        advance,

  input  logic        in_valid,
  input  logic [6:0]  in_position,
  input  logic        in_inverse,
  input  logic [6:0]  in_scale,
  input  logic [31:0] in_data,

  output logic [6:0]  next_position,
  output logic        out_valid,
  output logic        out_first,
  output logic [6:0]  out_position,
  output logic        out_inverse,
  output logic [6:0]  out_scale,
  output logic [31:0] out_data
);

  localparam int DEPTH = 1 << STAGE;
  localparam bit ROTATE = (STAGE % 2) == 1;
  localparam bit LAST = STAGE == 6;

  logic        next_valid;
  logic        next_inverse;
  logic [6:0]  next_scale;

  logic [31:0] head;
  logic [31:0] push;
  logic [31:0] result;
  logic [31:0] result_final;

  logic        butterfly;
  logic        rotate;
  logic        scale;

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [16:0] plus_re;
  logic signed [16:0] minus_re;
  logic signed [16:0] plus_im;
  logic signed [16:0] minus_im;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_im;

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Halve with rounding, then saturate the one value that reaches 32768
  function automatic logic [15:0] finish(input logic signed [16:0] value, input logic halve);
    logic signed [16:0] shifted;
    logic signed [16:0] rounded;
    shifted = value >>> 1;
    rounded = shifted + 17'(value[0]);
    return sat16(halve ? rounded : value);
  endfunction

  // Delay the control by the line depth
  // A job is 128 contiguous samples and the depth is at most 64, so a sample
  // DEPTH cycles back is either in the current input's job or continues the
  // registered output's job.
  always_comb begin
    if (in_valid && (in_position >= 7'(DEPTH))) begin
      next_valid = 1'b1;
      next_position = in_position - 7'(DEPTH);
      next_inverse = in_inverse;
      next_scale = in_scale;
    end else begin
      next_valid = out_valid && (out_position != 7'd127);
      next_position = out_position + 7'd1;
      next_inverse = out_inverse;
      next_scale = out_scale;
    end
  end

  // Select butterfly half
  assign butterfly = in_valid && in_position[STAGE];
  assign scale = in_scale[STAGE];
  if (ROTATE) begin : g_rotate
    assign rotate = in_position[STAGE - 1];
  end else begin : g_no_rotate
    assign rotate = 1'b0;
  end

  assign a_re = head[31:16];
  assign a_im = head[15:0];
  assign b_re = in_data[31:16];
  assign b_im = in_data[15:0];

  // Rotate lower input by -j
  assign operand_re = rotate ? b_im : b_re;
  assign operand_im = rotate ? b_re : b_im;

  // Add and subtract
  assign plus_re = 17'(a_re) + 17'(operand_re);
  assign minus_re = 17'(a_re) - 17'(operand_re);
  assign plus_im = 17'(a_im) + 17'(operand_im);
  assign minus_im = 17'(a_im) - 17'(operand_im);
  assign sum_im = rotate ? minus_im : plus_im;
  assign diff_im = rotate ? plus_im : minus_im;

  // Pick output and feedback
  assign result = butterfly ? {finish(plus_re, scale), finish(sum_im, scale)} : head;
  assign push = butterfly ? {finish(minus_re, scale), finish(diff_im, scale)} : in_data;

  // Conjugate inverse output
  if (LAST) begin : g_conjugate
    logic signed [15:0] result_im;
    assign result_im = result[15:0];
    assign result_final = next_inverse ? {result[31:16], sat16(-17'(result_im))} : result;
  end else begin : g_pass
    assign result_final = result;
  end

  fde_fft_delay #(
    .DEPTH(DEPTH)
  ) u_delay (
    .clk      (clk),
    .gated_clk(gated_clk),
    .rst_n    (rst_n),
    .advance  (advance),
    .push_data(push),
    .head_data(head)
  );

  // Register stage output
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_position <= '0;
      out_inverse <= 1'b0;
      out_scale <= '0;
    end else begin
      out_valid <= next_valid;
      out_first <= next_valid && (next_position == 7'd0);
      out_position <= next_position;
      out_inverse <= next_inverse;
      out_scale <= next_scale;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_data <= result_final;
  end

endmodule
