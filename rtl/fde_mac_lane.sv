// Complex MAC lane

module fde_mac_lane (
  input  logic               clk,
  input  logic signed [15:0] tap_re,
  input  logic signed [16:0] tap_difference,
  input  logic signed [16:0] tap_sum,
  input  logic signed [15:0] sample_re,
  input  logic signed [15:0] sample_im,
  input  logic signed [16:0] sample_sum,
  input  logic               accumulate,
  input  logic               restart,
  output logic signed [35:0] sum_re,
  output logic signed [35:0] sum_im
);

  logic signed [32:0] product_common;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [35:0] base_re;
  logic signed [35:0] base_im;

  // Form the three Gauss products
  // With tap c + jd and sample a + jb: re = c(a+b) - b(c+d), im = c(a+b) + a(d-c).
  always_ff @(posedge clk) begin
    product_common <= tap_re * sample_sum;
    product_re <= sample_im * tap_sum;
    product_im <= sample_re * tap_difference;
  end

  // Accumulate one complex product
  assign base_re = restart ? 36'sd0 : sum_re;
  assign base_im = restart ? 36'sd0 : sum_im;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      sum_re <= base_re + 36'(product_common) - 36'(product_re);
      sum_im <= base_im + 36'(product_common) + 36'(product_im);
    end
  end

endmodule
