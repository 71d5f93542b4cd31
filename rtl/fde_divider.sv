// Reciprocal divider

module fde_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [33:0] divisor,
  output logic        busy,
  output logic [17:0] quotient
);

  logic [33:0] remainder;
  logic [33:0] single;
  logic [35:0] triple;
  logic [3:0]  steps;
  logic [35:0] shifted;
  logic [36:0] less_one;
  logic [36:0] less_two;
  logic [36:0] less_three;
  logic [1:0]  digit;
  logic [33:0] next_remainder;

  // Compare against one, two and three divisors
  assign shifted = {remainder[33:0], 2'b00};
  assign less_one = {1'b0, shifted} - {3'b000, single};
  assign less_two = {1'b0, shifted} - {2'b00, single, 1'b0};
  assign less_three = {1'b0, shifted} - {1'b0, triple};

  always_comb begin
    if (!less_three[36]) begin
      digit = 2'd3;
      next_remainder = less_three[33:0];
    end else if (!less_two[36]) begin
      digit = 2'd2;
      next_remainder = less_two[33:0];
    end else if (!less_one[36]) begin
      digit = 2'd1;
      next_remainder = less_one[33:0];
    end else begin
      digit = 2'd0;
      next_remainder = shifted[33:0];
    end
  end

  // Count radix-4 steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps <= '0;
    end else if (start) begin
      steps <= 4'd9;
    end else if (steps != 0) begin
      steps <= steps - 4'd1;
    end
  end

  assign busy = (steps != 0);

  // Start from 2^32, so nine radix-4 digits give floor(2^50 / divisor).
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 34'h1_0000_0000;
      single <= divisor;
      triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      quotient <= '0;
    end else if (steps != 0) begin
      remainder <= next_remainder;
      quotient <= {quotient[15:0], digit};
    end
  end

endmodule
