// Twiddle product in carry-save form

module fde_fft_product #(
  parameter int          WIDTH = 16,
  parameter bit          NEGATE = 1'b0,
  parameter logic [31:0] ADDEND = 32'd0
) (
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [15:0]      multiplier,
  output logic [31:0]      sum,
  output logic [31:0]      carry
);

  // Each Booth row is stored plus 2^(WIDTH+1) to drop its sign extension,
  // and this constant takes the eight offsets back out. Its bit 14 is zero
  // for both widths in use, so the last row's minus bit takes that place.
  localparam logic [31:0] CONSTANT = ADDEND - (32'h5555 << (WIDTH + 1));

  logic [8:0][31:0] rows;
  logic [16:0]      code;
  logic [WIDTH+1:0] single;
  logic [WIDTH+1:0] double;
  logic [7:0]       minus;

  assign code = {multiplier, 1'b0};
  assign single = {{2{multiplicand[WIDTH-1]}}, multiplicand};
  assign double = {multiplicand[WIDTH-1], multiplicand, 1'b0};

  // Form radix-4 Booth rows
  always_comb begin
    logic [2:0]       triple;
    logic             one;
    logic             two;
    logic [WIDTH+1:0] magnitude;
    logic [WIDTH+1:0] partial;
    for (int i = 0; i < 8; i++) begin
      triple = code[2 * i +: 3];
      one = triple[1] ^ triple[0];
      two = (triple == 3'b011) || (triple == 3'b100);
      minus[i] = triple[2] ^ NEGATE;
      magnitude = one ? single : (two ? double : '0);
      partial = minus[i] ? ~magnitude : magnitude;
      rows[i] = 32'({~partial[WIDTH+1], partial[WIDTH:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2 * i - 2] = minus[i - 1];
      end
    end
    rows[8] = CONSTANT;
    rows[8][14] = minus[7];
  end

  // Reduce to carry-save form
  fde_fft_compressor #(
    .ROWS (9),
    .WIDTH(32)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
